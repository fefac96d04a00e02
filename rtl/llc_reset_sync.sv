// Reset synchronizer, asserted at once and released on the clock

module llc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic capture_q;
  logic stable_q;

  // These are the only flops in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture_q <= 1'b0;
      stable_q <= 1'b0;
    end else begin
      capture_q <= 1'b1;
      stable_q <= capture_q;
    end
  end

  assign rst_out_n = stable_q;

endmodule
