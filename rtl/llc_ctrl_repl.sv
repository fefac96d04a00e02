// Replacement tracker: eight entries, each owning one FILL from its SEARCH to its COMMIT.
// An entry issues SEARCH commands through the arbiter, questions each valid candidate that
// the bank reports with a presence query (at most two), invalidates the candidate that
// follows two present answers, and then issues FINISH. It becomes ready for its FILL_DATA
// in the cycle that its FILL_READY leaves the port. Until the commit, the entry's fill line
// and its questioned victim are compared against the queue head for the arbiter's hazards.

module llc_ctrl_repl
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,

  // Allocation and commit from the queue head
  input  logic                  allocate_valid,
  input  logic [ADDR_W-1:0]     head_addr,
  input  logic [PC_W-1:0]       head_pc,
  input  logic [SRC_W-1:0]      head_src,
  input  logic [ID_W-1:0]       head_id,
  input  logic                  fill_epb,
  input  logic                  commit_valid,
  output logic                  free_any,
  output logic [TRACKER_W-1:0]  free_entry,

  // Hazards of the queue head
  output logic                  read_hazard,
  output logic                  fill_match,
  output logic                  commit_hit,
  output logic [TRACKER_W-1:0]  commit_entry,
  output logic [WAY_W-1:0]      commit_way,
  output logic                  commit_epb,

  // Tracker command, one at a time
  output logic                  tracker_valid,
  output logic [2:0]            tracker_op,
  output logic [TRACKER_W-1:0]  tracker_entry,
  output logic [ADDR_W-1:0]     tracker_addr,
  output logic [SRC_W-1:0]      tracker_src,
  output logic [ID_W-1:0]       tracker_id,
  output logic [WAY_W-1:0]      tracker_way,
  output logic                  tracker_touch,
  output logic [WAYS-1:0]       tracker_exclude,
  output logic                  tracker_drop,
  output logic                  tracker_evict,
  output logic [PTAG_W-1:0]     tracker_victim_ptag,
  output logic [PC_W-1:0]       tracker_pc,
  input  logic                  tracker_grant,

  // SEARCH status, registered at the partition edge
  input  logic                  status_valid,
  input  logic                  status_search,
  input  logic [TRACKER_W-1:0]  status_entry,
  input  logic                  status_hit,
  input  logic                  status_found,
  input  logic                  status_invalid,
  input  logic [WAY_W-1:0]      status_way,
  input  logic [TAG_W-1:0]      status_tag,
  input  logic                  status_parity,

  // Query port
  output logic                  qry_valid,
  output logic [1:0]            qry_kind,
  output logic [ADDR_W-1:0]     qry_addr,
  output logic [QID_W-1:0]      qry_qid,
  input  logic                  qry_credit,
  input  logic                  qry_rsp_valid,
  input  logic [QRSP_W-1:0]     qry_rsp,

  output logic                  parity_error,
  output logic                  protocol_error,
  output logic                  timeout_error
);

  localparam logic [3:0] ENTRY_FREE = 4'd0;
  localparam logic [3:0] ENTRY_SEARCH = 4'd1;
  localparam logic [3:0] ENTRY_SEARCH_WAIT = 4'd2;
  localparam logic [3:0] ENTRY_QUERY = 4'd3;
  localparam logic [3:0] ENTRY_QUERY_WAIT = 4'd4;
  localparam logic [3:0] ENTRY_FINISH = 4'd5;
  localparam logic [3:0] ENTRY_RETRY = 4'd6;
  localparam logic [3:0] ENTRY_EVICTING = 4'd7;
  localparam logic [3:0] ENTRY_READY = 4'd8;

  // FILL_READY is on the port ten cycles after FINISH leaves the issue stage, and the entry
  // turns ready in that cycle.
  localparam logic [3:0] READY_DELAY = 4'd8;

  localparam int AGE_W = $clog2(TIMEOUT_CYCLES);
  localparam logic [AGE_W-1:0] AGE_LIMIT = '1;

  // Entry state
  logic [3:0]         entry_state [TRACKERS];
  logic [ADDR_W-1:0]  entry_addr [TRACKERS];
  logic [PC_W-1:0]    entry_pc [TRACKERS];
  logic [SRC_W-1:0]   entry_src [TRACKERS];
  logic [ID_W-1:0]    entry_id [TRACKERS];
  logic               entry_epb [TRACKERS];
  logic [WAY_W-1:0]   entry_way [TRACKERS];
  logic [TAG_W-1:0]   entry_victim_tag [TRACKERS];
  logic               entry_victim_valid [TRACKERS];
  logic               entry_hazard [TRACKERS];
  logic [WAYS-1:0]    entry_exclude [TRACKERS];
  logic               entry_touch [TRACKERS];
  logic               entry_drop [TRACKERS];
  logic [1:0]         entry_query_kind [TRACKERS];
  logic [TRACKERS-1:0] entry_old;

  logic [TRACKERS-1:0] entry_busy;
  logic [TRACKERS-1:0] entry_ready;
  logic [TRACKERS-1:0] entry_wants_command;
  logic [TRACKERS-1:0] entry_wants_query;

  // Head compare
  logic [TRACKERS-1:0] head_low_match;
  logic [TRACKERS-1:0] head_fill_match;
  logic [TRACKERS-1:0] head_victim_match;
  logic [TRACKERS-1:0] head_commit_match;

  // Allocation
  logic                  allocate_pending;
  logic [TRACKER_W-1:0]  allocate_pending_entry;

  // Tracker command choice
  logic                  command_found;
  logic [TRACKER_W-1:0]  command_entry;

  // Query choice and credits
  logic                  query_found;
  logic [TRACKER_W-1:0]  query_entry;
  logic                  query_send;
  logic [3:0]            query_credits;

  // Query response decode
  logic                  response_valid;
  logic [TRACKER_W-1:0]  response_entry;
  logic [1:0]            response_kind;
  logic                  response_present;
  logic                  response_inner_dirty;
  logic                  response_parity_bad;
  logic                  response_waiting;
  logic                  response_kind_ok;
  logic                  status_fill_present;

  // Entry summaries
  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      entry_busy[e] = entry_state[e] != ENTRY_FREE;
      entry_ready[e] = entry_state[e] == ENTRY_READY;
      entry_wants_command[e] = (entry_state[e] == ENTRY_SEARCH) | (entry_state[e] == ENTRY_FINISH) | (entry_state[e] == ENTRY_RETRY);
      entry_wants_query[e] = entry_state[e] == ENTRY_QUERY;
    end
  end

  // Lowest free entry
  always_comb begin
    free_any = 1'b0;
    free_entry = '0;
    for (int e = TRACKERS - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_any = 1'b1;
        free_entry = TRACKER_W'(e);
      end
    end
  end

  // Queue head against the fill lines and questioned victims. A victim and its fill share
  // the set, bank and slice bits, so only the tags are compared twice.
  always_comb begin
    for (int e = 0; e < TRACKERS; e++) begin
      head_low_match[e] = entry_busy[e] & (head_addr[12:0] == entry_addr[e][12:0]);
      head_fill_match[e] = head_low_match[e] & (head_addr[ADDR_W-1:13] == entry_addr[e][ADDR_W-1:13]);
      head_victim_match[e] = head_low_match[e] & entry_hazard[e] & (head_addr[ADDR_W-1:13] == entry_victim_tag[e]);
      head_commit_match[e] = head_fill_match[e] & entry_ready[e];
    end
  end

  assign read_hazard = |(head_fill_match | head_victim_match);
  assign fill_match = |head_fill_match;
  assign commit_hit = |head_commit_match;

  always_comb begin
    commit_entry = '0;
    commit_way = '0;
    commit_epb = 1'b0;
    for (int e = 0; e < TRACKERS; e++) begin
      commit_entry = commit_entry | (head_commit_match[e] ? TRACKER_W'(e) : '0);
      commit_way = commit_way | (head_commit_match[e] ? entry_way[e] : '0);
      commit_epb = commit_epb | (head_commit_match[e] & entry_epb[e]);
    end
  end

  // The counter read for the FILL's priority bit returns a cycle after the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pending <= 1'b0;
    end else begin
      allocate_pending <= allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      allocate_pending_entry <= free_entry;
    end
  end

  // Query response decode
  assign response_valid = qry_rsp_valid & active;
  assign response_entry = qry_rsp[TRACKER_W-1:0];
  assign response_kind = qry_rsp[7:6];
  assign response_present = qry_rsp[8];
  assign response_inner_dirty = qry_rsp[9];
  assign response_parity_bad = (^{qry_rsp[5:0], qry_rsp[10]}) | (^{qry_rsp[9:6], qry_rsp[11]});
  assign response_waiting = (qry_rsp[5:3] == 3'd0) & (entry_state[response_entry] == ENTRY_QUERY_WAIT);
  assign response_kind_ok = response_kind == ((entry_query_kind[response_entry] == QRY_PRESENCE) ? QRSP_PRESENCE : QRSP_INVALIDATE_ACK);

  assign status_fill_present = status_valid & status_search & status_hit & (entry_state[status_entry] == ENTRY_SEARCH_WAIT);

  // Entries
  for (genvar e = 0; e < TRACKERS; e++) begin : gen_entry
    logic [3:0]        state;
    logic [ADDR_W-1:0] addr;
    logic [PC_W-1:0]   pc;
    logic [SRC_W-1:0]  src;
    logic [ID_W-1:0]   id;
    logic              epb;
    logic [WAY_W-1:0]  way;
    logic [TAG_W-1:0]  victim_tag;
    logic              victim_valid;
    logic              hazard;
    logic [WAYS-1:0]   exclude;
    logic              touch;
    logic              drop;
    logic [1:0]        query_kind;
    logic [1:0]        presents;
    logic [3:0]        countdown;
    logic [AGE_W-1:0]  age;

    logic allocate_here;
    logic grant_here;
    logic status_here;
    logic query_here;
    logic response_here;
    logic commit_here;
    logic present;

    assign allocate_here = allocate_valid & (free_entry == TRACKER_W'(e));
    assign grant_here = tracker_grant & (tracker_entry == TRACKER_W'(e));
    assign status_here = status_valid & status_search & (status_entry == TRACKER_W'(e)) & (state == ENTRY_SEARCH_WAIT);
    assign query_here = query_send & (query_entry == TRACKER_W'(e));
    assign response_here = response_valid & response_waiting & (response_entry == TRACKER_W'(e));
    assign commit_here = commit_valid & (commit_entry == TRACKER_W'(e));

    // Bad parity on a presence answer counts as present
    assign present = response_parity_bad | (response_kind == QRSP_PRESENCE) & response_present;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENTRY_FREE;
      end else begin
        case (state)
          ENTRY_FREE: begin
            if (allocate_here) begin
              state <= ENTRY_SEARCH_WAIT;
            end
          end

          ENTRY_SEARCH: begin
            if (grant_here) begin
              state <= ENTRY_SEARCH_WAIT;
            end
          end

          ENTRY_SEARCH_WAIT: begin
            if (status_here) begin
              if (status_hit) begin
                state <= ENTRY_RETRY;
              end else if (!status_found) begin
                state <= ENTRY_SEARCH;
              end else if (status_invalid) begin
                state <= ENTRY_FINISH;
              end else begin
                state <= ENTRY_QUERY;
              end
            end
          end

          ENTRY_QUERY: begin
            if (query_here) begin
              state <= ENTRY_QUERY_WAIT;
            end
          end

          ENTRY_QUERY_WAIT: begin
            if (response_here) begin
              if (query_kind == QRY_PRESENCE) begin
                if (present) begin
                  state <= ENTRY_SEARCH;
                end else if (response_kind == QRSP_PRESENCE) begin
                  state <= ENTRY_FINISH;
                end
              end else if (response_parity_bad) begin
                state <= ENTRY_QUERY;
              end else if (response_kind == QRSP_INVALIDATE_ACK) begin
                state <= ENTRY_FINISH;
              end
            end
          end

          ENTRY_FINISH: begin
            if (grant_here) begin
              state <= ENTRY_EVICTING;
            end
          end

          ENTRY_RETRY: begin
            if (grant_here) begin
              state <= ENTRY_FREE;
            end
          end

          ENTRY_EVICTING: begin
            if (countdown == 4'd0) begin
              state <= ENTRY_READY;
            end
          end

          ENTRY_READY: begin
            if (commit_here) begin
              state <= ENTRY_FREE;
            end
          end

          default: begin
            state <= ENTRY_FREE;
          end
        endcase
      end
    end

    // A free entry copies the queue head every cycle, so an allocation needs no load enable
    // from the issue decision.
    always_ff @(posedge clk) begin
      if (state == ENTRY_FREE) begin
        addr <= head_addr;
        pc <= head_pc;
        src <= head_src;
        id <= head_id;
      end
      if (allocate_pending && allocate_pending_entry == TRACKER_W'(e)) begin
        epb <= fill_epb;
      end
    end

    // Replacement progress
    always_ff @(posedge clk) begin
      if (state == ENTRY_FREE) begin
        hazard <= 1'b0;
        victim_valid <= 1'b0;
        exclude <= '0;
        touch <= 1'b0;
        presents <= '0;
      end

      if (status_here) begin
        touch <= 1'b0;
        way <= status_way;
        victim_tag <= status_tag;
        drop <= 1'b1;
        if (status_found && !status_invalid && !status_hit) begin
          hazard <= 1'b1;
          victim_valid <= 1'b1;
          query_kind <= (presents == 2'd2) ? QRY_INVALIDATE : QRY_PRESENCE;
        end
      end

      if (response_here) begin
        if (query_kind == QRY_PRESENCE) begin
          if (present) begin
            hazard <= 1'b0;
            victim_valid <= 1'b0;
            touch <= 1'b1;
            exclude <= exclude | (WAYS'(1) << way);
            presents <= presents + 2'd1;
          end else begin
            drop <= 1'b0;
          end
        end else if (response_parity_bad) begin
          query_kind <= QRY_INVALIDATE_REPEAT;
        end else begin
          drop <= response_inner_dirty;
        end
      end

      if (grant_here) begin
        countdown <= READY_DELAY;
      end else if (state == ENTRY_EVICTING) begin
        countdown <= countdown - 4'd1;
      end
    end

    // Age for the debug timeout
    always_ff @(posedge clk) begin
      if (state == ENTRY_FREE) begin
        age <= '0;
      end else if (age != AGE_LIMIT) begin
        age <= age + 1'b1;
      end
    end

    assign entry_state[e] = state;
    assign entry_addr[e] = addr;
    assign entry_pc[e] = pc;
    assign entry_src[e] = src;
    assign entry_id[e] = id;
    assign entry_epb[e] = epb;
    assign entry_way[e] = way;
    assign entry_victim_tag[e] = victim_tag;
    assign entry_victim_valid[e] = victim_valid;
    assign entry_hazard[e] = hazard;
    assign entry_exclude[e] = exclude;
    assign entry_touch[e] = touch;
    assign entry_drop[e] = drop;
    assign entry_query_kind[e] = query_kind;
    assign entry_old[e] = (state != ENTRY_FREE) & (age == AGE_LIMIT);
  end

  // Tracker command register, loaded from the lowest waiting entry
  always_comb begin
    command_found = 1'b0;
    command_entry = '0;
    for (int e = TRACKERS - 1; e >= 0; e--) begin
      if (entry_wants_command[e]) begin
        command_found = 1'b1;
        command_entry = TRACKER_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid <= 1'b0;
    end else if (tracker_valid) begin
      tracker_valid <= !tracker_grant;
    end else begin
      tracker_valid <= command_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!tracker_valid) begin
      tracker_entry <= command_entry;
      tracker_addr <= entry_addr[command_entry];
      tracker_src <= entry_src[command_entry];
      tracker_id <= entry_id[command_entry];
      tracker_way <= entry_way[command_entry];
      tracker_touch <= entry_touch[command_entry];
      tracker_exclude <= entry_exclude[command_entry];
      tracker_drop <= entry_drop[command_entry];
      tracker_victim_ptag <= entry_victim_tag[command_entry][PTAG_W-1:0];
      tracker_pc <= entry_pc[command_entry];
      case (entry_state[command_entry])
        ENTRY_SEARCH: tracker_op <= CMD_SEARCH;
        ENTRY_FINISH: tracker_op <= CMD_FINISH;
        default: tracker_op <= CMD_RETRY;
      endcase
      tracker_evict <= (entry_state[command_entry] == ENTRY_FINISH) & entry_victim_valid[command_entry] & (entry_addr[command_entry][10:7] == 4'd0);
    end
  end

  // Query choice, lowest entry first
  always_comb begin
    query_found = 1'b0;
    query_entry = '0;
    for (int e = TRACKERS - 1; e >= 0; e--) begin
      if (entry_wants_query[e]) begin
        query_found = 1'b1;
        query_entry = TRACKER_W'(e);
      end
    end
  end

  assign query_send = active & query_found & (query_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      query_credits <= 4'(QRY_CREDITS);
    end else begin
      query_credits <= query_credits + 4'(qry_credit) - 4'(query_send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qry_valid <= 1'b0;
      qry_kind <= '0;
      qry_addr <= '0;
      qry_qid <= '0;
    end else begin
      qry_valid <= query_send;
      if (query_send) begin
        qry_kind <= entry_query_kind[query_entry];
        qry_addr <= {entry_victim_tag[query_entry], entry_addr[query_entry][12:0]};
        qry_qid <= QID_W'(query_entry);
      end
    end
  end

  // Error events
  assign parity_error = response_valid & response_parity_bad | status_valid & status_parity;
  assign protocol_error = response_valid & (!response_waiting | !response_parity_bad & !response_kind_ok) | status_fill_present;
  assign timeout_error = |entry_old;

endmodule
