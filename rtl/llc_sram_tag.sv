// Tag macro with its test multiplexer
module llc_sram_tag (
  input  logic         clk,
  input  logic         mbist_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  output logic [255:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  assign macro_ce = mbist_en ? bist_ce : ce;
  assign macro_we = mbist_en ? bist_we : we;
  assign macro_addr = mbist_en ? bist_addr : addr;
  assign macro_wdata = mbist_en ? {256{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
