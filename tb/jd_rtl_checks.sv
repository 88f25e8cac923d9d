`timescale 1ns/1ps

// These checkers look at names inside the RTL. They go on the simulator's command line of an RTL run only,
// and never among the bench files of design.json, which the netlist runs also read.

module jd_statistic_order_check #(
  parameter int WINDOWS = 22
) (
  input logic       clk,
  input logic       core_reset_n,
  input logic [2:0] stage_id,

  input logic       take_header,
  input logic       header_parity,
  input logic       input_statistic,
  input logic       input_other,
  input logic       input_parity,
  input logic [8:0] input_address,

  input logic       statistic_write,
  input logic       statistic_parity,
  input logic [8:0] statistic_address,

  input logic       engine_write,
  input logic       engine_parity,
  input logic [8:0] engine_address,

  input logic       decision_read,
  input logic       decision_parity,
  input logic [8:0] decision_address
);

  localparam int NONE = -1;
  localparam int OWN_STATISTIC = -2;
  localparam int OTHER = -3;

  // last writer of each statistic row (384 to 511) of each bank
  int row_field [2][128];
  int row_window [2][128];

  bit field_parity [int];
  int input_fields;
  int input_statistics;
  int reads;
  bit stopped;

  function automatic void fail(string message);
    if (stopped) return;
    stopped = 1'b1;
    $display("[%0.0f ns] ERROR stage %0d: %s", $realtime, stage_id, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string describe(int field, int window);
    if (window == NONE) return "no statistic written since the core reset";
    if (window == OWN_STATISTIC) return "the stage's own statistic";
    if (window == OTHER) return "a write other than a statistic";
    return $sformatf("field %0d window %0d", field, window);
  endfunction

  function automatic void mark(bit parity, logic [8:0] address, int field, int window);
    if (address[8:7] == 2'b11) begin
      row_field[parity][address[6:0]] = field;
      row_window[parity][address[6:0]] = window;
    end
  endfunction

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < 128; row++) begin
          row_field[bank][row] = NONE;
          row_window[bank][row] = NONE;
        end
      field_parity.delete();
      input_fields = 0;
      input_statistics = 0;
      reads = 0;
    end else if (!stopped) begin
      // the soft decision reads fields in order, sixteen codes of each window
      if (decision_read) begin
        int field;
        int window;
        int code;
        int row;
        field = reads / (16 * WINDOWS);
        window = (reads / 16) % WINDOWS;
        code = reads % 16;
        row = 16 * (window % 8) + code;
        if (decision_address !== 9'(384 + row))
          fail($sformatf("soft-decision read %0d of field %0d went to row %0d, expected row %0d (window %0d code %0d)",
                         reads, field, decision_address, 384 + row, window, code));
        else if (field >= input_fields)
          fail($sformatf("soft decision of field %0d window %0d began before the field's header was taken", field, window));
        else if (decision_parity !== field_parity[field])
          fail($sformatf("soft decision of field %0d read bank %0d, the field lies in bank %0d", field, decision_parity, field_parity[field]));
        else if (row_field[decision_parity][row] != field || row_window[decision_parity][row] != window)
          fail($sformatf("soft decision of field %0d window %0d code %0d read row %0d of bank %0d before the link input wrote it, the row holds %s",
                         field, window, code, 384 + row, decision_parity,
                         describe(row_field[decision_parity][row], row_window[decision_parity][row])));
        reads++;
        if (reads % (16 * WINDOWS) == 0)
          $display("[%0.0f ns] stage %0d: the soft decisions of field %0d read %0d statistics, each after the link input wrote it",
                   $realtime, stage_id, field, 16 * WINDOWS);
      end

      // writes of the same edge land after the read above in the memory as well
      if (take_header) begin
        field_parity[input_fields] = header_parity;
        input_fields++;
        input_statistics = 0;
      end
      if (input_statistic) begin
        int window;
        int code;
        window = input_statistics / 16;
        code = input_statistics % 16;
        if (input_address !== {2'b11, 3'(window), 4'(code)})
          fail($sformatf("link input wrote statistic %0d of field %0d to row %0d", input_statistics, input_fields - 1, input_address));
        mark(input_parity, input_address, input_fields - 1, window);
        input_statistics++;
      end
      if (input_other) mark(input_parity, input_address, 0, OTHER);
      if (statistic_write) mark(statistic_parity, statistic_address, 0, OWN_STATISTIC);
      if (engine_write) mark(engine_parity, engine_address, 0, OTHER);
    end
  end

endmodule

module jd_power_state_check (
  input logic clk,
  input logic core_rst_n,
  input logic scan_mode,
  input logic pwr_off_req,
  input logic pwr_off_ack,
  input logic isolated,
  input logic stage34_rst_n,
  input logic ring_joined,
  input logic ring_release
);

  bit stopped;

  // Test mode overrides the isolation and the resets, so it is left out.
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && scan_mode === 1'b0 && pwr_off_req === 1'b1 && pwr_off_ack === 1'b1 && !stopped) begin
      if (isolated !== 1'b1 || stage34_rst_n !== 1'b0 || ring_joined !== 1'b0 || ring_release !== 1'b0) begin
        stopped = 1'b1;
        $display("[%0.0f ns] ERROR pwr_off_req and pwr_off_ack are high while stages 3 and 4 are live: isolated %b, stage reset_n %b, ring joined %b, ring release %b",
                 $realtime, isolated, stage34_rst_n, ring_joined, ring_release);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule

// where a core reset finds the settings snapshot handshake
module jd_snapshot_reset_note (
  input logic rst_n,
  input logic request,
  input logic ring_acknowledge,
  input logic acknowledge
);

  always @(negedge rst_n)
    if ($realtime > 100.0)
      $display("[%0.0f ns] core reset with snapshot request %b, ring acknowledge %b, acknowledge seen in the core %b",
               $realtime, request, ring_acknowledge, acknowledge);

endmodule

bind jd_stage jd_statistic_order_check u_statistic_order_check (
  .clk               (clk),
  .core_reset_n      (core_reset_n),
  .stage_id          (stage_id),
  .take_header       (u_input.take_header),
  .header_parity     (u_input.data[52]),
  .input_statistic   (u_input.take_statistic),
  .input_other       (u_input.bank_valid && u_input.bank_grant && !u_input.take_statistic),
  .input_parity      (u_input.bank_parity),
  .input_address     (u_input.bank_address),
  .statistic_write   (statistic_valid && statistic_grant[statistic_parity]),
  .statistic_parity  (statistic_parity),
  .statistic_address (statistic_address),
  .engine_write      (update_valid && update_write),
  .engine_parity     (update_parity),
  .engine_address    (update_address),
  .decision_read     (decision_read_valid && decision_read_grant[decision_read_parity]),
  .decision_parity   (decision_read_parity),
  .decision_address  (decision_read_address)
);

bind jd_top jd_power_state_check u_power_state_check (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .scan_mode     (scan_mode),
  .pwr_off_req   (pwr_off_req),
  .pwr_off_ack   (pwr_off_ack),
  .isolated      (isolated),
  .stage34_rst_n (stage34_rst_n),
  .ring_joined   (ring_joined),
  .ring_release  (ring_release)
);

bind jd_top jd_snapshot_reset_note u_snapshot_reset_note (
  .rst_n            (rst_n),
  .request          (snapshot_request),
  .ring_acknowledge (snapshot_acknowledge),
  .acknowledge      (u_snapshot.acknowledge)
);
