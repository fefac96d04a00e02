// Two-flop synchronizer for single-bit level signals

module llc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic capture_q;
  logic stable_q;

  always_ff @(posedge clk) begin
    capture_q <= data_in;
    stable_q <= capture_q;
  end

  assign data_out = stable_q;

endmodule
