// Predictor counter register file with its test multiplexers

module llc_rf_lpt (
  input  logic        clk,
  input  logic        mbist_en,

  // Functional ports
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  // Test ports
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [5:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_read_enable = mbist_en ? bist_read_enable : read_enable;
  assign macro_read_addr = mbist_en ? bist_addr : read_addr;
  assign macro_write_enable = mbist_en ? bist_write_enable : write_enable;
  assign macro_write_addr = mbist_en ? bist_addr : write_addr;
  assign macro_write_data = mbist_en ? bist_write_data : write_data;
  assign macro_write_mask = mbist_en ? {64{1'b1}} : write_mask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
