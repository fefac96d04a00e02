// The register block answers the four-phase cfg_req/cfg_ack handshake in
// cfg_clk and does every access in clk. The cfg side holds address and data and
// raises a request flag that crosses to clk through a synchronizer, then
// acknowledges once the clk side's done flag has crossed back. The clk side
// takes each request once, only after reset and sweep, and neither reset can
// make it take a request twice.

module llc_cfg
  import llc_pkg::*;
(
  // Register port, cfg_clk
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Slice, clk
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,
  input  logic                  err_parity,
  input  logic                  err_timeout,
  input  logic                  err_protocol,
  input  logic [15:0]           pred_drops,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic [15:0]           mbist_cycles,
  input  logic [ALL_MACROS-1:0] mbist_fail,
  output logic                  mbist_start,
  output logic                  err_clear
);

  // cfg_clk side
  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_seen;

  // clk side
  logic        request_seen;
  logic        taken_q;
  logic        access_q;
  logic        done_q;
  logic        start;
  logic        access_we_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        mbist_start_q;
  logic        err_clear_q;

  logic        ready_q;
  logic [2:0]  errors_q;
  logic [15:0] drops_q;

  // Port registers, held through a request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!request_q) begin
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // Handshake, cfg_clk
  llc_sync u_ack_sync (
    .clk(cfg_clk),
    .data_in(done_q),
    .data_out(ack_seen)
  );

  // A new request waits until the acknowledge of the last one has fallen, so a
  // cfg_rst_n in mid-handshake cannot pair a stale acknowledge with it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (!request_q) begin
      request_q <= req_q & !ack_seen;
    end else if (!ack_q) begin
      ack_q <= ack_seen;
    end else if (!req_q) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (request_q & !ack_q & ack_seen) begin
      rdata_q <= read_data_q;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  // Handshake, clk
  llc_sync u_request_sync (
    .clk(clk),
    .data_in(request_q),
    .data_out(request_seen)
  );

  assign start = request_seen & !taken_q & ready_q;

  // These three flops have no reset. A core reset must neither repeat an access
  // that was taken before it nor drop the acknowledge of one; they clear when
  // the request falls.
  always_ff @(posedge clk) begin
    taken_q <= request_seen & (taken_q | start);
    access_q <= start;
    done_q <= request_seen & (done_q | access_q);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_we_q <= we_q;
      access_addr_q <= addr_q;
      access_wdata_q <= wdata_q;
    end
  end

  // Status captured near the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready;
    end
  end

  always_ff @(posedge clk) begin
    errors_q <= {err_protocol, err_timeout, err_parity};
    drops_q <= pred_drops;
  end

  // Read
  always_comb begin
    case (access_addr_q)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {25'd0, errors_q, |mbist_fail, mbist_done, mbist_busy, ready_q};
      REG_MBIST_CYCLES: read_value = {16'd0, mbist_cycles};
      REG_MBIST_FAIL0: read_value = mbist_fail[31:0];
      REG_MBIST_FAIL1: read_value = mbist_fail[63:32];
      REG_MBIST_FAIL2: read_value = {{(96 - ALL_MACROS){1'b0}}, mbist_fail[ALL_MACROS-1:64]};
      REG_PRED_DROPS: read_value = {16'd0, drops_q};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      read_data_q <= access_we_q ? 32'd0 : read_value;
    end
  end

  // Write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
      err_clear_q <= 1'b0;
    end else begin
      mbist_start_q <= access_q & access_we_q & (access_addr_q == REG_CONTROL) & access_wdata_q[0];
      err_clear_q <= access_q & access_we_q & (access_addr_q == REG_CONTROL) & access_wdata_q[1];
    end
  end

  assign mbist_start = mbist_start_q;
  assign err_clear = err_clear_q;

endmodule
