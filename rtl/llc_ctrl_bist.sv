// BIST collars of the predictor and history macros.
// The edge-registered BIST bus is registered once more here and drives the five macros in
// session 4, with the history macros idle above their 32 rows. Check and expect are delayed
// by the one-cycle read, and every macro keeps a sticky fail bit until the next clear.

module llc_ctrl_bist
  import llc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // BIST bus, already registered at the partition edge
  input  logic                    bist_run,
  input  logic [2:0]              bist_session,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wbit,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,

  // Predictor macro
  output logic                    lpt_read_enable,
  output logic                    lpt_write_enable,
  output logic [5:0]              lpt_addr,
  output logic [63:0]             lpt_write_data,
  input  logic [63:0]             lpt_read_data,

  // History macros
  output logic                    rht_read_enable,
  output logic                    rht_write_enable,
  output logic [4:0]              rht_addr,
  output logic [45:0]             rht_write_data,
  input  logic [4*RHT_ENTRY_W-1:0] rht_read_data,

  output logic [CTRL_MACROS-1:0]  bist_fail
);

  localparam logic [2:0] CTRL_SESSION = 3'd4;

  logic        selected;
  logic        write_q;
  logic        read_q;
  logic [7:0]  addr_q;
  logic        wbit_q;
  logic        check_q;
  logic        expect_q;
  logic        clear_q;

  logic        lpt_in_range;
  logic        rht_in_range;
  logic        lpt_check;
  logic        rht_check;
  logic        compare_expect;
  logic [CTRL_MACROS-1:0] mismatch;

  // Second bus stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      selected <= bist_run & (bist_session == CTRL_SESSION);
      write_q <= bist_we;
      read_q <= bist_re;
      check_q <= bist_check;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    wbit_q <= bist_wbit;
    expect_q <= bist_expect;
  end

  // Macro drive
  assign lpt_in_range = addr_q[7:6] == 2'd0;
  assign rht_in_range = addr_q[7:5] == 3'd0;

  assign lpt_read_enable = selected & read_q & lpt_in_range;
  assign lpt_write_enable = selected & write_q & lpt_in_range;
  assign lpt_addr = addr_q[5:0];
  assign lpt_write_data = {64{wbit_q}};

  assign rht_read_enable = selected & read_q & rht_in_range;
  assign rht_write_enable = selected & write_q & rht_in_range;
  assign rht_addr = addr_q[4:0];
  assign rht_write_data = {RHT_ENTRY_W{wbit_q}};

  // Compare one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lpt_check <= 1'b0;
      rht_check <= 1'b0;
    end else begin
      lpt_check <= lpt_read_enable & check_q;
      rht_check <= rht_read_enable & check_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= expect_q;
  end

  assign mismatch[0] = lpt_check & (lpt_read_data != {64{compare_expect}});
  for (genvar r = 0; r < 4; r++) begin : gen_rht_compare
    assign mismatch[r + 1] = rht_check & (rht_read_data[r*RHT_ENTRY_W +: RHT_ENTRY_W] != {RHT_ENTRY_W{compare_expect}});
  end

  // Sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
