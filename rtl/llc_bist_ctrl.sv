// The BIST controller runs March C- over every macro of the slice, one
// operation per cycle. Session s (0 to 3) tests data macros 4s to 4s+3 of every
// bank over 256 rows, and session 4 the tag, predictor and history macros over
// 64 rows. It clears the collars' fail bits first and lets the bus pipeline
// drain after each session, so the fail bits are final when done is set.

module llc_bist_ctrl
  import llc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_en,
  input  logic                   start,

  // BIST bus
  output logic                   bist_run,
  output logic [2:0]             bist_session,
  output logic                   bist_we,
  output logic                   bist_re,
  output logic [7:0]             bist_addr,
  output logic                   bist_wbit,
  output logic                   bist_check,
  output logic                   bist_expect,
  output logic                   bist_clear,

  // Results
  input  logic [ALL_MACROS-1:0]  fail_in,
  output logic [ALL_MACROS-1:0]  fail,
  output logic                   busy,
  output logic                   done,
  output logic [15:0]            cycles
);

  localparam logic [2:0] LAST_SESSION = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t            state_q;
  logic [2:0]        session_q;
  logic [2:0]        element_q;
  logic              second_q;
  logic [7:0]        address_q;
  logic [3:0]        drain_q;
  logic              done_q;
  logic [15:0]       cycles_q;
  logic [ALL_MACROS-1:0] fail_q;

  logic [7:0]        last_address;
  logic              descending;
  logic              read_write;
  logic              element_end;
  logic [2:0]        next_element;
  logic [7:0]        next_start;
  logic              march_read;
  logic              march_write;

  logic              run_q;
  logic [2:0]        session_out_q;
  logic              we_q;
  logic              re_q;
  logic [7:0]        addr_q;
  logic              wbit_q;
  logic              expect_q;
  logic              clear_q;

  // March C- element decode
  assign last_address = (session_q == LAST_SESSION) ? 8'(SETS - 1) : 8'hFF;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_write = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign element_end = (read_write ? second_q : 1'b1) & (address_q == (descending ? 8'd0 : last_address));
  assign next_element = element_q + 3'd1;
  assign next_start = ((next_element == 3'd3) | (next_element == 3'd4)) ? last_address : 8'd0;
  assign march_read = (state_q == MARCH) & (read_write ? !second_q : (element_q == LAST_ELEMENT));
  assign march_write = (state_q == MARCH) & (read_write ? second_q : (element_q == 3'd0));

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      session_q <= '0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
      drain_q <= '0;
      done_q <= 1'b0;
      cycles_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start & mbist_en) begin
            state_q <= CLEAR;
            done_q <= 1'b0;
            cycles_q <= '0;
          end
        end

        CLEAR: begin
          state_q <= MARCH;
          session_q <= '0;
          element_q <= '0;
          second_q <= 1'b0;
          address_q <= '0;
        end

        MARCH: begin
          if (read_write & !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!element_end) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= next_element;
              address_q <= next_start;
            end else begin
              state_q <= DRAIN;
              drain_q <= DRAIN_CYCLES;
            end
          end
        end

        DRAIN: begin
          drain_q <= drain_q - 4'd1;
          if (drain_q == 4'd1) begin
            if (session_q == LAST_SESSION) begin
              state_q <= IDLE;
              done_q <= 1'b1;
            end else begin
              state_q <= MARCH;
              session_q <= session_q + 3'd1;
              element_q <= '0;
              address_q <= '0;
            end
          end
        end
      endcase

      if (state_q != IDLE) begin
        cycles_q <= cycles_q + 16'd1;
      end
    end
  end

  // Bus output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      we_q <= 1'b0;
      re_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      run_q <= (state_q != IDLE);
      we_q <= march_write;
      re_q <= march_read;
      clear_q <= (state_q == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    session_out_q <= session_q;
    addr_q <= address_q;
    wbit_q <= element_q[0];
    expect_q <= !element_q[0] & (element_q != LAST_ELEMENT);
  end

  // Fail bits from the collars
  always_ff @(posedge clk) begin
    fail_q <= fail_in;
  end

  assign bist_run = run_q;
  assign bist_session = session_out_q;
  assign bist_we = we_q;
  assign bist_re = re_q;
  assign bist_addr = addr_q;
  assign bist_wbit = wbit_q;
  // Every March C- read is compared
  assign bist_check = re_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;
  assign fail = fail_q;
  assign busy = (state_q != IDLE);
  assign done = done_q;
  assign cycles = cycles_q;

endmodule
