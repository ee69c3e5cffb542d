// Scan shift of every chain of a final netlist
`timescale 1ns/10ps

module scan_shift_tb;

  logic                shift_clock = 1'b0;
  logic [`CHAINS-1:0]  scan_in = 'x;
  wire  [`CHAINS-1:0]  scan_out;
  logic [30:0]         pattern [`CHAINS];

  `include "scan_shift_dut.svh"

  // 25 MHz shift clock on both clock ports
  always #20 shift_clock = ~shift_clock;

  // One PRBS31 sequence a chain, each from its own seed. Inputs change 10 ns
  // after the edge and outputs are read 1 ns before the next one.
  initial begin
    for (int chain = 0; chain < `CHAINS; chain++) begin
      pattern[chain] = 31'h2545f491 ^ (31'h9e3779b * (chain + 1));
    end

    @(posedge shift_clock);
    for (int cycle = 0; cycle < `CYCLES; cycle++) begin
      #10;
      for (int chain = 0; chain < `CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][30];
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
      end
      #29;
      $display("cycle %0d in %b out %b", cycle, scan_in, scan_out);
      @(posedge shift_clock);
    end
    $display("scan shift end cycles %0d", `CYCLES);
    $finish(0);
  end

endmodule
