// The slice top registers every port, wires control to the four banks and
// holds the units that sit outside the partitions: the write data buffer, the
// read return, the ring pass-through, the BIST controller and the register
// block. The partitions see only the synchronized core reset.

module llc_slice
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests
  input  logic                      req_valid,
  input  logic [ADDR_W-1:0]         req_addr,
  input  logic [PC_W-1:0]           req_pc,
  input  logic [OP_W-1:0]           req_op,
  input  logic [SRC_W-1:0]          req_src,
  input  logic [ID_W-1:0]           req_id,
  output logic                      req_credit,

  // Write data
  input  logic                      wdat_valid,
  input  logic [BEAT_W-1:0]         wdat_data,
  input  logic [BE_W-1:0]           wdat_be,
  output logic                      wdat_ready,

  // Responses
  output logic                      rsp_valid,
  output logic [BEAT_W-1:0]         rsp_data,
  output logic [SRC_W-1:0]          rsp_src,
  output logic [ID_W-1:0]           rsp_id,
  output logic [KIND_W-1:0]         rsp_kind,
  input  logic                      rsp_credit,

  // Queries
  output logic                      qry_valid,
  output logic [1:0]                qry_kind,
  output logic [ADDR_W-1:0]         qry_addr,
  output logic [QID_W-1:0]          qry_qid,
  input  logic                      qry_credit,
  input  logic                      qry_rsp_valid,
  input  logic [QRSP_W-1:0]         qry_rsp,

  // Register port
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [15:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // Ring
  input  logic [287:0]              ring_in_data,
  output logic [287:0]              ring_out_data,

  // Test
  input  logic                      mbist_en,
  input  logic                      scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  localparam int CTRL_SCAN_BASE = BANKS * BANK_SCAN;
  localparam int TOP_SCAN_BASE = CTRL_SCAN_BASE + CTRL_SCAN;

  logic                       core_rst_n;
  logic                       cfg_sync_rst_n;

  // Port registers
  logic                       req_valid_q;
  logic [ADDR_W-1:0]          req_addr_q;
  logic [PC_W-1:0]            req_pc_q;
  logic [OP_W-1:0]            req_op_q;
  logic [SRC_W-1:0]           req_src_q;
  logic [ID_W-1:0]            req_id_q;
  logic                       req_credit_q;
  logic                       rsp_credit_q;
  logic                       qry_valid_q;
  logic [1:0]                 qry_kind_q;
  logic [ADDR_W-1:0]          qry_addr_q;
  logic [QID_W-1:0]           qry_qid_q;
  logic                       qry_credit_q;
  logic                       qry_rsp_valid_q;
  logic [QRSP_W-1:0]          qry_rsp_q;

  // Control outputs
  logic                       ctrl_req_credit;
  logic                       ctrl_qry_valid;
  logic [1:0]                 ctrl_qry_kind;
  logic [ADDR_W-1:0]          ctrl_qry_addr;
  logic [QID_W-1:0]           ctrl_qry_qid;
  logic                       ready;
  logic                       err_parity;
  logic                       err_timeout;
  logic                       err_protocol;
  logic [15:0]                pred_drops;
  logic                       err_clear;

  // Write buffer
  logic [2:0]                 wbuf_lines;
  logic                       wbuf_head_full;
  logic                       wbuf_pop;
  logic [BANKS-1:0]           wbuf_bank;
  logic [BANKS-1:0]           wbus_valid;
  logic [BEAT_W-1:0]          wbus_data;
  logic [BE_W-1:0]            wbus_be;

  // Command bus
  logic [BANKS-1:0]           cmd_valid;
  logic [2:0]                 cmd_op;
  logic [ADDR_W-1:0]          cmd_addr;
  logic [SRC_W-1:0]           cmd_src;
  logic [ID_W-1:0]            cmd_id;
  logic                       cmd_full;
  logic [WAY_W-1:0]           cmd_way;
  logic                       cmd_touch;
  logic [WAYS-1:0]            cmd_exclude;
  logic                       cmd_epb;
  logic                       cmd_drop;
  logic [TRACKER_W-1:0]       cmd_entry;

  // Bank status
  logic [BANKS-1:0]           sts_valid;
  logic [BANKS*TRACKER_W-1:0] sts_entry;
  logic [BANKS-1:0]           sts_hit;
  logic [BANKS-1:0]           sts_found;
  logic [BANKS-1:0]           sts_invalid;
  logic [BANKS*WAY_W-1:0]     sts_way;
  logic [BANKS*TAG_W-1:0]     sts_tag;
  logic [BANKS-1:0]           sts_parity;

  // Bank responses
  logic [BANKS-1:0]             bresp_valid;
  logic [BANKS-1:0][KIND_W-1:0] bresp_kind;
  logic [BANKS-1:0][BEAT_W-1:0] bresp_data;
  logic [BANKS-1:0][SRC_W-1:0]  bresp_src;
  logic [BANKS-1:0][ID_W-1:0]   bresp_id;

  // BIST
  logic                       bist_run;
  logic [2:0]                 bist_session;
  logic                       bist_we;
  logic                       bist_re;
  logic [7:0]                 bist_addr;
  logic                       bist_wbit;
  logic                       bist_check;
  logic                       bist_expect;
  logic                       bist_clear;
  logic [BANKS*BANK_MACROS-1:0] bank_fail;
  logic [CTRL_MACROS-1:0]     ctrl_fail;
  logic [ALL_MACROS-1:0]      mbist_fail;
  logic [ALL_MACROS-1:0]      mbist_result;
  logic                       mbist_start;
  logic                       mbist_busy;
  logic                       mbist_done;
  logic [15:0]                mbist_cycles;

  // Reset synchronizers
  llc_reset_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  llc_reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .rst_out_n(cfg_sync_rst_n)
  );

  // Port registers
  // mbist_en and scan_en are static and held by case analysis, so they reach
  // the partitions and the BIST controller without a port register.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      qry_valid_q <= 1'b0;
      qry_credit_q <= 1'b0;
      qry_rsp_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      req_credit_q <= ctrl_req_credit;
      rsp_credit_q <= rsp_credit;
      qry_valid_q <= ctrl_qry_valid;
      qry_credit_q <= qry_credit;
      qry_rsp_valid_q <= qry_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_addr_q <= req_addr;
    req_pc_q <= req_pc;
    req_op_q <= req_op;
    req_src_q <= req_src;
    req_id_q <= req_id;
    qry_kind_q <= ctrl_qry_kind;
    qry_addr_q <= ctrl_qry_addr;
    qry_qid_q <= ctrl_qry_qid;
    qry_rsp_q <= qry_rsp;
  end

  assign req_credit = req_credit_q;
  assign qry_valid = qry_valid_q;
  assign qry_kind = qry_kind_q;
  assign qry_addr = qry_addr_q;
  assign qry_qid = qry_qid_q;

  // Control partition
  llc_ctrl u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .scan_en(scan_en),
    .scan_in(scan_in[CTRL_SCAN_BASE +: CTRL_SCAN]),
    .scan_out(scan_out[CTRL_SCAN_BASE +: CTRL_SCAN]),
    .req_valid(req_valid_q),
    .req_addr(req_addr_q),
    .req_pc(req_pc_q),
    .req_op(req_op_q),
    .req_src(req_src_q),
    .req_id(req_id_q),
    .req_credit(ctrl_req_credit),
    .rsp_credit(rsp_credit_q),
    .qry_valid(ctrl_qry_valid),
    .qry_kind(ctrl_qry_kind),
    .qry_addr(ctrl_qry_addr),
    .qry_qid(ctrl_qry_qid),
    .qry_credit(qry_credit_q),
    .qry_rsp_valid(qry_rsp_valid_q),
    .qry_rsp(qry_rsp_q),
    .wbuf_lines(wbuf_lines),
    .wbuf_head_full(wbuf_head_full),
    .wbuf_pop(wbuf_pop),
    .wbuf_bank(wbuf_bank),
    .ready(ready),
    .err_parity(err_parity),
    .err_timeout(err_timeout),
    .err_protocol(err_protocol),
    .pred_drops(pred_drops),
    .err_clear(err_clear),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_src(cmd_src),
    .cmd_id(cmd_id),
    .cmd_full(cmd_full),
    .cmd_way(cmd_way),
    .cmd_touch(cmd_touch),
    .cmd_exclude(cmd_exclude),
    .cmd_epb(cmd_epb),
    .cmd_drop(cmd_drop),
    .cmd_entry(cmd_entry),
    .sts_valid(sts_valid),
    .sts_entry(sts_entry),
    .sts_hit(sts_hit),
    .sts_found(sts_found),
    .sts_invalid(sts_invalid),
    .sts_way(sts_way),
    .sts_tag(sts_tag),
    .sts_parity(sts_parity),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(ctrl_fail)
  );

  // Bank partitions
  llc_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * BANK_SCAN +: BANK_SCAN]),
    .scan_out(scan_out[0 * BANK_SCAN +: BANK_SCAN]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_src(cmd_src),
    .cmd_id(cmd_id),
    .cmd_full(cmd_full),
    .cmd_way(cmd_way),
    .cmd_touch(cmd_touch),
    .cmd_exclude(cmd_exclude),
    .cmd_epb(cmd_epb),
    .cmd_drop(cmd_drop),
    .cmd_entry(cmd_entry),
    .wbus_valid(wbus_valid[0]),
    .wbus_data(wbus_data),
    .wbus_be(wbus_be),
    .sts_valid(sts_valid[0]),
    .sts_entry(sts_entry[0 * TRACKER_W +: TRACKER_W]),
    .sts_hit(sts_hit[0]),
    .sts_found(sts_found[0]),
    .sts_invalid(sts_invalid[0]),
    .sts_way(sts_way[0 * WAY_W +: WAY_W]),
    .sts_tag(sts_tag[0 * TAG_W +: TAG_W]),
    .sts_parity(sts_parity[0]),
    .bresp_valid(bresp_valid[0]),
    .bresp_kind(bresp_kind[0]),
    .bresp_data(bresp_data[0]),
    .bresp_src(bresp_src[0]),
    .bresp_id(bresp_id[0]),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[0 * BANK_MACROS +: BANK_MACROS])
  );

  llc_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * BANK_SCAN +: BANK_SCAN]),
    .scan_out(scan_out[1 * BANK_SCAN +: BANK_SCAN]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_src(cmd_src),
    .cmd_id(cmd_id),
    .cmd_full(cmd_full),
    .cmd_way(cmd_way),
    .cmd_touch(cmd_touch),
    .cmd_exclude(cmd_exclude),
    .cmd_epb(cmd_epb),
    .cmd_drop(cmd_drop),
    .cmd_entry(cmd_entry),
    .wbus_valid(wbus_valid[1]),
    .wbus_data(wbus_data),
    .wbus_be(wbus_be),
    .sts_valid(sts_valid[1]),
    .sts_entry(sts_entry[1 * TRACKER_W +: TRACKER_W]),
    .sts_hit(sts_hit[1]),
    .sts_found(sts_found[1]),
    .sts_invalid(sts_invalid[1]),
    .sts_way(sts_way[1 * WAY_W +: WAY_W]),
    .sts_tag(sts_tag[1 * TAG_W +: TAG_W]),
    .sts_parity(sts_parity[1]),
    .bresp_valid(bresp_valid[1]),
    .bresp_kind(bresp_kind[1]),
    .bresp_data(bresp_data[1]),
    .bresp_src(bresp_src[1]),
    .bresp_id(bresp_id[1]),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[1 * BANK_MACROS +: BANK_MACROS])
  );

  llc_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * BANK_SCAN +: BANK_SCAN]),
    .scan_out(scan_out[2 * BANK_SCAN +: BANK_SCAN]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_src(cmd_src),
    .cmd_id(cmd_id),
    .cmd_full(cmd_full),
    .cmd_way(cmd_way),
    .cmd_touch(cmd_touch),
    .cmd_exclude(cmd_exclude),
    .cmd_epb(cmd_epb),
    .cmd_drop(cmd_drop),
    .cmd_entry(cmd_entry),
    .wbus_valid(wbus_valid[2]),
    .wbus_data(wbus_data),
    .wbus_be(wbus_be),
    .sts_valid(sts_valid[2]),
    .sts_entry(sts_entry[2 * TRACKER_W +: TRACKER_W]),
    .sts_hit(sts_hit[2]),
    .sts_found(sts_found[2]),
    .sts_invalid(sts_invalid[2]),
    .sts_way(sts_way[2 * WAY_W +: WAY_W]),
    .sts_tag(sts_tag[2 * TAG_W +: TAG_W]),
    .sts_parity(sts_parity[2]),
    .bresp_valid(bresp_valid[2]),
    .bresp_kind(bresp_kind[2]),
    .bresp_data(bresp_data[2]),
    .bresp_src(bresp_src[2]),
    .bresp_id(bresp_id[2]),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[2 * BANK_MACROS +: BANK_MACROS])
  );

  llc_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * BANK_SCAN +: BANK_SCAN]),
    .scan_out(scan_out[3 * BANK_SCAN +: BANK_SCAN]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_src(cmd_src),
    .cmd_id(cmd_id),
    .cmd_full(cmd_full),
    .cmd_way(cmd_way),
    .cmd_touch(cmd_touch),
    .cmd_exclude(cmd_exclude),
    .cmd_epb(cmd_epb),
    .cmd_drop(cmd_drop),
    .cmd_entry(cmd_entry),
    .wbus_valid(wbus_valid[3]),
    .wbus_data(wbus_data),
    .wbus_be(wbus_be),
    .sts_valid(sts_valid[3]),
    .sts_entry(sts_entry[3 * TRACKER_W +: TRACKER_W]),
    .sts_hit(sts_hit[3]),
    .sts_found(sts_found[3]),
    .sts_invalid(sts_invalid[3]),
    .sts_way(sts_way[3 * WAY_W +: WAY_W]),
    .sts_tag(sts_tag[3 * TAG_W +: TAG_W]),
    .sts_parity(sts_parity[3]),
    .bresp_valid(bresp_valid[3]),
    .bresp_kind(bresp_kind[3]),
    .bresp_data(bresp_data[3]),
    .bresp_src(bresp_src[3]),
    .bresp_id(bresp_id[3]),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[3 * BANK_MACROS +: BANK_MACROS])
  );

  // Write data buffer and write bus
  llc_wbuf u_wbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .wdat_valid(wdat_valid),
    .wdat_data(wdat_data),
    .wdat_be(wdat_be),
    .wdat_ready(wdat_ready),
    .wbuf_lines(wbuf_lines),
    .wbuf_head_full(wbuf_head_full),
    .wbuf_pop(wbuf_pop),
    .wbuf_bank(wbuf_bank),
    .wbus_valid(wbus_valid),
    .wbus_data(wbus_data),
    .wbus_be(wbus_be)
  );

  // Read return
  llc_return u_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .bresp_valid(bresp_valid),
    .bresp_kind(bresp_kind),
    .bresp_data(bresp_data),
    .bresp_src(bresp_src),
    .bresp_id(bresp_id),
    .rsp_valid(rsp_valid),
    .rsp_kind(rsp_kind),
    .rsp_data(rsp_data),
    .rsp_src(rsp_src),
    .rsp_id(rsp_id)
  );

  // Ring pass-through
  llc_ring_pipe u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_in(ring_in_data),
    .ring_out(ring_out_data)
  );

  // BIST
  assign mbist_fail = {ctrl_fail, bank_fail};

  llc_bist_ctrl u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .start(mbist_start),
    .bist_run(bist_run),
    .bist_session(bist_session),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail_in(mbist_fail),
    .fail(mbist_result),
    .busy(mbist_busy),
    .done(mbist_done),
    .cycles(mbist_cycles)
  );

  // Register block
  llc_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_sync_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(ready),
    .err_parity(err_parity),
    .err_timeout(err_timeout),
    .err_protocol(err_protocol),
    .pred_drops(pred_drops),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_cycles(mbist_cycles),
    .mbist_fail(mbist_result),
    .mbist_start(mbist_start),
    .err_clear(err_clear)
  );

  // Own scan chains are stitched by the flow
  assign scan_out[TOP_SCAN_BASE +: TOP_CLK_SCAN + TOP_CFG_SCAN] = '0;

endmodule
