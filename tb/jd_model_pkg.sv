package jd_model_pkg;

  localparam int CODES = 16;
  localparam int WINDOWS = 22;
  localparam int CHIPS = 367;
  localparam int TAPS = 16;
  localparam int SPAN = 31;
  localparam int ESTIMATE_WORDS = 257;
  localparam int SYMBOL_WORDS = 176;
  localparam int CHIP_REGISTERS = 64;

  // loop bounds are variables, since Verilator unrolls constant ones into gigabytes of C++
  int code_count = CODES;
  int window_count = WINDOWS;
  int chip_count = CHIPS;
  int tap_count = TAPS;
  int span_count = SPAN;
  int estimate_word_count = ESTIMATE_WORDS;
  int chip_register_count = CHIP_REGISTERS;
  int symbol_word_count = SYMBOL_WORDS;
  int stage_count = 5;

  // ring registers that shape a field
  typedef struct {
    logic [7:0] weight [4];
    logic [7:0] chips [CHIP_REGISTERS];
  } settings_t;

  typedef struct {
    logic [47:0] samples [CHIPS];
    logic [31:0] estimates [ESTIMATE_WORDS];
  } field_t;

  typedef struct {
    int response_i [CODES][2][SPAN];
    int response_q [CODES][2][SPAN];
  } response_t;

  typedef struct {
    int shift;
    int energy [CODES];
    int gain [CODES];
    int symbol_i [5][CODES][WINDOWS];
    int symbol_q [5][CODES][WINDOWS];
    logic [63:0] words2 [SYMBOL_WORDS];
    logic [63:0] words4 [SYMBOL_WORDS];
    int saturated_parts [5];
    int saturated_chips [5];
    int saturated_statistics [5];
  } result_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    for (int index = 0; index < 4; index++) settings.weight[index] = 8'h80;
    for (int index = 0; index < chip_register_count; index++) settings.chips[index] = 8'h00;
    return settings;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int clip64(longint value);
    if (value > 64) return 64;
    if (value < -64) return -64;
    return int'(value);
  endfunction

  function automatic int code_chip(settings_t settings, int code, int chip);
    logic [7:0] register_value;
    register_value = settings.chips[4 * code + chip / 4];
    return int'(register_value[2 * (chip % 4) +: 2]);
  endfunction

  function automatic int estimate_part(field_t field, int code, int antenna, int tap, int part);
    logic [31:0] word;
    word = field.estimates[1 + 16 * code + tap];
    return int'($signed(word[16 * antenna + 8 * part +: 8]));
  endfunction

  function automatic int sample_part(field_t field, int chip, int antenna, int part);
    logic [47:0] word;
    word = field.samples[chip];
    return int'($signed(word[24 * antenna + 12 * part +: 12]));
  endfunction

  // full response b, before the shift, zero for an inactive code
  function automatic response_t full_response(field_t field, settings_t settings);
    response_t response;
    logic [15:0] mask;
    mask = field.estimates[0][15:0];
    for (int code = 0; code < code_count; code++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int offset = 0; offset < span_count; offset++) begin
          int sum_i;
          int sum_q;
          sum_i = 0;
          sum_q = 0;
          if (mask[code]) begin
            for (int chip = (offset > 15 ? offset - 15 : 0); chip <= (offset < 15 ? offset : 15); chip++) begin
              int tap_i;
              int tap_q;
              tap_i = estimate_part(field, code, antenna, offset - chip, 0);
              tap_q = estimate_part(field, code, antenna, offset - chip, 1);
              case (code_chip(settings, code, chip))
                0: begin sum_i += tap_i; sum_q += tap_q; end
                1: begin sum_i -= tap_q; sum_q += tap_i; end
                2: begin sum_i -= tap_i; sum_q -= tap_q; end
                default: begin sum_i += tap_q; sum_q -= tap_i; end
              endcase
            end
          end
          response.response_i[code][antenna][offset] = sum_i;
          response.response_q[code][antenna][offset] = sum_q;
        end
      end
    end
    return response;
  endfunction

  function automatic int response_shift(response_t response);
    for (int shift = 0; shift < stage_count; shift++) begin
      bit fits;
      fits = 1'b1;
      for (int code = 0; code < code_count; code++)
        for (int antenna = 0; antenna < 2; antenna++)
          for (int offset = 0; offset < span_count; offset++) begin
            int part_i;
            int part_q;
            part_i = response.response_i[code][antenna][offset] >>> shift;
            part_q = response.response_q[code][antenna][offset] >>> shift;
            if (part_i < -128 || part_i > 127 || part_q < -128 || part_q > 127) fits = 1'b0;
          end
      if (fits) return shift;
    end
    return 5;
  endfunction

  function automatic int largest_part(response_t response);
    int largest;
    largest = 0;
    for (int code = 0; code < code_count; code++)
      for (int antenna = 0; antenna < 2; antenna++)
        for (int offset = 0; offset < span_count; offset++) begin
          int part_i;
          int part_q;
          part_i = response.response_i[code][antenna][offset];
          part_q = response.response_q[code][antenna][offset];
          if (part_i > largest) largest = part_i;
          if (-part_i > largest) largest = -part_i;
          if (part_q > largest) largest = part_q;
          if (-part_q > largest) largest = -part_q;
        end
    return largest;
  endfunction

  function automatic result_t detect(field_t field, settings_t settings);
    result_t result;
    response_t response;
    logic [15:0] mask;
    int shift;
    int beta_i [CODES][2][SPAN];
    int beta_q [CODES][2][SPAN];
    int energy [CODES];
    int gain [CODES];
    int residual_i [2][CHIPS];
    int residual_q [2][CHIPS];
    int statistic_i [CODES][WINDOWS];
    int statistic_q [CODES][WINDOWS];
    int decision_i [CODES][WINDOWS];
    int decision_q [CODES][WINDOWS];
    int change_i [CODES][WINDOWS];
    int change_q [CODES][WINDOWS];

    mask = field.estimates[0][15:0];
    response = full_response(field, settings);
    shift = response_shift(response);
    result.shift = shift;

    // stored response, energy and gain
    for (int code = 0; code < code_count; code++) begin
      energy[code] = 0;
      for (int antenna = 0; antenna < 2; antenna++)
        for (int offset = 0; offset < span_count; offset++) begin
          beta_i[code][antenna][offset] = response.response_i[code][antenna][offset] >>> shift;
          beta_q[code][antenna][offset] = response.response_q[code][antenna][offset] >>> shift;
          energy[code] += beta_i[code][antenna][offset] * beta_i[code][antenna][offset]
                        + beta_q[code][antenna][offset] * beta_q[code][antenna][offset];
        end
      if (energy[code] == 0) gain[code] = 65535;
      else if ((longint'(1) << 28) / energy[code] > 65535) gain[code] = 65535;
      else gain[code] = int'((longint'(1) << 28) / energy[code]);
      result.energy[code] = energy[code];
      result.gain[code] = gain[code];
    end

    for (int antenna = 0; antenna < 2; antenna++)
      for (int chip = 0; chip < chip_count; chip++) begin
        residual_i[antenna][chip] = sample_part(field, chip, antenna, 0);
        residual_q[antenna][chip] = sample_part(field, chip, antenna, 1);
      end

    for (int code = 0; code < code_count; code++)
      for (int window = 0; window < window_count; window++) begin
        decision_i[code][window] = 0;
        decision_q[code][window] = 0;
      end

    for (int stage = 0; stage < stage_count; stage++) begin
      result.saturated_parts[stage] = 0;
      result.saturated_chips[stage] = 0;
      result.saturated_statistics[stage] = 0;

      // soft decisions and their change
      if (stage > 0) begin
        longint weight;
        weight = longint'(settings.weight[stage - 1]);
        for (int code = 0; code < code_count; code++)
          for (int window = 0; window < window_count; window++) begin
            int next_i;
            int next_q;
            next_i = 0;
            next_q = 0;
            if (mask[code]) begin
              next_i = clip64((weight * longint'(gain[code]) * longint'(statistic_i[code][window])) >>> 24);
              next_q = clip64((weight * longint'(gain[code]) * longint'(statistic_q[code][window])) >>> 24);
            end
            change_i[code][window] = next_i - decision_i[code][window];
            change_q[code][window] = next_q - decision_q[code][window];
            decision_i[code][window] = next_i;
            decision_q[code][window] = next_q;
          end

        // regeneration and residual update, window by window
        for (int window = 0; window < window_count; window++)
          for (int offset = 0; offset < span_count; offset++) begin
            bit chip_saturated;
            chip_saturated = 1'b0;
            for (int antenna = 0; antenna < 2; antenna++) begin
              longint sum_i;
              longint sum_q;
              longint next_i;
              longint next_q;
              int chip;
              sum_i = 0;
              sum_q = 0;
              for (int code = 0; code < code_count; code++) begin
                sum_i += longint'(change_i[code][window] * beta_i[code][antenna][offset]
                                - change_q[code][window] * beta_q[code][antenna][offset]);
                sum_q += longint'(change_i[code][window] * beta_q[code][antenna][offset]
                                + change_q[code][window] * beta_i[code][antenna][offset]);
              end
              chip = 16 * window + offset;
              next_i = longint'(residual_i[antenna][chip]) - (sum_i >>> (6 - shift));
              next_q = longint'(residual_q[antenna][chip]) - (sum_q >>> (6 - shift));
              if (next_i != longint'(sat16(next_i))) begin
                result.saturated_parts[stage]++;
                chip_saturated = 1'b1;
              end
              if (next_q != longint'(sat16(next_q))) begin
                result.saturated_parts[stage]++;
                chip_saturated = 1'b1;
              end
              residual_i[antenna][chip] = sat16(next_i);
              residual_q[antenna][chip] = sat16(next_q);
            end
            if (chip_saturated) result.saturated_chips[stage]++;
          end
      end

      // matched filter and statistics
      for (int code = 0; code < code_count; code++)
        for (int window = 0; window < window_count; window++) begin
          longint accumulator_i;
          longint accumulator_q;
          longint total_i;
          longint total_q;
          accumulator_i = 0;
          accumulator_q = 0;
          if (mask[code]) begin
            for (int antenna = 0; antenna < 2; antenna++)
              for (int offset = 0; offset < span_count; offset++) begin
                int chip;
                chip = 16 * window + offset;
                accumulator_i += longint'(beta_i[code][antenna][offset] * residual_i[antenna][chip]
                                        + beta_q[code][antenna][offset] * residual_q[antenna][chip]);
                accumulator_q += longint'(beta_i[code][antenna][offset] * residual_q[antenna][chip]
                                        - beta_q[code][antenna][offset] * residual_i[antenna][chip]);
              end
          end
          total_i = ((accumulator_i << 6) + ((longint'(energy[code]) * longint'(decision_i[code][window])) << shift)) >>> (11 + shift);
          total_q = ((accumulator_q << 6) + ((longint'(energy[code]) * longint'(decision_q[code][window])) << shift)) >>> (11 + shift);
          if (total_i != longint'(sat16(total_i))) result.saturated_statistics[stage]++;
          if (total_q != longint'(sat16(total_q))) result.saturated_statistics[stage]++;
          statistic_i[code][window] = sat16(total_i);
          statistic_q[code][window] = sat16(total_q);
          result.symbol_i[stage][code][window] = sat16(longint'(statistic_i[code][window]) << (2 * shift));
          result.symbol_q[stage][code][window] = sat16(longint'(statistic_q[code][window]) << (2 * shift));
        end
    end

    for (int code = 0; code < code_count; code++)
      for (int pair = 0; pair < window_count / 2; pair++) begin
        result.words2[11 * code + pair] = {result.symbol_q[2][code][2 * pair + 1][15:0], result.symbol_i[2][code][2 * pair + 1][15:0],
                                           result.symbol_q[2][code][2 * pair][15:0], result.symbol_i[2][code][2 * pair][15:0]};
        result.words4[11 * code + pair] = {result.symbol_q[4][code][2 * pair + 1][15:0], result.symbol_i[4][code][2 * pair + 1][15:0],
                                           result.symbol_q[4][code][2 * pair][15:0], result.symbol_i[4][code][2 * pair][15:0]};
      end
    return result;
  endfunction

  // Each call of a package function is inlined by Verilator, while a class
  // method is compiled once, so benches run the model through this class.
  class detector;
    function result_t run(field_t field, settings_t settings);
      return detect(field, settings);
    endfunction
  endclass

endpackage
