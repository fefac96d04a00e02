// The write data buffer holds eight beats (four lines) from the write data port
// in arrival order, each entry on its own gated clock. Two registers keep a copy
// of the head line, so a WRITE or COMMIT pop from control puts beat 0 on the
// write bus in the cycle the pop is seen and beat 1 in the next, and a pop with
// no bank selected drops the line. The copy is refreshed in the cycle after a
// pop, so control must leave a cycle free after every pop.

module llc_wbuf
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ready,

  // Write data port
  input  logic              wdat_valid,
  input  logic [BEAT_W-1:0] wdat_data,
  input  logic [BE_W-1:0]   wdat_be,
  output logic              wdat_ready,

  // Control
  output logic [2:0]        wbuf_lines,
  output logic              wbuf_head_full,
  input  logic              wbuf_pop,
  input  logic [BANKS-1:0]  wbuf_bank,

  // Write bus to the banks
  output logic [BANKS-1:0]  wbus_valid,
  output logic [BEAT_W-1:0] wbus_data,
  output logic [BE_W-1:0]   wbus_be
);

  localparam int BEATS = 2 * WBUF_LINES;

  logic              wdat_valid_q;
  logic [BEAT_W-1:0] wdat_data_q;
  logic [BE_W-1:0]   wdat_be_q;
  logic              ready_q;
  logic              offered_q;

  logic [2:0]        tail_q;
  logic [1:0]        head_q;
  logic [3:0]        count_q;
  logic [3:0]        count_next;

  logic              store;
  logic [BEATS-1:0]  entry_enable;
  logic [BEATS-1:0]  entry_clk;
  logic [BEAT_W-1:0] entry_data [BEATS];
  logic [BE_W-1:0]   entry_be [BEATS];
  logic [BEATS-1:0]  entry_full;

  logic              store_head0;
  logic              store_head1;
  logic              moved_q;
  logic [BANKS-1:0]  second_bank_q;
  logic              second_q;
  logic              head_enable;
  logic              head_clk;
  logic [BEAT_W-1:0] head0_data_q;
  logic [BE_W-1:0]   head0_be_q;
  logic [BEAT_W-1:0] head1_data_q;
  logic [BE_W-1:0]   head1_be_q;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdat_valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      wdat_valid_q <= wdat_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    wdat_data_q <= wdat_data;
    wdat_be_q <= wdat_be;
  end

  // Beat taken by the port in the previous cycle
  assign store = wdat_valid_q & offered_q;

  // Occupancy
  always_comb begin
    count_next = count_q;
    if (store) begin
      count_next = count_next + 4'd1;
    end
    if (wbuf_pop) begin
      count_next = count_next - 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (store) begin
        tail_q <= tail_q + 3'd1;
      end
      if (wbuf_pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_next;
      // A beat may be taken while ready is high and then wait a cycle in the
      // port register, so ready falls while fewer than two beats are free.
      ready_q <= ready & (count_next + {3'd0, ready_q} < 4'(BEATS));
    end
  end

  // Beat storage
  for (genvar entry = 0; entry < BEATS; entry++) begin : g_entry
    logic [BEAT_W-1:0] data_q;
    logic [BE_W-1:0]   be_q;
    logic              full_q;

    assign entry_enable[entry] = store & (tail_q == 3'(entry));

    llc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= wdat_data_q;
      be_q <= wdat_be_q;
      full_q <= &wdat_be_q;
    end

    assign entry_data[entry] = data_q;
    assign entry_be[entry] = be_q;
    assign entry_full[entry] = full_q;
  end

  // Head line registers, refreshed after every arrival and every pop
  assign store_head0 = store & (tail_q == {head_q, 1'b0});
  assign store_head1 = store & (tail_q == {head_q, 1'b1});
  assign head_enable = store | moved_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      second_bank_q <= '0;
      second_q <= 1'b0;
    end else begin
      moved_q <= wbuf_pop;
      second_bank_q <= wbuf_pop ? wbuf_bank : '0;
      second_q <= wbuf_pop & (|wbuf_bank);
    end
  end

  llc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_head0) begin
      head0_data_q <= wdat_data_q;
      head0_be_q <= wdat_be_q;
    end else begin
      head0_data_q <= entry_data[{head_q, 1'b0}];
      head0_be_q <= entry_be[{head_q, 1'b0}];
    end
    if (store_head1) begin
      head1_data_q <= wdat_data_q;
      head1_be_q <= wdat_be_q;
    end else begin
      head1_data_q <= entry_data[{head_q, 1'b1}];
      head1_be_q <= entry_be[{head_q, 1'b1}];
    end
  end

  // The bank registers wbus at its edge in the cycle after control's pop
  // register, so the valid of beat 0 is the pop itself, not a copy of it.
  assign wbus_valid = second_bank_q | (wbuf_bank & {BANKS{wbuf_pop}});
  assign wbus_data = second_q ? head1_data_q : head0_data_q;
  assign wbus_be = second_q ? head1_be_q : head0_be_q;

  assign wdat_ready = ready_q;
  assign wbuf_lines = count_q[3:1];
  assign wbuf_head_full = (|count_q[3:1]) & entry_full[{head_q, 1'b0}] & entry_full[{head_q, 1'b1}];

endmodule
