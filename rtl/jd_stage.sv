module jd_stage #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  stage_id,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic [1:0]  up_kind,
  input  logic        up_last,
  input  logic [63:0] up_data,

  output logic        dn_valid,
  input  logic        dn_ready,
  output logic [1:0]  dn_kind,
  output logic        dn_last,
  output logic [63:0] dn_data,

  output logic        tap_valid,
  output logic        tap_last,
  output logic [15:0] tap_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int PARTS = 4 / LANES;

  // resets, the core one also gates the assertions
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic ring_reset_n;

  jd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  jd_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // memories
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][8:0]   bank_address;
  logic [1:0][63:0]  bank_write_data;
  logic [63:0]       bank0_read_data;
  logic [63:0]       bank1_read_data;
  logic [1:0]        response_enable;
  logic [1:0]        response_write;
  logic [1:0][7:0]   response_address;
  logic [1:0][63:0]  response_write_data;
  logic [63:0]       response0_read_data;
  logic [63:0]       response1_read_data;

  jd_sram_512x64 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask ('1),
    .read_data  (bank0_read_data)
  );

  jd_sram_512x64 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask ('1),
    .read_data  (bank1_read_data)
  );

  jd_sram_256x64 u_resp0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_enable[0]),
    .write      (response_write[0]),
    .address    (response_address[0]),
    .write_data (response_write_data[0]),
    .write_mask ('1),
    .read_data  (response0_read_data)
  );

  jd_sram_256x64 u_resp1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_enable[1]),
    .write      (response_write[1]),
    .address    (response_address[1]),
    .write_data (response_write_data[1]),
    .write_mask ('1),
    .read_data  (response1_read_data)
  );

  // handoff input
  logic [1:0][52:0]       header;
  logic [1:0][15:0]       gain;
  logic [1:0][20:0]       energy;
  logic [1:0]             gain_rotate;
  logic [1:0]             energy_rotate;
  logic [1:0][2:0]        shift;
  logic [1:0]             input_count;
  logic [1:0]             slot_parity;
  logic [1:0]             responses_complete;
  logic [1:0][4:0]        windows_received;
  logic [1:0]             field_start;
  logic [1:0]             output_count;
  logic [4:0]             windows_sent;
  logic                   input_bank_valid;
  logic                   input_bank_parity;
  logic [8:0]             input_bank_address;
  logic [63:0]            input_bank_data;
  logic [1:0]             input_bank_grant;
  logic                   input_response_valid;
  logic                   input_response_select;
  logic [7:0]             input_response_row;
  logic [63:0]            input_response_data;
  logic [1:0]             input_response_grant;

  jd_stage_input u_input (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .up_valid           (up_valid),
    .up_ready           (up_ready),
    .up_kind            (up_kind),
    .up_last            (up_last),
    .up_data            (up_data),
    .header             (header),
    .gain               (gain),
    .energy             (energy),
    .gain_rotate        (gain_rotate),
    .energy_rotate      (energy_rotate),
    .input_count        (input_count),
    .slot_parity        (slot_parity),
    .responses_complete (responses_complete),
    .windows_received   (windows_received),
    .field_start        (field_start),
    .output_count       (output_count),
    .windows_sent       (windows_sent),
    .bank_valid         (input_bank_valid),
    .bank_parity        (input_bank_parity),
    .bank_address       (input_bank_address),
    .bank_data          (input_bank_data),
    .bank_grant         (input_bank_grant[input_bank_parity]),
    .response_valid     (input_response_valid),
    .response_select    (input_response_select),
    .response_row       (input_response_row),
    .response_data      (input_response_data),
    .response_grant     (input_response_grant[input_response_select])
  );

  assign shift[0] = header[0][51:49];
  assign shift[1] = header[1][51:49];

  // pass control
  logic                   next_full;
  logic                   next_parity;
  logic [4:0]             next_window;
  logic [8:0]             step_valid;
  logic [8:0]             step_parity;
  logic [8:0][4:0]        step_pass;
  logic [8:0][3:0]        step_pair;
  logic [8:0][3:0]        step_code;
  logic [8:0]             step_part;
  logic                   engine_response_valid;
  logic                   engine_response_select;
  logic [7:0]             engine_response_row;
  logic                   chip_read_valid;
  logic                   chip_read_parity;
  logic [8:0]             chip_read_address;
  logic [63:0]            chip_even;
  logic [63:0]            chip_odd;
  logic                   engine_busy;
  logic                   engine_parity;

  jd_stage_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .next_full         (next_full),
    .next_parity       (next_parity),
    .next_window       (next_window),
    .step_valid        (step_valid),
    .step_parity       (step_parity),
    .step_pass         (step_pass),
    .step_pair         (step_pair),
    .step_code         (step_code),
    .step_part         (step_part),
    .response_valid    (engine_response_valid),
    .response_select   (engine_response_select),
    .response_row      (engine_response_row),
    .chip_read_valid   (chip_read_valid),
    .chip_read_parity  (chip_read_parity),
    .chip_read_address (chip_read_address),
    .bank0_read_data   (bank0_read_data),
    .bank1_read_data   (bank1_read_data),
    .chip_even         (chip_even),
    .chip_odd          (chip_odd),
    .engine_busy       (engine_busy),
    .engine_parity     (engine_parity)
  );

  // c1 loads the decision changes of the pass, c6 its soft decisions
  logic pass_start_c1;
  logic pass_start_c6;

  assign pass_start_c1 = step_valid[1] && step_pair[1] == 4'd0 && step_code[1] == 4'd0 && !step_part[1];
  assign pass_start_c6 = step_valid[6] && step_pair[6] == 4'd0 && step_code[6] == 4'd0 && !step_part[6];

  // soft decision
  logic                   decision_read_valid;
  logic                   decision_read_parity;
  logic [8:0]             decision_read_address;
  logic [1:0]             decision_read_grant;
  logic [17:0]            decision;
  logic [15:0]            soft_previous;

  jd_stage_decision u_decision (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .stage_id         (stage_id),
    .input_count      (input_count),
    .slot_parity      (slot_parity),
    .windows_received (windows_received),
    .header           (header),
    .gain             (gain),
    .gain_rotate      (gain_rotate),
    .read_valid       (decision_read_valid),
    .read_parity      (decision_read_parity),
    .read_address     (decision_read_address),
    .read_grant       (decision_read_grant[decision_read_parity]),
    .bank0_read_data  (bank0_read_data[47:0]),
    .bank1_read_data  (bank1_read_data[47:0]),
    .next_full        (next_full),
    .next_parity      (next_parity),
    .next_window      (next_window),
    .consume_decision (pass_start_c1),
    .consume_soft     (pass_start_c6),
    .rotate           (step_valid[2] && (PARTS == 1 || step_part[2])),
    .ring_code        (step_code[2]),
    .decision         (decision),
    .soft_code        (step_code[7]),
    .soft_previous    (soft_previous)
  );

  // lanes
  logic [63:0]             response_word;
  logic [3:0][41:0]        regeneration;
  logic [LANES-1:0][24:0]  matched_real;
  logic [LANES-1:0][24:0]  matched_imag;
  logic                    lanes_active;

  assign response_word = step_code[2][0] ? response1_read_data : response0_read_data;
  assign lanes_active = step_valid[5:2] != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PARTS-1:0][41:0] lane_regeneration;
    logic [1:0]             value;
    logic                   antenna;
    logic [63:0]            chip;

    assign value = PARTS == 1 ? 2'(lane) : {step_part[2], 1'(lane)};
    assign antenna = PARTS == 1 ? lane >= 2 : step_part[4];
    assign chip = lane % 2 == 0 ? chip_even : chip_odd;

    jd_stage_lane #(
      .PARTS (PARTS)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .active       (lanes_active),
      .beta         (response_word[16*value +: 16]),
      .decision     (decision),
      .chip         (antenna ? chip[63:32] : chip[31:0]),
      .accumulate   (step_valid[4] && step_pass[4] <= 5'd21),
      .fresh        (step_code[4] == 4'd0),
      .part         (step_part[4]),
      .regeneration (lane_regeneration),
      .matched_real (matched_real[lane]),
      .matched_imag (matched_imag[lane])
    );

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      assign regeneration[part * LANES + lane] = lane_regeneration[part];
    end
  end

  // code accumulators
  logic signed [30:0] total_real;
  logic signed [30:0] total_imag;

  jd_stage_code_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk        (clk),
    .scan_en    (scan_en),
    .lane_real  (matched_real),
    .lane_imag  (matched_imag),
    .add        (step_valid[6] && step_pass[6] != 5'd0),
    .last_part  (PARTS == 1 || step_part[6]),
    .fresh      (step_pair[6] == 4'd0),
    .code       (step_code[6]),
    .total_code (step_code[7]),
    .total_real (total_real),
    .total_imag (total_imag)
  );

  // residual update
  logic        update_valid;
  logic        update_write;
  logic        update_parity;
  logic [8:0]  update_address;
  logic [63:0] update_data;
  logic        saturated;
  logic        chips_final;
  logic        chips_final_parity;

  jd_stage_update #(
    .LANES (LANES)
  ) u_update (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .step_valid         (step_valid),
    .step_parity        (step_parity),
    .step_pass          (step_pass),
    .step_pair          (step_pair),
    .step_code          (step_code),
    .step_part          (step_part),
    .shift              (shift),
    .regeneration       (regeneration),
    .bank0_read_data    (bank0_read_data),
    .bank1_read_data    (bank1_read_data),
    .request_valid      (update_valid),
    .request_write      (update_write),
    .request_parity     (update_parity),
    .request_address    (update_address),
    .request_data       (update_data),
    .saturated          (saturated),
    .chips_final        (chips_final),
    .chips_final_parity (chips_final_parity),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address)
  );

  // statistics of window p-1 at the end of pass p
  logic        statistic_valid;
  logic        statistic_parity;
  logic [8:0]  statistic_address;
  logic [63:0] statistic_data;
  logic [1:0]  statistic_grant;
  logic        window_done;
  logic        window_done_parity;

  jd_stage_statistic u_statistic (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .entry_valid        (step_valid[7] && step_pass[7] != 5'd0 && step_pair[7] == 4'd15 && (PARTS == 1 || step_part[7])),
    .entry_parity       (step_parity[7]),
    .entry_pass         (step_pass[7]),
    .entry_code         (step_code[7]),
    .total_real         (total_real),
    .total_imag         (total_imag),
    .soft_decision      (soft_previous),
    .energy             (energy),
    .energy_rotate      (energy_rotate),
    .shift              (shift),
    .write_valid        (statistic_valid),
    .write_parity       (statistic_parity),
    .write_address      (statistic_address),
    .write_data         (statistic_data),
    .write_grant        (statistic_grant[statistic_parity]),
    .window_done        (window_done),
    .window_done_parity (window_done_parity)
  );

  // handoff output and symbol tap
  logic        output_bank_valid;
  logic [8:0]  output_bank_address;
  logic [1:0]  output_bank_grant;
  logic        output_response_valid;
  logic        output_response_select;
  logic [7:0]  output_response_row;
  logic [1:0]  output_response_grant;
  logic        forwarding;
  logic        output_parity;
  logic        field_completed;

  jd_stage_output u_output (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .stage_id            (stage_id),
    .input_count         (input_count),
    .slot_parity         (slot_parity),
    .header              (header),
    .responses_complete  (responses_complete),
    .field_start         (field_start),
    .chips_final         (chips_final),
    .chips_final_parity  (chips_final_parity),
    .window_done         (window_done),
    .window_done_parity  (window_done_parity),
    .output_count        (output_count),
    .windows_sent        (windows_sent),
    .forwarding          (forwarding),
    .parity              (output_parity),
    .bank_valid          (output_bank_valid),
    .bank_address        (output_bank_address),
    .bank_grant          (output_bank_grant[output_parity]),
    .response_valid      (output_response_valid),
    .response_select     (output_response_select),
    .response_row        (output_response_row),
    .response_grant      (output_response_grant[output_response_select]),
    .bank0_read_data     (bank0_read_data),
    .bank1_read_data     (bank1_read_data),
    .response0_read_data (response0_read_data),
    .response1_read_data (response1_read_data),
    .dn_valid            (dn_valid),
    .dn_ready            (dn_ready),
    .dn_kind             (dn_kind),
    .dn_last             (dn_last),
    .dn_data             (dn_data),
    .tap_valid           (tap_valid),
    .tap_last            (tap_last),
    .tap_data            (tap_data),
    .field_completed     (field_completed)
  );

  // memory ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    jd_stage_bank_port u_port (
      .clk               (clk),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .engine_valid      ((chip_read_valid && chip_read_parity == 1'(bank)) || (update_valid && update_parity == 1'(bank))),
      .engine_write      (update_valid && update_write),
      .engine_address    (chip_read_valid ? chip_read_address : update_address),
      .engine_data       (update_data),
      .statistic_valid   (statistic_valid && statistic_parity == 1'(bank)),
      .statistic_address (statistic_address),
      .statistic_data    (statistic_data),
      .statistic_grant   (statistic_grant[bank]),
      .decision_valid    (decision_read_valid && decision_read_parity == 1'(bank)),
      .decision_address  (decision_read_address),
      .decision_grant    (decision_read_grant[bank]),
      .output_valid      (output_bank_valid && output_parity == 1'(bank)),
      .output_address    (output_bank_address),
      .output_grant      (output_bank_grant[bank]),
      .input_valid       (input_bank_valid && input_bank_parity == 1'(bank)),
      .input_address     (input_bank_address),
      .input_data        (input_bank_data),
      .input_grant       (input_bank_grant[bank]),
      .enable            (bank_enable[bank]),
      .write             (bank_write[bank]),
      .address           (bank_address[bank]),
      .write_data        (bank_write_data[bank])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_response
    jd_stage_response_port u_port (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .engine_valid (engine_response_valid && engine_response_select == 1'(half)),
      .engine_row   (engine_response_row),
      .input_valid  (input_response_valid && input_response_select == 1'(half)),
      .input_row    (input_response_row),
      .input_data   (input_response_data),
      .input_grant  (input_response_grant[half]),
      .output_valid (output_response_valid && output_response_select == 1'(half)),
      .output_row   (output_response_row),
      .output_grant (output_response_grant[half]),
      .enable       (response_enable[half]),
      .write        (response_write[half]),
      .address      (response_address[half]),
      .write_data   (response_write_data[half])
    );

    // responses of a parity are never rewritten while a field of that parity still reads them
    assert property (@(posedge clk) disable iff (!core_reset_n)
      !(response_enable[half] && response_write[half] && ((engine_busy && engine_parity == response_address[half][7]) || (forwarding && output_parity == response_address[half][7]))));
  end

  assert property (@(posedge clk) disable iff (!core_reset_n) !(chip_read_valid && update_valid));

  // status and ring node
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [15:0] snapshot;
  logic        ring_released;

  jd_stage_status u_status (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .ring_reset_n         (ring_reset_n),
    .field_completed      (field_completed),
    .saturated            (saturated),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .ring_released        (ring_released)
  );

  jd_stage_ring u_ring (
    .ring_clk             (ring_clk),
    .reset_n              (ring_reset_n),
    .stage_id             (stage_id),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .ring_released        (ring_released)
  );

endmodule
