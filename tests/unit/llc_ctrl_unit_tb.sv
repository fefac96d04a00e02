// Unit bench of the control partition, with behavioural banks, write buffer and snoop network

`timescale 1ps/1ps

module llc_ctrl_unit_tb;
  import llc_pkg::*;

  localparam int PERIOD = 1111;

  // Cycle n runs from rising edge n to rising edge n + 1. Monitors sample at the rising edge that
  // ends the cycle, and the test tasks drive at the falling edge inside it.
  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   verbose = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic                       rst_n;
  logic                       mbist_en;
  logic                       req_valid;
  logic [ADDR_W-1:0]          req_addr;
  logic [PC_W-1:0]            req_pc;
  logic [OP_W-1:0]            req_op;
  logic [SRC_W-1:0]           req_src;
  logic [ID_W-1:0]            req_id;
  logic                       req_credit;
  logic                       rsp_credit;
  logic                       qry_valid;
  logic [1:0]                 qry_kind;
  logic [ADDR_W-1:0]          qry_addr;
  logic [QID_W-1:0]           qry_qid;
  logic                       qry_credit;
  logic                       qry_rsp_valid;
  logic [QRSP_W-1:0]          qry_rsp;
  logic [2:0]                 wbuf_lines;
  logic                       wbuf_head_full;
  logic                       wbuf_pop;
  logic [BANKS-1:0]           wbuf_bank;
  logic                       ready;
  logic                       err_parity;
  logic                       err_timeout;
  logic                       err_protocol;
  logic [15:0]                pred_drops;
  logic                       err_clear;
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
  logic [BANKS-1:0]           sts_valid;
  logic [BANKS*TRACKER_W-1:0] sts_entry;
  logic [BANKS-1:0]           sts_hit;
  logic [BANKS-1:0]           sts_found;
  logic [BANKS-1:0]           sts_invalid;
  logic [BANKS*WAY_W-1:0]     sts_way;
  logic [BANKS*TAG_W-1:0]     sts_tag;
  logic [BANKS-1:0]           sts_parity;
  logic                       bist_run;
  logic [2:0]                 bist_session;
  logic                       bist_we;
  logic                       bist_re;
  logic [7:0]                 bist_addr;
  logic                       bist_wbit;
  logic                       bist_check;
  logic                       bist_expect;
  logic                       bist_clear;
  logic [CTRL_MACROS-1:0]     bist_fail;
  logic [CTRL_SCAN-1:0]       scan_out;

  llc_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_en       (mbist_en),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_pc         (req_pc),
    .req_op         (req_op),
    .req_src        (req_src),
    .req_id         (req_id),
    .req_credit     (req_credit),
    .rsp_credit     (rsp_credit),
    .qry_valid      (qry_valid),
    .qry_kind       (qry_kind),
    .qry_addr       (qry_addr),
    .qry_qid        (qry_qid),
    .qry_credit     (qry_credit),
    .qry_rsp_valid  (qry_rsp_valid),
    .qry_rsp        (qry_rsp),
    .wbuf_lines     (wbuf_lines),
    .wbuf_head_full (wbuf_head_full),
    .wbuf_pop       (wbuf_pop),
    .wbuf_bank      (wbuf_bank),
    .ready          (ready),
    .err_parity     (err_parity),
    .err_timeout    (err_timeout),
    .err_protocol   (err_protocol),
    .pred_drops     (pred_drops),
    .err_clear      (err_clear),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_src        (cmd_src),
    .cmd_id         (cmd_id),
    .cmd_full       (cmd_full),
    .cmd_way        (cmd_way),
    .cmd_touch      (cmd_touch),
    .cmd_exclude    (cmd_exclude),
    .cmd_epb        (cmd_epb),
    .cmd_drop       (cmd_drop),
    .cmd_entry      (cmd_entry),
    .sts_valid      (sts_valid),
    .sts_entry      (sts_entry),
    .sts_hit        (sts_hit),
    .sts_found      (sts_found),
    .sts_invalid    (sts_invalid),
    .sts_way        (sts_way),
    .sts_tag        (sts_tag),
    .sts_parity     (sts_parity),
    .bist_run       (bist_run),
    .bist_session   (bist_session),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Checks
  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  function automatic logic [ADDR_W-1:0] line_addr(input logic [TAG_W-1:0] tag, input logic [5:0] set, input logic [1:0] bank);
    return {tag, set, bank, 5'd3};
  endfunction

  // Commands seen on the bus, with the cycle of their issue register load (I)
  typedef struct {
    int                   issue;
    int                   bank;
    logic [2:0]           op;
    logic [ADDR_W-1:0]    addr;
    logic [SRC_W-1:0]     src;
    logic [ID_W-1:0]      id;
    logic                 full;
    logic [WAY_W-1:0]     way;
    logic                 touch;
    logic [WAYS-1:0]      exclude;
    logic                 epb;
    logic                 drop;
    logic [TRACKER_W-1:0] entry;
  } command_t;

  typedef struct {
    int                   sent;
    logic [1:0]           kind;
    logic [ADDR_W-1:0]    addr;
    logic [QID_W-1:0]     qid;
  } query_t;

  typedef struct {
    logic                 hit;
    logic                 found;
    logic                 invalid;
    logic [WAY_W-1:0]     way;
    logic [TAG_W-1:0]     tag;
    logic                 parity;
  } search_t;

  typedef struct {
    bit                   present;
    bit                   inner_dirty;
    bit                   corrupt;
    int                   delay;
  } answer_t;

  command_t commands [$];
  query_t   queries [$];
  int       drops [$];

  // Bank behaviour
  bit       present_lines [logic [ADDR_W-1:0]];
  search_t  search_script [$];
  bit       writeback_script [$];
  bit       random_banks = 1'b0;

  // Status buses by cycle
  logic [BANKS-1:0]           status_valid_at [int];
  logic [BANKS*TRACKER_W-1:0] status_entry_at [int];
  logic [BANKS-1:0]           status_hit_at [int];
  logic [BANKS-1:0]           status_found_at [int];
  logic [BANKS-1:0]           status_invalid_at [int];
  logic [BANKS*WAY_W-1:0]     status_way_at [int];
  logic [BANKS*TAG_W-1:0]     status_tag_at [int];
  logic [BANKS-1:0]           status_parity_at [int];

  // Response port
  int       transfers_at [int];
  int       fill_ready_at [int];
  logic [ADDR_W-1:0] fill_ready_line [int];
  int       credit_return [$];
  int       rsp_outstanding = 0;
  int       rsp_transfers = 0;
  bit       hold_rsp_credits = 1'b0;
  int       rsp_credit_delay = 4;

  // Booking records
  bit       data_used [int];
  int       tag_write_cycle [BANKS];
  int       write_bus_cycle = -10;

  // Write buffer
  bit       wbuf_full_flags [$];
  int       wbuf_popped = 0;

  // Snoop network
  answer_t  answer_script [$];
  bit       random_answers = 1'b0;
  logic [QRSP_W-1:0] answer_at [int];
  int       qry_credit_at [int];
  int       qry_outstanding = 0;

  // Request port credits
  int       ring_credits = 0;
  int       credit_pulses = 0;
  int       first_credit = -1;

  // Statistics of the random run
  int       fill_data_sent = 0;
  int       commits = 0;
  int       finishes = 0;
  bit       auto_fill_data = 1'b0;
  logic [ADDR_W-1:0] fill_data_due [$];

  function automatic int data_key(input int bank, input int at);
    return bank * 1000000 + at;
  endfunction

  task automatic book_data(input int bank, input int from, input int count, input string what);
    for (int k = 0; k < count; k++) begin
      if (data_used.exists(data_key(bank, from + k))) begin
        fail($sformatf("%s: data array of bank %0d booked twice in cycle %0d", what, bank, from + k));
      end
      data_used[data_key(bank, from + k)] = 1'b1;
    end
  endtask

  task automatic add_transfer(input int at);
    if (transfers_at.exists(at)) begin
      fail($sformatf("two response transfers in port cycle %0d", at));
      transfers_at[at]++;
    end else begin
      transfers_at[at] = 1;
    end
  endtask

  function automatic logic [QRSP_W-1:0] make_answer(input logic [QID_W-1:0] qid, input logic [1:0] kind, input bit present, input bit dirty, input bit corrupt);
    logic [QRSP_W-1:0] value;
    value[5:0] = qid;
    value[7:6] = kind;
    value[8] = present;
    value[9] = dirty;
    value[10] = ^qid;
    value[11] = ^value[9:6];
    if (corrupt) begin
      value[11] = !value[11];
    end
    return value;
  endfunction

  // Status of a bank, driven in the cycle T4 = I + 5
  task automatic schedule_status(input int at, input int bank, input logic [TRACKER_W-1:0] entry, input search_t value);
    logic [BANKS-1:0]           valid;
    logic [BANKS*TRACKER_W-1:0] entries;
    logic [BANKS-1:0]           hit;
    logic [BANKS-1:0]           found;
    logic [BANKS-1:0]           invalid;
    logic [BANKS*WAY_W-1:0]     way;
    logic [BANKS*TAG_W-1:0]     tag;
    logic [BANKS-1:0]           parity;
    if (status_valid_at.exists(at)) begin
      fail($sformatf("two statuses in cycle %0d", at));
    end
    valid = '0;
    entries = '0;
    hit = '0;
    found = '0;
    invalid = '0;
    way = '0;
    tag = '0;
    parity = '0;
    valid[bank] = 1'b1;
    entries[bank*TRACKER_W +: TRACKER_W] = entry;
    hit[bank] = value.hit;
    found[bank] = value.found;
    invalid[bank] = value.invalid;
    way[bank*WAY_W +: WAY_W] = value.way;
    tag[bank*TAG_W +: TAG_W] = value.tag;
    parity[bank] = value.parity;
    status_valid_at[at] = valid;
    status_entry_at[at] = entries;
    status_hit_at[at] = hit;
    status_found_at[at] = found;
    status_invalid_at[at] = invalid;
    status_way_at[at] = way;
    status_tag_at[at] = tag;
    status_parity_at[at] = parity;
  endtask

  // Bank model and booking checks, on every command
  always @(posedge clk) begin
    if (rst_n && cmd_valid != '0) begin
      command_t c;
      search_t  s;
      int       issue;
      int       bank;
      bit       writeback;
      issue = cycle - 1;
      bank = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (cmd_valid[b]) begin
          bank = b;
        end
      end
      check($countones(cmd_valid) == 1, "cmd_valid is not one-hot");
      check(int'(cmd_addr[6:5]) == bank, "command sent to the wrong bank");
      c.issue = issue;
      c.bank = bank;
      c.op = cmd_op;
      c.addr = cmd_addr;
      c.src = cmd_src;
      c.id = cmd_id;
      c.full = cmd_full;
      c.way = cmd_way;
      c.touch = cmd_touch;
      c.exclude = cmd_exclude;
      c.epb = cmd_epb;
      c.drop = cmd_drop;
      c.entry = cmd_entry;
      commands.push_back(c);
      if (verbose) begin
        $display("%0d: command op %0d bank %0d addr %h way %0d touch %0d exclude %h drop %0d entry %0d", issue, cmd_op, bank, cmd_addr, cmd_way, cmd_touch, cmd_exclude, cmd_drop, cmd_entry);
      end

      if (tag_write_cycle[bank] == issue - 2) begin
        fail($sformatf("command to bank %0d two cycles after its tag write", bank));
      end

      case (cmd_op)
        CMD_READ: begin
          bit hit;
          hit = present_lines.exists(cmd_addr);
          if (random_banks) begin
            hit = ($urandom_range(0, 1) == 1);
          end
          book_data(bank, issue + 4, 2, "READ");
          add_transfer(issue + 7);
          if (hit) begin
            add_transfer(issue + 8);
          end
          s = '{hit: hit, found: 1'b0, invalid: 1'b0, way: '0, tag: '0, parity: 1'b0};
          schedule_status(issue + 5, bank, cmd_entry, s);
        end

        CMD_WRITE: begin
          check(wbuf_pop && wbuf_bank == cmd_valid, "WRITE without its write buffer pop");
          book_data(bank, issue + 4, cmd_full ? 2 : 4, "WRITE");
          tag_write_cycle[bank] = issue;
          add_transfer(issue + 7);
          s = '{hit: present_lines.exists(cmd_addr), found: 1'b0, invalid: 1'b0, way: '0, tag: '0, parity: 1'b0};
          schedule_status(issue + 5, bank, cmd_entry, s);
        end

        CMD_SEARCH: begin
          if (search_script.size() != 0) begin
            s = search_script.pop_front();
          end else if (random_banks) begin
            s.hit = 1'b0;
            s.found = ($urandom_range(0, 15) != 0);
            s.invalid = ($urandom_range(0, 3) == 0);
            s.way = 4'($urandom_range(0, 15));
            s.tag = 27'($urandom);
            s.parity = 1'b0;
          end else begin
            s = '{hit: 1'b0, found: 1'b1, invalid: 1'b1, way: '0, tag: '0, parity: 1'b0};
          end
          schedule_status(issue + 5, bank, cmd_entry, s);
        end

        CMD_FINISH: begin
          writeback = 1'b0;
          if (writeback_script.size() != 0) begin
            writeback = writeback_script.pop_front();
          end else if (random_banks) begin
            writeback = !cmd_drop & ($urandom_range(0, 1) == 1);
          end
          book_data(bank, issue + 5, 2, "FINISH");
          tag_write_cycle[bank] = issue;
          if (writeback) begin
            add_transfer(issue + 7);
            add_transfer(issue + 8);
            add_transfer(issue + 9);
          end
          add_transfer(issue + 10);
          fill_ready_at[issue + 10] = 1;
          fill_ready_line[issue + 10] = cmd_addr;
          s = '{hit: writeback, found: 1'b0, invalid: 1'b0, way: '0, tag: '0, parity: 1'b0};
          schedule_status(issue + 5, bank, cmd_entry, s);
          finishes++;
        end

        CMD_COMMIT: begin
          check(wbuf_pop && wbuf_bank == cmd_valid, "COMMIT without its write buffer pop");
          book_data(bank, issue + 4, 2, "COMMIT");
          tag_write_cycle[bank] = issue;
          commits++;
        end

        CMD_RETRY: begin
          add_transfer(issue + 7);
        end

        default: begin
          fail("unknown command");
        end
      endcase
    end
  end

  // Write bus and write buffer
  always @(posedge clk) begin
    if (rst_n && wbuf_pop) begin
      if (write_bus_cycle == cycle - 1) begin
        fail("write buffer popped in two consecutive cycles");
      end
      write_bus_cycle = cycle;
      if (wbuf_full_flags.size() == 0) begin
        fail("write buffer popped while empty");
      end else begin
        void'(wbuf_full_flags.pop_front());
      end
      wbuf_popped++;
      if (cmd_valid == '0) begin
        check(wbuf_bank == '0, "dropped line has a bank select");
        drops.push_back(cycle - 1);
      end
    end

    // The buffer shows a pop in the cycle after wbuf_pop
    wbuf_lines <= 3'(wbuf_full_flags.size() > 4 ? 4 : wbuf_full_flags.size());
    wbuf_head_full <= wbuf_full_flags.size() != 0 ? wbuf_full_flags[0] : 1'b0;
  end


  // Bank status drive
  always @(posedge clk) begin
    if (status_valid_at.exists(cycle + 1)) begin
      sts_valid <= status_valid_at[cycle + 1];
      sts_entry <= status_entry_at[cycle + 1];
      sts_hit <= status_hit_at[cycle + 1];
      sts_found <= status_found_at[cycle + 1];
      sts_invalid <= status_invalid_at[cycle + 1];
      sts_way <= status_way_at[cycle + 1];
      sts_tag <= status_tag_at[cycle + 1];
      sts_parity <= status_parity_at[cycle + 1];
    end else begin
      sts_valid <= '0;
      sts_entry <= '0;
      sts_hit <= '0;
      sts_found <= '0;
      sts_invalid <= '0;
      sts_way <= '0;
      sts_tag <= '0;
      sts_parity <= '0;
    end
  end

  // Response receiver: at most 16 transfers held, credits returned after a delay
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
    end else begin
      if (transfers_at.exists(cycle)) begin
        rsp_transfers++;
        rsp_outstanding++;
        credit_return.push_back(cycle + rsp_credit_delay);
        if (rsp_outstanding > RSP_CREDITS) begin
          fail("response transfer without a credit");
        end
      end
      if (fill_ready_at.exists(cycle) && auto_fill_data) begin
        fill_data_due.push_back(fill_ready_line[cycle]);
      end
      if (!hold_rsp_credits && credit_return.size() != 0 && credit_return[0] <= cycle) begin
        void'(credit_return.pop_front());
        rsp_credit <= 1'b1;
        rsp_outstanding--;
      end else begin
        rsp_credit <= 1'b0;
      end
    end
  end

  // Snoop network
  always @(posedge clk) begin
    if (rst_n && qry_valid) begin
      query_t  q;
      answer_t a;
      int      at;
      q.sent = cycle;
      q.kind = qry_kind;
      q.addr = qry_addr;
      q.qid = qry_qid;
      queries.push_back(q);
      if (verbose) begin
        $display("%0d: query kind %0d addr %h qid %0d", cycle, qry_kind, qry_addr, qry_qid);
      end
      qry_outstanding++;
      if (qry_outstanding > QRY_CREDITS) begin
        fail("query sent without a credit");
      end
      a = '{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 6};
      if (answer_script.size() != 0) begin
        a = answer_script.pop_front();
      end else if (random_answers) begin
        a.present = ($urandom_range(0, 2) == 0);
        a.inner_dirty = ($urandom_range(0, 3) == 0);
        a.corrupt = ($urandom_range(0, 15) == 0);
        a.delay = $urandom_range(3, 40);
      end
      if (a.delay >= 0) begin
        at = cycle + a.delay;
        while (answer_at.exists(at)) begin
          at++;
        end
        answer_at[at] = make_answer(qry_qid, (qry_kind == QRY_PRESENCE) ? QRSP_PRESENCE : QRSP_INVALIDATE_ACK, a.present, a.inner_dirty, a.corrupt);
        at = at + 1;
        while (qry_credit_at.exists(at)) begin
          at++;
        end
        qry_credit_at[at] = 1;
      end
    end
  end

  always @(posedge clk) begin
    if (answer_at.exists(cycle + 1)) begin
      qry_rsp_valid <= 1'b1;
      qry_rsp <= answer_at[cycle + 1];
    end else begin
      qry_rsp_valid <= 1'b0;
      qry_rsp <= '0;
    end
    if (qry_credit_at.exists(cycle + 1)) begin
      qry_credit <= 1'b1;
      qry_outstanding--;
    end else begin
      qry_credit <= 1'b0;
    end
  end

  // No output is unknown once reset has acted
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? reset_cycles : reset_cycles + 1;
    if (reset_cycles > 1 && $isunknown({req_credit, qry_valid, qry_kind, qry_addr, qry_qid, wbuf_pop, wbuf_bank, ready, err_parity, err_timeout, err_protocol, pred_drops,
                                        cmd_valid, cmd_op, cmd_addr, cmd_src, cmd_id, cmd_full, cmd_way, cmd_touch, cmd_exclude, cmd_epb, cmd_drop, cmd_entry, bist_fail, scan_out})) begin
      fail("unknown value on an output");
    end
  end

  // Request credits
  always @(posedge clk) begin
    if (rst_n && req_credit) begin
      ring_credits++;
      credit_pulses++;
      if (first_credit < 0) begin
        first_credit = cycle;
      end
    end
  end

  // Driver tasks
  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(input logic [OP_W-1:0] op, input logic [ADDR_W-1:0] addr, input logic [PC_W-1:0] pc = '0, input logic [ID_W-1:0] id = '0);
    while (ring_credits == 0) begin
      @(negedge clk);
    end
    ring_credits--;
    req_valid <= 1'b1;
    req_op <= op;
    req_addr <= addr;
    req_pc <= pc;
    req_src <= 6'(id);
    req_id <= id;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  task automatic add_line(input bit full);
    wbuf_full_flags.push_back(full);
  endtask

  // Waits for the next command after index from, and returns its index
  task automatic next_command(input int from, output int index, input int limit = 200);
    int waited;
    waited = 0;
    while (commands.size() <= from && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (commands.size() <= from) begin
      fail("expected command did not come");
      index = -1;
    end else begin
      index = from;
    end
  endtask

  task automatic expect_command(inout int from, input logic [2:0] op, input logic [ADDR_W-1:0] addr, output command_t c);
    int index;
    next_command(from, index);
    if (index < 0) begin
      c = '{default: '0};
      return;
    end
    c = commands[index];
    from = index + 1;
    check(c.op == op, $sformatf("command %0d: op %0d, expected %0d", index, c.op, op));
    check(c.addr == addr, $sformatf("command %0d: address %h, expected %h", index, c.addr, addr));
  endtask

  task automatic next_query(inout int from, output query_t q, input int limit = 200);
    int waited;
    waited = 0;
    while (queries.size() <= from && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (queries.size() <= from) begin
      fail("expected query did not come");
      q = '{default: '0};
    end else begin
      q = queries[from];
      from++;
    end
  endtask

  task automatic reset_bench();
    rst_n <= 1'b0;
    req_valid <= 1'b0;
    err_clear <= 1'b0;
    bist_run <= 1'b0;
    bist_session <= '0;
    bist_we <= 1'b0;
    bist_re <= 1'b0;
    bist_addr <= '0;
    bist_wbit <= 1'b0;
    bist_check <= 1'b0;
    bist_expect <= 1'b0;
    bist_clear <= 1'b0;
    idle(4);
    commands.delete();
    queries.delete();
    drops.delete();
    present_lines.delete();
    search_script.delete();
    writeback_script.delete();
    answer_script.delete();
    status_valid_at.delete();
    transfers_at.delete();
    fill_ready_at.delete();
    credit_return.delete();
    data_used.delete();
    answer_at.delete();
    qry_credit_at.delete();
    wbuf_full_flags.delete();
    fill_data_due.delete();
    for (int b = 0; b < BANKS; b++) begin
      tag_write_cycle[b] = -10;
    end
    write_bus_cycle = -10;
    rsp_outstanding = 0;
    qry_outstanding = 0;
    ring_credits = 0;
    credit_pulses = 0;
    first_credit = -1;
    hold_rsp_credits = 1'b0;
    random_banks = 1'b0;
    random_answers = 1'b0;
    auto_fill_data = 1'b0;
    rst_n <= 1'b1;
    @(negedge clk);
    while (!ready) begin
      @(negedge clk);
    end
    idle(QUEUE_DEPTH + 2);
  endtask

  // Counter of the predictor table, read from the macro model
  function automatic int lpt_counter(input logic [PC_W-1:0] pc);
    logic [2:0] value;
    value = dut.u_rf_lpt.u_macro.mem[pc[9:4]][3 * pc[3:0] +: 3];
    return int'($signed(value));
  endfunction

  function automatic logic [RHT_ENTRY_W-1:0] rht_entry(input int set, input int way);
    case (way / 2)
      0: return dut.u_rf_rht0.u_macro.mem[{set[3:0], way[0]}];
      1: return dut.u_rf_rht1.u_macro.mem[{set[3:0], way[0]}];
      2: return dut.u_rf_rht2.u_macro.mem[{set[3:0], way[0]}];
      default: return dut.u_rf_rht3.u_macro.mem[{set[3:0], way[0]}];
    endcase
  endfunction

  // One full replacement of a FILL whose search finds a valid way with the given tag
  // and whose presence query answers absent
  task automatic replace(input logic [ADDR_W-1:0] fill, input logic [PC_W-1:0] pc, input logic [TAG_W-1:0] victim, input logic [WAY_W-1:0] way, output command_t commit);
    int from;
    command_t c;
    from = commands.size();
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: way, tag: victim, parity: 1'b0});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 5});
    send(OP_FILL, fill, pc);
    expect_command(from, CMD_SEARCH, fill, c);
    expect_command(from, CMD_FINISH, fill, c);
    check(c.way == way && !c.drop, "FINISH of an absent victim");
    idle(12);
    add_line(1'b1);
    send(OP_FILL_DATA, fill);
    expect_command(from, CMD_COMMIT, fill, commit);
    check(commit.way == way, "COMMIT way");
  endtask

  // Tests
  task automatic test_sweep();
    int rise;
    int errors_before;
    $display("test: sweep and credits");
    errors_before = errors;
    for (int r = 0; r < LPT_ROWS; r++) begin
      dut.u_rf_lpt.u_macro.mem[r] = {64{1'b1}};
    end
    for (int r = 0; r < 32; r++) begin
      dut.u_rf_rht0.u_macro.mem[r] = {46{1'b1}};
      dut.u_rf_rht1.u_macro.mem[r] = {46{1'b1}};
      dut.u_rf_rht2.u_macro.mem[r] = {46{1'b1}};
      dut.u_rf_rht3.u_macro.mem[r] = {46{1'b1}};
    end
    rst_n <= 1'b0;
    req_valid <= 1'b0;
    idle(5);
    rst_n <= 1'b1;
    rise = cycle;
    credit_pulses = 0;
    first_credit = -1;
    ring_credits = 0;
    idle(40);
    check(!ready, "ready during the sweep");
    check(credit_pulses == 0, "credit during the sweep");
    while (!ready) begin
      @(negedge clk);
    end
    check(cycle == rise + SWEEP_CYCLES + 1, $sformatf("ready %0d cycles after reset, expected %0d", cycle - rise, SWEEP_CYCLES + 1));
    idle(20);
    check(credit_pulses == QUEUE_DEPTH, $sformatf("%0d request credits after the sweep", credit_pulses));
    check(first_credit == rise + SWEEP_CYCLES + 1, $sformatf("first request credit %0d cycles after reset", first_credit - rise));
    for (int r = 0; r < LPT_ROWS; r++) begin
      check(dut.u_rf_lpt.u_macro.mem[r] == '0, "LPT row not cleared");
    end
    for (int s = 0; s < RHT_SETS; s++) begin
      for (int w = 0; w < RHT_WAYS; w++) begin
        check(rht_entry(s, w) == {1'b0, 3'(w), 42'd0}, "history entry not swept");
      end
    end
    check(!err_protocol && !err_parity && !err_timeout, "error bit after reset");
    if (errors == errors_before) begin
      $display("  pass");
    end
  endtask

  task automatic test_read_timing();
    int from;
    int sent;
    command_t c;
    logic [ADDR_W-1:0] a;
    $display("test: read issue timing");
    reset_bench();
    a = line_addr(27'h123, 6'd9, 2'd1);
    present_lines[a] = 1'b1;
    from = commands.size();
    sent = cycle;
    send(OP_READ, a, 10'h0, 20'h5);
    expect_command(from, CMD_READ, a, c);
    check(c.issue == sent + 1, $sformatf("READ issued %0d cycles after the port register, expected 1", c.issue - sent));
    check(c.id == 20'h5 && c.src == 6'h5, "READ source and ID");
    check(transfers_at.exists(sent + 8) && transfers_at.exists(sent + 9), "READ hit returns in port cycles C9 and C10");
    idle(20);
  endtask

  task automatic test_booking();
    int from;
    command_t c [6];
    logic [ADDR_W-1:0] a [6];
    $display("test: booking");
    reset_bench();

    // Reads to four banks go every second cycle, bound by the return slots
    for (int b = 0; b < 4; b++) begin
      a[b] = line_addr(27'h40 + 27'(b), 6'd3, 2'(b));
      present_lines[a[b]] = 1'b1;
    end
    from = commands.size();
    for (int b = 0; b < 4; b++) begin
      send(OP_READ, a[b]);
    end
    for (int b = 0; b < 4; b++) begin
      expect_command(from, CMD_READ, a[b], c[b]);
    end
    for (int b = 1; b < 4; b++) begin
      check(c[b].issue == c[b - 1].issue + 2, "READs to different banks are not two cycles apart");
    end
    idle(20);

    // A full WRITE, then two READs of its bank: the first waits for the data array and the tag slot
    a[0] = line_addr(27'h50, 6'd4, 2'd0);
    a[1] = line_addr(27'h51, 6'd4, 2'd0);
    a[2] = line_addr(27'h52, 6'd5, 2'd0);
    present_lines[a[0]] = 1'b1;
    present_lines[a[1]] = 1'b1;
    add_line(1'b1);
    idle(4);
    from = commands.size();
    send(OP_WRITE, a[0]);
    send(OP_READ, a[1]);
    send(OP_READ, a[2]);
    expect_command(from, CMD_WRITE, a[0], c[0]);
    expect_command(from, CMD_READ, a[1], c[1]);
    expect_command(from, CMD_READ, a[2], c[2]);
    check(c[0].full, "full WRITE not marked full");
    check(c[1].issue == c[0].issue + 3, $sformatf("READ after a WRITE to its bank issued %0d cycles later, expected 3", c[1].issue - c[0].issue));
    check(c[2].issue == c[1].issue + 2, "second READ");
    idle(20);

    // A partial WRITE holds its bank's data array for four cycles
    a[3] = line_addr(27'h60, 6'd7, 2'd2);
    a[4] = line_addr(27'h61, 6'd8, 2'd2);
    present_lines[a[4]] = 1'b1;
    add_line(1'b0);
    idle(4);
    from = commands.size();
    send(OP_WRITE, a[3]);
    send(OP_READ, a[4]);
    expect_command(from, CMD_WRITE, a[3], c[3]);
    expect_command(from, CMD_READ, a[4], c[4]);
    check(!c[3].full, "partial WRITE marked full");
    check(c[4].issue == c[3].issue + 4, $sformatf("READ after a partial WRITE issued %0d cycles later, expected 4", c[4].issue - c[3].issue));
    idle(20);

    // Back-to-back WRITEs to two banks share the write bus
    a[0] = line_addr(27'h70, 6'd1, 2'd1);
    a[1] = line_addr(27'h71, 6'd1, 2'd3);
    add_line(1'b1);
    add_line(1'b1);
    idle(4);
    from = commands.size();
    send(OP_WRITE, a[0]);
    send(OP_WRITE, a[1]);
    expect_command(from, CMD_WRITE, a[0], c[0]);
    expect_command(from, CMD_WRITE, a[1], c[1]);
    check(c[1].issue == c[0].issue + 2, "WRITEs to two banks are not two cycles apart");
    idle(20);

    // A WRITE waits for its beats
    a[2] = line_addr(27'h72, 6'd2, 2'd0);
    from = commands.size();
    send(OP_WRITE, a[2]);
    idle(20);
    check(commands.size() == from, "WRITE issued before its beats");
    add_line(1'b1);
    expect_command(from, CMD_WRITE, a[2], c[2]);
    idle(20);
    check(!err_protocol, "protocol error in the booking test");
  endtask

  task automatic test_credits();
    int from;
    int issued;
    logic [ADDR_W-1:0] a;
    $display("test: response credits");
    reset_bench();
    hold_rsp_credits = 1'b1;
    from = commands.size();
    for (int k = 0; k < 10; k++) begin
      a = line_addr(27'h100 + 27'(k), 6'(k), 2'(k));
      present_lines[a] = 1'b1;
      send(OP_READ, a);
    end
    idle(40);
    issued = commands.size() - from;
    check(issued == RSP_CREDITS / 2, $sformatf("%0d READs issued on 16 credits", issued));
    hold_rsp_credits = 1'b0;
    idle(60);
    check(commands.size() - from == 10, "READs did not resume after the credits came back");

    // Misses give their second credit back
    hold_rsp_credits = 1'b1;
    from = commands.size();
    for (int k = 0; k < 12; k++) begin
      send(OP_READ, line_addr(27'h200 + 27'(k), 6'(k), 2'(k)));
    end
    idle(60);
    check(commands.size() - from == 12, "missing READs did not refund their second credit");
    hold_rsp_credits = 1'b0;
    idle(40);
  endtask

  task automatic test_retry();
    int from;
    command_t c;
    logic [ADDR_W-1:0] a;
    logic [ADDR_W-1:0] b;
    $display("test: RETRY cases");
    reset_bench();

    // Reserved opcode
    a = line_addr(27'h300, 6'd2, 2'd1);
    from = commands.size();
    send(4'd9, a);
    expect_command(from, CMD_RETRY, a, c);
    idle(4);
    check(err_protocol, "reserved opcode did not set the protocol error");
    err_clear <= 1'b1;
    @(negedge clk);
    err_clear <= 1'b0;
    idle(4);
    check(!err_protocol, "protocol error not cleared");

    // READ and FILL of a line whose FILL is in flight
    a = line_addr(27'h301, 6'd2, 2'd1);
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 60});
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd7, tag: 27'h777, parity: 1'b0});
    send(OP_FILL, a);
    send(OP_READ, a);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_RETRY, a, c);
    idle(4);
    check(!err_protocol, "READ RETRY set the protocol error");
    send(OP_FILL, a);
    expect_command(from, CMD_RETRY, a, c);
    idle(3);
    check(err_protocol, "FILL of a line in flight did not set the protocol error");

    // READ of the victim while its query is outstanding
    b = line_addr(27'h777, 6'd2, 2'd1);
    idle(5);
    send(OP_READ, b);
    expect_command(from, CMD_RETRY, b, c);

    // FILL_DATA before FILL_READY is dropped
    err_clear <= 1'b1;
    @(negedge clk);
    err_clear <= 1'b0;
    idle(2);
    add_line(1'b1);
    send(OP_FILL_DATA, a);
    idle(10);
    check(drops.size() == 1, "early FILL_DATA not dropped");
    check(err_protocol, "early FILL_DATA did not set the protocol error");

    // The absent answer finishes the fill; its FILL_DATA commits
    expect_command(from, CMD_FINISH, a, c);
    check(c.way == 4'd7 && !c.drop, "FINISH fields");
    idle(15);
    add_line(1'b1);
    send(OP_FILL_DATA, a);
    expect_command(from, CMD_COMMIT, a, c);
    check(c.way == 4'd7, "COMMIT way");

    // FILL_DATA with no FILL at all
    add_line(1'b1);
    send(OP_FILL_DATA, line_addr(27'h302, 6'd2, 2'd1));
    idle(10);
    check(drops.size() == 2, "stray FILL_DATA not dropped");
    idle(20);
  endtask

  task automatic test_replacement();
    int from;
    int query_from;
    command_t c;
    query_t q;
    logic [ADDR_W-1:0] a;
    $display("test: replacement");
    reset_bench();

    // Absent victim, written back
    a = line_addr(27'h400, 6'd5, 2'd2);
    from = commands.size();
    query_from = queries.size();
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd3, tag: 27'h4A4, parity: 1'b0});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 8});
    writeback_script.push_back(1'b1);
    send(OP_FILL, a, 10'h3F, 20'h77);
    expect_command(from, CMD_SEARCH, a, c);
    check(!c.touch && c.exclude == '0 && c.entry == 3'd0, "first SEARCH fields");
    next_query(query_from, q);
    check(q.kind == QRY_PRESENCE && q.qid == 6'd0, "presence query");
    check(q.addr == line_addr(27'h4A4, 6'd5, 2'd2), "query address is not the victim's line");
    expect_command(from, CMD_FINISH, a, c);
    check(c.way == 4'd3 && !c.drop && c.entry == 3'd0 && c.id == 20'h77, "FINISH fields");
    idle(15);
    add_line(1'b1);
    send(OP_FILL_DATA, a);
    expect_command(from, CMD_COMMIT, a, c);
    check(c.way == 4'd3 && !c.epb && c.entry == 3'd0, "COMMIT fields");

    // Two present answers, then an invalidation that comes back inner dirty
    a = line_addr(27'h401, 6'd6, 2'd3);
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd1, tag: 27'h501, parity: 1'b0});
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd4, tag: 27'h504, parity: 1'b0});
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd6, tag: 27'h506, parity: 1'b0});
    answer_script.push_back('{present: 1'b1, inner_dirty: 1'b0, corrupt: 1'b0, delay: 5});
    answer_script.push_back('{present: 1'b1, inner_dirty: 1'b0, corrupt: 1'b0, delay: 5});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b1, corrupt: 1'b0, delay: 5});
    send(OP_FILL, a, 10'h11);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_SEARCH, a, c);
    check(c.touch && c.way == 4'd1 && c.exclude == 16'h0002, "second SEARCH touches way 1");
    expect_command(from, CMD_SEARCH, a, c);
    check(c.touch && c.way == 4'd4 && c.exclude == 16'h0012, "third SEARCH touches way 4");
    expect_command(from, CMD_FINISH, a, c);
    check(c.way == 4'd6 && c.drop, "inner-dirty victim not dropped");
    check(queries.size() - query_from == 3, "query count");
    next_query(query_from, q);
    next_query(query_from, q);
    check(q.kind == QRY_PRESENCE, "second query");
    next_query(query_from, q);
    check(q.kind == QRY_INVALIDATE && q.addr == line_addr(27'h506, 6'd6, 2'd3), "third candidate is invalidated");

    // Bad parity: counts as present, and an invalidation ack is asked again
    err_clear <= 1'b1;
    @(negedge clk);
    err_clear <= 1'b0;
    a = line_addr(27'h402, 6'd7, 2'd0);
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd2, tag: 27'h602, parity: 1'b0});
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd5, tag: 27'h605, parity: 1'b0});
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd8, tag: 27'h608, parity: 1'b0});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b1, delay: 5});
    answer_script.push_back('{present: 1'b1, inner_dirty: 1'b0, corrupt: 1'b0, delay: 5});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b1, delay: 5});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 5});
    send(OP_FILL, a);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_SEARCH, a, c);
    check(c.touch && c.way == 4'd2, "bad parity did not count as present");
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_FINISH, a, c);
    check(c.way == 4'd8 && !c.drop, "FINISH after the repeated invalidation");
    next_query(query_from, q);
    next_query(query_from, q);
    next_query(query_from, q);
    check(q.kind == QRY_INVALIDATE, "invalidation");
    next_query(query_from, q);
    check(q.kind == QRY_INVALIDATE_REPEAT && q.qid == 6'd1, "bad ack parity did not repeat the invalidation");
    check(err_parity, "bad parity did not set the parity error");

    // An invalid way needs no query
    a = line_addr(27'h403, 6'd8, 2'd1);
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b1, way: 4'd9, tag: 27'h0, parity: 1'b0});
    send(OP_FILL, a);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_FINISH, a, c);
    check(c.way == 4'd9 && c.drop, "invalid way");
    check(queries.size() == query_from, "query for an invalid way");

    // No candidate: the entry searches again
    a = line_addr(27'h404, 6'd9, 2'd2);
    search_script.push_back('{hit: 1'b0, found: 1'b0, invalid: 1'b0, way: 4'd0, tag: 27'h0, parity: 1'b0});
    send(OP_FILL, a);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_SEARCH, a, c);
    check(!c.touch, "search after no candidate touches a way");
    expect_command(from, CMD_FINISH, a, c);

    // The FILL's line is already present: RETRY and a protocol error
    err_clear <= 1'b1;
    @(negedge clk);
    err_clear <= 1'b0;
    a = line_addr(27'h405, 6'd10, 2'd3);
    search_script.push_back('{hit: 1'b1, found: 1'b0, invalid: 1'b0, way: 4'd0, tag: 27'h0, parity: 1'b0});
    send(OP_FILL, a);
    expect_command(from, CMD_SEARCH, a, c);
    expect_command(from, CMD_RETRY, a, c);
    idle(3);
    check(err_protocol, "FILL of a present line did not set the protocol error");
    idle(30);
  endtask

  task automatic test_tracker_full();
    int from;
    int finished;
    command_t c;
    logic [ADDR_W-1:0] a;
    $display("test: eight fills in flight");
    reset_bench();
    from = commands.size();
    for (int k = 0; k < TRACKERS; k++) begin
      search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'(k), tag: 27'h800 + 27'(k), parity: 1'b0});
      answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: 100});
    end
    for (int k = 0; k < TRACKERS; k++) begin
      send(OP_FILL, line_addr(27'h700 + 27'(k), 6'd12, 2'(k)));
    end
    idle(150);
    finished = 0;
    for (int k = from; k < commands.size(); k++) begin
      if (commands[k].op == CMD_FINISH) begin
        finished++;
      end
    end
    check(finished == TRACKERS, $sformatf("%0d of eight fills finished", finished));

    // The home agent's FILL_DATA frees an entry for the next FILL right behind it
    from = commands.size();
    a = line_addr(27'h708, 6'd12, 2'd0);
    add_line(1'b1);
    send(OP_FILL_DATA, line_addr(27'h700, 6'd12, 2'd0));
    send(OP_FILL, a);
    expect_command(from, CMD_COMMIT, line_addr(27'h700, 6'd12, 2'd0), c);
    expect_command(from, CMD_SEARCH, a, c);
    check(c.entry == 3'd0, "ninth fill did not take the freed entry");
    idle(30);
    for (int k = 1; k < TRACKERS; k++) begin
      add_line(1'b1);
      send(OP_FILL_DATA, line_addr(27'h700 + 27'(k), 6'd12, 2'(k)));
    end
    idle(30);
    add_line(1'b1);
    send(OP_FILL_DATA, a);
    idle(30);
    check(drops.size() == 0, "FILL_DATA dropped");

    // With every entry busy, a FILL and the READ behind it wait at the head
    from = commands.size();
    for (int k = 0; k < TRACKERS; k++) begin
      search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b1, way: 4'(k), tag: 27'h0, parity: 1'b0});
      send(OP_FILL, line_addr(27'hB00 + 27'(k), 6'd13, 2'(k)));
    end
    send(OP_FILL, line_addr(27'hB08, 6'd13, 2'd0));
    send(OP_READ, line_addr(27'hB09, 6'd13, 2'd1));
    idle(60);
    check(commands.size() - from == 2 * TRACKERS, "a ninth fill or the READ behind it went ahead");
  endtask

  task automatic test_predictor();
    command_t c;
    logic [ADDR_W-1:0] x;
    logic [ADDR_W-1:0] y;
    logic [ADDR_W-1:0] z;
    logic [PC_W-1:0] pc;
    logic [RHT_ENTRY_W-1:0] e;
    $display("test: predictor");
    reset_bench();
    pc = 10'h2B7;

    // Fill x into sampled set 0 of bank 0, evicting y: the pair is recorded in entry 0
    x = line_addr(27'h1_1234, 6'd0, 2'd0);
    y = line_addr(27'h2_5678, 6'd0, 2'd0);
    replace(x, pc, y[39:13], 4'd2, c);
    check(!c.epb, "first fill has its priority bit set");
    idle(30);
    e = rht_entry(0, 0);
    check(e == {1'b1, 3'd0, pc, 16'h1234, 16'h5678}, $sformatf("recorded entry %h", e));

    // An access to the victim first: the counter goes down and the entry is invalidated
    send(OP_READ, y);
    idle(30);
    check(lpt_counter(pc) == -1, $sformatf("counter %0d after the victim's reuse", lpt_counter(pc)));
    check(!rht_entry(0, 0)[45], "entry still valid after training");

    // The next fill with this PC gets a set priority bit
    z = line_addr(27'h3_0001, 6'd16, 2'd0);
    replace(z, pc, 27'h3_0002, 4'd5, c);
    check(c.epb, "fill predicted poor did not get its priority bit");
    idle(30);

    // Set 16 maps to history set 1; an access to the incoming line counts up
    e = rht_entry(1, 0);
    check(e[45] && e[31:16] == 16'h0001 && e[15:0] == 16'h0002, "second record");
    send(OP_WRITE, z);
    add_line(1'b1);
    idle(30);
    check(lpt_counter(pc) == 0, $sformatf("counter %0d after the incoming line's reuse", lpt_counter(pc)));

    // Counters saturate at -4
    for (int k = 0; k < 6; k++) begin
      x = line_addr(27'h5_0000 + 27'(k), 6'd32, 2'd1);
      y = line_addr(27'h6_0100 + 27'(k), 6'd32, 2'd1);
      replace(x, pc, y[39:13], 4'(k), c);
      idle(30);
      send(OP_READ, y);
      idle(30);
    end
    check(lpt_counter(pc) == -4, $sformatf("counter %0d, expected to saturate at -4", lpt_counter(pc)));

    // Eight records in one history set replace the oldest
    for (int k = 0; k < 9; k++) begin
      x = line_addr(27'h7_0000 + 27'(k), 6'd48, 2'd2);
      y = line_addr(27'h7_1000 + 27'(k), 6'd48, 2'd2);
      replace(x, 10'(k), y[39:13], 4'(k), c);
      idle(30);
    end
    for (int w = 0; w < RHT_WAYS; w++) begin
      e = rht_entry(11, w);
      check(e[45], "history entry not valid after eight records");
    end
    e = rht_entry(11, 0);
    check(e[31:16] == 16'h0008 && e[44:42] == 3'd0, "ninth record did not replace the oldest entry");
    check(pred_drops == '0, "events dropped at low rate");
  endtask

  task automatic test_drops();
    $display("test: predictor event drops");
    reset_bench();
    for (int k = 0; k < 40; k++) begin
      logic [ADDR_W-1:0] a;
      a = line_addr(27'(k), 6'd0, 2'(k));
      present_lines[a] = 1'b1;
      send(OP_READ, a);
    end
    idle(100);
    check(pred_drops != '0, "no event dropped under a burst");
  endtask

  task automatic test_timeout();
    logic [ADDR_W-1:0] a;
    $display("test: timeout");
    reset_bench();
    a = line_addr(27'hA00, 6'd3, 2'd3);
    search_script.push_back('{hit: 1'b0, found: 1'b1, invalid: 1'b0, way: 4'd2, tag: 27'hA01, parity: 1'b0});
    answer_script.push_back('{present: 1'b0, inner_dirty: 1'b0, corrupt: 1'b0, delay: -1});
    send(OP_FILL, a);
    idle(TIMEOUT_CYCLES - 100);
    check(!err_timeout, "timeout too early");
    idle(200);
    check(err_timeout, "no timeout after 4,096 cycles");
    check(!err_protocol && !err_parity, "other errors during the timeout test");
  endtask

  task automatic test_random();
    int requests;
    int fills;
    logic [ADDR_W-1:0] a;
    $display("test: random traffic");
    reset_bench();
    random_banks = 1'b1;
    random_answers = 1'b1;
    auto_fill_data = 1'b1;
    rsp_credit_delay = 12;
    requests = 0;
    fills = 0;
    fill_data_sent = 0;
    commits = 0;
    finishes = 0;
    rsp_transfers = 0;
    while (requests < 3000) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (fill_data_due.size() != 0 && choice < 30) begin
        add_line($urandom_range(0, 1) == 1);
        send(OP_FILL_DATA, fill_data_due.pop_front());
        fill_data_sent++;
      end else begin
        a = line_addr(27'($urandom), 6'($urandom), 2'($urandom));
        if (choice < 45) begin
          send(OP_READ, a);
        end else if (choice < 65) begin
          add_line($urandom_range(0, 1) == 1);
          send(OP_WRITE, a);
        end else if (choice < 80 && fills - fill_data_sent < TRACKERS) begin
          send(OP_FILL, a, 10'($urandom));
          fills++;
        end else begin
          idle($urandom_range(1, 4));
        end
      end
      requests++;
    end
    while (fill_data_due.size() != 0 || commits + drops.size() < fill_data_sent) begin
      if (fill_data_due.size() != 0) begin
        add_line(1'b1);
        send(OP_FILL_DATA, fill_data_due.pop_front());
        fill_data_sent++;
      end else begin
        idle(1);
      end
      if (cycle > 400000) begin
        break;
      end
    end
    idle(2000);
    while (fill_data_due.size() != 0) begin
      add_line(1'b1);
      send(OP_FILL_DATA, fill_data_due.pop_front());
      fill_data_sent++;
    end
    idle(200);
    $display("  %0d requests, %0d fills, %0d finished, %0d committed, %0d transfers, %0d event drops", requests, fills, finishes, commits, rsp_transfers, pred_drops);
    check(commits == fill_data_sent, "a FILL_DATA was not committed");
    check(drops.size() == 0, "a FILL_DATA was dropped");
    check(wbuf_full_flags.size() == 0, "write buffer not empty at the end");
    check(!err_protocol, "protocol error in random traffic");
    random_banks = 1'b0;
    random_answers = 1'b0;
    auto_fill_data = 1'b0;
    rsp_credit_delay = 4;
  endtask

  // March C- over session 4, driven as the BIST controller's bus
  task automatic bist_op(input bit write, input bit read, input int addr, input bit value, input bit expect_value);
    bist_run <= 1'b1;
    bist_session <= 3'd4;
    bist_we <= write;
    bist_re <= read;
    bist_addr <= 8'(addr);
    bist_wbit <= value;
    bist_check <= read;
    bist_expect <= expect_value;
    @(negedge clk);
  endtask

  task automatic march();
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    for (int r = 0; r < 64; r++) bist_op(1, 0, r, 0, 0);
    for (int r = 0; r < 64; r++) begin
      bist_op(0, 1, r, 0, 0);
      bist_op(1, 0, r, 1, 0);
    end
    for (int r = 0; r < 64; r++) begin
      bist_op(0, 1, r, 0, 1);
      bist_op(1, 0, r, 0, 0);
    end
    for (int r = 63; r >= 0; r--) begin
      bist_op(0, 1, r, 0, 0);
      bist_op(1, 0, r, 1, 0);
    end
    for (int r = 63; r >= 0; r--) begin
      bist_op(0, 1, r, 0, 1);
      bist_op(1, 0, r, 0, 0);
    end
    for (int r = 0; r < 64; r++) bist_op(0, 1, r, 0, 0);
    bist_run <= 1'b0;
    bist_we <= 1'b0;
    bist_re <= 1'b0;
    bist_check <= 1'b0;
    idle(8);
  endtask

  task automatic test_bist();
    string pattern;
    logic [CTRL_MACROS-1:0] expected;
    $display("test: BIST");
    mbist_en <= 1'b1;
    reset_bench();
    expected = '0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      if (pattern == "u_rf_lpt") expected = 5'b00001;
      if (pattern == "u_rf_rht0") expected = 5'b00010;
      if (pattern == "u_rf_rht1") expected = 5'b00100;
      if (pattern == "u_rf_rht2") expected = 5'b01000;
      if (pattern == "u_rf_rht3") expected = 5'b10000;
    end
    march();
    check(bist_fail == expected, $sformatf("fail bits %b, expected %b", bist_fail, expected));

    // A wrong expectation on row 40 fails the LPT only, as the history macros are idle there
    bist_op(0, 1, 40, 0, 1);
    bist_run <= 1'b0;
    bist_re <= 1'b0;
    bist_check <= 1'b0;
    idle(8);
    check(bist_fail == (expected | 5'b00001), "wrong expectation above the history depth");
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    idle(4);
    check(bist_fail == '0, "clear did not clear the fail bits");
    check(commands.size() == 0 && credit_pulses == 0, "functional activity in mbist mode");
    mbist_en <= 1'b0;
  endtask

  // Watchdog
  initial begin
    #(64'(PERIOD) * 64'd700000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    rst_n = 1'b0;
    mbist_en = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_pc = '0;
    req_op = '0;
    req_src = '0;
    req_id = '0;
    err_clear = 1'b0;
    rsp_credit = 1'b0;
    qry_credit = 1'b0;
    qry_rsp_valid = 1'b0;
    qry_rsp = '0;
    wbuf_lines = '0;
    wbuf_head_full = 1'b0;
    sts_valid = '0;
    sts_entry = '0;
    sts_hit = '0;
    sts_found = '0;
    sts_invalid = '0;
    sts_way = '0;
    sts_tag = '0;
    sts_parity = '0;
    bist_run = 1'b0;
    bist_session = '0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_addr = '0;
    bist_wbit = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      tag_write_cycle[b] = -10;
    end
    idle(3);

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "all" || test == "sweep") test_sweep();
    if (test == "all" || test == "read") test_read_timing();
    if (test == "all" || test == "booking") test_booking();
    if (test == "all" || test == "credits") test_credits();
    if (test == "all" || test == "retry") test_retry();
    if (test == "all" || test == "replacement") test_replacement();
    if (test == "all" || test == "tracker") test_tracker_full();
    if (test == "all" || test == "predictor") test_predictor();
    if (test == "all" || test == "drops") test_drops();
    if (test == "all" || test == "timeout") test_timeout();
    if (test == "all" || test == "random") test_random();
    if (test == "all" || test == "bist") test_bist();

    check(scan_out == '0, "scan outputs not tied low");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
