// No unknown on the slice's control outputs from reset on

`timescale 1ns / 1ps

module xcheck_tb;
  import llc_pkg::*;

  // SKIP_RESET holds both resets high from the start, so that the registers
  // never leave X. It exists to see the check fail.
  parameter bit SKIP_RESET = 0;
  parameter int CYCLES = 2500;
  parameter int RESET_CYCLES = 48;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = SKIP_RESET;
  logic cfg_rst_n = SKIP_RESET;

  logic req_valid = 1'b0;
  logic [ADDR_W-1:0] req_addr = '0;
  logic [PC_W-1:0] req_pc = '0;
  logic [OP_W-1:0] req_op = '0;
  logic [SRC_W-1:0] req_src = '0;
  logic [ID_W-1:0] req_id = '0;
  logic wdat_valid = 1'b0;
  logic [BEAT_W-1:0] wdat_data = '0;
  logic [BE_W-1:0] wdat_be = '0;
  logic rsp_credit = 1'b0;
  logic qry_credit = 1'b0;
  logic qry_rsp_valid = 1'b0;
  logic [QRSP_W-1:0] qry_rsp = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [287:0] ring_in_data = '0;
  logic mbist_en = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;

  wire req_credit;
  wire wdat_ready;
  wire rsp_valid;
  wire [BEAT_W-1:0] rsp_data;
  wire [SRC_W-1:0] rsp_src;
  wire [ID_W-1:0] rsp_id;
  wire [KIND_W-1:0] rsp_kind;
  wire qry_valid;
  wire [1:0] qry_kind;
  wire [ADDR_W-1:0] qry_addr;
  wire [QID_W-1:0] qry_qid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [287:0] ring_out_data;
  wire [TOP_SCAN_PORTS-1:0] scan_out;

  llc_slice dut (.*);

  always #0.5555 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // Requests
  // Every line lies in a sampled set (set[3:0] == 0). Seventeen fills go to
  // bank 0 set 0, so the last one evicts. Each entry waits for a credit and
  // for its cycle.
  typedef struct {
    logic [OP_W-1:0] op;
    logic [ADDR_W-1:0] addr;
    int not_before;
  } request_t;

  request_t requests[$];
  int credits = 0;
  int cycle = 0;
  bit checking = 1'b0;

  function automatic logic [ADDR_W-1:0] line(int bank, int set, int tag);
    return {tag[TAG_W-1:0], set[SET_W-1:0], bank[1:0], 5'd0};
  endfunction

  function automatic void add(logic [OP_W-1:0] op, logic [ADDR_W-1:0] addr, int not_before = 0);
    requests.push_back('{op: op, addr: addr, not_before: not_before});
  endfunction

  initial begin
    add(OP_FILL, line(0, 0, 1));
    add(OP_READ, line(0, 0, 1));
    add(OP_FILL, line(1, 16, 1));
    add(OP_READ, line(2, 32, 5));
    add(OP_WRITE, line(3, 48, 5));
    for (int tag = 2; tag <= 17; tag++) begin
      add(OP_FILL, line(0, 0, tag));
      add(OP_READ, line(0, 0, tag - 1));
    end
    for (int tag = 1; tag <= 4; tag++) begin
      add(OP_READ, line(0, 0, tag), 1200);
      add(OP_WRITE, line(0, 0, tag), 1200);
      add(OP_READ, line(1, 16, 1), 1200);
    end
  end

  // Write data beats, two for each WRITE or FILL_DATA, and the line of
  // each request by its ID, which counts the requests sent
  logic [BEAT_W-1:0] beats[$];
  logic [ADDR_W-1:0] sent_addr [int];
  int sent = 0;
  int first_request = -1;
  int responses = 0;
  int data_responses = 0;
  int fill_ready = 0;
  int queries = 0;
  int answers = 0;

  typedef struct {
    logic [QID_W-1:0] qid;
    logic [1:0] kind;
    int due;
  } answer_t;
  answer_t pending[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      credits = credits + req_credit;

      // Request port
      req_valid <= 1'b0;
      if (credits > 0 && requests.size() > 0 && requests[0].not_before <= cycle) begin
        automatic request_t request = requests.pop_front();
        req_valid <= 1'b1;
        req_op <= request.op;
        req_addr <= request.addr;
        req_pc <= request.addr[16:7];
        req_src <= 6'd3;
        req_id <= sent;
        sent_addr[sent] = request.addr;
        if (sent == 0) begin
          first_request = cycle - RESET_CYCLES;
        end
        credits = credits - 1;
        sent++;
        if (request.op == OP_WRITE || request.op == OP_FILL_DATA) begin
          beats.push_back({8{request.addr[31:0]}});
          beats.push_back(~{8{request.addr[31:0]}});
        end
      end

      // Write data port
      if (wdat_valid && wdat_ready) begin
        void'(beats.pop_front());
      end
      wdat_valid <= beats.size() > 0;
      wdat_data <= beats.size() > 0 ? beats[0] : '0;
      wdat_be <= '1;

      // Responses: a credit back for each, and the fill's data once it is ready
      rsp_credit <= rsp_valid;
      if (rsp_valid === 1'b1) begin
        responses++;
        data_responses += rsp_kind == RSP_DATA;
        if (rsp_kind == RSP_FILL_READY) begin
          fill_ready++;
          requests.push_front('{op: OP_FILL_DATA, addr: sent_addr[rsp_id], not_before: 0});
        end
      end

      // Queries: a credit back at once, and the answer a few cycles later.
      // Nothing is present in the inner caches, and no line is dirty there.
      qry_credit <= qry_valid;
      if (qry_valid === 1'b1) begin
        queries++;
        pending.push_back('{qid: qry_qid, kind: qry_kind, due: cycle + 3});
      end
      qry_rsp_valid <= 1'b0;
      if (pending.size() > 0 && pending[0].due <= cycle) begin
        automatic answer_t answer = pending.pop_front();
        automatic logic [QRSP_W-1:0] word = '0;
        word[5:0] = answer.qid;
        word[7:6] = answer.kind == QRY_PRESENCE ? QRSP_PRESENCE : QRSP_INVALIDATE_ACK;
        word[10] = ^word[5:0];
        word[11] = ^word[9:6];
        qry_rsp_valid <= 1'b1;
        qry_rsp <= word;
        answers++;
      end
    end
    ring_in_data <= {9{cycle[31:0]}};
  end

  // Register port: one read of STATUS and one of ID after reset
  logic [31:0] status_value;
  logic [31:0] id_value;

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_addr = address;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    value = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
  endtask

  initial begin
    wait (checking);
    repeat (2) @(posedge cfg_clk);
    cfg_read(REG_STATUS, status_value);
    cfg_read(REG_ID, id_value);
  end

  // Unknowns
  // Data buses count only while their valid is high. ring_out_data has no
  // valid, and the harness drives ring_in_data known from the start.
  int unknowns = 0;
  bit [63:0] reported;

  function automatic void expect_known(int index, string name, bit unknown);
    if (!unknown) return;
    unknowns++;
    if (!reported[index]) begin
      $error("xcheck: %s unknown at cycle %0d after reset", name, cycle - RESET_CYCLES);
      reported[index] = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      expect_known(0, "req_credit", $isunknown(req_credit));
      expect_known(1, "wdat_ready", $isunknown(wdat_ready));
      expect_known(2, "rsp_valid", $isunknown(rsp_valid));
      expect_known(3, "rsp_kind", $isunknown(rsp_kind));
      expect_known(4, "rsp_src", $isunknown(rsp_src));
      expect_known(5, "rsp_id", $isunknown(rsp_id));
      expect_known(6, "rsp_data", rsp_valid === 1'b1 && $isunknown(rsp_data));
      expect_known(7, "qry_valid", $isunknown(qry_valid));
      expect_known(8, "qry_kind", $isunknown(qry_kind));
      expect_known(9, "qry_qid", $isunknown(qry_qid));
      expect_known(10, "qry_addr", qry_valid === 1'b1 && $isunknown(qry_addr));
      expect_known(11, "cfg_ack", $isunknown(cfg_ack));
      expect_known(12, "cfg_rdata", cfg_ack === 1'b1 && $isunknown(cfg_rdata));
      expect_known(13, "ring_out_data", $isunknown(ring_out_data));
      expect_known(14, "scan_out", $isunknown(scan_out));
    end
  end

  // Reset, traffic and the verdict
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) @(negedge clk);

    $display("xcheck: %0d cycles from reset, %0d requests from cycle %0d, %0d responses (%0d data, %0d fill ready)",
             CYCLES, sent, first_request, responses, data_responses, fill_ready);
    $display("xcheck: %0d queries, %0d answers, STATUS %h, ID %h", queries, answers, status_value, id_value);
    $display("xcheck: %0d unknown output samples", unknowns);
    if (unknowns == 0 && (data_responses == 0 || fill_ready == 0 || queries == 0)) begin
      $error("xcheck: the traffic never reached a hit, a fill and a query, so the run proves little");
    end
    $finish;
  end

endmodule
