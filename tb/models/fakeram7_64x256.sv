module fakeram7_64x256 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [5:0]        addr_in,
  input  logic [255:0]      wd_in,
  output logic [255:0]      rd_out
);

  logic [255:0] mem [0:63];
  logic fault;
  string pattern;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      fault = contains(letters($sformatf("%m")), letters(pattern));
    end
  end

  // Names are compared on letters and digits alone, so one pattern finds the
  // instance in the RTL and in a netlist, where brackets and dots are escaped
  // or flattened.
  function automatic string letters(string text);
    string kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9")) begin
        kept = {kept, text.substr(i, i)};
      end
    end
    return kept;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read before write; a planted fault holds bit 0 of row 5 at 1
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (fault && addr_in == 5) begin
        rd_out[0] <= 1'b1;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
