// BIST collars of the bank's eighteen macros.
// The bus arrives registered at the bank edge and is registered again here, already
// decoded into a chip enable per macro, so the test multiplexers see only flop outputs.
// A read's check and expected bit are delayed one more cycle to meet its data, and a
// mismatch on any bit sets that macro's sticky fail bit until the next clear.
module llc_bank_bist
  import llc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        run,
  input  logic [2:0]                  session,
  input  logic                        we,
  input  logic                        re,
  input  logic [7:0]                  addr,
  input  logic                        wbit,
  input  logic                        check,
  input  logic                        expect_bit,
  input  logic                        clear,
  input  logic [DATA_MACROS-1:0][127:0] data_rdata,
  input  logic [TAG_MACROS-1:0][255:0]  tag_rdata,
  output logic [DATA_MACROS-1:0]      data_ce,
  output logic [TAG_MACROS-1:0]       tag_ce,
  output logic                        mem_we,
  output logic [7:0]                  mem_addr,
  output logic                        mem_wbit,
  output logic [BANK_MACROS-1:0]      fail
);

  localparam logic [2:0] TAG_SESSION = 3'd4;

  logic                   access;
  logic [BANK_MACROS-1:0] macro_ce;
  logic                   check_q;
  logic                   expect_q;
  logic                   clear_q;

  assign access = run & (we | re);

  // Second register stage, decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      for (int m = 0; m < DATA_MACROS; m++) begin
        macro_ce[m] <= access & (session == 3'(m / 4));
      end
      for (int t = 0; t < TAG_MACROS; t++) begin
        macro_ce[DATA_MACROS + t] <= access & (session == TAG_SESSION) & (addr[7:6] == 2'b00);
      end
      check_q <= check & re;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= we;
    mem_addr <= addr;
    mem_wbit <= wbit;
    expect_q <= expect_bit;
  end

  assign data_ce = macro_ce[DATA_MACROS-1:0];
  assign tag_ce = macro_ce[BANK_MACROS-1:DATA_MACROS];

  // Compare stage
  logic [BANK_MACROS-1:0] compare_q;
  logic                   expect_d;
  logic [BANK_MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= '0;
    end else begin
      compare_q <= macro_ce & {BANK_MACROS{check_q & ~mem_we}};
    end
  end

  always_ff @(posedge clk) begin
    expect_d <= expect_q;
  end

  // Backgrounds are solid, so the expected bit only picks between an OR and an AND of the row
  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data_compare
    assign mismatch[m] = expect_d ? ~&data_rdata[m] : |data_rdata[m];
  end

  for (genvar t = 0; t < TAG_MACROS; t++) begin : g_tag_compare
    assign mismatch[DATA_MACROS + t] = expect_d ? ~&tag_rdata[t] : |tag_rdata[t];
  end

  // Sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail <= '0;
    end else begin
      fail <= fail | (compare_q & mismatch);
    end
  end

endmodule
