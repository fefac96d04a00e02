// Ring pass-through, two register stages

module llc_ring_pipe #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] ring_in,
  output logic [WIDTH-1:0] ring_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // Placed a third and two thirds of the way across the north band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= ring_in;
      stage2_q <= stage1_q;
    end
  end

  assign ring_out = stage2_q;

endmodule
