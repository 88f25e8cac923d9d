module jd_top_word_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // entry 0 is the head, so the stream is driven straight from flops
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] kept;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = pop ? ((i < DEPTH - 1) ? filled[(i + 1) % DEPTH] : 1'b0) : filled[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        filled[i] <= kept[i] || (push && ((i == 0) || kept[(i + DEPTH - 1) % DEPTH]));
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && !kept[i] && ((i == 0) || kept[(i + DEPTH - 1) % DEPTH])) begin
        entry[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = filled[0];
  assign head_data = entry[0];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !filled[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && filled[DEPTH-1]));
`endif

endmodule
