package jd_stim_pkg;

  import jd_model_pkg::*;

  typedef struct {
    int symbol_i [CODES][WINDOWS];
    int symbol_q [CODES][WINDOWS];
  } symbols_t;

  function automatic int round_real(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int limit(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Each call of a package function is inlined by Verilator, while a class
  // method is compiled once, so the bench draws its stimulus through this class.
  class field_source;

    int unsigned state = 32'h2545f491;
    int gaussian_terms = 12;

    // xorshift, so that every simulator draws the same stimulus from a seed
    function int unsigned next();
      int unsigned value;
      value = state;
      value ^= value << 13;
      value ^= value >> 17;
      value ^= value << 5;
      state = value;
      return value;
    endfunction

    function void seed(int unsigned value);
      state = value * 32'h9e3779b9 + 32'h2545f491;
      if (state == 0) state = 1;
      for (int index = 0; index < gaussian_terms; index++) void'(next());
    endfunction

    function int uniform(int low, int high);
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return uniform(0, 99) < percent;
    endfunction

    function real gaussian();
      real sum;
      sum = 0.0;
      for (int index = 0; index < gaussian_terms; index++) sum += real'(next() % 65536) / 65536.0;
      return sum - real'(gaussian_terms) / 2.0;
    endfunction

    function logic [15:0] random_mask(int count);
      logic [15:0] mask;
      int placed;
      mask = '0;
      placed = 0;
      while (placed < count) begin
        int code;
        code = uniform(0, 15);
        if (!mask[code]) begin
          mask[code] = 1'b1;
          placed++;
        end
      end
      return mask;
    endfunction

    // walsh rows times a scrambling sequence, rotated by j^i
    function settings_t make_codes(settings_t base);
      settings_t settings;
      int scrambling [16];
      settings = base;
      for (int chip = 0; chip < tap_count; chip++) scrambling[chip] = chance(50) ? 1 : -1;
      for (int code = 0; code < code_count; code++) begin
        for (int chip = 0; chip < tap_count; chip++) begin
          int walsh;
          int value;
          walsh = ($countones(code & chip) % 2 == 0) ? 1 : -1;
          value = (chip + (walsh * scrambling[chip] < 0 ? 2 : 0)) % 4;
          settings.chips[4 * code + chip / 4][2 * (chip % 4) +: 2] = value[1:0];
        end
      end
      return settings;
    endfunction

    // taps fall off by half every decay taps; codes outside the mask get taps too
    function field_t random_taps(field_t base, logic [15:0] mask, real amplitude, real decay);
      field_t field;
      field = base;
      field.estimates[0] = {16'(next()), mask};
      for (int code = 0; code < code_count; code++)
        for (int tap = 0; tap < tap_count; tap++) begin
          real spread;
          spread = amplitude * (2.0 ** (-real'(tap) / decay));
          for (int part = 0; part < 4; part++) begin
            int value;
            value = limit(round_real(gaussian() * spread), -128, 127);
            field.estimates[1 + 16 * code + tap][8 * part +: 8] = value[7:0];
          end
        end
      return field;
    endfunction

    function field_t scale_taps(field_t base, real factor);
      field_t field;
      field = base;
      for (int word = 1; word < estimate_word_count; word++)
        for (int part = 0; part < 4; part++) begin
          int value;
          value = limit(round_real(real'($signed(base.estimates[word][8 * part +: 8])) * factor), -128, 127);
          field.estimates[word][8 * part +: 8] = value[7:0];
        end
      return field;
    endfunction

    function int largest_response_part(field_t field, settings_t settings);
      return largest_part(full_response(field, settings));
    endfunction

    function int shift_of(field_t field, settings_t settings);
      return response_shift(full_response(field, settings));
    endfunction

    function symbols_t random_symbols();
      symbols_t symbols;
      for (int code = 0; code < code_count; code++)
        for (int window = 0; window < window_count; window++) begin
          symbols.symbol_i[code][window] = chance(50) ? 1 : -1;
          symbols.symbol_q[code][window] = chance(50) ? 1 : -1;
        end
      return symbols;
    endfunction

    // received chips: every active code's symbols through its full response, scaled into 12 bits
    function field_t synthesize(field_t base, settings_t settings, symbols_t symbols, int scale_q16, int noise,
                                output int scale_used);
      field_t field;
      response_t response;
      int received_i [2][CHIPS];
      int received_q [2][CHIPS];
      int peak;
      field = base;
      response = full_response(field, settings);
      for (int antenna = 0; antenna < 2; antenna++)
        for (int chip = 0; chip < chip_count; chip++) begin
          received_i[antenna][chip] = 0;
          received_q[antenna][chip] = 0;
        end
      for (int code = 0; code < code_count; code++)
        for (int window = 0; window < window_count; window++)
          for (int antenna = 0; antenna < 2; antenna++)
            for (int offset = 0; offset < span_count; offset++) begin
              int symbol_i;
              int symbol_q;
              symbol_i = symbols.symbol_i[code][window];
              symbol_q = symbols.symbol_q[code][window];
              received_i[antenna][16 * window + offset] += symbol_i * response.response_i[code][antenna][offset]
                                                         - symbol_q * response.response_q[code][antenna][offset];
              received_q[antenna][16 * window + offset] += symbol_i * response.response_q[code][antenna][offset]
                                                         + symbol_q * response.response_i[code][antenna][offset];
            end
      peak = 1;
      for (int antenna = 0; antenna < 2; antenna++)
        for (int chip = 0; chip < chip_count; chip++) begin
          if (received_i[antenna][chip] > peak) peak = received_i[antenna][chip];
          if (-received_i[antenna][chip] > peak) peak = -received_i[antenna][chip];
          if (received_q[antenna][chip] > peak) peak = received_q[antenna][chip];
          if (-received_q[antenna][chip] > peak) peak = -received_q[antenna][chip];
        end
      if (scale_q16 <= 0) scale_q16 = (peak > 1900) ? int'((longint'(1900) << 16) / peak) : 65536;
      for (int chip = 0; chip < chip_count; chip++)
        for (int antenna = 0; antenna < 2; antenna++) begin
          int value_i;
          int value_q;
          value_i = int'((longint'(received_i[antenna][chip]) * scale_q16 + 32768) >>> 16) + uniform(-noise, noise);
          value_q = int'((longint'(received_q[antenna][chip]) * scale_q16 + 32768) >>> 16) + uniform(-noise, noise);
          value_i = limit(value_i, -2048, 2047);
          value_q = limit(value_q, -2048, 2047);
          field.samples[chip][24 * antenna +: 12] = value_i[11:0];
          field.samples[chip][24 * antenna + 12 +: 12] = value_q[11:0];
        end
      scale_used = scale_q16;
      return field;
    endfunction

    // a field as the front end would deliver it
    function field_t physical_field(settings_t settings, logic [15:0] mask, real amplitude, real decay, int noise);
      field_t field;
      symbols_t symbols;
      int scale;
      field = random_taps(field, mask, amplitude, decay);
      symbols = random_symbols();
      field = synthesize(field, settings, symbols, 0, noise, scale);
      return field;
    endfunction

    // full-scale chips unrelated to the estimates
    function field_t random_samples(field_t base, int amplitude);
      field_t field;
      field = base;
      for (int chip = 0; chip < chip_count; chip++)
        for (int part = 0; part < 4; part++) begin
          int value;
          value = uniform(-amplitude, amplitude);
          field.samples[chip][12 * part +: 12] = value[11:0];
        end
      return field;
    endfunction

    function field_t constant_taps(field_t base, logic [15:0] mask, int value);
      field_t field;
      field = base;
      field.estimates[0] = {16'h0000, mask};
      for (int word = 1; word < estimate_word_count; word++)
        for (int part = 0; part < 4; part++) field.estimates[word][8 * part +: 8] = value[7:0];
      return field;
    endfunction

  endclass

endpackage
