// Locality predictor: the counter table (LPT) and the sampled replacement history (RHT).
// Access and eviction events of the sampled sets wait in a four-entry queue, and one event at
// a time reads its history set (two rows of the four history macros), matches the partial
// tags, updates the matched entries' counters one read-modify-write after another, records
// the new pair for an eviction and writes the set back. FILLs read the counter table ahead
// of training, and the sweep after reset clears both tables.

module llc_ctrl_pred
  import llc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Sweep after reset
  input  logic                     sweep,
  input  logic [5:0]               sweep_row,

  // Training events
  input  logic                     event_valid,
  input  logic                     event_evict,
  input  logic [PTAG_W-1:0]        event_x_ptag,
  input  logic [PTAG_W-1:0]        event_y_ptag,
  input  logic [PC_W-1:0]          event_pc,
  input  logic [3:0]               event_set,
  output logic [15:0]              pred_drops,

  // Eviction priority of a FILL, one cycle after its read
  input  logic                     fill_read,
  input  logic [PC_W-1:0]          fill_pc,
  output logic                     fill_epb,

  // Counter table
  output logic                     lpt_read_enable,
  output logic [5:0]               lpt_read_addr,
  input  logic [63:0]              lpt_read_data,
  output logic                     lpt_write_enable,
  output logic [5:0]               lpt_write_addr,
  output logic [63:0]              lpt_write_data,
  output logic [63:0]              lpt_write_mask,

  // History tables (four macros, one address)
  output logic                     rht_read_enable,
  output logic [4:0]               rht_read_addr,
  input  logic [4*RHT_ENTRY_W-1:0] rht_read_data,
  output logic                     rht_write_enable,
  output logic [4:0]               rht_write_addr,
  output logic [4*RHT_ENTRY_W-1:0] rht_write_data
);

  localparam int EVENT_W = 1 + 2 * PTAG_W + PC_W + 4;
  localparam int VALID_BIT = 45;
  localparam int LRU_LSB = 42;
  localparam int PC_LSB = 32;
  localparam int IB_LSB = 16;
  localparam int VB_LSB = 0;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] READ_LOW = 4'd1;
  localparam logic [3:0] READ_HIGH = 4'd2;
  localparam logic [3:0] LOAD_HIGH = 4'd3;
  localparam logic [3:0] MATCH = 4'd4;
  localparam logic [3:0] COUNTER_READ = 4'd5;
  localparam logic [3:0] COUNTER_WRITE = 4'd6;
  localparam logic [3:0] RECORD = 4'd7;
  localparam logic [3:0] WRITE_LOW = 4'd8;
  localparam logic [3:0] WRITE_HIGH = 4'd9;

  // Event queue
  logic [EVENT_W-1:0] queue [PRED_QUEUE];
  logic [1:0]         queue_read_ptr;
  logic [1:0]         queue_write_ptr;
  logic [2:0]         queue_count;
  logic               queue_push;
  logic               queue_pop;
  logic               queue_full;
  logic [EVENT_W-1:0] queue_head;

  // Event in progress
  logic [3:0]         state;
  logic               work_evict;
  logic [PTAG_W-1:0]  work_x_ptag;
  logic [PTAG_W-1:0]  work_y_ptag;
  logic [PC_W-1:0]    work_pc;
  logic [3:0]         work_set;
  logic [PTAG_W-1:0]  work_key;

  // History set in flops, entry w from macro w[2:1], row w[0]
  logic               entry_valid [RHT_WAYS];
  logic [2:0]         entry_lru [RHT_WAYS];
  logic [PC_W-1:0]    entry_pc [RHT_WAYS];
  logic [PTAG_W-1:0]  entry_ib [RHT_WAYS];
  logic [PTAG_W-1:0]  entry_vb [RHT_WAYS];

  logic [RHT_WAYS-1:0] train_pending;
  logic [RHT_WAYS-1:0] train_up;
  logic [RHT_WAYS-1:0] match_ib;
  logic [RHT_WAYS-1:0] match_vb;

  logic [2:0]          train_next;
  logic [RHT_WAYS-1:0] train_remaining;
  logic [2:0]          counter_entry;
  logic [PC_W-1:0]     counter_pc;
  logic                counter_up;
  logic [2:0]          counter_old;
  logic [2:0]          counter_new;
  logic                counter_read;

  logic                record_found_invalid;
  logic [2:0]          record_invalid;
  logic [2:0]          record_oldest;
  logic [2:0]          record_entry;
  logic [2:0]          record_old_lru;

  logic [3:0]          fill_index;
  logic [15:0]         drop_count;

  // Event queue
  assign queue_full = queue_count == 3'(PRED_QUEUE);
  assign queue_push = event_valid & !queue_full;
  assign queue_pop = (state == IDLE) & (queue_count != 3'd0);
  assign queue_head = queue[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_ptr <= '0;
      queue_write_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write_ptr] <= {event_evict, event_x_ptag, event_y_ptag, event_pc, event_set};
    end
  end

  // Dropped events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (event_valid && queue_full && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  assign pred_drops = drop_count;

  // Tag match over the history set
  always_comb begin
    for (int w = 0; w < RHT_WAYS; w++) begin
      match_ib[w] = entry_valid[w] & (entry_ib[w] == work_key);
      match_vb[w] = entry_valid[w] & !work_evict & (entry_vb[w] == work_key);
    end
  end

  // Next counter to train, lowest entry first
  always_comb begin
    train_next = '0;
    for (int w = RHT_WAYS - 1; w >= 0; w--) begin
      if (train_pending[w]) begin
        train_next = 3'(w);
      end
    end
  end

  assign train_remaining = train_pending & ~(RHT_WAYS'(1) << counter_entry);
  assign counter_read = (state == COUNTER_READ) & (train_pending != '0) & !fill_read;

  // Saturating counter update
  assign counter_old = lpt_read_data[3 * counter_pc[3:0] +: 3];

  always_comb begin
    counter_new = counter_old;
    if (counter_up && counter_old != 3'b011) begin
      counter_new = counter_old + 3'd1;
    end
    if (!counter_up && counter_old != 3'b100) begin
      counter_new = counter_old - 3'd1;
    end
  end

  // Recorded entry: first invalid, else the oldest
  always_comb begin
    record_found_invalid = 1'b0;
    record_invalid = '0;
    record_oldest = '0;
    for (int w = RHT_WAYS - 1; w >= 0; w--) begin
      if (!entry_valid[w]) begin
        record_found_invalid = 1'b1;
        record_invalid = 3'(w);
      end
      if (entry_lru[w] == 3'd7) begin
        record_oldest = 3'(w);
      end
    end
  end

  assign record_entry = record_found_invalid ? record_invalid : record_oldest;
  assign record_old_lru = entry_lru[record_entry];

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (queue_pop) begin
            state <= READ_LOW;
          end
        end

        READ_LOW: begin
          state <= READ_HIGH;
        end

        READ_HIGH: begin
          state <= LOAD_HIGH;
        end

        LOAD_HIGH: begin
          state <= MATCH;
        end

        MATCH: begin
          state <= COUNTER_READ;
        end

        // Nothing to train comes only straight after MATCH
        COUNTER_READ: begin
          if (train_pending == '0) begin
            state <= work_evict ? RECORD : IDLE;
          end else if (counter_read) begin
            state <= COUNTER_WRITE;
          end
        end

        COUNTER_WRITE: begin
          if (train_remaining != '0) begin
            state <= COUNTER_READ;
          end else if (work_evict) begin
            state <= RECORD;
          end else begin
            state <= WRITE_LOW;
          end
        end

        RECORD: begin
          state <= WRITE_LOW;
        end

        WRITE_LOW: begin
          state <= WRITE_HIGH;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      work_evict <= queue_head[EVENT_W-1];
      work_x_ptag <= queue_head[4 + PC_W + PTAG_W +: PTAG_W];
      work_y_ptag <= queue_head[4 + PC_W +: PTAG_W];
      work_pc <= queue_head[4 +: PC_W];
      work_set <= queue_head[3:0];
      work_key <= queue_head[EVENT_W-1] ? queue_head[4 + PC_W +: PTAG_W] : queue_head[4 + PC_W + PTAG_W +: PTAG_W];
    end
  end

  // Counter being trained
  always_ff @(posedge clk) begin
    if (counter_read) begin
      counter_entry <= train_next;
      counter_pc <= entry_pc[train_next];
      counter_up <= train_up[train_next];
    end
  end

  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      train_pending <= match_ib | match_vb;
      train_up <= match_ib & {RHT_WAYS{!work_evict}};
    end else if (state == COUNTER_WRITE) begin
      train_pending <= train_remaining;
    end
  end

  // History set: load, invalidate matches, record
  always_ff @(posedge clk) begin
    for (int w = 0; w < RHT_WAYS; w++) begin
      if ((state == READ_HIGH && w[0] == 1'b0) || (state == LOAD_HIGH && w[0] == 1'b1)) begin
        entry_valid[w] <= rht_read_data[(w / 2) * RHT_ENTRY_W + VALID_BIT];
        entry_lru[w] <= rht_read_data[(w / 2) * RHT_ENTRY_W + LRU_LSB +: 3];
        entry_pc[w] <= rht_read_data[(w / 2) * RHT_ENTRY_W + PC_LSB +: PC_W];
        entry_ib[w] <= rht_read_data[(w / 2) * RHT_ENTRY_W + IB_LSB +: PTAG_W];
        entry_vb[w] <= rht_read_data[(w / 2) * RHT_ENTRY_W + VB_LSB +: PTAG_W];
      end
      if (state == MATCH && (match_ib[w] || match_vb[w])) begin
        entry_valid[w] <= 1'b0;
      end
      if (state == RECORD) begin
        if (3'(w) == record_entry) begin
          entry_valid[w] <= 1'b1;
          entry_lru[w] <= 3'd0;
          entry_pc[w] <= work_pc;
          entry_ib[w] <= work_x_ptag;
          entry_vb[w] <= work_y_ptag;
        end else if (entry_lru[w] < record_old_lru) begin
          entry_lru[w] <= entry_lru[w] + 3'd1;
        end
      end
    end
  end

  // Counter table port
  assign lpt_read_enable = fill_read | counter_read;
  assign lpt_read_addr = fill_read ? fill_pc[9:4] : entry_pc[train_next][9:4];

  always_comb begin
    lpt_write_enable = 1'b0;
    lpt_write_addr = counter_pc[9:4];
    lpt_write_data = {16'd0, {16{counter_new}}};
    lpt_write_mask = 64'(3'b111) << (3 * counter_pc[3:0]);
    if (sweep) begin
      lpt_write_enable = 1'b1;
      lpt_write_addr = sweep_row;
      lpt_write_data = '0;
      lpt_write_mask = '1;
    end else if (state == COUNTER_WRITE) begin
      lpt_write_enable = 1'b1;
    end
  end

  // Sign bit of the FILL's counter
  always_ff @(posedge clk) begin
    if (fill_read) begin
      fill_index <= fill_pc[3:0];
    end
  end

  assign fill_epb = lpt_read_data[3 * fill_index + 2];

  // History table port
  assign rht_read_enable = (state == READ_LOW) | (state == READ_HIGH);
  assign rht_read_addr = {work_set, state == READ_HIGH};

  always_comb begin
    rht_write_enable = (state == WRITE_LOW) | (state == WRITE_HIGH);
    rht_write_addr = {work_set, state == WRITE_HIGH};
    for (int m = 0; m < 4; m++) begin
      rht_write_data[m*RHT_ENTRY_W +: RHT_ENTRY_W] = {
        entry_valid[2*m + 32'(state == WRITE_HIGH)],
        entry_lru[2*m + 32'(state == WRITE_HIGH)],
        entry_pc[2*m + 32'(state == WRITE_HIGH)],
        entry_ib[2*m + 32'(state == WRITE_HIGH)],
        entry_vb[2*m + 32'(state == WRITE_HIGH)]
      };
    end
    // Sweep rows: invalid, LRU order equal to the entry index
    if (sweep) begin
      rht_write_enable = sweep_row[5] == 1'b0;
      rht_write_addr = sweep_row[4:0];
      for (int m = 0; m < 4; m++) begin
        rht_write_data[m*RHT_ENTRY_W +: RHT_ENTRY_W] = {1'b0, 2'(m), sweep_row[0], 42'd0};
      end
    end
  end

endmodule
