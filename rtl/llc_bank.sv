// Bank partition: 64 sets of 16 ways, with its tag pipeline, data array and BIST collars.
// Every input bus is registered at the partition edge before any logic, and every output
// leaves from a register. Scan chains are stitched by the flow, so scan_out is tied low here.
module llc_bank
  import llc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_en,
  input  logic                   scan_en,
  input  logic [BANK_SCAN-1:0]   scan_in,
  output logic [BANK_SCAN-1:0]   scan_out,

  // Command bus
  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic [ADDR_W-1:0]      cmd_addr,
  input  logic [SRC_W-1:0]       cmd_src,
  input  logic [ID_W-1:0]        cmd_id,
  input  logic                   cmd_full,
  input  logic [WAY_W-1:0]       cmd_way,
  input  logic                   cmd_touch,
  input  logic [WAYS-1:0]        cmd_exclude,
  input  logic                   cmd_epb,
  input  logic                   cmd_drop,
  input  logic [TRACKER_W-1:0]   cmd_entry,

  // Write bus
  input  logic                   wbus_valid,
  input  logic [BEAT_W-1:0]      wbus_data,
  input  logic [BE_W-1:0]        wbus_be,

  // Status
  output logic                   sts_valid,
  output logic [TRACKER_W-1:0]   sts_entry,
  output logic                   sts_hit,
  output logic                   sts_found,
  output logic                   sts_invalid,
  output logic [WAY_W-1:0]       sts_way,
  output logic [TAG_W-1:0]       sts_tag,
  output logic                   sts_parity,

  // Response
  output logic                   bresp_valid,
  output logic [KIND_W-1:0]      bresp_kind,
  output logic [BEAT_W-1:0]      bresp_data,
  output logic [SRC_W-1:0]       bresp_src,
  output logic [ID_W-1:0]        bresp_id,

  // BIST bus
  input  logic                   bist_run,
  input  logic [2:0]             bist_session,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wbit,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic [BANK_MACROS-1:0] bist_fail
);

  assign scan_out = '0;

  // Command register
  logic                 cmd_valid_q;
  logic [2:0]           cmd_op_q;
  logic [ADDR_W-1:0]    cmd_addr_q;
  logic [SRC_W-1:0]     cmd_src_q;
  logic [ID_W-1:0]      cmd_id_q;
  logic                 cmd_full_q;
  logic [WAY_W-1:0]     cmd_way_q;
  logic                 cmd_touch_q;
  logic [WAYS-1:0]      cmd_exclude_q;
  logic                 cmd_epb_q;
  logic                 cmd_drop_q;
  logic [TRACKER_W-1:0] cmd_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_op_q <= cmd_op;
      cmd_addr_q <= cmd_addr;
      cmd_src_q <= cmd_src;
      cmd_id_q <= cmd_id;
      cmd_full_q <= cmd_full;
      cmd_way_q <= cmd_way;
      cmd_touch_q <= cmd_touch;
      cmd_exclude_q <= cmd_exclude;
      cmd_epb_q <= cmd_epb;
      cmd_drop_q <= cmd_drop;
      cmd_entry_q <= cmd_entry;
    end
  end

  // Write bus register
  logic              wbus_valid_q;
  logic [BEAT_W-1:0] wbus_data_q;
  logic [BE_W-1:0]   wbus_be_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbus_valid_q <= 1'b0;
    end else begin
      wbus_valid_q <= wbus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wbus_valid) begin
      wbus_data_q <= wbus_data;
      wbus_be_q <= wbus_be;
    end
  end

  // BIST bus register
  logic       bist_run_q;
  logic [2:0] bist_session_q;
  logic       bist_we_q;
  logic       bist_re_q;
  logic [7:0] bist_addr_q;
  logic       bist_wbit_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_session_q <= bist_session;
    bist_addr_q <= bist_addr;
    bist_wbit_q <= bist_wbit;
    bist_expect_q <= bist_expect;
  end

  // Units
  logic                                 load_beat0;
  logic                                 load_beat1;
  logic                                 start_read;
  logic                                 start_write;
  logic                                 start_merge;
  logic                                 start_evict;
  logic [WAY_W-1:0]                     start_way;
  logic [SET_W-1:0]                     start_set;
  logic [BEAT_W-1:0]                    read_data;
  logic [DATA_MACROS-1:0]               bist_data_ce;
  logic [TAG_MACROS-1:0]                bist_tag_ce;
  logic                                 bist_mem_we;
  logic [7:0]                           bist_mem_addr;
  logic                                 bist_mem_wbit;
  logic [DATA_MACROS-1:0][127:0]        data_rdata;
  logic [TAG_MACROS-1:0][255:0]         tag_rdata;

  llc_bank_pipe u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .cmd_valid   (cmd_valid_q),
    .cmd_op      (cmd_op_q),
    .cmd_addr    (cmd_addr_q),
    .cmd_src     (cmd_src_q),
    .cmd_id      (cmd_id_q),
    .cmd_full    (cmd_full_q),
    .cmd_way     (cmd_way_q),
    .cmd_touch   (cmd_touch_q),
    .cmd_exclude (cmd_exclude_q),
    .cmd_epb     (cmd_epb_q),
    .cmd_drop    (cmd_drop_q),
    .cmd_entry   (cmd_entry_q),
    .wbus_valid  (wbus_valid_q),
    .load_beat0  (load_beat0),
    .load_beat1  (load_beat1),
    .start_read  (start_read),
    .start_write (start_write),
    .start_merge (start_merge),
    .start_evict (start_evict),
    .start_way   (start_way),
    .start_set   (start_set),
    .read_data   (read_data),
    .bist_ce     (bist_tag_ce),
    .bist_we     (bist_mem_we),
    .bist_addr   (bist_mem_addr[5:0]),
    .bist_wbit   (bist_mem_wbit),
    .tag_rdata   (tag_rdata),
    .sts_valid   (sts_valid),
    .sts_entry   (sts_entry),
    .sts_hit     (sts_hit),
    .sts_found   (sts_found),
    .sts_invalid (sts_invalid),
    .sts_way     (sts_way),
    .sts_tag     (sts_tag),
    .sts_parity  (sts_parity),
    .bresp_valid (bresp_valid),
    .bresp_kind  (bresp_kind),
    .bresp_data  (bresp_data),
    .bresp_src   (bresp_src),
    .bresp_id    (bresp_id)
  );

  llc_bank_data u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .wbus_data   (wbus_data_q),
    .wbus_be     (wbus_be_q),
    .load_beat0  (load_beat0),
    .load_beat1  (load_beat1),
    .start_read  (start_read),
    .start_write (start_write),
    .start_merge (start_merge),
    .start_evict (start_evict),
    .start_way   (start_way),
    .start_set   (start_set),
    .read_data   (read_data),
    .bist_ce     (bist_data_ce),
    .bist_we     (bist_mem_we),
    .bist_addr   (bist_mem_addr),
    .bist_wbit   (bist_mem_wbit),
    .macro_rdata (data_rdata)
  );

  llc_bank_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (bist_run_q),
    .session    (bist_session_q),
    .we         (bist_we_q),
    .re         (bist_re_q),
    .addr       (bist_addr_q),
    .wbit       (bist_wbit_q),
    .check      (bist_check_q),
    .expect_bit (bist_expect_q),
    .clear      (bist_clear_q),
    .data_rdata (data_rdata),
    .tag_rdata  (tag_rdata),
    .data_ce    (bist_data_ce),
    .tag_ce     (bist_tag_ce),
    .mem_we     (bist_mem_we),
    .mem_addr   (bist_mem_addr),
    .mem_wbit   (bist_mem_wbit),
    .fail       (bist_fail)
  );

endmodule
