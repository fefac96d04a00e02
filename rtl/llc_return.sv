// Four-to-one read return into the response port register

module llc_return
  import llc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [BANKS-1:0]             bresp_valid,
  input  logic [BANKS-1:0][KIND_W-1:0] bresp_kind,
  input  logic [BANKS-1:0][BEAT_W-1:0] bresp_data,
  input  logic [BANKS-1:0][SRC_W-1:0]  bresp_src,
  input  logic [BANKS-1:0][ID_W-1:0]   bresp_id,
  output logic                         rsp_valid,
  output logic [KIND_W-1:0]            rsp_kind,
  output logic [BEAT_W-1:0]            rsp_data,
  output logic [SRC_W-1:0]             rsp_src,
  output logic [ID_W-1:0]              rsp_id
);

  logic [KIND_W-1:0] merged_kind;
  logic [BEAT_W-1:0] merged_data;
  logic [SRC_W-1:0]  merged_src;
  logic [ID_W-1:0]   merged_id;

  logic              rsp_valid_q;
  logic [KIND_W-1:0] rsp_kind_q;
  logic [BEAT_W-1:0] rsp_data_q;
  logic [SRC_W-1:0]  rsp_src_q;
  logic [ID_W-1:0]   rsp_id_q;

  // AND-OR merge; booking lets at most one bank answer per cycle
  always_comb begin
    merged_kind = '0;
    merged_data = '0;
    merged_src = '0;
    merged_id = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_kind = merged_kind | (bresp_kind[bank] & {KIND_W{bresp_valid[bank]}});
      merged_data = merged_data | (bresp_data[bank] & {BEAT_W{bresp_valid[bank]}});
      merged_src = merged_src | (bresp_src[bank] & {SRC_W{bresp_valid[bank]}});
      merged_id = merged_id | (bresp_id[bank] & {ID_W{bresp_valid[bank]}});
    end
  end

  // Response port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= |bresp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_kind_q <= merged_kind;
    rsp_data_q <= merged_data;
    rsp_src_q <= merged_src;
    rsp_id_q <= merged_id;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_kind = rsp_kind_q;
  assign rsp_data = rsp_data_q;
  assign rsp_src = rsp_src_q;
  assign rsp_id = rsp_id_q;

endmodule
