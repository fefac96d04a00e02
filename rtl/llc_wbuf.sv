// The write data buffer holds eight beats (four lines) from the write data port
// in arrival order, each entry on its own gated clock. The bus register always
// holds beat 0 of the head line, so a WRITE or COMMIT pop from control puts that
// beat on the shared write bus in the cycle the pop is seen and beat 1 in the
// next; a pop with no bank selected drops the line.

module llc_wbuf
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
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

  // Shared write bus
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
  logic [1:0]        head_next;
  logic [3:0]        count_q;
  logic [3:0]        count_next;

  logic              store;
  logic [BEATS-1:0]  entry_enable;
  logic [BEATS-1:0]  entry_clk;
  logic [BEAT_W-1:0] entry_data [BEATS];
  logic [BE_W-1:0]   entry_be [BEATS];
  logic [BEATS-1:0]  entry_full;

  logic              drive;
  logic              head_store;
  logic [BANKS-1:0]  second_bank_q;
  logic              bus_enable;
  logic              bus_clk;
  logic [BEAT_W-1:0] bus_data_q;
  logic [BE_W-1:0]   bus_be_q;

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

  assign head_next = head_q + {1'b0, wbuf_pop};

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
      head_q <= head_next;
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

  // Bus register: beat 1 after a pop, else beat 0 of the next head line
  assign drive = wbuf_pop & (|wbuf_bank);
  assign head_store = store & (tail_q == {head_next, 1'b0});
  assign bus_enable = wbuf_pop | head_store | (|second_bank_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_bank_q <= '0;
    end else begin
      second_bank_q <= drive ? wbuf_bank : '0;
    end
  end

  llc_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_enable),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (drive) begin
      bus_data_q <= entry_data[{head_q, 1'b1}];
      bus_be_q <= entry_be[{head_q, 1'b1}];
    end else if (head_store) begin
      bus_data_q <= wdat_data_q;
      bus_be_q <= wdat_be_q;
    end else begin
      bus_data_q <= entry_data[{head_next, 1'b0}];
      bus_be_q <= entry_be[{head_next, 1'b0}];
    end
  end

  // The bank registers wbus at its edge in the cycle after control's pop
  // register, so the valid of beat 0 is the pop itself, not a copy of it.
  assign wbus_valid = second_bank_q | (wbuf_bank & {BANKS{wbuf_pop}});
  assign wbus_data = bus_data_q;
  assign wbus_be = bus_be_q;

  assign wdat_ready = ready_q;
  assign wbuf_lines = count_q[3:1];
  assign wbuf_head_full = (|count_q[3:1]) & entry_full[{head_q, 1'b0}] & entry_full[{head_q, 1'b1}];

endmodule
