// Request queue and bank arbiter of the control partition.
// Requests wait in arrival order in a head register backed by a seven-entry FIFO. Every cycle
// the head is checked against the replacement tracker and the booking tables, and one command,
// the tracker's when it can go, is loaded into the command register that drives the bank bus.
// The tables book each bank's data array and tag slot, the write bus, the return slots and the
// response credits, so every response leaves its bank at a fixed cycle after issue.

module llc_ctrl_arb
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,

  // Request port
  input  logic                  req_valid,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [PC_W-1:0]       req_pc,
  input  logic [OP_W-1:0]       req_op,
  input  logic [SRC_W-1:0]      req_src,
  input  logic [ID_W-1:0]       req_id,
  output logic                  req_credit,

  // Inputs registered at the partition edge
  input  logic                  rsp_credit,
  input  logic [2:0]            wbuf_lines,
  input  logic                  wbuf_head_full,
  input  logic                  status_valid,
  input  logic                  status_hit,
  output logic                  status_search,

  // Write buffer
  output logic                  wbuf_pop,
  output logic [BANKS-1:0]      wbuf_bank,

  // Queue head and tracker hazards
  output logic [ADDR_W-1:0]     head_addr,
  output logic [PC_W-1:0]       head_pc,
  output logic [SRC_W-1:0]      head_src,
  output logic [ID_W-1:0]       head_id,
  input  logic                  read_hazard,
  input  logic                  fill_match,
  input  logic                  commit_hit,
  input  logic [TRACKER_W-1:0]  commit_entry,
  input  logic [WAY_W-1:0]      commit_way,
  input  logic                  commit_epb,
  input  logic                  free_any,
  input  logic [TRACKER_W-1:0]  free_entry,
  output logic                  allocate_valid,
  output logic                  commit_valid,

  // Tracker command
  input  logic                  tracker_valid,
  input  logic [2:0]            tracker_op,
  input  logic [TRACKER_W-1:0]  tracker_entry,
  input  logic [ADDR_W-1:0]     tracker_addr,
  input  logic [SRC_W-1:0]      tracker_src,
  input  logic [ID_W-1:0]       tracker_id,
  input  logic [WAY_W-1:0]      tracker_way,
  input  logic                  tracker_touch,
  input  logic [WAYS-1:0]       tracker_exclude,
  input  logic                  tracker_drop,
  input  logic                  tracker_evict,
  input  logic [PTAG_W-1:0]     tracker_victim_ptag,
  input  logic [PC_W-1:0]       tracker_pc,
  output logic                  tracker_grant,

  // Bank command bus
  output logic [BANKS-1:0]      cmd_valid,
  output logic [2:0]            cmd_op,
  output logic [ADDR_W-1:0]     cmd_addr,
  output logic [SRC_W-1:0]      cmd_src,
  output logic [ID_W-1:0]       cmd_id,
  output logic                  cmd_full,
  output logic [WAY_W-1:0]      cmd_way,
  output logic                  cmd_touch,
  output logic [WAYS-1:0]       cmd_exclude,
  output logic                  cmd_epb,
  output logic                  cmd_drop,
  output logic [TRACKER_W-1:0]  cmd_entry,

  // Predictor
  output logic                  fill_read,
  output logic                  event_valid,
  output logic                  event_evict,
  output logic [PTAG_W-1:0]     event_x_ptag,
  output logic [PTAG_W-1:0]     event_y_ptag,
  output logic [PC_W-1:0]       event_pc,
  output logic [3:0]            event_set,

  output logic                  protocol_error
);

  localparam int FIFO_DEPTH = QUEUE_DEPTH - 1;

  // Request kinds, one-hot
  localparam int REQ_READ = 0;
  localparam int REQ_WRITE = 1;
  localparam int REQ_FILL = 2;
  localparam int REQ_FILL_DATA = 3;
  localparam int REQ_OTHER = 4;

  // The write buffer counts a pop at the end of the cycle in which it sees wbuf_pop, and our
  // edge register adds one more, so the pops of the last two issue cycles are not yet in
  // wbuf_lines and wbuf_head_full.
  localparam int WBUF_LAG = 2;

  // Booking windows, bit k is the cycle k after issue
  localparam logic [7:0] DATA_SHORT = 8'b0011_0000;
  localparam logic [7:0] DATA_LONG = 8'b1111_0000;
  localparam logic [7:0] DATA_VICTIM = 8'b0110_0000;
  localparam logic [10:0] RETURN_ONE = 11'b000_1000_0000;
  localparam logic [10:0] RETURN_TWO = 11'b001_1000_0000;
  localparam logic [10:0] RETURN_FOUR = 11'b111_1000_0000;

  // A bank status reaches our edge register six cycles after its command was issued
  localparam int STATUS_DELAY = 6;

  // Request decode
  logic [4:0]             req_kind;
  logic                   accept;
  logic [3:0]             ring_credits;
  logic [3:0]             credits_owed;
  logic                   credit_send;

  // Head register and FIFO
  logic                   head_valid;
  logic [4:0]             head_kind;
  logic                   head_pop;
  logic                   head_load;
  logic                   head_from_fifo;
  logic                   head_from_port;
  logic                   fifo_push;
  logic [ADDR_W-1:0]      fifo_addr [FIFO_DEPTH];
  logic [PC_W-1:0]        fifo_pc [FIFO_DEPTH];
  logic [SRC_W-1:0]       fifo_src [FIFO_DEPTH];
  logic [ID_W-1:0]        fifo_id [FIFO_DEPTH];
  logic [4:0]             fifo_kind [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]  fifo_read_slot;
  logic [FIFO_DEPTH-1:0]  fifo_write_slot;
  logic [2:0]             fifo_count;
  logic [ADDR_W-1:0]      fifo_head_addr;
  logic [PC_W-1:0]        fifo_head_pc;
  logic [SRC_W-1:0]       fifo_head_src;
  logic [ID_W-1:0]        fifo_head_id;
  logic [4:0]             fifo_head_kind;

  // Booking state
  logic [7:0]             data_busy [BANKS];
  logic [1:0]             tag_write_recent [BANKS];
  logic [10:0]            return_busy;
  logic                   write_bus_busy;
  logic [WBUF_LAG-1:0]    pop_history;
  logic [4:0]             credit_count;
  logic [STATUS_DELAY-1:0] status_read;
  logic [STATUS_DELAY-1:0] status_victim;
  logic [STATUS_DELAY-1:0] status_search_pipe;

  // Resource checks
  logic [BANKS-1:0]       bank_tag_free;
  logic [BANKS-1:0]       bank_data_short;
  logic [BANKS-1:0]       bank_data_long;
  logic [BANKS-1:0]       bank_data_victim;
  logic                   return_one;
  logic                   return_two;
  logic                   return_four;
  logic                   credit_one;
  logic                   credit_two;
  logic                   credit_four;
  logic [1:0]             pops_unseen;
  logic                   line_ready;
  logic                   line_full;
  logic                   write_data_ready;

  // Head actions
  logic [BANKS-1:0]       head_bank;
  logic                   head_tag_free;
  logic                   head_data_short;
  logic                   head_data_long;
  logic                   head_sampled;
  logic                   head_read;
  logic                   head_write;
  logic                   head_retry;
  logic                   head_search;
  logic                   head_commit;
  logic                   head_drop;
  logic                   head_ready;

  // Tracker command checks
  logic [BANKS-1:0]       tracker_bank;
  logic                   tracker_ready;
  logic                   tracker_finish;
  logic                   tracker_retry;

  // Issue
  logic                   tracker_issue;
  logic                   queue_issue;
  logic                   issue;
  logic [3:0]             hold_count;
  logic                   queue_hold;
  logic [BANKS-1:0]       issue_bank;
  logic [2:0]             issue_op;
  logic [7:0]             issue_data;
  logic [10:0]            issue_return;
  logic [2:0]             issue_credits;
  logic                   issue_tag_write;
  logic                   issue_write_bus;
  logic                   issue_read;
  logic                   issue_victim;
  logic                   issue_search;
  logic [2:0]             refund;

  // Request decode
  always_comb begin
    req_kind = '0;
    case (req_op)
      OP_READ: req_kind[REQ_READ] = 1'b1;
      OP_WRITE: req_kind[REQ_WRITE] = 1'b1;
      OP_FILL: req_kind[REQ_FILL] = 1'b1;
      OP_FILL_DATA: req_kind[REQ_FILL_DATA] = 1'b1;
      default: req_kind[REQ_OTHER] = 1'b1;
    endcase
  end

  // Request credits: QUEUE_DEPTH after the sweep, then one per freed entry
  assign accept = req_valid & active & (ring_credits != 4'd0);
  assign credit_send = credits_owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      credits_owed <= 4'(QUEUE_DEPTH);
      ring_credits <= '0;
      req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 4'(head_pop) - 4'(credit_send);
      ring_credits <= ring_credits + 4'(credit_send) - 4'(accept);
      req_credit <= credit_send;
    end
  end

  // Head register, filled from the FIFO or straight from the port
  assign head_load = !head_valid | head_pop;
  assign head_from_fifo = head_load & (fifo_count != 3'd0);
  assign head_from_port = head_load & (fifo_count == 3'd0) & accept;
  assign fifo_push = accept & !head_from_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= head_from_fifo | head_from_port;
    end
  end

  always_comb begin
    fifo_head_addr = '0;
    fifo_head_pc = '0;
    fifo_head_src = '0;
    fifo_head_id = '0;
    fifo_head_kind = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      fifo_head_addr = fifo_head_addr | (fifo_read_slot[k] ? fifo_addr[k] : '0);
      fifo_head_pc = fifo_head_pc | (fifo_read_slot[k] ? fifo_pc[k] : '0);
      fifo_head_src = fifo_head_src | (fifo_read_slot[k] ? fifo_src[k] : '0);
      fifo_head_id = fifo_head_id | (fifo_read_slot[k] ? fifo_id[k] : '0);
      fifo_head_kind = fifo_head_kind | (fifo_read_slot[k] ? fifo_kind[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_fifo) begin
      head_addr <= fifo_head_addr;
      head_pc <= fifo_head_pc;
      head_src <= fifo_head_src;
      head_id <= fifo_head_id;
      head_kind <= fifo_head_kind;
    end else if (head_from_port) begin
      head_addr <= req_addr;
      head_pc <= req_pc;
      head_src <= req_src;
      head_id <= req_id;
      head_kind <= req_kind;
    end
  end

  // One-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_slot <= FIFO_DEPTH'(1);
      fifo_write_slot <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_slot <= {fifo_write_slot[FIFO_DEPTH-2:0], fifo_write_slot[FIFO_DEPTH-1]};
      end
      if (head_from_fifo) begin
        fifo_read_slot <= {fifo_read_slot[FIFO_DEPTH-2:0], fifo_read_slot[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(head_from_fifo);
    end
  end

  // The slot at the write pointer is free, so it takes every accepted request and only the
  // pointer waits for the head decision. This keeps the issue decision off the slot enables.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (accept && fifo_write_slot[k]) begin
        fifo_addr[k] <= req_addr;
        fifo_pc[k] <= req_pc;
        fifo_src[k] <= req_src;
        fifo_id[k] <= req_id;
        fifo_kind[k] <= req_kind;
      end
    end
  end

  // Resource checks per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_tag_free[b] = !tag_write_recent[b][1];
      bank_data_short[b] = (data_busy[b] & DATA_SHORT) == '0;
      bank_data_long[b] = (data_busy[b] & DATA_LONG) == '0;
      bank_data_victim[b] = (data_busy[b] & DATA_VICTIM) == '0;
    end
  end

  assign return_one = (return_busy & RETURN_ONE) == '0;
  assign return_two = (return_busy & RETURN_TWO) == '0;
  assign return_four = (return_busy & RETURN_FOUR) == '0;
  assign credit_one = credit_count != 5'd0;
  assign credit_two = credit_count >= 5'd2;
  assign credit_four = credit_count >= 5'd4;

  // Write data: a complete line not yet claimed, and the write bus free
  always_comb begin
    pops_unseen = '0;
    for (int k = 0; k < WBUF_LAG; k++) begin
      pops_unseen = pops_unseen + 2'(pop_history[k]);
    end
  end

  assign line_ready = wbuf_lines > 3'(pops_unseen);
  assign line_full = wbuf_head_full & (pop_history == '0);
  assign write_data_ready = line_ready & !write_bus_busy;

  // Head actions
  assign head_bank = BANKS'(1) << head_addr[6:5];
  assign head_tag_free = |(head_bank & bank_tag_free);
  assign head_data_short = |(head_bank & bank_data_short);
  assign head_data_long = |(head_bank & bank_data_long);
  assign head_sampled = head_addr[10:7] == 4'd0;

  assign head_read = head_kind[REQ_READ] & !read_hazard;
  assign head_write = head_kind[REQ_WRITE];
  assign head_retry = head_kind[REQ_OTHER] | head_kind[REQ_READ] & read_hazard | head_kind[REQ_FILL] & fill_match;
  assign head_search = head_kind[REQ_FILL] & !fill_match;
  assign head_commit = head_kind[REQ_FILL_DATA] & commit_hit;
  assign head_drop = head_kind[REQ_FILL_DATA] & !commit_hit;

  assign head_ready = head_read & head_tag_free & head_data_short & return_two & credit_two
                    | head_write & head_tag_free & (line_full ? head_data_short : head_data_long) & return_one & credit_one & write_data_ready
                    | head_retry & head_tag_free & return_one & credit_one
                    | head_search & head_tag_free & free_any
                    | head_commit & head_tag_free & head_data_short & write_data_ready
                    | head_drop & write_data_ready;

  // Tracker command checks
  assign tracker_bank = BANKS'(1) << tracker_addr[6:5];
  assign tracker_finish = tracker_op == CMD_FINISH;
  assign tracker_retry = tracker_op == CMD_RETRY;

  assign tracker_ready = tracker_valid & |(tracker_bank & bank_tag_free)
                       & (!tracker_retry | return_one & credit_one)
                       & (!tracker_finish | |(tracker_bank & bank_data_victim) & return_four & (tracker_drop ? credit_one : credit_four));

  // One command per cycle, the tracker's first. A tracker command that has waited fifteen
  // cycles stops the queue until it goes, so a steady stream of requests cannot starve it.
  assign tracker_issue = active & tracker_ready;
  assign queue_hold = hold_count == 4'hF;
  assign queue_issue = active & head_valid & head_ready & !tracker_issue & !queue_hold;
  assign issue = tracker_issue | queue_issue;
  assign head_pop = queue_issue;
  assign tracker_grant = tracker_issue;
  assign allocate_valid = queue_issue & head_search;
  assign commit_valid = queue_issue & head_commit;
  assign fill_read = active & head_valid & head_kind[REQ_FILL] & free_any;

  always_ff @(posedge clk) begin
    if (!rst_n || !tracker_valid || tracker_issue) begin
      hold_count <= '0;
    end else if (!queue_hold) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // Issued command and its bookings
  always_comb begin
    issue_bank = '0;
    issue_op = CMD_RETRY;
    issue_data = '0;
    issue_return = '0;
    issue_credits = '0;
    issue_tag_write = 1'b0;
    issue_write_bus = 1'b0;
    issue_read = 1'b0;
    issue_victim = 1'b0;
    issue_search = 1'b0;
    if (tracker_issue) begin
      issue_bank = tracker_bank;
      issue_op = tracker_op;
      if (tracker_finish) begin
        issue_data = DATA_VICTIM;
        issue_return = RETURN_FOUR;
        issue_credits = tracker_drop ? 3'd1 : 3'd4;
        issue_tag_write = 1'b1;
        issue_victim = !tracker_drop;
      end
      if (tracker_retry) begin
        issue_return = RETURN_ONE;
        issue_credits = 3'd1;
      end
      issue_search = tracker_op == CMD_SEARCH;
    end else if (queue_issue) begin
      issue_bank = head_drop ? '0 : head_bank;
      if (head_read) begin
        issue_op = CMD_READ;
        issue_data = DATA_SHORT;
        issue_return = RETURN_TWO;
        issue_credits = 3'd2;
        issue_read = 1'b1;
      end
      if (head_write) begin
        issue_op = CMD_WRITE;
        issue_data = line_full ? DATA_SHORT : DATA_LONG;
        issue_return = RETURN_ONE;
        issue_credits = 3'd1;
        issue_tag_write = 1'b1;
        issue_write_bus = 1'b1;
      end
      if (head_retry) begin
        issue_return = RETURN_ONE;
        issue_credits = 3'd1;
      end
      if (head_search) begin
        issue_op = CMD_SEARCH;
        issue_search = 1'b1;
      end
      if (head_commit) begin
        issue_op = CMD_COMMIT;
        issue_data = DATA_SHORT;
        issue_tag_write = 1'b1;
        issue_write_bus = 1'b1;
      end
      if (head_drop) begin
        issue_write_bus = 1'b1;
      end
    end
  end

  // Booking tables move one cycle each clock
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        data_busy[b] <= '0;
        tag_write_recent[b] <= '0;
      end else begin
        data_busy[b] <= (data_busy[b] | (issue_bank[b] ? issue_data : 8'd0)) >> 1;
        tag_write_recent[b] <= {tag_write_recent[b][0], issue_bank[b] & issue_tag_write};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_busy <= '0;
      write_bus_busy <= 1'b0;
      pop_history <= '0;
      status_read <= '0;
      status_victim <= '0;
      status_search_pipe <= '0;
    end else begin
      return_busy <= (return_busy | issue_return) >> 1;
      write_bus_busy <= issue_write_bus;
      pop_history <= {pop_history[WBUF_LAG-2:0], issue_write_bus};
      status_read <= {status_read[STATUS_DELAY-2:0], issue_read};
      status_victim <= {status_victim[STATUS_DELAY-2:0], issue_victim};
      status_search_pipe <= {status_search_pipe[STATUS_DELAY-2:0], issue_search};
    end
  end

  // Response credits are reserved at issue for every slot a command may use. A READ that
  // misses and a FINISH that writes nothing back return the unused ones when their bank status
  // says so (sts_hit low).
  always_comb begin
    refund = '0;
    if (status_valid && !status_hit && status_read[STATUS_DELAY-1]) begin
      refund = 3'd1;
    end
    if (status_valid && !status_hit && status_victim[STATUS_DELAY-1]) begin
      refund = 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      credit_count <= 5'(RSP_CREDITS);
    end else begin
      credit_count <= credit_count + 5'(rsp_credit) + 5'(refund) - 5'(issue_credits);
    end
  end

  assign status_search = status_search_pipe[STATUS_DELAY-1];

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_op <= '0;
      cmd_addr <= '0;
      cmd_src <= '0;
      cmd_id <= '0;
      cmd_full <= 1'b0;
      cmd_way <= '0;
      cmd_touch <= 1'b0;
      cmd_exclude <= '0;
      cmd_epb <= 1'b0;
      cmd_drop <= 1'b0;
      cmd_entry <= '0;
    end else begin
      cmd_valid <= issue_bank;
      if (issue) begin
        cmd_op <= issue_op;
        cmd_addr <= tracker_issue ? tracker_addr : head_addr;
        cmd_src <= tracker_issue ? tracker_src : head_src;
        cmd_id <= tracker_issue ? tracker_id : head_id;
        cmd_full <= !tracker_issue & (head_write & line_full | head_commit);
        cmd_way <= tracker_issue ? tracker_way : commit_way;
        cmd_touch <= tracker_issue & tracker_touch;
        cmd_exclude <= tracker_issue ? tracker_exclude : '0;
        cmd_epb <= !tracker_issue & commit_epb;
        cmd_drop <= tracker_issue & tracker_drop;
        cmd_entry <= tracker_issue ? tracker_entry : (head_commit ? commit_entry : free_entry);
      end
    end
  end

  // Write buffer pop, with the bank select of a WRITE or COMMIT and none for a dropped line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_pop <= 1'b0;
      wbuf_bank <= '0;
    end else begin
      wbuf_pop <= issue_write_bus;
      wbuf_bank <= issue_write_bus ? issue_bank : '0;
    end
  end

  // Training events: every READ and WRITE to a sampled set, and every FINISH of a valid victim
  // in one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= queue_issue & (head_read | head_write) & head_sampled | tracker_issue & tracker_finish & tracker_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_issue) begin
      event_evict <= 1'b1;
      event_x_ptag <= tracker_addr[13 +: PTAG_W];
      event_y_ptag <= tracker_victim_ptag;
      event_pc <= tracker_pc;
      event_set <= {tracker_addr[6:5], tracker_addr[12:11]};
    end else begin
      event_evict <= 1'b0;
      event_x_ptag <= head_addr[13 +: PTAG_W];
      event_y_ptag <= '0;
      event_pc <= head_pc;
      event_set <= {head_addr[6:5], head_addr[12:11]};
    end
  end

  // Protocol errors: a request without a credit, a reserved opcode, a FILL of a line with a
  // fill in flight, and a FILL_DATA with no FILL_READY outstanding
  assign protocol_error = rst_n & req_valid & !accept
                        | queue_issue & (head_kind[REQ_OTHER] | head_kind[REQ_FILL] & fill_match | head_drop);

endmodule
