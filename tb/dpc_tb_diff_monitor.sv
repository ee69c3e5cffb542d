// Capture of the difference stream
`timescale 1ns / 1ps
module dpc_tb_diff_monitor (
  input  logic        clk,
  input  longint      cycle,
  input  logic        diff_valid,
  input  logic        diff_sol,
  input  logic        diff_sof,
  input  logic [71:0] diff_data
);

  longint beat_cycle [$];
  logic [73:0] beat_value [$];
  longint stray_marks = 0;
  longint first_stray = -1;

  function automatic void clear();
    beat_cycle.delete();
    beat_value.delete();
    stray_marks = 0;
    first_stray = -1;
  endfunction

  always @(posedge clk) begin
    if (diff_valid === 1'b1) begin
      beat_cycle.push_back(cycle);
      beat_value.push_back({diff_sof, diff_sol, diff_data});
    end else if (diff_valid !== 1'b0 || diff_sol !== 1'b0 || diff_sof !== 1'b0) begin
      if (first_stray < 0)
        first_stray = cycle;
      stray_marks++;
    end
  end

endmodule
