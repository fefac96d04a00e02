// Unit bench of the slice top

`timescale 1ps/1ps

module llc_slice_unit_tb;
  import llc_pkg::*;

  localparam int CLK_PS = 1111;
  localparam int CFG_PS = 10000;

  logic                      clk = 1'b0;
  logic                      cfg_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      cfg_rst_n = 1'b0;
  logic                      mbist_en = 1'b0;

  logic                      req_valid = 1'b0;
  logic [ADDR_W-1:0]         req_addr = '0;
  logic [PC_W-1:0]           req_pc = '0;
  logic [OP_W-1:0]           req_op = '0;
  logic [SRC_W-1:0]          req_src = '0;
  logic [ID_W-1:0]           req_id = '0;
  logic                      req_credit;
  logic                      wdat_valid = 1'b0;
  logic [BEAT_W-1:0]         wdat_data = '0;
  logic [BE_W-1:0]           wdat_be = '0;
  logic                      wdat_ready;
  logic                      rsp_valid;
  logic [BEAT_W-1:0]         rsp_data;
  logic [SRC_W-1:0]          rsp_src;
  logic [ID_W-1:0]           rsp_id;
  logic [KIND_W-1:0]         rsp_kind;
  logic                      qry_valid;
  logic [1:0]                qry_kind;
  logic [ADDR_W-1:0]         qry_addr;
  logic [QID_W-1:0]          qry_qid;
  logic                      cfg_req = 1'b0;
  logic                      cfg_we = 1'b0;
  logic [15:0]               cfg_addr = '0;
  logic [31:0]               cfg_wdata = '0;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;
  logic [287:0]              ring_in_data = '0;
  logic [287:0]              ring_out_data;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  int errors = 0;
  int clear_pulses = 0;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #3700;
    forever #(CFG_PS / 2) cfg_clk = ~cfg_clk;
  end

  llc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_pc(req_pc),
    .req_op(req_op),
    .req_src(req_src),
    .req_id(req_id),
    .req_credit(req_credit),
    .wdat_valid(wdat_valid),
    .wdat_data(wdat_data),
    .wdat_be(wdat_be),
    .wdat_ready(wdat_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_src(rsp_src),
    .rsp_id(rsp_id),
    .rsp_kind(rsp_kind),
    .rsp_credit(1'b0),
    .qry_valid(qry_valid),
    .qry_kind(qry_kind),
    .qry_addr(qry_addr),
    .qry_qid(qry_qid),
    .qry_credit(1'b0),
    .qry_rsp_valid(1'b0),
    .qry_rsp('0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ring_in_data(ring_in_data),
    .ring_out_data(ring_out_data),
    .mbist_en(mbist_en),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic fail(string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Register port master
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 2000);
    if (!cfg_ack) fail($sformatf("no acknowledge for address %h", address));
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < 4000);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  task automatic core_reset(int cycles);
    rst_n <= 1'b0;
    clocks(cycles);
    rst_n <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (dut.err_clear) clear_pulses++;
  end

  // No control output unknown once the first reset has acted
  logic known_check = 1'b0;

  always @(posedge clk) begin
    if (known_check && $isunknown({req_credit, wdat_ready, rsp_valid, qry_valid, cfg_ack, ring_out_data, scan_out})) begin
      fail("unknown control output");
    end
  end

  // Ring: random words, checked two cycles later, zero while in reset
  logic [287:0] ring_history [2];
  logic         ring_check = 1'b0;
  int           ring_words = 0;

  always @(posedge clk) begin
    if (ring_check) begin
      if (ring_out_data !== ring_history[1]) fail("ring output is not the input of two cycles before");
      ring_words++;
    end
    ring_history[1] <= ring_history[0];
    ring_history[0] <= ring_in_data;
    ring_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  task automatic test_ring();
    clocks(6);
    ring_check = 1'b1;
    clocks(200);
    ring_check = 1'b0;
    rst_n <= 1'b0;
    clocks(3);
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge clk);
      if (ring_out_data !== '0) fail("ring output not zero in reset");
    end
    rst_n <= 1'b1;
    clocks(6);
    ring_check = 1'b1;
    clocks(100);
    ring_check = 1'b0;
    $display("ring: %0d words checked", ring_words);
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!wdat_ready && cycles < 500) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %h", value));
    cfg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS not ready: %h", value));
    cfg_read(16'h0040, value);
    if (value !== 32'd0) fail($sformatf("unmapped address read %h", value));
    cfg_read(16'h0006, value);
    if (value !== 32'd0) fail($sformatf("unaligned address read %h", value));
    cfg_write(REG_ID, 32'hFFFF_FFFF);
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE) fail("ID changed by a write");

    // Reserved opcode sets the protocol error, CONTROL bit 1 clears it
    @(posedge clk);
    req_valid <= 1'b1;
    req_op <= 4'd9;
    @(posedge clk);
    req_valid <= 1'b0;
    req_op <= '0;
    clocks(4);
    cfg_read(REG_STATUS, value);
    if (value[6] !== 1'b1) fail($sformatf("protocol error not seen: %h", value));
    cfg_read(REG_PRED_DROPS, value);
    if (value[31:16] !== 16'd0) fail($sformatf("PRED_DROPS reads %h", value));
    cfg_write(REG_CONTROL, 32'd2);
    cfg_read(REG_STATUS, value);
    if (value[6] !== 1'b0) fail($sformatf("protocol error not cleared: %h", value));
    if (clear_pulses != 1) fail($sformatf("%0d clear pulses for one write", clear_pulses));
    $display("registers: basic reads and writes done");
  endtask

  // An access started in reset is acknowledged after the sweep
  task automatic test_access_in_reset();
    logic [31:0] value;
    int ack_cycle;
    rst_n <= 1'b0;
    clocks(5);
    fork
      cfg_read(REG_STATUS, value);
      begin
        clocks(40);
        rst_n <= 1'b1;
      end
    join
    if (value[0] !== 1'b1) fail($sformatf("access in reset answered before ready: %h", value));
    $display("registers: access in core reset answered with STATUS %h", value);
  endtask

  // A core reset right after the write has been done does not repeat it
  task automatic test_write_across_reset();
    logic [31:0] value;
    int pulses_before = clear_pulses;
    fork
      cfg_write(REG_CONTROL, 32'd2);
      begin
        wait (dut.u_cfg.done_q === 1'b1);
        core_reset(10);
      end
    join
    wait_ready();
    clocks(20);
    if (clear_pulses != pulses_before + 1) fail($sformatf("write across core reset gave %0d pulses", clear_pulses - pulses_before));
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE) fail("read after core reset");
    $display("registers: write across core reset done once");
  endtask

  // cfg_rst_n alone in mid-handshake, then an access at once
  task automatic test_cfg_reset();
    logic [31:0] value;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= REG_ID;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    cfg_req <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0) fail("cfg_ack high in cfg reset");
    cfg_rst_n <= 1'b1;
    cfg_read(REG_MBIST_FAIL2, value);
    if (value !== 32'd0) fail($sformatf("FAIL2 after cfg reset %h", value));
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID after cfg reset %h", value));
    $display("registers: cfg reset in mid-handshake recovered");
  endtask

  // Write buffer: fill without pops, then let a write pop a line to bank 1
  task automatic test_wbuf();
    int taken = 0;
    int cycles = 0;
    wait_ready();
    while (cycles < 40) begin
      logic offered;
      @(negedge clk);
      wdat_valid = 1'b1;
      wdat_data = {8{taken[31:0]}};
      wdat_be = '1;
      offered = wdat_ready;
      @(posedge clk);
      if (offered) taken++;
      cycles++;
    end
    @(negedge clk);
    wdat_valid = 1'b0;
    clocks(4);
    if (taken != 8) fail($sformatf("buffer took %0d beats", taken));
    if (dut.wbuf_lines !== 3'd4) fail($sformatf("buffer reports %0d lines", dut.wbuf_lines));
    if (dut.wbuf_head_full !== 1'b1) fail("head line not full");
    @(posedge clk);
    req_valid <= 1'b1;
    req_op <= OP_WRITE;
    req_addr <= 40'h20;
    @(posedge clk);
    req_valid <= 1'b0;
    fork
      begin
        wait (dut.wbus_valid == 4'b0010);
        if (dut.wbus_data !== {8{32'd0}}) fail("beat 0 on the bus");
        @(posedge clk);
        #1;
        if (dut.wbus_valid !== 4'b0010 || dut.wbus_data !== {8{32'd1}}) fail("beat 1 on the bus");
        @(posedge clk);
        #1;
        if (dut.wbus_valid !== 4'b0000) fail("bus valid after two beats");
      end
      begin
        clocks(20);
      end
    join_any
    clocks(6);
    if (dut.wbuf_lines !== 3'd3) fail($sformatf("%0d lines after a pop", dut.wbuf_lines));
    if (!wdat_ready) fail("no ready after a pop");
    $display("write buffer: 8 beats held, one line sent to bank 1");
  endtask

  task automatic test_bist(logic fault);
    logic [31:0] value;
    logic [31:0] fail_word [3];
    int polls = 0;
    int expected_bit;
    rst_n <= 1'b0;
    mbist_en <= 1'b1;
    clocks(10);
    rst_n <= 1'b1;
    cfg_write(REG_CONTROL, 32'd1);
    do begin
      cfg_read(REG_STATUS, value);
      polls++;
    end while (value[2] !== 1'b1 && polls < 400);
    if (value[2] !== 1'b1) fail("BIST not done");
    if (value[1] !== 1'b0) fail("BIST busy when done");
    cfg_read(REG_MBIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    if (value >= 11000) fail("BIST too long");
    cfg_read(REG_MBIST_FAIL0, fail_word[0]);
    cfg_read(REG_MBIST_FAIL1, fail_word[1]);
    cfg_read(REG_MBIST_FAIL2, fail_word[2]);
    cfg_read(REG_STATUS, value);
    $display("BIST fail bits %h %h %h, STATUS %h", fail_word[2], fail_word[1], fail_word[0], value);
    if (!fault && ({fail_word[2], fail_word[1], fail_word[0]} !== '0)) fail("fail bits set without a fault");
    if (fault && ({fail_word[2], fail_word[1], fail_word[0]} === '0)) fail("planted fault not found");
    if (fault && value[3] !== 1'b1) fail("STATUS fail bit clear with a fault");
    if ($value$plusargs("fail_bit=%d", expected_bit)) begin
      if ({fail_word[2], fail_word[1], fail_word[0]} !== (96'd1 << expected_bit)) fail($sformatf("fail bit %0d expected", expected_bit));
    end
  endtask

  // Write buffer alone, against a queue model
  logic              unit_ready = 1'b0;
  logic              unit_valid = 1'b0;
  logic [BEAT_W-1:0] unit_data = '0;
  logic [BE_W-1:0]   unit_be = '0;
  logic              unit_wdat_ready;
  logic [2:0]        unit_lines;
  logic              unit_head_full;
  logic              unit_pop = 1'b0;
  logic [BANKS-1:0]  unit_bank = '0;
  logic [BANKS-1:0]  unit_bus_valid;
  logic [BEAT_W-1:0] unit_bus_data;
  logic [BE_W-1:0]   unit_bus_be;

  llc_wbuf u_unit_wbuf (
    .clk(clk),
    .rst_n(rst_n),
    .ready(unit_ready),
    .wdat_valid(unit_valid),
    .wdat_data(unit_data),
    .wdat_be(unit_be),
    .wdat_ready(unit_wdat_ready),
    .wbuf_lines(unit_lines),
    .wbuf_head_full(unit_head_full),
    .wbuf_pop(unit_pop),
    .wbuf_bank(unit_bank),
    .wbus_valid(unit_bus_valid),
    .wbus_data(unit_bus_data),
    .wbus_be(unit_bus_be)
  );

  task automatic test_wbuf_random();
    logic [BEAT_W+BE_W-1:0] sent [$];
    logic [BEAT_W+BE_W-1:0] line [2];
    logic [BANKS-1:0] last_bank = '0;
    int sent_beats = 0;
    int popped_lines = 0;
    int bus_beats = 0;
    int quiet = 0;
    unit_ready = 1'b1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      logic offered;
      @(negedge clk);
      unit_valid = ($urandom % 3) != 0;
      unit_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      unit_be = ($urandom % 4 == 0) ? BE_W'($urandom) : '1;
      offered = unit_wdat_ready;

      // Pops at least two cycles apart, a fifth of them dropped
      unit_pop = quiet >= 1 && unit_lines != 3'd0 && ($urandom % 2 == 0);
      unit_bank = !unit_pop ? '0 : ($urandom % 5 == 0) ? '0 : BANKS'(1 << ($urandom % BANKS));
      #1;

      // Bus against the model
      if (unit_pop) begin
        line[0] = sent.pop_front();
        line[1] = sent.pop_front();
        popped_lines++;
        if (unit_head_full !== ((&line[0][BE_W-1:0]) & (&line[1][BE_W-1:0]))) fail("head full flag");
        if (|unit_bank) begin
          if (unit_bus_valid !== unit_bank || {unit_bus_data, unit_bus_be} !== line[0]) fail($sformatf("beat 0 of line %0d", popped_lines));
          bus_beats++;
        end else if (unit_bus_valid !== '0) begin
          fail("bus valid on a dropped line");
        end
      end else if (|last_bank) begin
        if (unit_bus_valid !== last_bank || {unit_bus_data, unit_bus_be} !== line[1]) fail($sformatf("beat 1 of line %0d", popped_lines));
        bus_beats++;
      end else if (unit_bus_valid !== '0) begin
        fail("bus valid without a pop");
      end
      last_bank = unit_bank;
      quiet = unit_pop ? 0 : quiet + 1;

      @(posedge clk);
      if (unit_valid && offered) begin
        sent.push_back({unit_data, unit_be});
        sent_beats++;
      end
      if (sent.size() > 2 * WBUF_LINES) fail("buffer overrun");
    end
    @(negedge clk);
    unit_valid = 1'b0;
    unit_pop = 1'b0;
    unit_bank = '0;
    $display("write buffer alone: %0d beats in, %0d lines popped, %0d bus beats", sent_beats, popped_lines, bus_beats);
  endtask

  initial begin
    string pattern;
    logic fault;
    fault = $value$plusargs("sram_fault=%s", pattern);
    fork
      begin
        #(50_000_000);
        fail("watchdog");
        $finish;
      end
    join_none
    #20000;
    known_check = 1'b1;
    cfg_rst_n <= 1'b1;
    rst_n <= 1'b1;
    if (!fault) begin
      test_ring();
      wait_ready();
      test_registers();
      test_access_in_reset();
      test_write_across_reset();
      test_cfg_reset();
      test_wbuf();
      test_wbuf_random();
    end
    test_bist(fault);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
