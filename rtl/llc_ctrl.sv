// Control partition of the slice.
// It takes requests from the port registers, issues one bank command per cycle from the
// request queue and the replacement tracker, sends presence and invalidation queries, and
// trains the locality predictor. After reset it clears the predictor and history tables in a
// 64-cycle sweep, then returns the request credits and raises ready.

module llc_ctrl
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      mbist_en,
  input  logic                      scan_en,
  input  logic [CTRL_SCAN-1:0]      scan_in,
  output logic [CTRL_SCAN-1:0]      scan_out,

  // Requests from the port registers
  input  logic                      req_valid,
  input  logic [ADDR_W-1:0]         req_addr,
  input  logic [PC_W-1:0]           req_pc,
  input  logic [OP_W-1:0]           req_op,
  input  logic [SRC_W-1:0]          req_src,
  input  logic [ID_W-1:0]           req_id,
  output logic                      req_credit,
  input  logic                      rsp_credit,

  // Query port
  output logic                      qry_valid,
  output logic [1:0]                qry_kind,
  output logic [ADDR_W-1:0]         qry_addr,
  output logic [QID_W-1:0]          qry_qid,
  input  logic                      qry_credit,
  input  logic                      qry_rsp_valid,
  input  logic [QRSP_W-1:0]         qry_rsp,

  // Write data buffer
  input  logic [2:0]                wbuf_lines,
  input  logic                      wbuf_head_full,
  output logic                      wbuf_pop,
  output logic [BANKS-1:0]          wbuf_bank,

  // Status for the registers
  output logic                      ready,
  output logic                      err_parity,
  output logic                      err_timeout,
  output logic                      err_protocol,
  output logic [15:0]               pred_drops,
  input  logic                      err_clear,

  // Bank command bus
  output logic [BANKS-1:0]          cmd_valid,
  output logic [2:0]                cmd_op,
  output logic [ADDR_W-1:0]         cmd_addr,
  output logic [SRC_W-1:0]          cmd_src,
  output logic [ID_W-1:0]           cmd_id,
  output logic                      cmd_full,
  output logic [WAY_W-1:0]          cmd_way,
  output logic                      cmd_touch,
  output logic [WAYS-1:0]           cmd_exclude,
  output logic                      cmd_epb,
  output logic                      cmd_drop,
  output logic [TRACKER_W-1:0]      cmd_entry,

  // Bank status buses
  input  logic [BANKS-1:0]          sts_valid,
  input  logic [BANKS*TRACKER_W-1:0] sts_entry,
  input  logic [BANKS-1:0]          sts_hit,
  input  logic [BANKS-1:0]          sts_found,
  input  logic [BANKS-1:0]          sts_invalid,
  input  logic [BANKS*WAY_W-1:0]    sts_way,
  input  logic [BANKS*TAG_W-1:0]    sts_tag,
  input  logic [BANKS-1:0]          sts_parity,

  // BIST bus
  input  logic                      bist_run,
  input  logic [2:0]                bist_session,
  input  logic                      bist_we,
  input  logic                      bist_re,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_wbit,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic [CTRL_MACROS-1:0]    bist_fail
);

  localparam int SWEEP_W = $clog2(SWEEP_CYCLES);

  // Sweep and ready
  logic [SWEEP_W:0]          sweep_count;
  logic                      sweep;
  logic                      sweep_done;
  logic                      active;

  // Edge registers
  logic                      rsp_credit_q;
  logic                      qry_credit_q;
  logic                      qry_rsp_valid_q;
  logic [QRSP_W-1:0]         qry_rsp_q;
  logic [2:0]                wbuf_lines_q;
  logic                      wbuf_head_full_q;
  logic                      err_clear_q;
  logic                      status_valid;
  logic [TRACKER_W-1:0]      status_entry;
  logic                      status_hit;
  logic                      status_found;
  logic                      status_invalid;
  logic [WAY_W-1:0]          status_way;
  logic [TAG_W-1:0]          status_tag;
  logic                      status_parity;
  logic                      status_search;
  logic                      bist_run_q;
  logic [2:0]                bist_session_q;
  logic                      bist_we_q;
  logic                      bist_re_q;
  logic [7:0]                bist_addr_q;
  logic                      bist_wbit_q;
  logic                      bist_check_q;
  logic                      bist_expect_q;
  logic                      bist_clear_q;

  // Arbiter and tracker
  logic [ADDR_W-1:0]         head_addr;
  logic [PC_W-1:0]           head_pc;
  logic [SRC_W-1:0]          head_src;
  logic [ID_W-1:0]           head_id;
  logic                      read_hazard;
  logic                      fill_match;
  logic                      commit_hit;
  logic [TRACKER_W-1:0]      commit_entry;
  logic [WAY_W-1:0]          commit_way;
  logic                      commit_epb;
  logic                      free_any;
  logic [TRACKER_W-1:0]      free_entry;
  logic                      allocate_valid;
  logic                      commit_valid;
  logic                      tracker_valid;
  logic [2:0]                tracker_op;
  logic [TRACKER_W-1:0]      tracker_entry;
  logic [ADDR_W-1:0]         tracker_addr;
  logic [SRC_W-1:0]          tracker_src;
  logic [ID_W-1:0]           tracker_id;
  logic [WAY_W-1:0]          tracker_way;
  logic                      tracker_touch;
  logic [WAYS-1:0]           tracker_exclude;
  logic                      tracker_drop;
  logic                      tracker_evict;
  logic [PTAG_W-1:0]         tracker_victim_ptag;
  logic [PC_W-1:0]           tracker_pc;
  logic                      tracker_grant;
  logic                      arb_protocol_error;
  logic                      repl_protocol_error;
  logic                      repl_parity_error;
  logic                      repl_timeout_error;

  // Predictor
  logic                      fill_read;
  logic                      fill_epb;
  logic                      event_valid;
  logic                      event_evict;
  logic [PTAG_W-1:0]         event_x_ptag;
  logic [PTAG_W-1:0]         event_y_ptag;
  logic [PC_W-1:0]           event_pc;
  logic [3:0]                event_set;

  // Macro ports
  logic                      lpt_read_enable;
  logic [5:0]                lpt_read_addr;
  logic [63:0]               lpt_read_data;
  logic                      lpt_write_enable;
  logic [5:0]                lpt_write_addr;
  logic [63:0]               lpt_write_data;
  logic [63:0]               lpt_write_mask;
  logic                      rht_read_enable;
  logic [4:0]                rht_read_addr;
  logic [4*RHT_ENTRY_W-1:0]  rht_read_data;
  logic                      rht_write_enable;
  logic [4:0]                rht_write_addr;
  logic [4*RHT_ENTRY_W-1:0]  rht_write_data;
  logic                      lpt_bist_read;
  logic                      lpt_bist_write;
  logic [5:0]                lpt_bist_addr;
  logic [63:0]               lpt_bist_data;
  logic                      rht_bist_read;
  logic                      rht_bist_write;
  logic [4:0]                rht_bist_addr;
  logic [RHT_ENTRY_W-1:0]    rht_bist_data;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Sweep: 64 cycles after reset, then ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_count[SWEEP_W]) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  assign sweep = rst_n & !sweep_count[SWEEP_W];
  assign sweep_done = sweep_count[SWEEP_W];
  assign active = sweep_done & !mbist_en;

  // Ready rises with the first request credit, a cycle after the sweep is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= sweep_done;
    end
  end

  // Edge registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      qry_credit_q <= 1'b0;
      qry_rsp_valid_q <= 1'b0;
      err_clear_q <= 1'b0;
      status_valid <= 1'b0;
      bist_run_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      rsp_credit_q <= rsp_credit;
      qry_credit_q <= qry_credit;
      qry_rsp_valid_q <= qry_rsp_valid;
      err_clear_q <= err_clear;
      status_valid <= |sts_valid;
      bist_run_q <= bist_run;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    qry_rsp_q <= qry_rsp;
    wbuf_lines_q <= wbuf_lines;
    wbuf_head_full_q <= wbuf_head_full;
    bist_session_q <= bist_session;
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
    bist_expect_q <= bist_expect;
  end

  // At most one bank reports in a cycle, so the four status buses are merged by OR
  always_ff @(posedge clk) begin
    status_entry <= '0;
    status_hit <= 1'b0;
    status_found <= 1'b0;
    status_invalid <= 1'b0;
    status_way <= '0;
    status_tag <= '0;
    status_parity <= 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (sts_valid[b]) begin
        status_entry <= sts_entry[b*TRACKER_W +: TRACKER_W];
        status_hit <= sts_hit[b];
        status_found <= sts_found[b];
        status_invalid <= sts_invalid[b];
        status_way <= sts_way[b*WAY_W +: WAY_W];
        status_tag <= sts_tag[b*TAG_W +: TAG_W];
        status_parity <= sts_parity[b];
      end
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity <= 1'b0;
      err_timeout <= 1'b0;
      err_protocol <= 1'b0;
    end else begin
      err_parity <= repl_parity_error | err_parity & !err_clear_q;
      err_timeout <= repl_timeout_error | err_timeout & !err_clear_q;
      err_protocol <= arb_protocol_error | repl_protocol_error | err_protocol & !err_clear_q;
    end
  end

  llc_ctrl_arb u_arb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .active              (active),
    .req_valid           (req_valid),
    .req_addr            (req_addr),
    .req_pc              (req_pc),
    .req_op              (req_op),
    .req_src             (req_src),
    .req_id              (req_id),
    .req_credit          (req_credit),
    .rsp_credit          (rsp_credit_q),
    .wbuf_lines          (wbuf_lines_q),
    .wbuf_head_full      (wbuf_head_full_q),
    .status_valid        (status_valid),
    .status_hit          (status_hit),
    .status_search       (status_search),
    .wbuf_pop            (wbuf_pop),
    .wbuf_bank           (wbuf_bank),
    .head_addr           (head_addr),
    .head_pc             (head_pc),
    .head_src            (head_src),
    .head_id             (head_id),
    .read_hazard         (read_hazard),
    .fill_match          (fill_match),
    .commit_hit          (commit_hit),
    .commit_entry        (commit_entry),
    .commit_way          (commit_way),
    .commit_epb          (commit_epb),
    .free_any            (free_any),
    .free_entry          (free_entry),
    .allocate_valid      (allocate_valid),
    .commit_valid        (commit_valid),
    .tracker_valid       (tracker_valid),
    .tracker_op          (tracker_op),
    .tracker_entry       (tracker_entry),
    .tracker_addr        (tracker_addr),
    .tracker_src         (tracker_src),
    .tracker_id          (tracker_id),
    .tracker_way         (tracker_way),
    .tracker_touch       (tracker_touch),
    .tracker_exclude     (tracker_exclude),
    .tracker_drop        (tracker_drop),
    .tracker_evict       (tracker_evict),
    .tracker_victim_ptag (tracker_victim_ptag),
    .tracker_pc          (tracker_pc),
    .tracker_grant       (tracker_grant),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_src             (cmd_src),
    .cmd_id              (cmd_id),
    .cmd_full            (cmd_full),
    .cmd_way             (cmd_way),
    .cmd_touch           (cmd_touch),
    .cmd_exclude         (cmd_exclude),
    .cmd_epb             (cmd_epb),
    .cmd_drop            (cmd_drop),
    .cmd_entry           (cmd_entry),
    .fill_read           (fill_read),
    .event_valid         (event_valid),
    .event_evict         (event_evict),
    .event_x_ptag        (event_x_ptag),
    .event_y_ptag        (event_y_ptag),
    .event_pc            (event_pc),
    .event_set           (event_set),
    .protocol_error      (arb_protocol_error)
  );

  llc_ctrl_repl u_repl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .active              (active),
    .allocate_valid      (allocate_valid),
    .head_addr           (head_addr),
    .head_pc             (head_pc),
    .head_src            (head_src),
    .head_id             (head_id),
    .fill_epb            (fill_epb),
    .commit_valid        (commit_valid),
    .free_any            (free_any),
    .free_entry          (free_entry),
    .read_hazard         (read_hazard),
    .fill_match          (fill_match),
    .commit_hit          (commit_hit),
    .commit_entry        (commit_entry),
    .commit_way          (commit_way),
    .commit_epb          (commit_epb),
    .tracker_valid       (tracker_valid),
    .tracker_op          (tracker_op),
    .tracker_entry       (tracker_entry),
    .tracker_addr        (tracker_addr),
    .tracker_src         (tracker_src),
    .tracker_id          (tracker_id),
    .tracker_way         (tracker_way),
    .tracker_touch       (tracker_touch),
    .tracker_exclude     (tracker_exclude),
    .tracker_drop        (tracker_drop),
    .tracker_evict       (tracker_evict),
    .tracker_victim_ptag (tracker_victim_ptag),
    .tracker_pc          (tracker_pc),
    .tracker_grant       (tracker_grant),
    .status_valid        (status_valid),
    .status_search       (status_search),
    .status_entry        (status_entry),
    .status_hit          (status_hit),
    .status_found        (status_found),
    .status_invalid      (status_invalid),
    .status_way          (status_way),
    .status_tag          (status_tag),
    .status_parity       (status_parity),
    .qry_valid           (qry_valid),
    .qry_kind            (qry_kind),
    .qry_addr            (qry_addr),
    .qry_qid             (qry_qid),
    .qry_credit          (qry_credit_q),
    .qry_rsp_valid       (qry_rsp_valid_q),
    .qry_rsp             (qry_rsp_q),
    .parity_error        (repl_parity_error),
    .protocol_error      (repl_protocol_error),
    .timeout_error       (repl_timeout_error)
  );

  llc_ctrl_pred u_pred (
    .clk              (clk),
    .rst_n            (rst_n),
    .sweep            (sweep),
    .sweep_row        (sweep_count[SWEEP_W-1:0]),
    .event_valid      (event_valid),
    .event_evict      (event_evict),
    .event_x_ptag     (event_x_ptag),
    .event_y_ptag     (event_y_ptag),
    .event_pc         (event_pc),
    .event_set        (event_set),
    .pred_drops       (pred_drops),
    .fill_read        (fill_read),
    .fill_pc          (head_pc),
    .fill_epb         (fill_epb),
    .lpt_read_enable  (lpt_read_enable),
    .lpt_read_addr    (lpt_read_addr),
    .lpt_read_data    (lpt_read_data),
    .lpt_write_enable (lpt_write_enable),
    .lpt_write_addr   (lpt_write_addr),
    .lpt_write_data   (lpt_write_data),
    .lpt_write_mask   (lpt_write_mask),
    .rht_read_enable  (rht_read_enable),
    .rht_read_addr    (rht_read_addr),
    .rht_read_data    (rht_read_data),
    .rht_write_enable (rht_write_enable),
    .rht_write_addr   (rht_write_addr),
    .rht_write_data   (rht_write_data)
  );

  llc_ctrl_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_run         (bist_run_q),
    .bist_session     (bist_session_q),
    .bist_we          (bist_we_q),
    .bist_re          (bist_re_q),
    .bist_addr        (bist_addr_q),
    .bist_wbit        (bist_wbit_q),
    .bist_check       (bist_check_q),
    .bist_expect      (bist_expect_q),
    .bist_clear       (bist_clear_q),
    .lpt_read_enable  (lpt_bist_read),
    .lpt_write_enable (lpt_bist_write),
    .lpt_addr         (lpt_bist_addr),
    .lpt_write_data   (lpt_bist_data),
    .lpt_read_data    (lpt_read_data),
    .rht_read_enable  (rht_bist_read),
    .rht_write_enable (rht_bist_write),
    .rht_addr         (rht_bist_addr),
    .rht_write_data   (rht_bist_data),
    .rht_read_data    (rht_read_data),
    .bist_fail        (bist_fail)
  );

  // Macros
  llc_rf_lpt u_rf_lpt (
    .clk               (clk),
    .mbist_en          (mbist_en),
    .read_enable       (lpt_read_enable),
    .read_addr         (lpt_read_addr),
    .read_data         (lpt_read_data),
    .write_enable      (lpt_write_enable),
    .write_addr        (lpt_write_addr),
    .write_data        (lpt_write_data),
    .write_mask        (lpt_write_mask),
    .bist_read_enable  (lpt_bist_read),
    .bist_write_enable (lpt_bist_write),
    .bist_addr         (lpt_bist_addr),
    .bist_write_data   (lpt_bist_data)
  );

  llc_rf_rht u_rf_rht0 (
    .clk               (clk),
    .mbist_en          (mbist_en),
    .read_enable       (rht_read_enable),
    .read_addr         (rht_read_addr),
    .read_data         (rht_read_data[0*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .write_enable      (rht_write_enable),
    .write_addr        (rht_write_addr),
    .write_data        (rht_write_data[0*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .bist_read_enable  (rht_bist_read),
    .bist_write_enable (rht_bist_write),
    .bist_addr         (rht_bist_addr),
    .bist_write_data   (rht_bist_data)
  );

  llc_rf_rht u_rf_rht1 (
    .clk               (clk),
    .mbist_en          (mbist_en),
    .read_enable       (rht_read_enable),
    .read_addr         (rht_read_addr),
    .read_data         (rht_read_data[1*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .write_enable      (rht_write_enable),
    .write_addr        (rht_write_addr),
    .write_data        (rht_write_data[1*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .bist_read_enable  (rht_bist_read),
    .bist_write_enable (rht_bist_write),
    .bist_addr         (rht_bist_addr),
    .bist_write_data   (rht_bist_data)
  );

  llc_rf_rht u_rf_rht2 (
    .clk               (clk),
    .mbist_en          (mbist_en),
    .read_enable       (rht_read_enable),
    .read_addr         (rht_read_addr),
    .read_data         (rht_read_data[2*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .write_enable      (rht_write_enable),
    .write_addr        (rht_write_addr),
    .write_data        (rht_write_data[2*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .bist_read_enable  (rht_bist_read),
    .bist_write_enable (rht_bist_write),
    .bist_addr         (rht_bist_addr),
    .bist_write_data   (rht_bist_data)
  );

  llc_rf_rht u_rf_rht3 (
    .clk               (clk),
    .mbist_en          (mbist_en),
    .read_enable       (rht_read_enable),
    .read_addr         (rht_read_addr),
    .read_data         (rht_read_data[3*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .write_enable      (rht_write_enable),
    .write_addr        (rht_write_addr),
    .write_data        (rht_write_data[3*RHT_ENTRY_W +: RHT_ENTRY_W]),
    .bist_read_enable  (rht_bist_read),
    .bist_write_enable (rht_bist_write),
    .bist_addr         (rht_bist_addr),
    .bist_write_data   (rht_bist_data)
  );

endmodule
