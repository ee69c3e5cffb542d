// Test and reference pixel streams from queued lines
`timescale 1ns / 1ps
module dpc_tb_pixel_source
  import dpc_pkg::*;
  import dpc_model_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  output logic        test0_valid,
  output logic        test0_sol,
  output logic        test0_sof,
  output logic [31:0] test0_data,
  output logic        test1_valid,
  output logic        test1_sol,
  output logic        test1_sof,
  output logic [31:0] test1_data,
  output logic        ref0_valid,
  output logic        ref0_sol,
  output logic        ref0_sof,
  output logic [31:0] ref0_data,
  output logic        ref1_valid,
  output logic        ref1_sol,
  output logic        ref1_sof,
  output logic [31:0] ref1_data
);

  // Queued lines, each 128 beats from the edge that samples beat 0
  dpc_swath line_swath [$];
  int line_row [$];
  bit line_sof [$];
  longint line_start [$];

  // Single-cycle extras: bit 0 test sol, 1 test sof, 2 ref sol, 3 ref sof, 4 ref valid, 5 port 1 too,
  // 6 both valids, 7 port 0 ref valid low
  longint extra_at [$];
  int extra_kind [$];

  dpc_swath active_swath;
  int active_row;
  bit active_sof;
  longint active_start;
  bit active = 0;

  task automatic queue_line(dpc_swath s, int row, bit sof, longint start);
    line_swath.push_back(s);
    line_row.push_back(row);
    line_sof.push_back(sof);
    line_start.push_back(start);
  endtask

  task automatic queue_extra(longint at, int kind);
    extra_at.push_back(at);
    extra_kind.push_back(kind);
  endtask

  // Drop the line in progress and everything queued
  task automatic abort();
    line_swath.delete();
    line_row.delete();
    line_sof.delete();
    line_start.delete();
    active = 0;
  endtask

  function automatic logic [15:0] lane_beat(bit use_test, int lane, int beat);
    int column = LANE_PIXELS * lane + 2 * beat;
    if (use_test)
      return {8'(active_swath.test_pixel(active_row, column + 1)), 8'(active_swath.test_pixel(active_row, column))};
    return {8'(active_swath.ref_pixel(active_row, column + 1)), 8'(active_swath.ref_pixel(active_row, column))};
  endfunction

  // Drive the beat that the next edge samples
  always @(posedge clk) begin
    longint next;
    int beat;
    int kind;
    logic valid;
    logic sol;
    logic sof;

    next = cycle + 1;
    beat = -1;
    kind = 0;

    if (active && next >= active_start + LINE_BEATS)
      active = 0;
    if (!active && line_start.size() != 0) begin
      if (line_start[0] < next) begin
        $display("BENCH FAIL pixel_source: line queued for edge %0d at edge %0d", line_start[0], next);
        $finish;
      end
      if (line_start[0] == next) begin
        active_swath = line_swath.pop_front();
        active_row = line_row.pop_front();
        active_sof = line_sof.pop_front();
        active_start = line_start.pop_front();
        active = 1;
      end
    end
    if (active)
      beat = int'(next - active_start);

    while (extra_at.size() != 0 && extra_at[0] < next) begin
      void'(extra_at.pop_front());
      void'(extra_kind.pop_front());
    end
    if (extra_at.size() != 0 && extra_at[0] == next) begin
      void'(extra_at.pop_front());
      kind = extra_kind.pop_front();
    end

    valid = beat >= 0;
    sol = beat == 0;
    sof = beat == 0 && active_sof;
    test0_valid <= valid | kind[6];
    test0_sol <= sol | kind[0];
    test0_sof <= sof | kind[1];
    ref0_valid <= (valid | kind[4] | kind[6]) & ~kind[7];
    ref0_sol <= sol | kind[2];
    ref0_sof <= sof | kind[3];
    test1_valid <= valid | (kind[6] & kind[5]);
    test1_sol <= sol | (kind[0] & kind[5]);
    test1_sof <= sof | (kind[1] & kind[5]);
    ref1_valid <= valid | (kind[4] & kind[5]) | (kind[6] & kind[5]);
    ref1_sol <= sol | (kind[2] & kind[5]);
    ref1_sof <= sof | (kind[3] & kind[5]);
    if (valid) begin
      test0_data <= {lane_beat(1, 1, beat), lane_beat(1, 0, beat)};
      test1_data <= {lane_beat(1, 3, beat), lane_beat(1, 2, beat)};
      ref0_data <= {lane_beat(0, 1, beat), lane_beat(0, 0, beat)};
      ref1_data <= {lane_beat(0, 3, beat), lane_beat(0, 2, beat)};
    end else begin
      test0_data <= 32'($urandom);
      test1_data <= 32'($urandom);
      ref0_data <= 32'($urandom);
      ref1_data <= 32'($urandom);
    end
  end

endmodule
