module jd_top_word_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int RING = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);

  // The head is a register of its own, so the stream is driven straight from
  // flops, and the words behind it wait in a ring. A pop then loads only the
  // head, which keeps the receiver's ready off the ring's write enables.
  logic [WIDTH-1:0]         ring [RING];
  logic [WIDTH-1:0]         ring_head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic                     ring_empty;
  logic                     head_load;
  logic                     ring_read;
  logic                     ring_write;

  assign ring_empty = ring_count == '0;
  assign head_load = pop || !head_valid;
  assign ring_read = head_load && !ring_empty;
  assign ring_write = push && !(head_load && ring_empty);

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(RING - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // a pushed word is written at the ring's tail even when it goes straight to the head
  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign ring[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      head_valid <= 1'b0;
      count <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= step(write_pointer);
      end
      if (ring_read) begin
        read_pointer <= step(read_pointer);
      end
      ring_count <= ring_count + COUNT_WIDTH'(ring_write) - COUNT_WIDTH'(ring_read);
      if (head_load) begin
        head_valid <= !ring_empty || push;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // the last entry also answers the pointer value that never occurs
  always_comb begin
    ring_head = ring[RING - 1];
    for (int i = 0; i < RING - 1; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        ring_head = ring[i];
      end
    end
  end

  // the head drives a stream's flags, which must not be unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load && (!ring_empty || push)) begin
      head_data <= ring_empty ? push_data : ring_head;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == COUNT_WIDTH'(DEPTH))));
`endif

endmodule
