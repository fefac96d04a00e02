// Data array of the bank: sixteen macros in eight pairs, the write buffer and the merge.
// Ways 2k and 2k+1 share pair k, and one pair reads or writes one 32-byte beat a cycle at
// row {way[0], set, beat}. The tag pipeline starts each access in T3 and this unit runs the
// later beats itself: a read or full write takes T3 and T4, a partial write reads in T3 and
// T4 and writes the merged beats in T5 and T6, and an eviction reads in T4 and T5.
module llc_bank_data
  import llc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mbist_en,

  // Write bus, registered at the bank edge
  input  logic [BEAT_W-1:0]          wbus_data,
  input  logic [BE_W-1:0]            wbus_be,
  input  logic                       load_beat0,
  input  logic                       load_beat1,

  // Access start in T3
  input  logic                       start_read,
  input  logic                       start_write,
  input  logic                       start_merge,
  input  logic                       start_evict,
  input  logic [WAY_W-1:0]           start_way,
  input  logic [SET_W-1:0]           start_set,

  // Beat read in the previous cycle
  output logic [BEAT_W-1:0]          read_data,

  // BIST access
  input  logic [DATA_MACROS-1:0]     bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_wbit,
  output logic [DATA_MACROS-1:0][127:0] macro_rdata
);

  localparam int HALF_W = BEAT_W / 2;

  // Write buffer
  logic [BEAT_W-1:0] beat0_data;
  logic [BE_W-1:0]   beat0_be;
  logic [BEAT_W-1:0] beat1_data;
  logic [BE_W-1:0]   beat1_be;

  always_ff @(posedge clk) begin
    if (load_beat0) begin
      beat0_data <= wbus_data;
      beat0_be <= wbus_be;
    end
    if (load_beat1) begin
      beat1_data <= wbus_data;
      beat1_be <= wbus_be;
    end
  end

  // Later beats
  logic             t4_read;
  logic             t4_write;
  logic             t4_merge;
  logic             t4_evict;
  logic             t5_merge;
  logic             t5_evict;
  logic             t6_merge;
  logic [WAY_W-1:0] t4_way;
  logic [SET_W-1:0] t4_set;
  logic [WAY_W-1:0] t5_way;
  logic [SET_W-1:0] t5_set;
  logic [WAY_W-1:0] t6_way;
  logic [SET_W-1:0] t6_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_read <= 1'b0;
      t4_write <= 1'b0;
      t4_merge <= 1'b0;
      t4_evict <= 1'b0;
      t5_merge <= 1'b0;
      t5_evict <= 1'b0;
      t6_merge <= 1'b0;
    end else begin
      t4_read <= start_read;
      t4_write <= start_write;
      t4_merge <= start_merge;
      t4_evict <= start_evict;
      t5_merge <= t4_merge;
      t5_evict <= t4_evict;
      t6_merge <= t5_merge;
    end
  end

  always_ff @(posedge clk) begin
    t4_way <= start_way;
    t4_set <= start_set;
    t5_way <= t4_way;
    t5_set <= t4_set;
    t6_way <= t5_way;
    t6_set <= t5_set;
  end

  // Access of this cycle
  logic              access_t3;
  logic              access_t4;
  logic              access_t5;
  logic              access_t6;
  logic              access;
  logic              write;
  logic [WAY_W-1:0]  way;
  logic [7:0]        row;
  logic [PAIRS-1:0]  pair_select;
  logic [BEAT_W-1:0] write_data;
  logic [BEAT_W-1:0] merged_q;

  assign access_t3 = start_read | start_write | start_merge;
  assign access_t4 = t4_read | t4_write | t4_merge | t4_evict;
  assign access_t5 = t5_merge | t5_evict;
  assign access_t6 = t6_merge;
  assign access = access_t3 | access_t4 | access_t5 | access_t6;
  assign write = start_write | t4_write | t5_merge | t6_merge;

  // Booking by cycle leaves at most one of these active
  logic [3:0] stages;

  assign stages = {access_t3, access_t4, access_t5, access_t6};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((stages & (stages - 1'b1)) == '0);
    end
  end

  always_comb begin
    if (access_t3) begin
      way = start_way;
      row = {start_way[0], start_set, 1'b0};
    end else if (access_t4) begin
      way = t4_way;
      row = {t4_way[0], t4_set, ~t4_evict};
    end else if (access_t5) begin
      way = t5_way;
      row = {t5_way[0], t5_set, t5_evict};
    end else begin
      way = t6_way;
      row = {t6_way[0], t6_set, 1'b1};
    end
  end

  always_comb begin
    pair_select = '0;
    pair_select[way[WAY_W-1:1]] = access;
  end

  always_comb begin
    if (start_write) begin
      write_data = beat0_data;
    end else if (t4_write) begin
      write_data = beat1_data;
    end else begin
      write_data = merged_q;
    end
  end

  // Macros
  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_macro
    llc_sram_data u_sram (
      .clk       (clk),
      .mbist_en  (mbist_en),
      .ce        (pair_select[m / 2]),
      .we        (write),
      .addr      (row),
      .wdata     (write_data[(m % 2) * HALF_W +: HALF_W]),
      .bist_ce   (bist_ce[m]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wbit (bist_wbit),
      .rdata     (macro_rdata[m])
    );
  end

  // Pair select on the way back
  logic [PAIRS-1:0] read_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair_q <= '0;
    end else begin
      read_pair_q <= write ? '0 : pair_select;
    end
  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < PAIRS; k++) begin
      read_data = read_data | ({BEAT_W{read_pair_q[k]}} & {macro_rdata[2 * k + 1], macro_rdata[2 * k]});
    end
  end

  // Byte merge of a partial write
  logic [BEAT_W-1:0] merge_source;
  logic [BE_W-1:0]   merge_enable;
  logic [BEAT_W-1:0] merged;

  assign merge_source = t4_merge ? beat0_data : beat1_data;
  assign merge_enable = t4_merge ? beat0_be : beat1_be;

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      merged[8 * b +: 8] = merge_enable[b] ? merge_source[8 * b +: 8] : read_data[8 * b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (t4_merge || t5_merge) begin
      merged_q <= merged;
    end
  end

endmodule
