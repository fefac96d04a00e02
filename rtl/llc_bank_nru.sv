// NRU used bits of the bank, one row of 16 per set
module llc_bank_nru
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             sweep,
  input  logic [SET_W-1:0] sweep_set,
  input  logic [SET_W-1:0] read_set,
  input  logic             same_set,
  input  logic [SET_W-1:0] set,
  input  logic [WAYS-1:0]  mark,
  output logic [WAYS-1:0]  used
);

  logic [WAYS-1:0] used_q [SETS];
  logic [WAYS-1:0] row_q;
  logic [WAYS-1:0] marked;
  logic            update;

  // Row of the next command, read a cycle early. The update of the command ahead lands
  // at the same edge, so a command to the same set takes the new row from the bypass.
  always_ff @(posedge clk) begin
    if (same_set && update) begin
      row_q <= used;
    end else begin
      row_q <= used_q[read_set];
    end
  end

  // Mark and fold
  assign marked = row_q | mark;
  assign used = (&marked) ? mark : marked;
  assign update = |mark;

  // The sweep clears each row, and these flops need no reset
  always_ff @(posedge clk) begin
    if (sweep) begin
      used_q[sweep_set] <= '0;
    end else if (update) begin
      used_q[set] <= used;
    end
  end

endmodule
