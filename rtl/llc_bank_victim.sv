// Victim search and the reserved ways of fills in flight.
// A search skips ways reserved by other tracker entries in the same set and ways the
// fill has excluded, then takes the first invalid way, else the first way with EPB set,
// else the first not-recently-used way among those with EPB clear, else the first of them.
// Each tracker entry holds at most one reservation, written at the end of the cycle that
// chose it, so a search in the next cycle already skips that way.
module llc_bank_victim
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 search,
  input  logic                 commit,
  input  logic [TRACKER_W-1:0] entry,
  input  logic [SET_W-1:0]     set,
  input  logic                 present,
  input  logic [WAYS-1:0]      valid,
  input  logic [WAYS-1:0]      epb,
  input  logic [WAYS-1:0]      used,
  input  logic [WAYS-1:0]      exclude,
  output logic                 found,
  output logic                 invalid,
  output logic [WAYS-1:0]      choice,
  output logic [WAY_W-1:0]     way
);

  logic [TRACKERS-1:0] reserve_valid;
  logic [SET_W-1:0]    reserve_set [TRACKERS];
  logic [WAY_W-1:0]    reserve_way [TRACKERS];

  logic [WAYS-1:0] reserved;
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] priority_ways;
  logic [WAYS-1:0] pool;
  logic [WAYS-1:0] fresh;

  // Log-depth prefix OR keeps the pick four gate levels deep
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] prefix;
    prefix = bits;
    for (int span = 1; span < WAYS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [WAY_W-1:0] encode(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({WAY_W{onehot[w]}} & WAY_W'(w));
    end
    return index;
  endfunction

  // Ways held by other fills in this set
  always_comb begin
    reserved = '0;
    for (int e = 0; e < TRACKERS; e++) begin
      if (reserve_valid[e] && reserve_set[e] == set && TRACKER_W'(e) != entry) begin
        reserved[reserve_way[e]] = 1'b1;
      end
    end
  end

  // Candidate classes
  assign eligible = ~reserved & ~exclude;
  assign empty = eligible & ~valid;
  assign priority_ways = eligible & valid & epb;
  assign pool = eligible & valid & ~epb;
  assign fresh = pool & ~used;

  // Pick
  always_comb begin
    if (|empty) begin
      choice = lowest(empty);
    end else if (|priority_ways) begin
      choice = lowest(priority_ways);
    end else if (|fresh) begin
      choice = lowest(fresh);
    end else begin
      choice = lowest(pool);
    end
  end

  assign found = |eligible;
  assign invalid = |empty;
  assign way = encode(choice);

  // Reservation list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= '0;
    end else if (search) begin
      reserve_valid[entry] <= found & ~present;
    end else if (commit) begin
      reserve_valid[entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      reserve_set[entry] <= set;
      reserve_way[entry] <= way;
    end
  end

endmodule
