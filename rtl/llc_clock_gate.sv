// Clock gate, one kit cell

module llc_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // SE is tied low. Scan stitching must tie it to scan_en, or the registers
  // behind this gate cannot shift.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
