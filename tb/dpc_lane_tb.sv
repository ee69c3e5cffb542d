// Lane alone: shift table deadline and seam output hold
`timescale 1ns/1ps

module dpc_lane_tb;
  localparam int LINE = 128;
  localparam int LINES = 22;
  localparam int FIRST_SOL = 40;
  localparam int LATENCY_SLOTS = 16;
  localparam int SHIFT_LINE = 2;

  real period_ns = 8.695;
  int  tau = -23;
  int  failures = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic        px_valid = 1'b0;
  logic        px_sol = 1'b0;
  logic        px_sof = 1'b0;
  logic [15:0] px_test = '0;
  logic [15:0] px_ref = '0;
  logic        shift_valid = 1'b0;
  logic [1:0]  shift_tag = '0;
  logic [1:0]  shift_line = '0;
  logic [9:0]  shift_x = '0;
  logic [9:0]  shift_y = '0;

  logic        evt_shift_late;
  logic        seam_prev_out_valid;
  logic [25:0] seam_prev_out_data;
  logic        seam_next_out_valid;
  logic [25:0] seam_next_out_data;

  dpc_lane dut (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .lane_id             (2'd1),
    .px_test_valid       (px_valid),
    .px_test_sol         (px_sol),
    .px_test_sof         (px_sof),
    .px_test_data        (px_test),
    .px_ref_valid        (px_valid),
    .px_ref_sol          (px_sol),
    .px_ref_sof          (px_sof),
    .px_ref_data         (px_ref),
    .diff_valid          (),
    .diff_sol            (),
    .diff_sof            (),
    .diff_data           (),
    .stat_valid          (),
    .stat_tag            (),
    .stat_line           (),
    .stat_first          (),
    .stat_xe             (),
    .stat_xx             (),
    .stat_ye             (),
    .stat_yy             (),
    .shift_valid         (shift_valid),
    .shift_tag           (shift_tag),
    .shift_line          (shift_line),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .slot_req            (),
    .slot_gnt            (1'b0),
    .slot_nak            (1'b0),
    .slot_id             (3'd0),
    .pd_valid            (),
    .pd_ready            (1'b0),
    .pd_desc             (),
    .pd_slot             (),
    .pd_addr             (),
    .pd_free             (),
    .pd_data             (),
    .cfg_valid           (1'b0),
    .cfg_addr            (6'd0),
    .cfg_data            (20'd0),
    .cfg_rdata           (),
    .evt_detect          (),
    .evt_window_drop     (),
    .evt_slot_drop       (),
    .evt_deadline_drop   (),
    .evt_timing          (),
    .evt_stream          (),
    .evt_shift_late      (evt_shift_late),
    .seam_prev_out_valid (seam_prev_out_valid),
    .seam_prev_out_data  (seam_prev_out_data),
    .seam_prev_in_valid  (1'b0),
    .seam_prev_in_data   (26'd0),
    .seam_next_out_valid (seam_next_out_valid),
    .seam_next_out_data  (seam_next_out_data),
    .seam_next_in_valid  (1'b0),
    .seam_next_in_data   (26'd0),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            ()
  );

  // Clock
  initial begin
    if (!$value$plusargs("tau=%d", tau))
      tau = -23;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Pixels
  // Beats are driven one cycle ahead, so a beat numbered n is on the port in
  // cycle FIRST_SOL + n and the sol beat of slot s at tau = 0 of that slot.
  always @(posedge clk) begin
    longint beat;
    beat = cycle + 1 - FIRST_SOL;
    px_valid <= 1'b0;
    px_sol <= 1'b0;
    px_sof <= 1'b0;
    if (beat >= 0 && beat < LINES * LINE) begin
      px_valid <= 1'b1;
      px_sol <= beat % LINE == 0;
      px_sof <= beat == 0;
      px_test <= 16'(beat * 37 + (beat / LINE) * 11);
      px_ref <= 16'(beat * 37 + (beat / LINE) * 11) ^ 16'h0101;
    end
  end

  // Shift for output line 2
  // Line m loads its shift at tau = -22 of slot m + 16, and a shift written at
  // tau = -23 at the latest is still used. The swath tag is 1 after the first sof.
  function automatic longint slot_start(int slot);
    return FIRST_SOL + longint'(slot) * LINE;
  endfunction

  always @(posedge clk) begin
    shift_valid <= 1'b0;
    if (cycle + 1 == slot_start(SHIFT_LINE + LATENCY_SLOTS) + tau) begin
      shift_valid <= 1'b1;
      shift_tag <= 2'd1;
      shift_line <= 2'(SHIFT_LINE);
      shift_x <= 10'd100;
      shift_y <= 10'd64;
    end
  end

  // Late shifts at line 2's load point
  int late_pulses = 0;
  always @(negedge clk) begin
    longint offset;
    offset = cycle - slot_start(SHIFT_LINE + LATENCY_SLOTS);
    if (rst_n && evt_shift_late && offset >= -40 && offset < 60)
      late_pulses++;
  end

  // Seam outputs hold while valid is low
  logic [25:0] prev_held;
  logic [25:0] next_held;
  logic        seam_checked = 1'b0;
  always @(posedge clk) begin
    if (seam_checked && !seam_prev_out_valid && seam_prev_out_data !== prev_held) begin
      $display("BENCH FAIL cycle %0d: seam_prev_out_data changed with valid low", cycle);
      failures++;
    end
    if (seam_checked && !seam_next_out_valid && seam_next_out_data !== next_held) begin
      $display("BENCH FAIL cycle %0d: seam_next_out_data changed with valid low", cycle);
      failures++;
    end
    prev_held <= seam_prev_out_data;
    next_held <= seam_next_out_data;
    seam_checked <= rst_n;
  end

  // Reset, run and verdict
  initial begin
    int expected;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == slot_start(SHIFT_LINE + LATENCY_SLOTS + 2));
    expected = tau <= -23 ? 0 : 1;
    $display("tau %0d: %0d late shift pulses at line %0d's load point, %0d expected", tau, late_pulses,
             SHIFT_LINE, expected);
    if (late_pulses != expected) begin
      $display("BENCH FAIL shift written at tau %0d", tau);
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 100000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end
endmodule
