// Scan shift through every chain of a placed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int MARGIN = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest = 0;
  int flops = 0;
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  `SCAN_LEVEL dut (
    .clk(clk),
`ifdef SCAN_CFG_CLOCK
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .mbist_en(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    string lengths_file;
    int cycles;
    bit expected;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    $readmemh(lengths_file, length);
    foreach (length[i]) begin
      if (length[i] <= 0) begin
        $fatal(1, "scan shift: chain %0d has no length in %s", i, lengths_file);
      end
      longest = (length[i] > longest) ? length[i] : longest;
      flops += length[i];
      first_mismatch[i] = -1;
    end
    cycles = longest + MARGIN;

    // Each chain of SDFH flops inverts once a flop, since they have only QN.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          expected = sent[i][cycle - length[i]] ^ length[i][0];
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0) begin
              first_mismatch[i] = cycle;
            end
            mismatches[i]++;
          end
        end
        sent[i].push_back($urandom_range(1));
        scan_in[i] = sent[i][cycle];
      end
    end

    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d cycles", CHAINS, flops, longest, cycles);
    foreach (mismatches[i]) begin
      if (mismatches[i] != 0) begin
        $error("scan shift: chain %0d of %0d flops: scan_out[%0d] wrong in %0d of %0d cycles, first at cycle %0d",
               i, length[i], i, mismatches[i], cycles - length[i], first_mismatch[i]);
      end
    end
    $finish;
  end

endmodule
