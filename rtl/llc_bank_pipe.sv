// Tag pipeline of the bank: tag read in T1, compare in T2, update and victim search in T3.
// A tag write rebuilds its whole macro row in T3 from the row the command read, and the
// command one cycle behind, whose read missed that write, takes the new row by forwarding.
// Status leaves at the end of T3, and every response goes through one register at a fixed
// offset (T4 for the first transfer, up to T7 for the FILL_READY after a writeback).
module llc_bank_pipe
  import llc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mbist_en,

  // Command register
  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_op,
  input  logic [ADDR_W-1:0]            cmd_addr,
  input  logic [SRC_W-1:0]             cmd_src,
  input  logic [ID_W-1:0]              cmd_id,
  input  logic                         cmd_full,
  input  logic [WAY_W-1:0]             cmd_way,
  input  logic                         cmd_touch,
  input  logic [WAYS-1:0]              cmd_exclude,
  input  logic                         cmd_epb,
  input  logic                         cmd_drop,
  input  logic [TRACKER_W-1:0]         cmd_entry,
  input  logic                         wbus_valid,

  // Data array
  output logic                         load_beat0,
  output logic                         load_beat1,
  output logic                         start_read,
  output logic                         start_write,
  output logic                         start_merge,
  output logic                         start_evict,
  output logic [WAY_W-1:0]             start_way,
  output logic [SET_W-1:0]             start_set,
  input  logic [BEAT_W-1:0]            read_data,

  // Tag macro BIST access
  input  logic [TAG_MACROS-1:0]        bist_ce,
  input  logic                         bist_we,
  input  logic [5:0]                   bist_addr,
  input  logic                         bist_wbit,
  output logic [TAG_MACROS-1:0][255:0] tag_rdata,

  // Status
  output logic                         sts_valid,
  output logic [TRACKER_W-1:0]         sts_entry,
  output logic                         sts_hit,
  output logic                         sts_found,
  output logic                         sts_invalid,
  output logic [WAY_W-1:0]             sts_way,
  output logic [TAG_W-1:0]             sts_tag,
  output logic                         sts_parity,

  // Response
  output logic                         bresp_valid,
  output logic [KIND_W-1:0]            bresp_kind,
  output logic [BEAT_W-1:0]            bresp_data,
  output logic [SRC_W-1:0]             bresp_src,
  output logic [ID_W-1:0]              bresp_id
);

  localparam int STATE_LSB = TAG_W;
  localparam int DIRTY_BIT = TAG_W + 2;
  localparam int EPB_BIT = TAG_W + 3;
  localparam int SET_LSB = 7;
  localparam int TAG_LSB = SET_LSB + SET_W;
  localparam int WAYS_PER_MACRO = WAYS / TAG_MACROS;

  function automatic logic [WAY_W-1:0] encode(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({WAY_W{onehot[w]}} & WAY_W'(w));
    end
    return index;
  endfunction

  function automatic logic [ENTRY_W-1:0] pick(input logic [WAYS-1:0][ENTRY_W-1:0] row,
                                              input logic [WAYS-1:0] onehot);
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry = entry | ({ENTRY_W{onehot[w]}} & row[w]);
    end
    return entry;
  endfunction

  // Sweep after reset
  logic [SET_W:0] sweep_count;
  logic           sweep;

  assign sweep = ~sweep_count[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  // T1: tag read
  logic                  t1_lookup;
  logic                  t1_single;
  logic                  t1_buffered;
  logic [TAG_MACROS-1:0] t1_tag_read;

  assign t1_lookup = cmd_valid & (cmd_op == CMD_READ || cmd_op == CMD_WRITE || cmd_op == CMD_SEARCH);
  assign t1_single = cmd_valid & (cmd_op == CMD_FINISH || cmd_op == CMD_COMMIT);
  assign t1_buffered = cmd_valid & (cmd_op == CMD_WRITE || cmd_op == CMD_COMMIT);
  assign t1_tag_read[0] = t1_lookup | (t1_single & ~cmd_way[WAY_W-1]);
  assign t1_tag_read[1] = t1_lookup | (t1_single & cmd_way[WAY_W-1]);
  assign load_beat0 = t1_buffered & wbus_valid;

  logic                 t2_valid;
  logic [2:0]           t2_op;
  logic [ADDR_W-1:0]    t2_addr;
  logic [SRC_W-1:0]     t2_src;
  logic [ID_W-1:0]      t2_id;
  logic                 t2_full;
  logic [WAY_W-1:0]     t2_way;
  logic                 t2_touch;
  logic [WAYS-1:0]      t2_exclude;
  logic                 t2_epb;
  logic                 t2_drop;
  logic [TRACKER_W-1:0] t2_entry;
  logic                 t2_buffered;
  logic                 t2_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_buffered <= 1'b0;
    end else begin
      t2_valid <= cmd_valid;
      t2_buffered <= t1_buffered;
    end
  end

  always_ff @(posedge clk) begin
    t2_op <= cmd_op;
    t2_addr <= cmd_addr;
    t2_src <= cmd_src;
    t2_id <= cmd_id;
    t2_full <= cmd_full;
    t2_way <= cmd_way;
    t2_touch <= cmd_touch;
    t2_exclude <= cmd_exclude;
    t2_epb <= cmd_epb;
    t2_drop <= cmd_drop;
    t2_entry <= cmd_entry;
    t2_same_set <= cmd_addr[TAG_LSB-1:SET_LSB] == t2_addr[TAG_LSB-1:SET_LSB];
  end

  assign load_beat1 = t2_buffered & wbus_valid;

  // T2: forward, check, compare
  logic [WAYS-1:0][ENTRY_W-1:0] t3_new_row;
  logic [TAG_MACROS-1:0]        t3_tag_write;
  logic [TAG_MACROS-1:0]        forward;
  logic [WAYS-1:0][ENTRY_W-1:0] t2_read_row;
  logic [WAYS-1:0][ENTRY_W-1:0] t2_row;
  logic [WAYS-1:0]              t2_parity_ok;
  logic [WAYS-1:0]              t2_way_valid;
  logic [WAYS-1:0]              t2_hit;

  assign forward = t3_tag_write & {TAG_MACROS{t2_same_set}};
  assign t2_read_row = tag_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign t2_row[w] = forward[w / WAYS_PER_MACRO] ? t3_new_row[w] : t2_read_row[w];
    assign t2_parity_ok[w] = ~^t2_row[w];
    assign t2_way_valid[w] = t2_parity_ok[w] & (t2_row[w][STATE_LSB +: 2] == STATE_VALID);
    assign t2_hit[w] = t2_way_valid[w] & (t2_row[w][TAG_W-1:0] == t2_addr[ADDR_W-1:TAG_LSB]);
  end

  logic                         t3_read;
  logic                         t3_write;
  logic                         t3_search;
  logic                         t3_finish;
  logic                         t3_commit;
  logic                         t3_retry;
  logic [TAG_MACROS-1:0]        t3_single;
  logic [WAYS-1:0]              t3_way_onehot;
  logic [ENTRY_W-1:0]           t3_commit_entry;
  logic [ADDR_W-1:0]            t3_addr;
  logic [SRC_W-1:0]             t3_src;
  logic [ID_W-1:0]              t3_id;
  logic                         t3_full;
  logic [WAY_W-1:0]             t3_way;
  logic                         t3_touch;
  logic [WAYS-1:0]              t3_exclude;
  logic                         t3_drop;
  logic [TRACKER_W-1:0]         t3_entry;
  logic [WAYS-1:0][ENTRY_W-1:0] t3_row;
  logic [WAYS-1:0]              t3_way_valid;
  logic [WAYS-1:0]              t3_hit;
  logic                         t3_bad_parity;

  // Decodes for T3 are registered here to keep them off the forwarding path
  logic [ENTRY_W-2:0] t2_commit_fields;
  logic [WAYS-1:0]    t2_way_onehot;

  assign t2_commit_fields = {t2_epb, 1'b0, STATE_VALID, t2_addr[ADDR_W-1:TAG_LSB]};

  always_comb begin
    t2_way_onehot = '0;
    t2_way_onehot[t2_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_read <= 1'b0;
      t3_write <= 1'b0;
      t3_search <= 1'b0;
      t3_finish <= 1'b0;
      t3_commit <= 1'b0;
      t3_retry <= 1'b0;
      t3_single <= '0;
    end else begin
      t3_read <= t2_valid & (t2_op == CMD_READ);
      t3_write <= t2_valid & (t2_op == CMD_WRITE);
      t3_search <= t2_valid & (t2_op == CMD_SEARCH);
      t3_finish <= t2_valid & (t2_op == CMD_FINISH);
      t3_commit <= t2_valid & (t2_op == CMD_COMMIT);
      t3_retry <= t2_valid & (t2_op == CMD_RETRY);
      t3_single[0] <= t2_valid & (t2_op == CMD_FINISH || t2_op == CMD_COMMIT) & ~t2_way[WAY_W-1];
      t3_single[1] <= t2_valid & (t2_op == CMD_FINISH || t2_op == CMD_COMMIT) & t2_way[WAY_W-1];
    end
  end

  always_ff @(posedge clk) begin
    t3_way_onehot <= t2_way_onehot;
    t3_commit_entry <= {^t2_commit_fields, t2_commit_fields};
    t3_addr <= t2_addr;
    t3_src <= t2_src;
    t3_id <= t2_id;
    t3_full <= t2_full;
    t3_way <= t2_way;
    t3_touch <= t2_touch;
    t3_exclude <= t2_exclude;
    t3_drop <= t2_drop;
    t3_entry <= t2_entry;
    t3_row <= t2_row;
    t3_way_valid <= t2_way_valid;
    t3_hit <= t2_hit;
    t3_bad_parity <= ~&t2_parity_ok;
  end

  // T3: fields
  logic             t3_present;
  logic [SET_W-1:0] t3_set;
  logic [WAY_W-1:0] t3_hit_way;
  logic [WAYS-1:0]  t3_epb_ways;

  assign t3_present = |t3_hit;
  assign t3_set = t3_addr[TAG_LSB-1:SET_LSB];
  assign t3_hit_way = encode(t3_hit);

  for (genvar w = 0; w < WAYS; w++) begin : g_epb
    assign t3_epb_ways[w] = t3_row[w][EPB_BIT];
  end

  // T3: NRU update
  logic [WAYS-1:0] nru_mark;
  logic [WAYS-1:0] nru_used;

  assign nru_mark = ({WAYS{t3_read | t3_write}} & t3_hit) | ({WAYS{t3_commit | (t3_search & t3_touch)}} & t3_way_onehot);

  llc_bank_nru u_nru (
    .clk       (clk),
    .sweep     (sweep),
    .sweep_set (sweep_count[SET_W-1:0]),
    .read_set  (t2_addr[TAG_LSB-1:SET_LSB]),
    .same_set  (t2_same_set),
    .set       (t3_set),
    .mark      (nru_mark),
    .used      (nru_used)
  );

  // T3: victim search
  logic [WAYS-1:0]  victim_exclude;
  logic             victim_found;
  logic             victim_invalid;
  logic [WAYS-1:0]  victim_choice;
  logic [WAY_W-1:0] victim_way;

  assign victim_exclude = t3_exclude | ({WAYS{t3_touch}} & t3_way_onehot);

  llc_bank_victim u_victim (
    .clk     (clk),
    .rst_n   (rst_n),
    .search  (t3_search),
    .commit  (t3_commit),
    .entry   (t3_entry),
    .set     (t3_set),
    .present (t3_present),
    .valid   (t3_way_valid),
    .epb     (t3_epb_ways),
    .used    (nru_used),
    .exclude (victim_exclude),
    .found   (victim_found),
    .invalid (victim_invalid),
    .choice  (victim_choice),
    .way     (victim_way)
  );

  // T3: tag update
  for (genvar w = 0; w < WAYS; w++) begin : g_update
    logic [ENTRY_W-1:0] dirty_entry;

    // A hit entry has even parity, and setting a clear dirty bit flips its parity bit
    assign dirty_entry = {t3_row[w][ENTRY_W-1] ^ ~t3_row[w][DIRTY_BIT], t3_row[w][EPB_BIT], 1'b1, t3_row[w][DIRTY_BIT-1:0]};

    always_comb begin
      if (t3_write && t3_hit[w]) begin
        t3_new_row[w] = dirty_entry;
      end else if (t3_commit && t3_way_onehot[w]) begin
        t3_new_row[w] = t3_commit_entry;
      end else if (t3_finish && t3_way_onehot[w]) begin
        t3_new_row[w] = '0;
      end else begin
        t3_new_row[w] = t3_row[w];
      end
    end
  end

  for (genvar m = 0; m < TAG_MACROS; m++) begin : g_tag_write
    assign t3_tag_write[m] = (t3_write & |t3_hit[m * WAYS_PER_MACRO +: WAYS_PER_MACRO]) | t3_single[m];
  end

  // Tag macros
  logic [WAYS-1:0][ENTRY_W-1:0] tag_wdata;

  assign tag_wdata = sweep ? '0 : t3_new_row;

  for (genvar m = 0; m < TAG_MACROS; m++) begin : g_tag
    logic       ce;
    logic       we;
    logic [5:0] addr;

    assign ce = sweep | t1_tag_read[m] | t3_tag_write[m];
    assign we = sweep | t3_tag_write[m];

    always_comb begin
      if (sweep) begin
        addr = sweep_count[SET_W-1:0];
      end else if (t3_tag_write[m]) begin
        addr = t3_set;
      end else begin
        addr = cmd_addr[TAG_LSB-1:SET_LSB];
      end
    end

    llc_sram_tag u_sram (
      .clk       (clk),
      .mbist_en  (mbist_en),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (tag_wdata[m * WAYS_PER_MACRO +: WAYS_PER_MACRO]),
      .bist_ce   (bist_ce[m]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wbit (bist_wbit),
      .rdata     (tag_rdata[m])
    );
  end

  // T3: eviction
  logic [ENTRY_W-1:0] t3_victim_entry;
  logic               t3_writeback;
  logic [ADDR_W-1:0]  t3_victim_address;

  assign t3_victim_entry = pick(t3_row, t3_way_onehot);
  assign t3_writeback = t3_finish & |(t3_way_valid & t3_way_onehot) & t3_victim_entry[DIRTY_BIT] & ~t3_drop;
  assign t3_victim_address = {t3_victim_entry[TAG_W-1:0], t3_addr[TAG_LSB-1:0]};

  // T3: data array start
  assign start_read = t3_read & t3_present;
  assign start_write = (t3_write & t3_present & t3_full) | t3_commit;
  assign start_merge = t3_write & t3_present & ~t3_full;
  assign start_evict = t3_writeback;
  assign start_way = (t3_commit | t3_finish) ? t3_way : t3_hit_way;
  assign start_set = t3_set;

  // Status
  logic               t3_report;
  logic               t3_candidate;
  logic [WAYS-1:0]    t3_shown;
  logic [ENTRY_W-1:0] t3_shown_entry;

  assign t3_report = t3_read | t3_write | t3_search | t3_finish;
  assign t3_candidate = t3_search & ~t3_present;
  assign t3_shown = t3_candidate ? victim_choice : t3_hit;
  assign t3_shown_entry = pick(t3_row, t3_shown);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= t3_report;
    end
  end

  always_ff @(posedge clk) begin
    sts_entry <= {TRACKER_W{t3_report}} & t3_entry;
    // A FINISH reports whether it writes back, so control can return the
    // three response credits that a clean eviction does not use.
    sts_hit <= t3_finish ? t3_writeback : t3_report & t3_present;
    sts_found <= t3_candidate & victim_found;
    sts_invalid <= t3_candidate & victim_found & victim_invalid;
    sts_way <= {WAY_W{t3_report}} & (t3_candidate ? victim_way : t3_hit_way);
    sts_tag <= {TAG_W{t3_report}} & t3_shown_entry[TAG_W-1:0];
    sts_parity <= t3_report & t3_bad_parity;
  end

  // Response offsets: T4 first transfer, T5 second beat, T6 last writeback beat, T7 FILL_READY
  logic              t4_respond;
  logic              t4_read_hit;
  logic              t4_evict;
  logic              t4_finish;
  logic [KIND_W-1:0] t4_kind;
  logic [ADDR_W-1:0] t4_address;
  logic [SRC_W-1:0]  t4_src;
  logic [ID_W-1:0]   t4_id;
  logic [KIND_W-1:0] t3_kind;

  always_comb begin
    if (t3_read) begin
      t3_kind = t3_present ? RSP_DATA : RSP_READ_MISS;
    end else if (t3_write) begin
      t3_kind = t3_present ? RSP_WRITE_ACK : RSP_WRITE_MISS;
    end else if (t3_retry) begin
      t3_kind = RSP_RETRY;
    end else begin
      t3_kind = RSP_WB_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_respond <= 1'b0;
      t4_read_hit <= 1'b0;
      t4_evict <= 1'b0;
      t4_finish <= 1'b0;
    end else begin
      t4_respond <= t3_read | t3_write | t3_retry | t3_writeback;
      t4_read_hit <= start_read;
      t4_evict <= t3_writeback;
      t4_finish <= t3_finish;
    end
  end

  always_ff @(posedge clk) begin
    t4_kind <= t3_kind;
    t4_src <= t3_src;
    t4_id <= t3_id;
    if (t3_writeback) begin
      t4_address <= t3_victim_address;
    end
  end

  logic             t5_respond;
  logic             t5_evict;
  logic             t5_finish;
  logic             t6_respond;
  logic             t6_finish;
  logic             t7_respond;
  logic [SRC_W-1:0] t5_src;
  logic [ID_W-1:0]  t5_id;
  logic [SRC_W-1:0] t6_src;
  logic [ID_W-1:0]  t6_id;
  logic [SRC_W-1:0] t7_src;
  logic [ID_W-1:0]  t7_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_respond <= 1'b0;
      t5_evict <= 1'b0;
      t5_finish <= 1'b0;
      t6_respond <= 1'b0;
      t6_finish <= 1'b0;
      t7_respond <= 1'b0;
    end else begin
      t5_respond <= t4_read_hit | t4_evict;
      t5_evict <= t4_evict;
      t5_finish <= t4_finish;
      t6_respond <= t5_evict;
      t6_finish <= t5_finish;
      t7_respond <= t6_finish;
    end
  end

  always_ff @(posedge clk) begin
    t5_src <= t4_src;
    t5_id <= t4_id;
    t6_src <= t5_src;
    t6_id <= t5_id;
    t7_src <= t6_src;
    t7_id <= t6_id;
  end

  // Response register
  logic              use_read;
  logic [KIND_W-1:0] kind;
  logic [SRC_W-1:0]  src;
  logic [ID_W-1:0]   id;
  logic [BEAT_W-1:0] data;

  assign use_read = t4_read_hit | t5_respond | t6_respond;

  always_comb begin
    kind = {KIND_W{t4_respond}} & t4_kind;
    kind = kind | ({KIND_W{t5_respond}} & (t5_evict ? RSP_WB_DATA : RSP_DATA));
    kind = kind | ({KIND_W{t6_respond}} & RSP_WB_DATA);
    kind = kind | ({KIND_W{t7_respond}} & RSP_FILL_READY);
    src = {SRC_W{t4_respond}} & t4_src;
    src = src | ({SRC_W{t5_respond}} & t5_src);
    src = src | ({SRC_W{t6_respond}} & t6_src);
    src = src | ({SRC_W{t7_respond}} & t7_src);
    id = {ID_W{t4_respond}} & t4_id;
    id = id | ({ID_W{t5_respond}} & t5_id);
    id = id | ({ID_W{t6_respond}} & t6_id);
    id = id | ({ID_W{t7_respond}} & t7_id);
    data = {BEAT_W{use_read}} & read_data;
    data = data | ({BEAT_W{t4_evict}} & BEAT_W'(t4_address));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp_valid <= 1'b0;
    end else begin
      bresp_valid <= t4_respond | t5_respond | t6_respond | t7_respond;
    end
  end

  always_ff @(posedge clk) begin
    bresp_kind <= kind;
    bresp_src <= src;
    bresp_id <= id;
    bresp_data <= data;
  end

  // Booking of the tag slot and the return slots in control keeps these from firing
  logic [3:0] responders;

  assign responders = {t4_respond, t5_respond, t6_respond, t7_respond};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|t1_tag_read && |t3_tag_write));
      assert ((responders & (responders - 1'b1)) == '0);
    end
  end

endmodule
