// Unit testbench of the bank partition
`timescale 1ns / 1ps

module llc_bank_unit_tb;
  import llc_pkg::*;

  localparam real PERIOD = 1.111;
  localparam int SET_LSB = 7;
  localparam int TAG_LSB = SET_LSB + SET_W;
  localparam logic [SET_LSB-1:0] LOW_BITS = 7'b01_01001;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Design under test
  logic                   rst_n;
  logic                   mbist_en;
  logic [BANK_SCAN-1:0]   scan_out;
  logic                   cmd_valid;
  logic [2:0]             cmd_op;
  logic [ADDR_W-1:0]      cmd_addr;
  logic [SRC_W-1:0]       cmd_src;
  logic [ID_W-1:0]        cmd_id;
  logic                   cmd_full;
  logic [WAY_W-1:0]       cmd_way;
  logic                   cmd_touch;
  logic [WAYS-1:0]        cmd_exclude;
  logic                   cmd_epb;
  logic                   cmd_drop;
  logic [TRACKER_W-1:0]   cmd_entry;
  logic                   wbus_valid;
  logic [BEAT_W-1:0]      wbus_data;
  logic [BE_W-1:0]        wbus_be;
  logic                   sts_valid;
  logic [TRACKER_W-1:0]   sts_entry;
  logic                   sts_hit;
  logic                   sts_found;
  logic                   sts_invalid;
  logic [WAY_W-1:0]       sts_way;
  logic [TAG_W-1:0]       sts_tag;
  logic                   sts_parity;
  logic                   bresp_valid;
  logic [KIND_W-1:0]      bresp_kind;
  logic [BEAT_W-1:0]      bresp_data;
  logic [SRC_W-1:0]       bresp_src;
  logic [ID_W-1:0]        bresp_id;
  logic                   bist_run;
  logic [2:0]             bist_session;
  logic                   bist_we;
  logic                   bist_re;
  logic [7:0]             bist_addr;
  logic                   bist_wbit;
  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_clear;
  logic [BANK_MACROS-1:0] bist_fail;

  llc_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_src      (cmd_src),
    .cmd_id       (cmd_id),
    .cmd_full     (cmd_full),
    .cmd_way      (cmd_way),
    .cmd_touch    (cmd_touch),
    .cmd_exclude  (cmd_exclude),
    .cmd_epb      (cmd_epb),
    .cmd_drop     (cmd_drop),
    .cmd_entry    (cmd_entry),
    .wbus_valid   (wbus_valid),
    .wbus_data    (wbus_data),
    .wbus_be      (wbus_be),
    .sts_valid    (sts_valid),
    .sts_entry    (sts_entry),
    .sts_hit      (sts_hit),
    .sts_found    (sts_found),
    .sts_invalid  (sts_invalid),
    .sts_way      (sts_way),
    .sts_tag      (sts_tag),
    .sts_parity   (sts_parity),
    .bresp_valid  (bresp_valid),
    .bresp_kind   (bresp_kind),
    .bresp_data   (bresp_data),
    .bresp_src    (bresp_src),
    .bresp_id     (bresp_id),
    .bist_run     (bist_run),
    .bist_session (bist_session),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Commands
  typedef struct {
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
    logic [BEAT_W-1:0]    data0;
    logic [BEAT_W-1:0]    data1;
    logic [BE_W-1:0]      be0;
    logic [BE_W-1:0]      be1;
  } command_t;

  typedef struct packed {
    logic                 valid;
    logic [TRACKER_W-1:0] entry;
    logic                 hit;
    logic                 found;
    logic                 invalid;
    logic [WAY_W-1:0]     way;
    logic [TAG_W-1:0]     tag;
    logic                 parity;
  } status_t;

  typedef struct packed {
    logic              valid;
    logic [KIND_W-1:0] kind;
    logic [BEAT_W-1:0] data;
    logic [SRC_W-1:0]  src;
    logic [ID_W-1:0]   id;
  } response_t;

  // Reference model, applied in the order sent
  typedef struct {
    bit               valid;
    bit               bad;
    bit [TAG_W-1:0]   tag;
    bit               dirty;
    bit               epb;
  } line_t;

  line_t          lines [SETS][WAYS];
  bit [WAYS-1:0]  used [SETS];
  bit             reserve_valid [TRACKERS];
  bit [SET_W-1:0] reserve_set [TRACKERS];
  bit [WAY_W-1:0] reserve_way [TRACKERS];
  bit [BEAT_W-1:0] memory [SETS][WAYS][2];

  status_t   expect_status [int];
  int        tally [9];
  int        last_writer = -10;
  response_t expect_response [int];

  function automatic logic [ADDR_W-1:0] line_address(input logic [TAG_W-1:0] tag, input int set);
    return {tag, SET_W'(set), LOW_BITS};
  endfunction

  function automatic void mark_used(input int set, input int way);
    used[set][way] = 1'b1;
    if (&used[set]) begin
      used[set] = '0;
      used[set][way] = 1'b1;
    end
  endfunction

  function automatic int lowest(input bit [WAYS-1:0] bits);
    for (int w = 0; w < WAYS; w++) begin
      if (bits[w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic bit [BEAT_W-1:0] merge(input bit [BEAT_W-1:0] old, input bit [BEAT_W-1:0] data, input bit [BE_W-1:0] be);
    bit [BEAT_W-1:0] result;
    for (int b = 0; b < BE_W; b++) begin
      result[8 * b +: 8] = be[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
    return result;
  endfunction

  function automatic void respond(input int at, input logic [KIND_W-1:0] kind, input logic [BEAT_W-1:0] data, input command_t command);
    if (expect_response.exists(at)) begin
      $error("bench books two responses in cycle %0d", at);
    end
    expect_response[at] = {1'b1, kind, data, command.src, command.id};
  endfunction

  // Candidate of a search, by the rules of the replacement policy
  function automatic int candidate(input int set, input bit [WAYS-1:0] skip, output bit invalid);
    bit [WAYS-1:0] eligible;
    bit [WAYS-1:0] empty;
    bit [WAYS-1:0] priority_ways;
    bit [WAYS-1:0] pool;
    eligible = ~skip;
    for (int w = 0; w < WAYS; w++) begin
      bit live;
      live = lines[set][w].valid && !lines[set][w].bad;
      empty[w] = eligible[w] && !live;
      priority_ways[w] = eligible[w] && live && lines[set][w].epb;
      pool[w] = eligible[w] && live && !lines[set][w].epb;
    end
    invalid = |empty;
    if (|empty) begin
      return lowest(empty);
    end
    if (|priority_ways) begin
      return lowest(priority_ways);
    end
    if (|(pool & ~used[set])) begin
      return lowest(pool & ~used[set]);
    end
    return lowest(pool);
  endfunction

  function automatic void apply(input command_t command, input int at);
    int set;
    bit [TAG_W-1:0] tag;
    int hit_way;
    bit bad_any;
    status_t status;
    line_t victim;
    set = command.addr[TAG_LSB - 1:SET_LSB];
    tag = command.addr[ADDR_W-1:TAG_LSB];
    hit_way = -1;
    bad_any = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      bad_any = bad_any | lines[set][w].bad;
      if (lines[set][w].valid && !lines[set][w].bad && lines[set][w].tag == tag) begin
        hit_way = w;
      end
    end
    status = '0;
    status.valid = 1'b1;
    status.entry = command.entry;
    status.parity = bad_any;
    if (hit_way >= 0) begin
      status.hit = 1'b1;
      status.way = WAY_W'(hit_way);
      status.tag = tag;
    end

    if (command.op == CMD_WRITE || command.op == CMD_COMMIT || command.op == CMD_FINISH) begin
      tally[8] += (at - last_writer == 1);
      last_writer = at;
    end
    tally[3] += (command.op == CMD_READ || command.op == CMD_WRITE) && hit_way < 0;
    tally[4] += command.op == CMD_SEARCH;
    tally[5] += command.op == CMD_SEARCH && command.touch;
    tally[7] += command.op == CMD_COMMIT;

    case (command.op)
      CMD_READ: begin
        tally[0] += hit_way >= 0;
        expect_status[at + 4] = status;
        if (hit_way >= 0) begin
          mark_used(set, hit_way);
          respond(at + 5, RSP_DATA, memory[set][hit_way][0], command);
          respond(at + 6, RSP_DATA, memory[set][hit_way][1], command);
        end else begin
          respond(at + 5, RSP_READ_MISS, '0, command);
        end
      end

      CMD_WRITE: begin
        expect_status[at + 4] = status;
        if (hit_way >= 0) begin
          tally[1]++;
          tally[2] += !command.full;
          mark_used(set, hit_way);
          lines[set][hit_way].dirty = 1'b1;
          memory[set][hit_way][0] = merge(memory[set][hit_way][0], command.data0, command.be0);
          memory[set][hit_way][1] = merge(memory[set][hit_way][1], command.data1, command.be1);
          respond(at + 5, RSP_WRITE_ACK, '0, command);
        end else begin
          respond(at + 5, RSP_WRITE_MISS, '0, command);
        end
      end

      CMD_SEARCH: begin
        if (command.touch) begin
          reserve_valid[command.entry] = 1'b0;
          mark_used(set, command.way);
        end
        if (hit_way >= 0) begin
          reserve_valid[command.entry] = 1'b0;
        end else begin
          bit [WAYS-1:0] skip;
          bit invalid;
          int way;
          skip = command.exclude;
          if (command.touch) begin
            skip[command.way] = 1'b1;
          end
          for (int e = 0; e < TRACKERS; e++) begin
            if (reserve_valid[e] && reserve_set[e] == set && e != command.entry) begin
              skip[reserve_way[e]] = 1'b1;
            end
          end
          way = candidate(set, skip, invalid);
          if (way >= 0) begin
            status.found = 1'b1;
            status.invalid = invalid;
            status.way = WAY_W'(way);
            status.tag = lines[set][way].tag;
            reserve_valid[command.entry] = 1'b1;
            reserve_set[command.entry] = SET_W'(set);
            reserve_way[command.entry] = WAY_W'(way);
          end else begin
            reserve_valid[command.entry] = 1'b0;
          end
        end
        expect_status[at + 4] = status;
      end

      CMD_FINISH: begin
        victim = lines[set][command.way];
        if (victim.valid && !victim.bad && victim.dirty && !command.drop) begin
          tally[6]++;
          respond(at + 5, RSP_WB_HEADER, BEAT_W'({victim.tag, command.addr[TAG_LSB - 1:0]}), command);
          respond(at + 6, RSP_WB_DATA, memory[set][command.way][0], command);
          respond(at + 7, RSP_WB_DATA, memory[set][command.way][1], command);
        end
        respond(at + 8, RSP_FILL_READY, '0, command);
        lines[set][command.way] = '{default: 0};
      end

      CMD_COMMIT: begin
        lines[set][command.way] = '{valid: 1'b1, bad: 1'b0, tag: tag, dirty: 1'b0, epb: command.epb};
        mark_used(set, command.way);
        reserve_valid[command.entry] = 1'b0;
        memory[set][command.way][0] = command.data0;
        memory[set][command.way][1] = command.data1;
      end

      default: begin
        respond(at + 5, RSP_RETRY, '0, command);
      end
    endcase
  endfunction

  // Booking rules of the control partition: data array, tag slot, write bus and return slots
  bit data_busy [int];
  bit tag_write_at [int];
  bit wbus_busy [int];
  bit return_busy [int];
  int last_send = 0;

  function automatic bit is_writer(input command_t command);
    return command.op == CMD_WRITE || command.op == CMD_COMMIT || command.op == CMD_FINISH;
  endfunction

  function automatic void data_cycles(input command_t command, input int at, output int first, output int count);
    first = at + 3;
    count = 0;
    case (command.op)
      CMD_READ, CMD_COMMIT: count = 2;
      CMD_WRITE: count = command.full ? 2 : 4;
      CMD_FINISH: begin
        first = at + 4;
        count = 2;
      end
      default: count = 0;
    endcase
  endfunction

  function automatic void return_cycles(input command_t command, input int at, output int first, output int count);
    first = at + 5;
    case (command.op)
      CMD_READ: count = 2;
      CMD_WRITE, CMD_RETRY: count = 1;
      CMD_FINISH: count = 4;
      default: count = 0;
    endcase
  endfunction

  function automatic bit legal(input command_t command, input int at);
    int first;
    int count;
    if (tag_write_at.exists(at + 1)) begin
      return 1'b0;
    end
    data_cycles(command, at, first, count);
    for (int i = 0; i < count; i++) begin
      if (data_busy.exists(first + i)) begin
        return 1'b0;
      end
    end
    return_cycles(command, at, first, count);
    for (int i = 0; i < count; i++) begin
      if (return_busy.exists(first + i)) begin
        return 1'b0;
      end
    end
    if (command.op == CMD_WRITE || command.op == CMD_COMMIT) begin
      if (wbus_busy.exists(at) || wbus_busy.exists(at + 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void book(input command_t command, input int at);
    int first;
    int count;
    if (is_writer(command)) begin
      tag_write_at[at + 3] = 1'b1;
    end
    data_cycles(command, at, first, count);
    for (int i = 0; i < count; i++) begin
      data_busy[first + i] = 1'b1;
    end
    return_cycles(command, at, first, count);
    for (int i = 0; i < count; i++) begin
      return_busy[first + i] = 1'b1;
    end
    if (command.op == CMD_WRITE || command.op == CMD_COMMIT) begin
      wbus_busy[at] = 1'b1;
      wbus_busy[at + 1] = 1'b1;
    end
  endfunction

  // Drive schedule, applied at each falling edge
  command_t         scheduled [int];
  logic [BEAT_W-1:0] beat_data [int];
  logic [BE_W-1:0]   beat_be [int];

  always @(negedge clk) begin
    cmd_valid <= scheduled.exists(cycle);
    if (scheduled.exists(cycle)) begin
      cmd_op <= scheduled[cycle].op;
      cmd_addr <= scheduled[cycle].addr;
      cmd_src <= scheduled[cycle].src;
      cmd_id <= scheduled[cycle].id;
      cmd_full <= scheduled[cycle].full;
      cmd_way <= scheduled[cycle].way;
      cmd_touch <= scheduled[cycle].touch;
      cmd_exclude <= scheduled[cycle].exclude;
      cmd_epb <= scheduled[cycle].epb;
      cmd_drop <= scheduled[cycle].drop;
      cmd_entry <= scheduled[cycle].entry;
    end else begin
      cmd_op <= $urandom;
      cmd_addr <= {$urandom, $urandom};
    end
    wbus_valid <= beat_data.exists(cycle);
    wbus_data <= beat_data.exists(cycle) ? beat_data[cycle] : {8{$urandom}};
    wbus_be <= beat_be.exists(cycle) ? beat_be[cycle] : $urandom;
  end

  // Send at the earliest legal cycle and return the cycle used
  task automatic send(input command_t command, output int at);
    at = (cycle + 1 > last_send + 1) ? cycle + 1 : last_send + 1;
    while (!legal(command, at)) begin
      at++;
    end
    book(command, at);
    apply(command, at);
    scheduled[at] = command;
    if (command.op == CMD_WRITE || command.op == CMD_COMMIT) begin
      beat_data[at] = command.data0;
      beat_be[at] = command.be0;
      beat_data[at + 1] = command.data1;
      beat_be[at + 1] = command.be1;
    end
    last_send = at;
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (cycle < last_send + 12) begin
      @(negedge clk);
    end
  endtask

  // Checks of every output in every cycle
  always @(negedge clk) begin
    status_t   got_status;
    status_t   want_status;
    response_t got_response;
    response_t want_response;
    if (rst_n && !mbist_en) begin
      got_status = {sts_valid, sts_entry, sts_hit, sts_found, sts_invalid, sts_way, sts_tag, sts_parity};
      want_status = expect_status.exists(cycle) ? expect_status[cycle] : '0;
      if (got_status !== want_status) begin
        errors++;
        $display("cycle %0d status got %h want %h", cycle, got_status, want_status);
      end
      got_response = {bresp_valid, bresp_kind, bresp_data, bresp_src, bresp_id};
      want_response = expect_response.exists(cycle) ? expect_response[cycle] : '0;
      if (got_response !== want_response) begin
        errors++;
        $display("cycle %0d response got %0d/%h/%0d/%0d want %0d/%h/%0d/%0d", cycle,
                 bresp_kind, bresp_data, bresp_src, bresp_id,
                 want_response.kind, want_response.data, want_response.src, want_response.id);
      end
      if (scan_out !== '0) begin
        errors++;
        $display("cycle %0d scan_out not low", cycle);
      end
    end
  end

  // Command builders
  int next_id = 1;

  function automatic command_t make(input logic [2:0] op, input logic [ADDR_W-1:0] addr);
    command_t command;
    command.op = op;
    command.addr = addr;
    command.src = SRC_W'($urandom);
    command.id = ID_W'(next_id);
    next_id++;
    command.full = 1'b1;
    command.way = '0;
    command.touch = 1'b0;
    command.exclude = '0;
    command.epb = 1'b0;
    command.drop = 1'b0;
    command.entry = '0;
    command.data0 = {8{$urandom}};
    command.data1 = {8{$urandom}};
    command.be0 = '1;
    command.be1 = '1;
    return command;
  endfunction

  int at;
  int first_at;

  task automatic do_read(input logic [ADDR_W-1:0] addr);
    send(make(CMD_READ, addr), at);
  endtask

  task automatic do_write(input logic [ADDR_W-1:0] addr, input bit full);
    command_t command;
    command = make(CMD_WRITE, addr);
    command.full = full;
    if (!full) begin
      command.be0 = $urandom;
      command.be1 = $urandom;
    end
    send(command, at);
  endtask

  task automatic do_search(input int entry, input logic [ADDR_W-1:0] addr, input bit touch, input int way, input logic [WAYS-1:0] exclude);
    command_t command;
    command = make(CMD_SEARCH, addr);
    command.entry = TRACKER_W'(entry);
    command.touch = touch;
    command.way = WAY_W'(way);
    command.exclude = exclude;
    send(command, at);
  endtask

  task automatic do_finish(input int entry, input logic [ADDR_W-1:0] addr, input int way, input bit drop);
    command_t command;
    command = make(CMD_FINISH, addr);
    command.entry = TRACKER_W'(entry);
    command.way = WAY_W'(way);
    command.drop = drop;
    send(command, at);
  endtask

  task automatic do_commit(input int entry, input logic [ADDR_W-1:0] addr, input int way, input bit epb);
    command_t command;
    command = make(CMD_COMMIT, addr);
    command.entry = TRACKER_W'(entry);
    command.way = WAY_W'(way);
    command.epb = epb;
    send(command, at);
  endtask

  // Whole fill of one line into the way the search picks
  task automatic fill(input int entry, input logic [ADDR_W-1:0] addr, input bit epb, output int way);
    bit invalid;
    int set;
    set = addr[TAG_LSB - 1:SET_LSB];
    do_search(entry, addr, 1'b0, 0, '0);
    way = reserve_valid[entry] ? int'(reserve_way[entry]) : -1;
    if (way < 0) begin
      return;
    end
    do_finish(entry, addr, way, !(lines[set][way].valid && !lines[set][way].bad));
    do_commit(entry, addr, way, epb);
  endtask

  task automatic expect_gap(input int from, input int to, input int gap, input string what);
    if (to - from != gap) begin
      errors++;
      $display("%s sent %0d cycles apart, wanted %0d", what, to - from, gap);
    end
  endtask

  task automatic expect_way(input int got, input int want, input string what);
    if (got != want) begin
      errors++;
      $display("%s took way %0d, wanted %0d", what, got, want);
    end
  endtask

  // Directed cases
  task automatic directed();
    int way;
    int way_a;
    int way_b;
    logic [ADDR_W-1:0] line;

    // Fill set 3 in order, the last four ways with EPB set
    for (int w = 0; w < WAYS; w++) begin
      fill(w % TRACKERS, line_address(TAG_W'(100 + w), 3), w >= 12, way);
      expect_way(way, w, "fill of an empty set");
    end

    // Reads, writes, misses and a retry
    do_read(line_address(100, 3));
    do_read(line_address(105, 3));
    do_read(line_address(999, 3));
    do_write(line_address(101, 3), 1'b1);
    do_write(line_address(102, 3), 1'b0);
    do_write(line_address(998, 3), 1'b1);
    do_read(line_address(101, 3));
    do_read(line_address(102, 3));
    send(make(CMD_RETRY, line_address(100, 3)), at);

    // EPB set ways go first, then NRU among the rest
    do_search(0, line_address(200, 3), 1'b0, 0, '0);
    expect_way(reserve_way[0], 12, "search with EPB ways");
    do_search(0, line_address(200, 3), 1'b1, 12, 16'h1000);
    expect_way(reserve_way[0], 13, "search after a present answer");
    do_search(1, line_address(201, 3), 1'b0, 0, '0);
    expect_way(reserve_way[1], 12, "second fill to the set");
    do_finish(0, line_address(200, 3), 13, 1'b0);
    do_commit(0, line_address(200, 3), 13, 1'b0);
    do_finish(1, line_address(201, 3), 12, 1'b1);
    do_commit(1, line_address(201, 3), 12, 1'b0);

    // A hit marks its way before a search in the very next cycle
    for (int w = 3; w < 10; w++) begin
      if (w != 5) begin
        do_read(line_address(TAG_W'(100 + w), 3));
      end
    end
    do_read(line_address(110, 3));
    first_at = at;
    do_search(2, line_address(202, 3), 1'b0, 0, 16'hC000);
    expect_gap(first_at, at, 1, "read and search");
    expect_way(reserve_way[2], 11, "search right after a hit");
    do_search(2, line_address(202, 3), 1'b1, 11, 16'hC800);
    expect_way(reserve_way[2], 0, "search with every way used");
    do_finish(2, line_address(202, 3), 0, 1'b0);
    do_commit(2, line_address(202, 3), 0, 1'b1);

    // Two searches to an empty set in consecutive cycles
    drain();
    do_search(3, line_address(300, 9), 1'b0, 0, '0);
    first_at = at;
    do_search(4, line_address(301, 9), 1'b0, 0, '0);
    expect_gap(first_at, at, 1, "two searches");
    expect_way(reserve_way[3], 0, "first search of an empty set");
    expect_way(reserve_way[4], 1, "second search of an empty set");
    do_finish(3, line_address(300, 9), 0, 1'b1);
    do_commit(3, line_address(300, 9), 0, 1'b0);
    do_finish(4, line_address(301, 9), 1, 1'b1);
    do_commit(4, line_address(301, 9), 1, 1'b0);

    // Two tag writes to one row one cycle apart
    for (int w = 2; w < 8; w++) begin
      fill(5, line_address(TAG_W'(300 + w), 9), 1'b0, way);
    end
    do_write(line_address(302, 9), 1'b1);
    first_at = at;
    do_finish(5, line_address(999, 9), 5, 1'b0);
    expect_gap(first_at, at, 1, "write and finish");
    do_commit(6, line_address(305, 9), 5, 1'b0);
    first_at = at;
    do_finish(6, line_address(999, 9), 6, 1'b0);
    expect_gap(first_at, at, 1, "commit and finish");
    do_read(line_address(302, 9));
    do_read(line_address(305, 9));
    do_read(line_address(306, 9));

    // A write that crosses the eviction of its line
    do_write(line_address(303, 9), 1'b1);
    first_at = at;
    do_finish(7, line_address(999, 9), 3, 1'b0);
    expect_gap(first_at, at, 1, "write and eviction");

    // A commit seen by the search right behind it
    do_search(7, line_address(310, 9), 1'b0, 0, '0);
    expect_way(reserve_way[7], 3, "search after an eviction");
    do_finish(7, line_address(310, 9), 3, 1'b1);
    do_commit(7, line_address(310, 9), 3, 1'b0);
    first_at = at;
    do_search(0, line_address(310, 9), 1'b0, 0, '0);
    expect_gap(first_at, at, 1, "commit and search");

    // Bad parity counts as invalid
    drain();
    dut.u_pipe.g_tag[0].u_sram.u_macro.mem[9][32 * 4 + 31] ^= 1'b1;
    lines[9][4].bad = 1'b1;
    do_read(line_address(304, 9));
    do_read(line_address(302, 9));
    fill(7, line_address(400, 9), 1'b0, way);
    expect_way(way, 4, "fill over a bad entry");
    fill(7, line_address(401, 9), 1'b0, way);
    expect_way(way, 6, "fill after the bad entry");
    drain();
  endtask

  // Random traffic over four sets, with up to eight fills in flight
  typedef enum {FILL_IDLE, FILL_CHOSEN, FILL_FINISHED} fill_state_t;

  task automatic random_traffic(input int count);
    fill_state_t       state [TRACKERS];
    logic [ADDR_W-1:0] address [TRACKERS];
    logic [WAYS-1:0]   excluded [TRACKERS];
    for (int e = 0; e < TRACKERS; e++) begin
      state[e] = FILL_IDLE;
    end
    for (int n = 0; n < count; n++) begin
      int choice;
      int entry;
      int set;
      logic [ADDR_W-1:0] addr;
      choice = $urandom_range(0, 9);
      set = $urandom_range(0, 3);
      addr = line_address(TAG_W'($urandom_range(0, 23)), set);
      if (choice < 3) begin
        do_read(addr);
      end else if (choice < 5) begin
        do_write(addr, $urandom_range(0, 1));
      end else if (choice == 5) begin
        send(make(CMD_RETRY, addr), at);
      end else begin
        entry = $urandom_range(0, TRACKERS - 1);
        set = address[entry][TAG_LSB - 1:SET_LSB];
        case (state[entry])
          FILL_IDLE: begin
            bit busy;
            busy = 1'b0;
            for (int e = 0; e < TRACKERS; e++) begin
              busy = busy | (state[e] != FILL_IDLE && address[e] == addr);
            end
            if (!busy) begin
              address[entry] = addr;
              excluded[entry] = '0;
              do_search(entry, addr, 1'b0, 0, '0);
              state[entry] = reserve_valid[entry] ? FILL_CHOSEN : FILL_IDLE;
            end
          end
          FILL_CHOSEN: begin
            int way;
            way = reserve_way[entry];
            if ($urandom_range(0, 2) == 0) begin
              excluded[entry][way] = 1'b1;
              do_search(entry, address[entry], 1'b1, way, excluded[entry]);
              state[entry] = reserve_valid[entry] ? FILL_CHOSEN : FILL_IDLE;
            end else begin
              do_finish(entry, address[entry], way, $urandom_range(0, 3) == 0);
              state[entry] = FILL_FINISHED;
            end
          end
          default: begin
            do_commit(entry, address[entry], reserve_way[entry], $urandom_range(0, 1));
            state[entry] = FILL_IDLE;
          end
        endcase
      end
    end
    drain();
  endtask

  // March C- over one session, one operation per cycle
  task automatic bist_step(input int session, input bit write, input int addr, input bit value);
    bist_run <= 1'b1;
    bist_session <= 3'(session);
    bist_we <= write;
    bist_re <= !write;
    bist_addr <= 8'(addr);
    bist_wbit <= value;
    bist_check <= !write;
    bist_expect <= value;
    @(negedge clk);
  endtask

  task automatic bist_element(input int session, input int rows, input bit down, input bit read_first,
                              input bit read_value, input bit write_last, input bit write_value);
    for (int i = 0; i < rows; i++) begin
      int addr;
      addr = down ? rows - 1 - i : i;
      if (read_first) begin
        bist_step(session, 1'b0, addr, read_value);
      end
      if (write_last) begin
        bist_step(session, 1'b1, addr, write_value);
      end
    end
  endtask

  task automatic march(input int session, input int rows);
    bist_element(session, rows, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    bist_element(session, rows, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
    bist_element(session, rows, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    bist_element(session, rows, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
    bist_element(session, rows, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
    bist_element(session, rows, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    bist_run <= 1'b0;
    bist_we <= 1'b0;
    bist_re <= 1'b0;
    bist_check <= 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic bist_pass();
    int fault_bit;
    logic [BANK_MACROS-1:0] want;
    int start;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = -1;
    end
    want = '0;
    if (fault_bit >= 0) begin
      want[fault_bit] = 1'b1;
    end
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    mbist_en <= 1'b1;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    start = cycle;
    for (int session = 0; session < 4; session++) begin
      march(session, 256);
    end
    march(4, 64);
    $display("BIST took %0d cycles, fail bits %b", cycle - start, bist_fail);
    if (bist_fail !== want) begin
      errors++;
      $display("BIST fail bits %b, wanted %b", bist_fail, want);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    mbist_en = 1'b0;
    bist_run = 1'b0;
    bist_session = '0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_addr = '0;
    bist_wbit = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // Wait out the sweep
    repeat (SWEEP_CYCLES + 2) @(negedge clk);
    last_send = cycle;

    // A planted macro fault also corrupts functional reads. Such a run tests BIST alone.
    if (!$test$plusargs("fault_bit")) begin
      directed();
      $display("directed cases done at cycle %0d, %0d errors", cycle, errors);
      random_traffic(3000);
      $display("random traffic done at cycle %0d, %0d errors", cycle, errors);
      $display("read hits %0d, write hits %0d, partial %0d, misses %0d, searches %0d, touched %0d, writebacks %0d, commits %0d, tag writes one cycle apart %0d",
               tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6], tally[7], tally[8]);
    end
    bist_pass();

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
