// Self-checking testbench of dpc_top against the reference model
`timescale 1ns / 1ps

module dpc_top_tb;

  import dpc_pkg::*;
  import dpc_model_pkg::*;
  import dpc_tb_pkg::*;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] LINE_PERIOD = 12'h008;
  localparam logic [11:0] INIT_SHIFT = 12'h00C;
  localparam logic [11:0] LOOP_GAIN = 12'h010;
  localparam logic [11:0] SHIFT = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] COUNTERS = 12'h020;
  localparam logic [11:0] THRESHOLD = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D445043;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Counter indices, at COUNTERS + 4 * index
  localparam int LINES = 0;
  localparam int DETECTIONS = 1;
  localparam int WINDOW_DROPS = 2;
  localparam int SLOT_DROPS = 3;
  localparam int DEADLINE_DROPS = 4;
  localparam int TIMING_ERRORS = 5;
  localparam int STREAM_ERRORS = 6;
  localparam int SHIFT_LATE = 7;
  localparam int PATCH_RECORDS = 8;
  localparam int BARE_RECORDS = 9;
  localparam int COUNTER_COUNT = 10;

  // Minimum reset lengths in clk_core periods: three clk_cfg periods for the core reset and
  // one for the cfg reset. +core_reset_cycles=N holds the core reset for N clk_core periods.
  localparam int CORE_RESET_CYCLES = 6;
  localparam int CFG_RESET_CYCLES = 2;
  int core_reset_cycles = CORE_RESET_CYCLES;

  // Pipeline of the top beyond 16 line periods
  localparam int PIPELINE = 12;

  // Clocks
  real period_ns = 8.695;
  logic clk_core = 0;
  logic clk_cfg = 0;
  longint cycle = 0;

  // clk_cfg divides clk_core by 2 with rising edges in the same time step
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(high_ps * 1ps);
      clk_core = 0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Resets start high and fall after time zero, so that flops behind clock gates see the edge
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;

  // Device under test
  logic        px_test0_valid;
  logic        px_test0_sol;
  logic        px_test0_sof;
  logic [31:0] px_test0_data;
  logic        px_test1_valid;
  logic        px_test1_sol;
  logic        px_test1_sof;
  logic [31:0] px_test1_data;
  logic        px_ref0_valid;
  logic        px_ref0_sol;
  logic        px_ref0_sof;
  logic [31:0] px_ref0_data;
  logic        px_ref1_valid;
  logic        px_ref1_sol;
  logic        px_ref1_sof;
  logic [31:0] px_ref1_data;
  logic        diff_valid;
  logic        diff_sol;
  logic        diff_sof;
  logic [71:0] diff_data;
  logic        patch_valid;
  logic        patch_ready;
  logic        patch_last;
  logic [63:0] patch_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [19:0] scan_out;

  dpc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .px_test0_valid (px_test0_valid),
    .px_test0_sol   (px_test0_sol),
    .px_test0_sof   (px_test0_sof),
    .px_test0_data  (px_test0_data),
    .px_test1_valid (px_test1_valid),
    .px_test1_sol   (px_test1_sol),
    .px_test1_sof   (px_test1_sof),
    .px_test1_data  (px_test1_data),
    .px_ref0_valid  (px_ref0_valid),
    .px_ref0_sol    (px_ref0_sol),
    .px_ref0_sof    (px_ref0_sof),
    .px_ref0_data   (px_ref0_data),
    .px_ref1_valid  (px_ref1_valid),
    .px_ref1_sol    (px_ref1_sol),
    .px_ref1_sof    (px_ref1_sof),
    .px_ref1_data   (px_ref1_data),
    .diff_valid     (diff_valid),
    .diff_sol       (diff_sol),
    .diff_sof       (diff_sof),
    .diff_data      (diff_data),
    .patch_valid    (patch_valid),
    .patch_ready    (patch_ready),
    .patch_last     (patch_last),
    .patch_data     (patch_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Stimulus and capture
  dpc_tb_pixel_source u_pixels (
    .clk         (clk_core),
    .cycle       (cycle),
    .test0_valid (px_test0_valid),
    .test0_sol   (px_test0_sol),
    .test0_sof   (px_test0_sof),
    .test0_data  (px_test0_data),
    .test1_valid (px_test1_valid),
    .test1_sol   (px_test1_sol),
    .test1_sof   (px_test1_sof),
    .test1_data  (px_test1_data),
    .ref0_valid  (px_ref0_valid),
    .ref0_sol    (px_ref0_sol),
    .ref0_sof    (px_ref0_sof),
    .ref0_data   (px_ref0_data),
    .ref1_valid  (px_ref1_valid),
    .ref1_sol    (px_ref1_sol),
    .ref1_sof    (px_ref1_sof),
    .ref1_data   (px_ref1_data)
  );

  dpc_tb_diff_monitor u_diff (
    .clk        (clk_core),
    .cycle      (cycle),
    .diff_valid (diff_valid),
    .diff_sol   (diff_sol),
    .diff_sof   (diff_sof),
    .diff_data  (diff_data)
  );

  // A core reset ends a patch record from the pin's fall until the core has entered it
  logic patch_reset_n;

  dpc_tb_patch_sink u_patch (
    .clk         (clk_core),
    .rst_core_n  (patch_reset_n),
    .cycle       (cycle),
    .patch_valid (patch_valid),
    .patch_last  (patch_last),
    .patch_data  (patch_data),
    .patch_ready (patch_ready)
  );

  dpc_tb_axi_master u_axi (
    .clk        (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .rst_core_n (rst_core_n),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  // What the block holds, as the bench last wrote it
  dpc_settings cfg = new();
  int line_period = 128;
  bit count_enable = 0;
  int tag = 0;

  // Lines expected on diff_, in order, and the swaths of the current segment
  dpc_swath expected_swath [$];
  int expected_row [$];
  longint expected_at [$];
  longint expected_from [$];
  dpc_swath segment [$];

  // First edge at which the line timer is idle again after the last swath
  longint timer_idle = 0;

  // Other lanes staging while a patch record went out, at most, in the last records check
  int staging_overlap = 0;

  // Longest patch record with patch_ready held high
  longint longest_record = 0;

  // Counter values expected since the last clear
  longint counter_expected [COUNTER_COUNT];
  bit counter_unknown [COUNTER_COUNT];

  // STATUS as the bench expects it
  dpc_status status_expected = new();

  string test_name;
  int seed;
  longint watchdog_cycles = 400000;

  // The model and the long checks run in one service process each, so the
  // simulator keeps a single copy of them instead of one at every call.
  int service_call = 0;
  dpc_swath service_swath;
  dpc_settings service_settings;
  string service_check;
  bit service_strict;
  bit service_free;
  longint service_cut;
  int service_rows;
  int service_dx;
  int service_dy;
  int service_noise;

  localparam int RUN_MODEL = 1;
  localparam int CHECK_DIFF = 2;
  localparam int CHECK_RECORDS = 3;
  localparam int CHECK_EDGE_CODE = 4;
  localparam int MAKE_SCENE = 5;
  localparam int MAKE_RANDOM = 6;
  localparam int CHANGED_PIXELS = 7;
  localparam int CHECK_REMAINDERS = 8;
  int service_line;
  int service_changed;

  initial forever begin
    wait (service_call != 0);
    case (service_call)
      RUN_MODEL:       run_swath(service_swath, service_settings);
      CHECK_DIFF:      check_diff(service_check, service_cut);
      CHECK_RECORDS:   check_records(service_check, service_strict, service_cut, service_free);
      CHECK_EDGE_CODE: check_edge_code(service_check);
      MAKE_SCENE:      service_swath = make_swath(service_rows, service_dx, service_dy, service_noise, 60);
      CHANGED_PIXELS:  service_changed = changed_pixels(service_swath, service_line, service_dx, service_dy, service_settings);
      CHECK_REMAINDERS: check_remainders(service_check);
      default:         service_swath = make_random_swath(service_rows);
    endcase
    service_call = 0;
  end

  task automatic call_service(int what);
    service_call = what;
    wait (service_call == 0);
  endtask

  task automatic model(dpc_swath s, dpc_settings settings);
    service_swath = s;
    service_settings = settings;
    call_service(RUN_MODEL);
  endtask

  task automatic scene(output dpc_swath s, input int rows, input int dx, input int dy, input int noise = 2);
    service_rows = rows;
    service_dx = dx;
    service_dy = dy;
    service_noise = noise;
    call_service(MAKE_SCENE);
    s = service_swath;
  endtask

  task automatic random_scene(output dpc_swath s, input int rows);
    service_rows = rows;
    call_service(MAKE_RANDOM);
    s = service_swath;
  endtask

  task automatic compare_diff(string check, longint cut = -1);
    service_check = check;
    service_cut = cut;
    call_service(CHECK_DIFF);
  endtask

  task automatic compare_records(string check, bit strict, longint cut = -1, bit free = 0);
    service_check = check;
    service_strict = strict;
    service_cut = cut;
    service_free = free;
    call_service(CHECK_RECORDS);
  endtask

  // Waiting
  task automatic wait_edge(longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Register access
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] want = OKAY, input string check = "register access");
    logic [1:0] resp;
    bit done;
    u_axi.write(addr, data, strb, resp, done);
    if (!done)
      fail(check, $sformatf("write to 0x%03h ended without a response", addr));
    else if (resp !== want)
      fail(check, $sformatf("write to 0x%03h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY,
                          input string check = "register access");
    logic [1:0] resp;
    bit done;
    u_axi.read(addr, data, resp, done);
    if (!done)
      fail(check, $sformatf("read of 0x%03h ended without a response", addr));
    else if (resp !== want)
      fail(check, $sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_reg(input string check, input logic [11:0] addr, input logic [31:0] value,
                            input logic [1:0] want = OKAY);
    logic [31:0] data;
    read_reg(addr, data, want, check);
    if (data !== value)
      fail(check, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  function automatic logic [31:0] shift_word(int x, int y);
    return {6'b0, 10'(y), 6'b0, 10'(x)};
  endfunction

  // Settings the pixel path will use from now on
  task automatic apply_settings(dpc_settings next);
    for (int k = 0; k < 32; k++)
      if (next.threshold[k] != cfg.threshold[k])
        write_reg(THRESHOLD + 12'(4 * k), 32'(next.threshold[k]));
    if (next.init_x != cfg.init_x || next.init_y != cfg.init_y)
      write_reg(INIT_SHIFT, shift_word(next.init_x, next.init_y));
    if (next.gain_x != cfg.gain_x || next.gain_y != cfg.gain_y)
      write_reg(LOOP_GAIN, {16'b0, 8'(next.gain_y), 8'(next.gain_x)});
    cfg = next.copy();
  endtask

  task automatic set_line_period(int period);
    write_reg(LINE_PERIOD, 32'(period));
    line_period = period < 128 ? 128 : period;
  endtask

  task automatic set_count_enable(bit enable);
    write_reg(CTRL, {31'b0, enable});
    count_enable = enable;
  endtask

  task automatic clear_counters();
    for (int k = 0; k < COUNTER_COUNT; k++) begin
      write_reg(COUNTERS + 12'(4 * k), 32'h0);
      counter_expected[k] = 0;
      counter_unknown[k] = 0;
    end
  endtask

  // Bench view of the block after a core reset
  function automatic void forget_core_state();
    cfg = new();
    line_period = 128;
    count_enable = 0;
    tag = 0;
    foreach (counter_expected[k]) begin
      counter_expected[k] = 0;
      counter_unknown[k] = 0;
    end
    status_expected.reset();
  endfunction

  // First clk_core edge that sees the reset, and first clk_cfg edge after it ends
  longint reset_edge = 0;
  longint release_cfg_edge = 0;

  // The AXI readies can still be high at this many clk_cfg edges after the core reset pin
  // falls. The core enters its reset just after the last of them, as the readies drop.
  localparam int READY_DROP_EDGES = 2;

  // Clk_cfg edge after the pin's release at which the readies rise, after a cfg reset alone
  // and after a core reset
  localparam int READY_RISE_CFG = 4;
  localparam int READY_RISE_CORE = 6;

  // First clk_core edge at which the core is in reset, for a pin first seen at edge seen
  longint core_reset_edge = 0;

  function automatic longint core_reset_from(longint seen);
    return READY_DROP_EDGES == 0 ? seen : 2 * ((seen + 1) / 2 + READY_DROP_EDGES - 1) + 1;
  endfunction

  assign patch_reset_n = rst_core_n && !(cycle >= reset_edge && cycle <= core_reset_edge);

  // Last clk_cfg edge at which the readies can be high after the last reset pin fell. A cfg
  // reset drops them at once.
  bit core_reset_alone = 0;

  function automatic longint ready_drop_edge();
    return READY_DROP_EDGES == 0 || !core_reset_alone ? (reset_edge - 1) / 2 : (reset_edge + 1) / 2 + READY_DROP_EDGES - 1;
  endfunction

  // A transfer taken after that edge waited for the readies to rise again after the reset
  function automatic bit taken_after_reset(longint taken);
    return taken > ready_drop_edge();
  endfunction

  // The pins fall at the same clk_core falling edge, and each is held for its minimum length
  task automatic reset_pulse(bit core, bit cfg_side);
    int held = 0;
    @(negedge clk_core);
    if (core)
      rst_core_n = 0;
    if (cfg_side)
      rst_cfg_n = 0;
    reset_edge = cycle;
    core_reset_edge = core_reset_from(cycle);
    core_reset_alone = core && !cfg_side;
    while (!rst_core_n || !rst_cfg_n) begin
      @(negedge clk_core);
      held++;
      if (held >= CFG_RESET_CYCLES)
        rst_cfg_n = 1;
      if (held >= core_reset_cycles)
        rst_core_n = 1;
    end
    release_cfg_edge = u_axi.edges;
    if (core)
      forget_core_state();
  endtask

  task automatic power_up();
    @(negedge clk_core);
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;
    forget_core_state();
    wait_cycles(8);
    u_axi.ready_drop_edges = READY_DROP_EDGES;

    // outputs before the first reset are not judged
    u_diff.clear();
    u_patch.clear();
    u_patch.protocol_errors = 0;
    u_patch.first_error = "";
    u_axi.rule_errors = 0;
    u_axi.first_error = "";
  endtask

  // Lines of one swath, from edge start at period L of the timer that takes them
  task automatic start_swath(dpc_swath s, longint start, int period, dpc_settings settings = null);
    timer_idle = start + longint'(s.rows + 16) * period + 1;
    tag = (tag + 1) % 4;
    s.tag = tag;
    model(s, settings == null ? cfg : settings);
    for (int r = 0; r < s.rows; r++) begin
      u_pixels.queue_line(s, r, r == 0, start + longint'(r) * period);
      expected_swath.push_back(s);
      expected_row.push_back(r);
      expected_at.push_back(start + longint'(r + 16) * period + PIPELINE);
      expected_from.push_back(start + longint'(r) * period);
    end
    segment.push_back(s);
    counter_expected[LINES] += count_enable ? s.rows : 0;
  endtask

  function automatic longint line_out(dpc_swath s, int row);
    foreach (expected_swath[k])
      if (expected_swath[k] == s && expected_row[k] == row)
        return expected_at[k];
    return -1;
  endfunction

  function automatic longint last_expected_edge();
    return expected_at.size() != 0 ? expected_at[$] + LINE_BEATS : cycle;
  endfunction

  // Difference stream against the model, beat by beat and to the cycle; nothing expected from cut on
  function automatic void check_diff(string check, longint cut = -1);
    int k = 0;
    string where;
    for (int e = 0; e < expected_at.size(); e++) begin
      dpc_swath s = expected_swath[e];
      int row = expected_row[e];
      for (int b = 0; b < LINE_BEATS; b++) begin
        longint want_edge = expected_at[e] + b;
        logic [73:0] want;
        logic [73:0] seen;
        if (cut >= 0 && want_edge >= cut)
          break;
        where = $sformatf("swath tag %0d line %0d beat %0d (shift %0d,%0d)", s.tag, row, b, s.shift_x[row], s.shift_y[row]);
        if (k >= u_diff.beat_cycle.size()) begin
          fail({check, " latency"}, $sformatf("no beat for %s, due at edge %0d", where, want_edge));
          return;
        end
        if (u_diff.beat_cycle[k] != want_edge) begin
          fail({check, " latency"}, $sformatf("%s left %0d cycles after its input, expected %0d",
               where, u_diff.beat_cycle[k] - (expected_from[e] + b), want_edge - (expected_from[e] + b)));
          return;
        end
        want = {b == 0 && row == 0, b == 0, s.diff_beat(row, b)};
        seen = u_diff.beat_value[k];
        if (seen[73:72] !== want[73:72]) begin
          fail({check, " framing"}, $sformatf("%s sof,sol %b, expected %b", where, seen[73:72], want[73:72]));
          return;
        end
        if (seen[71:0] !== want[71:0]) begin
          for (int lane = 0; lane < 4; lane++)
            for (int p = 0; p < 2; p++)
              if (seen[18 * lane + 9 * p +: 9] !== want[18 * lane + 9 * p +: 9]) begin
                fail({check, " differences"}, $sformatf("%s lane %0d column %0d: {flag,diff} 0x%03h, model 0x%03h",
                     where, lane, 2 * b + p, seen[18 * lane + 9 * p +: 9], want[18 * lane + 9 * p +: 9]));
                return;
              end
        end
        k++;
      end
    end
    if (k < u_diff.beat_cycle.size()) begin
      fail({check, " latency"}, $sformatf("%0d unexpected beats, the first at edge %0d", u_diff.beat_cycle.size() - k, u_diff.beat_cycle[k]));
      return;
    end
    if (u_diff.stray_marks != 0) begin
      fail({check, " framing"}, $sformatf("sol or sof without valid at edge %0d", u_diff.first_stray));
      return;
    end
    pass({check, " latency"});
    pass({check, " differences"});
  endfunction

  // Windows whose reference rows are overwritten before they can be read, by lane, tag, line and column
  int miss_lane [$];
  int miss_tag [$];
  int miss_line [$];
  int miss_column [$];

  function automatic void expect_miss(dpc_swath s, int lane, int t, int x);
    miss_lane.push_back(lane);
    miss_tag.push_back(s.tag);
    miss_line.push_back(t);
    miss_column.push_back(x);
  endfunction

  function automatic bit must_miss(dpc_window w);
    foreach (miss_lane[k])
      if (miss_lane[k] == w.lane && miss_tag[k] == w.tag && miss_line[k] == w.t && miss_column[k] == w.x)
        return 1;
    return 0;
  endfunction

  // Patch records against the model's windows; nothing is expected to finish from cut on
  // In free mode the windows come from the records themselves, for loads where a full
  // descriptor queue may drop detections that the model would have opened windows for.
  function automatic void check_records(string check, bit strict, longint cut = -1, bit free = 0);
    dpc_window windows [$];
    longint detected_at [$];
    int record_of [$];
    int drops [4];
    int window_drops = 0;
    int start_beat [$];
    longint first_edge [$];
    longint last_edge [$];
    longint release_edge [$];
    bit held_high [$];
    int window_of [$];
    longint holder_from [$];
    longint holder_to [$];
    int beat = 0;
    int patches = 0;
    int bares = 0;
    int slot_bares = 0;
    int deadline_bares = 0;

    foreach (segment[k]) begin
      dpc_window found [$];
      find_windows(segment[k], found, drops);
      if (free)
        continue;
      foreach (found[w]) begin
        windows.push_back(found[w]);
        detected_at.push_back(line_out(segment[k], found[w].t) + found[w].x / 2);
        record_of.push_back(-1);
      end
      foreach (drops[lane])
        window_drops += drops[lane];
    end

    // split the captured beats into records
    while (beat < u_patch.beat_data.size()) begin
      int length = 0;
      bit patch = u_patch.beat_data[beat][31];
      while (beat + length < u_patch.beat_data.size()) begin
        length++;
        if (u_patch.beat_last[beat + length - 1] || length == 65)
          break;
      end
      if (!u_patch.beat_last[beat + length - 1]) begin
        if (cut >= 0 && beat + length == u_patch.beat_data.size())
          break;
        fail({check, " record length"}, $sformatf("record at edge %0d has no last beat where expected", u_patch.beat_cycle[beat]));
        return;
      end
      if (patch ? length != 65 : length != 1) begin
        fail({check, " record length"}, $sformatf("%s record at edge %0d is %0d beats long",
             patch ? "patch" : "bare", u_patch.beat_cycle[beat], length));
        return;
      end
      start_beat.push_back(beat);
      first_edge.push_back(u_patch.beat_cycle[beat]);
      last_edge.push_back(u_patch.beat_cycle[beat + length - 1]);
      release_edge.push_back(u_patch.beat_cycle[beat + (patch ? 56 : 0)]);
      held_high.push_back(u_patch.beat_stalls[beat] == u_patch.beat_stalls[beat + length - 1]);
      beat += length;
    end

    // match each record to its window by lane, tag, line and column
    foreach (start_beat[r]) begin
      logic [63:0] descriptor = u_patch.beat_data[start_beat[r]];
      int match = -1;
      foreach (windows[w])
        if (windows[w].descriptor(1, 0) [30:8] == descriptor[30:8]) begin
          match = w;
          break;
        end
      if (match >= 0 && record_of[match] >= 0) begin
        fail({check, " descriptors"}, $sformatf("second record for descriptor 0x%016h at edge %0d", descriptor, first_edge[r]));
        return;
      end
      if (free && match < 0)
        match = window_from_record(descriptor, windows, detected_at, record_of);
      if (match < 0) begin
        fail({check, " descriptors"}, $sformatf("record at edge %0d, descriptor 0x%016h, belongs to no window of the model",
             first_edge[r], descriptor));
        return;
      end
      record_of[match] = r;
      window_of.push_back(match);
      if (descriptor[31] || descriptor[7:5] == 2) begin
        holder_from.push_back(detected_at[match]);
        holder_to.push_back(descriptor[31] ? release_edge[r] : last_edge[r]);
      end
    end

    foreach (start_beat[r]) begin
      logic [63:0] descriptor = u_patch.beat_data[start_beat[r]];
      dpc_window w = windows[window_of[r]];
      string where = $sformatf("lane %0d line %0d column %0d (tag %0d)", w.lane, w.t, w.x, w.tag);
      if (descriptor[31]) begin
        patches++;
        if (must_miss(w)) begin
          fail({check, " deadline"}, $sformatf("%s: patch 0x%016h for a window with a row overwritten before it could be read, expected reason 2",
               where, descriptor));
          return;
        end
        if (descriptor !== w.descriptor(1, 0)) begin
          fail({check, " descriptors"}, $sformatf("%s: descriptor 0x%016h, model 0x%016h", where, descriptor, w.descriptor(1, 0)));
          return;
        end
        for (int m = 0; m < 64; m++)
          if (u_patch.beat_data[start_beat[r] + 1 + m] !== w.words[m]) begin
            fail({check, " patch contents"}, $sformatf("%s: %s word %0d is 0x%016h, model 0x%016h", where,
                 m < 32 ? "test" : "reference", m % 32, u_patch.beat_data[start_beat[r] + 1 + m], w.words[m]));
            return;
          end
        if (held_high[r] && last_edge[r] - first_edge[r] + 1 > longest_record)
          longest_record = last_edge[r] - first_edge[r] + 1;
        if (held_high[r] && last_edge[r] - first_edge[r] + 1 != 65) begin
          fail({check, " 65-cycle records"}, $sformatf("%s: record took %0d cycles with patch_ready high", where,
               last_edge[r] - first_edge[r] + 1));
          return;
        end
      end else begin
        int reason = descriptor[7:5];
        longint at = detected_at[window_of[r]];
        bares++;
        if ((reason != 1 && reason != 2) || descriptor !== w.descriptor(0, reason)) begin
          fail({check, " descriptors"}, $sformatf("%s: bare descriptor 0x%016h, model 0x%016h with reason 1 or 2",
               where, descriptor, w.descriptor(0, 1)));
          return;
        end
        if (must_miss(w)) begin
          if (reason != 2) begin
            fail({check, " deadline"}, $sformatf("%s: bare descriptor 0x%016h with reason %0d, expected 2", where, descriptor, reason));
            return;
          end
          deadline_bares++;
          continue;
        end
        if (strict) begin
          fail({check, " no window lost"}, $sformatf("%s got a bare descriptor (reason %0d) under a load that leaves room for every patch",
               where, reason));
          return;
        end
        if (reason == 1) begin
          int busy = 0;
          slot_bares++;
          foreach (holder_from[h])
            if (holder_from[h] <= at + 200 && holder_to[h] >= at - 20)
              busy++;
          if (busy < STAGING_SLOTS) begin
            fail({check, " bare descriptors"}, $sformatf("%s was refused a slot while at most %0d were busy", where, busy));
            return;
          end
        end else begin
          bit busy = 0;
          deadline_bares++;
          // another window near it, or one whose record was still waiting to go out
          foreach (windows[v]) begin
            if (v == window_of[r])
              continue;
            if (detected_at[v] >= at - 16 * line_period && detected_at[v] <= at + 16 * line_period)
              busy = 1;
            if (detected_at[v] < at && record_of[v] >= 0 && first_edge[record_of[v]] > at)
              busy = 1;
          end
          if (!busy) begin
            fail({check, " bare descriptors"}, $sformatf("%s missed its deadline with no other patch traffic", where));
            return;
          end
        end
      end
    end

    // most other lanes with a window staging while one patch record went out
    staging_overlap = 0;
    foreach (window_of[r])
      if (u_patch.beat_data[start_beat[r]][31]) begin
        bit [3:0] lanes = 0;
        foreach (window_of[q])
          if (windows[window_of[q]].lane != windows[window_of[r]].lane &&
              detected_at[window_of[q]] <= last_edge[r] && first_edge[q] >= first_edge[r])
            lanes[windows[window_of[q]].lane] = 1;
        if ($countones(lanes) > staging_overlap)
          staging_overlap = $countones(lanes);
      end

    // a lane sends its windows in opening order, bare or not
    for (int lane = 0; lane < 4; lane++) begin
      longint previous = -1;
      int previous_window = 0;
      foreach (window_of[r])
        if (windows[window_of[r]].lane == lane) begin
          longint key = raster_key(windows[window_of[r]]);
          if (key < previous) begin
            fail({check, " record order"}, $sformatf("lane %0d sent line %0d column %0d after line %0d column %0d",
                 lane, windows[window_of[r]].t, windows[window_of[r]].x, windows[previous_window].t, windows[previous_window].x));
            return;
          end
          previous = key;
          previous_window = window_of[r];
        end
    end

    foreach (windows[w])
      if (!free && record_of[w] < 0 && !(cut >= 0 && detected_at[w] + 2000 >= cut)) begin
        fail({check, " no window lost"}, $sformatf("window of lane %0d line %0d column %0d (tag %0d) never came out",
             windows[w].lane, windows[w].t, windows[w].x, windows[w].tag));
        return;
      end

    if (free)
      counter_unknown[WINDOW_DROPS] = 1;
    if (count_enable) begin
      counter_expected[WINDOW_DROPS] += window_drops;
      counter_expected[SLOT_DROPS] += slot_bares;
      counter_expected[DEADLINE_DROPS] += deadline_bares;
      counter_expected[PATCH_RECORDS] += patches;
      counter_expected[BARE_RECORDS] += bares;
      counter_expected[DETECTIONS] += detection_events();
    end
    if (free)
      pass($sformatf("%s records (%0d patches, %0d bare for no slot, %0d bare for a deadline)", check, patches, slot_bares, deadline_bares));
    else
      pass($sformatf("%s records (%0d patches, %0d bare for no slot, %0d bare for a deadline, %0d detections dropped)",
           check, patches, slot_bares, deadline_bares, window_drops));
  endfunction

  function automatic longint raster_key(dpc_window w);
    foreach (segment[k])
      if (segment[k].tag == w.tag)
        return longint'(k) * 1048576 + w.t * 256 + w.x;
    return -1;
  endfunction

  // Window that a record names, if its line and column hold the detection that opens it
  function automatic int window_from_record(logic [63:0] descriptor, ref dpc_window windows [$],
                                            ref longint detected_at [$], ref int record_of [$]);
    int lane = descriptor[30:29];
    int t = descriptor[26:16];
    int x = descriptor[15:8];
    foreach (segment[k])
      if (segment[k].tag == descriptor[28:27] && t < segment[k].rows) begin
        dpc_swath s = segment[k];
        int column = LANE_PIXELS * lane + x;
        if (!is_detection(s.diff_pixel(t, column)) || (x % 2 == 1 && is_detection(s.diff_pixel(t, column - 1))))
          return -1;
        windows.push_back(open_window(s, lane, t, x));
        detected_at.push_back(line_out(s, t) + x / 2);
        record_of.push_back(-1);
        return windows.size() - 1;
      end
    return -1;
  endfunction

  // Detection events of the segment: beats with a detection, per lane
  function automatic longint detection_events();
    longint events = 0;
    foreach (segment[k])
      for (int t = 0; t < segment[k].rows; t++)
        for (int lane = 0; lane < 4; lane++)
          for (int b = 0; b < LINE_BEATS; b++)
            if (is_detection(segment[k].diff_pixel(t, LANE_PIXELS * lane + 2 * b)) ||
                is_detection(segment[k].diff_pixel(t, LANE_PIXELS * lane + 2 * b + 1)))
              events++;
    return events;
  endfunction

  task automatic check_counters(string check);
    logic [31:0] value;
    for (int k = 0; k < COUNTER_COUNT; k++) begin
      read_reg(COUNTERS + 12'(4 * k), value, OKAY, check);
      if (counter_unknown[k])
        $display("note: %s leaves counter 0x%03h (%0d) unchecked", check, COUNTERS + 12'(4 * k), value);
      else if (value !== 32'(counter_expected[k])) begin
        fail(check, $sformatf("counter 0x%03h reads %0d, expected %0d", COUNTERS + 12'(4 * k), value, counter_expected[k]));
        return;
      end
    end
    pass(check);
  endtask

  task automatic wait_patch_quiet(int quiet = 1500);
    longint limit = cycle + 400000;
    while (cycle - u_patch.last_activity < quiet || patch_valid === 1'b1) begin
      @(posedge clk_core);
      if (cycle > limit) begin
        fail("patch stream", "records still coming after 400000 cycles");
        return;
      end
    end
  endtask

  function automatic void clear_segment();
    miss_lane.delete();
    miss_tag.delete();
    miss_line.delete();
    miss_column.delete();
    expected_swath.delete();
    expected_row.delete();
    expected_at.delete();
    expected_from.delete();
    segment.delete();
    u_diff.clear();
    u_patch.clear();
  endfunction


  // Settings with one threshold in every bin
  function automatic dpc_settings flat_settings(int threshold, int init_x, int init_y, int gain_x, int gain_y);
    dpc_settings s = new();
    foreach (s.threshold[k])
      s.threshold[k] = threshold;
    s.init_x = init_x;
    s.init_y = init_y;
    s.gain_x = gain_x;
    s.gain_y = gain_y;
    return s;
  endfunction

  function automatic void add_random_defects(dpc_swath s, int count);
    repeat (count)
      add_defect(s, $urandom_range(10, s.rows - 10), $urandom_range(16, SWATH_COLUMNS - 20),
                 $urandom_range(1, 3), $urandom_range(1, 2), 90);
  endfunction

  // Wait for the last line and the last record of the segment
  task automatic drain_segment();
    wait_edge(last_expected_edge() + 64 > timer_idle ? last_expected_edge() + 64 : timer_idle);
    wait_patch_quiet();
  endtask

  task automatic check_segment(string check, bit strict);
    compare_diff(check);
    compare_records(check, strict);
  endtask

  task automatic expect_shift_register(string check, dpc_swath s);
    expect_reg(check, SHIFT, shift_word(s.last_x, s.last_y));
  endtask

  // Sustained back-to-back lines over several swaths, with detections
  task automatic test_workload();
    int dx = $urandom_range(0, 384) - 192;
    int dy = $urandom_range(0, 384) - 192;
    dpc_settings next = flat_settings(40, dx + $urandom_range(0, 64) - 32, dy + $urandom_range(0, 64) - 32, 8, 8);
    longint start;
    longint first_beat;
    longint last_beat;
    longint beats;
    real rate;
    dpc_swath last;

    apply_settings(next);
    set_count_enable(1);
    u_patch.ready_mode = seed % 2 == 0 ? 3 : 0;
    start = cycle + 40;
    for (int k = 0; k < 3; k++) begin
      dpc_swath s;
      scene(s, 48, dx, dy);
      add_random_defects(s, 8);
      start_swath(s, start + longint'(k) * 48 * 128, 128);
      last = s;
    end
    drain_segment();

    // difference pixels per microsecond from the first to the last beat
    beats = u_diff.beat_cycle.size();
    first_beat = u_diff.beat_cycle[0];
    last_beat = u_diff.beat_cycle[$];
    rate = 8.0 * real'(beats) / (real'(last_beat - first_beat + 1) * period_ns / 1000.0);
    $display("FIGURE diff_mpixel_s %0.2f", rate);
    if (beats != 3 * 48 * 128 || last_beat - first_beat + 1 != beats)
      fail("workload sustained rate", $sformatf("%0d beats over %0d cycles", beats, last_beat - first_beat + 1));
    else
      pass("workload sustained rate");

    check_segment("workload", seed % 2 != 0);
    clear_segment();
    if (longest_record == 0)
      fail("workload", "no patch record went out with patch_ready held high");
    $display("FIGURE patch_pair_beats %0d", longest_record);
    expect_shift_register("workload last shift", last);
    check_counters("workload counters");
  endtask

  // Latency to the cycle at two line periods, through drains, gaps and back-to-back swaths
  task automatic test_latency();
    int dx = 30;
    int dy = -20;
    dpc_settings next = flat_settings(40, dx, dy, 4, 4);
    dpc_swath s;
    dpc_swath junk;
    longint start;

    apply_settings(next);
    set_count_enable(1);

    // L = 128: a swath alone, then three with no gap and a sof in a drain
    start = cycle + 20;
    scene(s, 20, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start, 128);

    // a sol inside a line, a reference valid gap, and a sol with the timer idle
    u_pixels.queue_extra(start + 5 * 128 + 40, 1 + 4 + 32);
    u_pixels.queue_extra(start + 7 * 128 + 60, 128);
    u_pixels.queue_extra(start + 36 * 128 + 1000, 1 + 4 + 32 + 64);
    counter_expected[TIMING_ERRORS] += 8;
    counter_expected[STREAM_ERRORS] += 2;
    start += (20 + 16) * 128 + 3000;
    scene(s, 18, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start, 128);
    start += 18 * 128;
    scene(s, 20, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start, 128);
    start += (20 + 5) * 128;
    scene(s, 17, dx, dy);
    start_swath(s, start, 128);
    drain_segment();
    check_segment("latency L=128 gap and back-to-back", 1);
    clear_segment();

    // L = 333, a period write while the timer runs, and a sof off the timer in the drain
    set_line_period(333);
    start = cycle + 20;
    scene(s, 18, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start, 333);
    scene(s, 16, dx, dy);
    start_swath(s, start + 18 * 333, 333);
    random_scene(junk, 1);
    u_pixels.queue_line(junk, 0, 1, start + (18 + 16 + 3) * 333 + 17);
    counter_expected[TIMING_ERRORS] += 4;
    wait_edge(start + 5 * 333);
    set_line_period(200);
    drain_segment();
    check_segment("latency L=333 drain and rejected sof", 1);
    clear_segment();

    // the new period applies from the next timer start, and a sof in the 17th slot keeps it
    start = cycle + 20;
    scene(s, 17, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start, 200);
    wait_edge(start + 2 * 200);
    set_line_period(150);
    scene(s, 18, dx, dy);
    add_random_defects(s, 2);
    start_swath(s, start + (17 + 16) * 200, 200);
    drain_segment();
    check_segment("latency L=200 after a period write in a swath, sof in the 17th slot", 1);
    clear_segment();
    check_counters("latency counters and rejected sof");
  endtask

  // Shift sequence of a swath must move for the n to n+2 check to mean anything
  function automatic void expect_moving_shifts(string check, dpc_swath s);
    int moves = 0;
    for (int t = 3; t < s.rows; t++)
      if (s.shift_x[t] != s.shift_x[t - 1] || s.shift_y[t] != s.shift_y[t - 1])
        moves++;
    if (moves < s.rows / 3)
      fail(check, $sformatf("stimulus moved the shift on only %0d of %0d lines", moves, s.rows));
  endfunction

  // Line n's statistics set line n+2's shift, at full rate and the largest shifts
  task automatic test_estimator();
    dpc_settings high = flat_settings(48, 500, 470, 12, 12);
    dpc_settings low = flat_settings(48, -500, -490, 12, 12);
    dpc_settings wild = flat_settings(255, 0, 0, 255, 255);
    dpc_swath first;
    dpc_swath second;
    dpc_swath third;
    longint start;

    apply_settings(high);
    set_count_enable(1);
    start = cycle + 20;
    scene(first, 40, 505, 500);
    start_swath(first, start, 128);
    scene(second, 40, -508, -498);
    start_swath(second, start + 40 * 128, 128, low);
    expect_moving_shifts("estimator stimulus near +8", first);
    expect_moving_shifts("estimator stimulus near -8", second);

    // INIT_SHIFT of the second swath, after the first one's line 0 sums and before its own line 0
    wait_edge(start + 25 * 128);
    apply_settings(low);
    drain_segment();
    check_segment("estimator n to n+2 at +7.9 then -7.9 back to back", 1);
    clear_segment();
    expect_shift_register("estimator last shift", second);

    // random images drive the quotient and the shift into saturation
    apply_settings(wild);
    start = cycle + 20;
    random_scene(third, 24);
    start_swath(third, start, 128);
    drain_segment();
    check_segment("estimator saturation on random images", 0);
    clear_segment();
    expect_shift_register("estimator saturated shift", third);

    // Above L = 196 the next line's shift arrives before this line loads its own, so both
    // table entries are live at once and the jumping shifts flip most of their bits.
    set_line_period(256);
    start = cycle + 20;
    random_scene(third, 24);
    start_swath(third, start, 256);
    expect_moving_shifts("estimator stimulus at L=256", third);
    drain_segment();
    check_segment("estimator saturation at L=256, two table entries pending", 0);
    clear_segment();
    expect_shift_register("estimator saturated shift at L=256", third);
    set_line_period(128);
    check_counters("estimator counters (no late shift)");
  endtask

  // Bench copy of the inspection rule, for the edge code check
  function automatic bit inspected(dpc_swath s, int t, int column);
    int i = s.shift_y[t] >>> 6;
    int j = s.shift_x[t] >>> 6;
    int lane = column / LANE_PIXELS;
    int x = column % LANE_PIXELS;
    if (t + i - 1 < 0 || t + i + 2 > s.rows - 1)
      return 0;
    if (lane == 0 && x + j - HALF_TAPS < 0)
      return 0;
    if (lane == 3 && x + j + HALF_TAPS + 1 > LANE_PIXELS - 1)
      return 0;
    return 1;
  endfunction

  // The not-inspected code only where the rule puts it, read from the captured stream
  function automatic void check_edge_code(string check);
    int k = 0;
    int codes = 0;
    for (int e = 0; e < expected_at.size(); e++) begin
      dpc_swath s = expected_swath[e];
      int t = expected_row[e];
      for (int b = 0; b < LINE_BEATS; b++) begin
        logic [71:0] beat;
        if (k >= u_diff.beat_value.size())
          return;
        beat = u_diff.beat_value[k][71:0];
        k++;
        for (int lane = 0; lane < 4; lane++)
          for (int p = 0; p < 2; p++) begin
            int column = LANE_PIXELS * lane + 2 * b + p;
            bit code = beat[18 * lane + 9 * p +: 9] == 9'h100;
            codes += code;
            if (code == inspected(s, t, column)) begin
              fail(check, $sformatf("line %0d column %0d at shift %0d,%0d %s the not-inspected code",
                   t, column, s.shift_x[t], s.shift_y[t], code ? "carries" : "lacks"));
              return;
            end
          end
      end
    end
    pass($sformatf("%s (%0d coded pixels)", check, codes));
  endfunction

  // Two-pixel defects straddling each inner seam
  function automatic void add_seam_defects(dpc_swath s);
    for (int seam = 1; seam < 4; seam++)
      add_defect(s, 8 + 4 * seam, LANE_PIXELS * seam - 1, 2, 1, 90);
  endfunction

  function automatic void expect_seam_detections(string check, dpc_swath s);
    for (int seam = 1; seam < 4; seam++)
      for (int c = LANE_PIXELS * seam - 1; c <= LANE_PIXELS * seam; c++)
        if (!is_detection(s.diff_pixel(8 + 4 * seam, c))) begin
          fail(check, $sformatf("defect at line %0d column %0d on seam %0d not detected at shift %0d,%0d",
               8 + 4 * seam, c, seam, s.shift_x[8 + 4 * seam], s.shift_y[8 + 4 * seam]));
          return;
        end
    pass(check);
  endfunction

  task automatic run_edge_swath(string check, int sx, int sy, bit seams);
    dpc_settings next = flat_settings(40, sx, sy, 0, 0);
    dpc_swath s;
    scene(s, 32, sx, sy);
    if (seams)
      add_seam_defects(s);
    apply_settings(next);
    start_swath(s, cycle + 20, 128);
    drain_segment();
    check_segment(check, 1);
    service_check = {check, ": edge code at the swath edges only"};
    call_service(CHECK_EDGE_CODE);
    if (seams)
      expect_seam_detections({check, ": seam defects"}, s);
    clear_segment();
  endtask

  // Shift range ends, seams, swath edges and the first swath after a reset
  task automatic test_edges();
    dpc_swath stale;

    // stale rows in every buffer line before each reset
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    random_scene(stale, 34);
    start_swath(stale, cycle + 20, 128);
    drain_segment();
    check_segment("edges stale swath", 0);
    clear_segment();
    reset_pulse(1, 0);
    wait_cycles(8);
    run_edge_swath("first swath after reset at -8,-8", -512, -512, 1);
    reset_pulse(1, 0);
    wait_cycles(8);
    run_edge_swath("first swath after reset at +7,+7", 448, 448, 1);
    run_edge_swath("seams at 0,0", 0, 0, 1);
    run_edge_swath("range end +7.98,+7.98", 511, 511, 1);
    run_edge_swath("range ends -8,+7.98", -512, 511, 0);
    run_edge_swath("range ends +7.98,-8", 511, -512, 0);
    run_edge_swath("seams at +7.5,-3.2", 480, -205, 1);
  endtask

  // Detection bursts, stalls of patch_ready, merging and window limits
  task automatic test_patch();
    int sx = 100;
    int sy = -50;
    dpc_settings next = flat_settings(40, sx, sy, 0, 0);
    dpc_swath s;
    longint start;
    dpc_window windows [$];
    int drops [4];
    int lane1 = 0;

    apply_settings(next);
    set_count_enable(1);
    status_expected.traffic();

    // records out while other lanes stage, two defects on the same lines, a wide defect, a fifth window
    scene(s, 64, sx, sy);
    add_defect(s, 10, 100, 1, 1, 90);
    add_defect(s, 12, 200, 1, 1, 90);
    add_defect(s, 11, 256 + 60, 1, 1, 90);
    add_defect(s, 11, 512 + 200, 1, 1, 90);
    add_defect(s, 12, 768 + 30, 1, 1, 90);
    add_defect(s, 30, 256 + 40, 2, 4, 90);
    add_defect(s, 30, 256 + 200, 2, 4, 90);
    add_defect(s, 30, 512 + 100, 24, 3, 90);
    for (int k = 0; k < 5; k++)
      add_defect(s, 46, 768 + 10 + 50 * k, 1, 1, 90);
    start_swath(s, cycle + 20, 128);
    find_windows(s, windows, drops);
    foreach (windows[w])
      if (windows[w].lane == 1 && windows[w].t >= 30 && windows[w].t <= 33)
        lane1++;
    if (lane1 != 2 || drops[3] == 0)
      fail("patch stimulus", $sformatf("%0d windows for the two lane 1 defects, %0d drops in lane 3", lane1, drops[3]));
    drain_segment();
    check_segment("patch R1 records while lanes stage, R2 one patch per window", 1);
    clear_segment();
    if (staging_overlap < 2)
      fail("patch stimulus", $sformatf("at most %0d other lanes staged while a record went out", staging_overlap));
    else
      pass($sformatf("patch R1 stimulus: %0d other lanes staged while one record went out", staging_overlap));

    // patch_ready low while 16 windows open: 8 get slots, 8 get bare descriptors
    u_patch.ready_mode = 1;
    scene(s, 48, sx, sy);
    for (int lane = 0; lane < 4; lane++) begin
      add_defect(s, 10, LANE_PIXELS * lane + 20, 1, 1, 90);
      add_defect(s, 10, LANE_PIXELS * lane + 150, 1, 1, 90);
      add_defect(s, 13, LANE_PIXELS * lane + 60, 1, 1, 90);
      add_defect(s, 13, LANE_PIXELS * lane + 200, 1, 1, 90);
      add_defect(s, 38, LANE_PIXELS * lane + 90, 3, 2, 90);
    end
    start = cycle + 20;
    start_swath(s, start, 128);
    wait_edge(start + 40 * 128);
    // the output holds the first record outside the queue
    expect_status("patch STATUS with patch_ready low", STAGING_SLOTS, 15);
    pass("patch STATUS with patch_ready low");
    u_patch.ready_mode = 2;
    u_patch.ready_percent = 50;
    wait_edge(start + 60 * 128);
    u_patch.ready_mode = 0;
    drain_segment();
    check_segment("patch bursts with patch_ready low", 0);
    clear_segment();
    expect_status("patch STATUS after the bursts", 0, 0);

    // the full queue below leaves WINDOW_DROPS open, so the table-full drops of R1 are read here
    check_counters("patch counters before the full queue");

    // every beat detects while patch_ready is low: the queue fills, then drains at a trickle,
    // and at i = -8 a window granted a slot behind the full queue can miss its deadline
    apply_settings(flat_settings(40, sx, -500, 0, 0));
    u_patch.ready_mode = 1;
    random_scene(s, 180);
    start = cycle + 20;
    start_swath(s, start, 128);
    wait_edge(start + 124 * 128);
    expect_status("patch STATUS with a full queue", STAGING_SLOTS, 128);
    pass("patch STATUS with a full queue");
    u_patch.ready_mode = 2;
    u_patch.ready_percent = 3;
    wait_edge(start + 190 * 128);
    u_patch.ready_mode = 0;
    drain_segment();
    compare_diff("patch full queue");
    compare_records("patch full queue", 0, -1, 1);
    clear_segment();
    check_counters("patch counters");
  endtask

  task automatic expect_reset_values(string check);
    logic [31:0] value;
    expect_reg(check, ID, ID_VALUE);
    expect_reg(check, CTRL, 32'h0);
    expect_reg(check, LINE_PERIOD, 32'd128);
    expect_reg(check, INIT_SHIFT, 32'h0);
    expect_reg(check, LOOP_GAIN, 32'h0);
    expect_reg(check, SHIFT, 32'h0);
    expect_reg(check, STATUS, 32'h0);
    for (int k = 0; k < COUNTER_COUNT; k++)
      expect_reg(check, COUNTERS + 12'(4 * k), 32'h0);
    for (int k = 0; k < 32; k++)
      expect_reg(check, THRESHOLD + 12'(4 * k), 32'(cfg.threshold[k]));
    pass(check);
  endtask

  // One mismatch cycle between test and reference valid on port 0, seen by lanes 0 and 1
  task automatic stream_error_at(longint target);
    u_pixels.queue_extra(target, 16);
  endtask

  // Register reset values, access, byte strobes and errors
  task automatic test_registers();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h048, 12'h07C, 12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};

    expect_reset_values("register reset values");

    write_reg(CTRL, 32'hFFFF_FFFF);
    expect_reg("register CTRL access", CTRL, 32'h1);
    write_reg(CTRL, 32'h0);
    expect_reg("register CTRL access", CTRL, 32'h0);
    write_reg(LINE_PERIOD, 32'hFFFF_FFFF);
    expect_reg("register LINE_PERIOD access", LINE_PERIOD, 32'hFFF);
    write_reg(LINE_PERIOD, 32'd5);
    expect_reg("register LINE_PERIOD floor", LINE_PERIOD, 32'd128);
    write_reg(LINE_PERIOD, 32'd127);
    expect_reg("register LINE_PERIOD floor", LINE_PERIOD, 32'd128);
    write_reg(LINE_PERIOD, 32'd129);
    expect_reg("register LINE_PERIOD access", LINE_PERIOD, 32'd129);
    write_reg(LINE_PERIOD, 32'd1000);
    expect_reg("register LINE_PERIOD access", LINE_PERIOD, 32'd1000);
    write_reg(INIT_SHIFT, 32'hFFFF_FFFF);
    expect_reg("register INIT_SHIFT access", INIT_SHIFT, 32'h03FF_03FF);
    write_reg(INIT_SHIFT, 32'h1234_5678);
    expect_reg("register INIT_SHIFT access", INIT_SHIFT, 32'h0234_0278);
    write_reg(LOOP_GAIN, 32'hFFFF_FFFF);
    expect_reg("register LOOP_GAIN access", LOOP_GAIN, 32'h0000_FFFF);
    write_reg(LOOP_GAIN, 32'h0000_1234);
    expect_reg("register LOOP_GAIN access", LOOP_GAIN, 32'h0000_1234);
    for (int k = 0; k < 32; k++)
      write_reg(THRESHOLD + 12'(4 * k), 32'hFFFF_FF00 | 32'(7 * k + 3));
    for (int k = 0; k < 32; k++)
      expect_reg("register THRESHOLD access", THRESHOLD + 12'(4 * k), 32'(7 * k + 3));
    pass("register access and field widths");

    // read-only registers keep their value
    write_reg(ID, 32'h0);
    expect_reg("register read-only ID", ID, ID_VALUE);
    write_reg(SHIFT, 32'hFFFF_FFFF);
    expect_reg("register read-only SHIFT", SHIFT, 32'h0);
    write_reg(STATUS, 32'hFFFF_FFFF, 4'b1011);
    expect_reg("register read-only STATUS", STATUS, 32'h0);
    pass("register read-only writes");

    // byte strobes
    write_reg(THRESHOLD + 12'(4 * 3), 32'h11);
    write_reg(THRESHOLD + 12'(4 * 3), 32'hAABB_CC22, 4'b1110);
    expect_reg("register wstrb THRESHOLD", THRESHOLD + 12'(4 * 3), 32'h11);
    write_reg(THRESHOLD + 12'(4 * 3), 32'hAABB_CC33, 4'b0001);
    expect_reg("register wstrb THRESHOLD", THRESHOLD + 12'(4 * 3), 32'h33);
    write_reg(LINE_PERIOD, 32'd1000);
    write_reg(LINE_PERIOD, 32'h0000_0155, 4'b0001);
    expect_reg("register wstrb LINE_PERIOD", LINE_PERIOD, 32'h355);
    write_reg(LINE_PERIOD, 32'h0000_0700, 4'b0010);
    expect_reg("register wstrb LINE_PERIOD", LINE_PERIOD, 32'h755);
    write_reg(LINE_PERIOD, 32'h0000_0000, 4'b0000);
    expect_reg("register wstrb LINE_PERIOD", LINE_PERIOD, 32'h755);
    write_reg(LINE_PERIOD, 32'h0000_0000, 4'b0010);
    expect_reg("register wstrb LINE_PERIOD floor", LINE_PERIOD, 32'd128);
    write_reg(INIT_SHIFT, 32'h0);
    write_reg(INIT_SHIFT, 32'h02AA_0155, 4'b0011);
    expect_reg("register wstrb INIT_SHIFT", INIT_SHIFT, 32'h0000_0155);
    write_reg(INIT_SHIFT, 32'h02AA_0000, 4'b1100);
    expect_reg("register wstrb INIT_SHIFT", INIT_SHIFT, 32'h02AA_0155);
    write_reg(INIT_SHIFT, 32'h0055_0000, 4'b0100);
    expect_reg("register wstrb INIT_SHIFT", INIT_SHIFT, 32'h0255_0155);
    write_reg(LOOP_GAIN, 32'h0000_5678, 4'b0010);
    expect_reg("register wstrb LOOP_GAIN", LOOP_GAIN, 32'h0000_5634);
    write_reg(CTRL, 32'h0000_0001, 4'b1110);
    expect_reg("register wstrb CTRL", CTRL, 32'h0);
    pass("register byte strobes");

    // unmapped addresses
    foreach (unmapped[k]) begin
      expect_reg("register SLVERR", unmapped[k], 32'h0, SLVERR);
      write_reg(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR, "register SLVERR");
    end
    expect_reg("register SLVERR leaves registers", CTRL, 32'h0);
    expect_reg("register SLVERR leaves registers", LINE_PERIOD, 32'd128);
    expect_reg("register SLVERR leaves registers", INIT_SHIFT, 32'h0255_0155);
    expect_reg("register SLVERR leaves registers", LOOP_GAIN, 32'h0000_5634);
    expect_reg("register SLVERR leaves registers", THRESHOLD, 32'd3);
    expect_reg("register SLVERR leaves registers", THRESHOLD + 12'h07C, 32'(7 * 31 + 3));
    pass("register SLVERR on unmapped addresses");

    // restore what the bench believes
    write_reg(INIT_SHIFT, 32'h0);
    write_reg(LOOP_GAIN, 32'h0);
    for (int k = 0; k < 32; k++)
      write_reg(THRESHOLD + 12'(4 * k), 32'd255);
    cfg = new();
  endtask

  // Counters: enable, clear against a simultaneous event, byte strobes
  task automatic test_counters();
    logic [31:0] value;
    logic [11:0] stream_errors = COUNTERS + 12'(4 * STREAM_ERRORS);
    int first_two = -1;
    logic [1:0] resp;
    bit done;

    set_count_enable(0);
    for (int k = 0; k < 5; k++)
      stream_error_at(cycle + 4 + 3 * k);
    wait_cycles(40);
    expect_reg("counter enable off", stream_errors, 32'h0);
    set_count_enable(1);
    for (int k = 0; k < 5; k++)
      stream_error_at(cycle + 4 + 3 * k);
    wait_cycles(40);
    expect_reg("counter enable on", stream_errors, 32'd10);
    pass("counter enable");

    // a clear write with one event swept across it
    for (int d = -8; d <= 40; d++) begin
      longint begin_edge;
      stream_error_at(cycle + 3);
      stream_error_at(cycle + 6);
      wait_cycles(20);
      @(posedge clk_cfg);
      begin_edge = cycle;
      if (d < 0) begin
        stream_error_at(begin_edge + 12 + d);
        wait_cycles(12);
      end else begin
        stream_error_at(begin_edge + d + 2);
      end
      u_axi.write(stream_errors, 32'h0, 4'hF, resp, done);
      wait_edge(begin_edge + 64);
      read_reg(stream_errors, value);
      if (value != 0 && value != 2) begin
        fail("counter clear meeting an event", $sformatf("event %0d cycles from the clear left the counter at %0d", d, value));
        break;
      end
      if (value == 2 && first_two < 0)
        first_two = d;
      if (value == 0 && first_two >= 0) begin
        fail("counter clear meeting an event", $sformatf("event %0d cycles from the clear was lost after one at %0d counted", d, first_two));
        break;
      end
    end
    if (first_two <= -8 || first_two < 0)
      fail("counter clear meeting an event", "the sweep did not cross the clear");
    else
      pass($sformatf("counter clear meeting an event (events from %0d cycles after the write counted)", first_two));

    // byte strobes on a counter clear only the bytes they select
    write_reg(stream_errors, 32'h0);
    for (int k = 0; k < 140; k++)
      stream_error_at(cycle + 4 + 2 * k);
    wait_cycles(320);
    read_reg(stream_errors, value);
    if (value != 280)
      fail("counter byte strobes", $sformatf("counter at %0d after 140 events, expected 280", value));
    write_reg(stream_errors, 32'h0, 4'b0001);
    expect_reg("counter byte strobes", stream_errors, 32'h100);
    write_reg(stream_errors, 32'h0, 4'b0010);
    expect_reg("counter byte strobes", stream_errors, 32'h0);
    pass("counter byte strobes");
    counter_expected[STREAM_ERRORS] = 0;
  endtask

  // Threshold writes while the comparator reads the same entry on every cycle
  task automatic test_table_write();
    localparam int BIN = 12;
    localparam int NEW = 40;
    dpc_settings old_settings = flat_settings(255, 0, 0, 0, 0);
    dpc_settings new_settings = flat_settings(255, 0, 0, 0, 0);
    dpc_swath old_view = new(20);
    dpc_swath new_view = new(20);
    longint start;
    longint write_edge [$];
    longint response_edge [$];
    logic [1:0] resp;
    bit done;

    // flat reference in one bin, test pixels 60 and 20 above it
    new_settings.threshold[BIN] = NEW;
    foreach (old_view.ref_image[k]) begin
      old_view.ref_image[k] = 8'(8 * BIN + 4);
      old_view.test_image[k] = 8'(8 * BIN + 4 + (k % 2 == 0 ? 60 : 20));
    end
    new_view.ref_image = old_view.ref_image;
    new_view.test_image = old_view.test_image;
    model(old_view, old_settings);
    model(new_view, new_settings);

    apply_settings(old_settings);
    start = cycle + 40;
    for (int r = 0; r < 20; r++)
      u_pixels.queue_line(old_view, r, r == 0, start + 128 * r);
    tag = (tag + 1) % 4;

    // toggle the entry once a line, each time a little later in the line
    for (int r = 2; r < 18; r++) begin
      wait_edge(start + 128 * (r + 16) + 5 * r);
      @(posedge clk_cfg);
      write_edge.push_back(cycle);
      u_axi.write(THRESHOLD + 12'(4 * BIN), r % 2 == 0 ? NEW : 255, 4'hF, resp, done);
      response_edge.push_back(cycle);
    end
    cfg.threshold[BIN] = 255;
    wait_edge(start + 128 * 36 + 200);

    // every beat uses the old or the new entry, and each lane switches once for each write
    for (int lane = 0; lane < 4; lane++) begin
      bit state = 0;
      int writes = 0;
      for (int k = 0; k < u_diff.beat_cycle.size(); k++) begin
        int t = k / LINE_BEATS;
        int b = k % LINE_BEATS;
        logic [17:0] seen = u_diff.beat_value[k][18 * lane +: 18];
        logic [17:0] as_old = old_view.diff_beat(t, b) [18 * lane +: 18];
        logic [17:0] as_new = new_view.diff_beat(t, b) [18 * lane +: 18];
        bit is_new;
        if (seen !== as_old && seen !== as_new) begin
          fail("table write in the comparator's cycle", $sformatf("lane %0d line %0d beat %0d: 0x%05h is neither the old (0x%05h) nor the new entry's (0x%05h) result",
               lane, t, b, seen, as_old, as_new));
          return;
        end
        if (as_old == as_new)
          continue;
        is_new = seen === as_new;
        if (is_new == state)
          continue;
        if (writes >= write_edge.size() || u_diff.beat_cycle[k] < write_edge[writes] ||
            u_diff.beat_cycle[k] > response_edge[writes] + PIPELINE + 4) begin
          fail("table write in the comparator's cycle", $sformatf("lane %0d switched at edge %0d, outside write %0d (edges %0d to %0d)",
               lane, u_diff.beat_cycle[k], writes, writes < write_edge.size() ? write_edge[writes] : -1,
               writes < write_edge.size() ? response_edge[writes] : -1));
          return;
        end
        state = is_new;
        writes++;
      end
      if (writes != write_edge.size()) begin
        fail("table write in the comparator's cycle", $sformatf("lane %0d switched %0d times for %0d writes", lane, writes, write_edge.size()));
        return;
      end
    end
    pass("table write in the comparator's cycle");
    wait_patch_quiet();
    u_diff.clear();
    u_patch.clear();
  endtask

  // Transfers with no idle cycle between them, and a read beside a write
  task automatic test_back_to_back();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;

    for (int k = 0; k < 8; k++)
      write_reg(THRESHOLD + 12'(4 * k), 32'(100 + k));
    if (u_axi.b_edge - u_axi.aw_edge != 7 || u_axi.w_edge != u_axi.aw_edge)
      fail("AXI response timing", $sformatf("B %0d clk_cfg edges after AW and W", u_axi.b_edge - u_axi.aw_edge));
    expect_reg("AXI response timing", THRESHOLD, 32'd100);
    if (u_axi.r_edge - u_axi.ar_edge != 7)
      fail("AXI response timing", $sformatf("R %0d clk_cfg edges after AR", u_axi.r_edge - u_axi.ar_edge));
    else
      pass("AXI response timing");
    for (int k = 0; k < 8; k++)
      expect_reg("back-to-back writes and reads", THRESHOLD + 12'(4 * k), 32'(100 + k));
    for (int k = 0; k < 8; k++) begin
      write_reg(THRESHOLD + 12'(4 * k), 32'(50 + k));
      expect_reg("back-to-back write then read", THRESHOLD + 12'(4 * k), 32'(50 + k));
    end

    fork
      u_axi.write(LOOP_GAIN, 32'h0000_2211, 4'hF, write_resp, write_done);
      u_axi.read(THRESHOLD + 12'h008, read_value, read_resp, read_done);
    join
    if (write_resp !== OKAY || read_resp !== OKAY || read_value !== 32'd52)
      fail("read beside a write", $sformatf("write %0d, read %0d with 0x%08h", write_resp, read_resp, read_value));
    expect_reg("read beside a write", LOOP_GAIN, 32'h0000_2211);

    // a write and a read of one register taken together: the write goes first
    write_reg(LINE_PERIOD, 32'd300);
    fork
      u_axi.write(LINE_PERIOD, 32'd700, 4'hF, write_resp, write_done);
      u_axi.read(LINE_PERIOD, read_value, read_resp, read_done);
    join
    if (read_resp !== OKAY || read_value !== 32'd700)
      fail("read and write of one register together", $sformatf("read 0x%08h", read_value));
    expect_reg("read and write of one register together", LINE_PERIOD, 32'd700);
    pass("back-to-back transfers");

    write_reg(LINE_PERIOD, 32'd128);
    write_reg(LOOP_GAIN, 32'h0);
    for (int k = 0; k < 8; k++)
      write_reg(THRESHOLD + 12'(4 * k), 32'd255);
  endtask

  task automatic test_axi();
    test_registers();
    test_back_to_back();
    test_counters();
    set_count_enable(1);
    test_table_write();
  endtask

  function automatic string choose(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic string response_name(logic [1:0] resp);
    return resp === OKAY ? "OKAY" : resp === SLVERR ? "SLVERR" : $sformatf("%b", resp);
  endfunction

  // B and R handshakes after the handshake of an undisturbed request, in clk_cfg edges
  localparam int RESPONSE_EDGES = 7;

  // A core reset asserted less than CORE_ANSWER clk_core periods before BVALID or RVALID
  // rises leaves the core's own answer, OKAY with the read data of the commit. One asserted
  // earlier turns a transfer taken before it into SLVERR with read data 0. The pin falls
  // between clk_core edges, so the first edge that sees it is compared with the edge at which
  // the response rises undisturbed.
  localparam int CORE_ANSWER = 4;

  function automatic bit core_answers(longint rise_edge, longint seen_edge);
    return seen_edge > rise_edge - CORE_ANSWER;
  endfunction

  // Response to a transfer taken at clk_cfg edge taken, answered undisturbed at clk_cfg
  // edge answer, with the core reset of the last reset_pulse. One taken after the reset
  // is a new transfer.
  function automatic logic [1:0] reset_outcome(longint taken, longint answer);
    if (taken_after_reset(taken))
      return OKAY;
    return core_answers(2 * (answer - 1), reset_edge) ? OKAY : SLVERR;
  endfunction

  function automatic longint write_taken_edge();
    return u_axi.aw_edge > u_axi.w_edge ? u_axi.aw_edge : u_axi.w_edge;
  endfunction

  // Resets alone and together in mid-traffic, each followed by an access in its first cycle
  task automatic reset_mid_traffic(string check, bit core, bit cfg_side);
    int dx = 60;
    int dy = -30;
    dpc_settings next = flat_settings(40, dx, dy, 6, 6);
    logic [11:0] entry = THRESHOLD + 12'(4 * 7);
    dpc_swath s;
    longint start;
    longint cut;
    logic [31:0] value;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;

    apply_settings(next);
    set_count_enable(1);
    scene(s, 40, dx, dy);
    add_random_defects(s, 6);
    add_defect(s, 4, 300, 1, 1, 90);
    add_defect(s, 5, 900, 2, 1, 90);
    start = cycle + 20;
    start_swath(s, start, 128);

    // reset in the middle of the swath, inside a threshold write
    wait_edge(start + 26 * 128 + 37);
    fork
      u_axi.write(entry, 32'h33, 4'hF, write_resp, write_done);
      begin
        repeat (3) @(posedge clk_cfg);
        reset_pulse(core, cfg_side);
        u_axi.read(core ? LINE_PERIOD : entry, value, read_resp, read_done);
      end
    join
    cut = core_reset_edge;
    if (core && write_done && taken_after_reset(write_taken_edge()))
      cfg.threshold[7] = 'h33;

    // the read, presented in the first cycle after the release, waits for the readies and
    // moves at the edge after they rise
    if (u_axi.ar_edge - release_cfg_edge + 1 != (core ? READY_RISE_CORE : READY_RISE_CFG) + 1)
      fail({check, ": access in the first cycle after the reset"}, $sformatf("read taken at clk_cfg edge %0d after the release, expected %0d",
           u_axi.ar_edge - release_cfg_edge + 1, (core ? READY_RISE_CORE : READY_RISE_CFG) + 1));

    if (!read_done || read_resp !== OKAY)
      fail({check, ": access after the reset"}, $sformatf("response %0d, done %0d", read_resp, read_done));
    else if (core ? value !== 32'd128 : value !== 32'd40 && value !== 32'h33)
      fail({check, ": access after the reset"}, $sformatf("read 0x%08h", value));
    else
      pass({check, ": access after the reset"});
    if (cfg_side ? write_done && write_resp !== OKAY : !write_done || write_resp !== reset_outcome(write_taken_edge(), write_taken_edge() + RESPONSE_EDGES))
      fail({check, ": transfer in flight"}, $sformatf("done %0d response %0d, taken at clk_core edge %0d, reset seen from edge %0d",
           write_done, write_resp, 2 * write_taken_edge(), reset_edge));
    else
      pass($sformatf("%s: transfer in flight (%s)", check, write_done ? response_name(write_resp) : "lost"));

    if (core) begin
      // nothing more from the swath, and every register back at reset
      wait_edge(cut + 17 * 128);
      compare_diff({check, " up to the reset"}, cut);
      compare_records({check, " up to the reset"}, 0, cut);
      wait_edge(start + 41 * 128);
      clear_segment();
      expect_reset_values({check, ": reset values"});
    end else begin
      // the pixel path goes on with its configuration
      if (write_done)
        cfg.threshold[7] = 'h33;
      else begin
        read_reg(entry, value);
        cfg.threshold[7] = value;
      end
      drain_segment();
      check_segment({check, ": pixel path through the cfg reset"}, 1);
      clear_segment();
      for (int k = 0; k < 32; k++)
        expect_reg({check, ": configuration kept"}, THRESHOLD + 12'(4 * k), 32'(cfg.threshold[k]));
      expect_reg({check, ": configuration kept"}, INIT_SHIFT, shift_word(cfg.init_x, cfg.init_y));
      expect_reg({check, ": configuration kept"}, LOOP_GAIN, {16'b0, 8'(cfg.gain_y), 8'(cfg.gain_x)});
      expect_reg({check, ": configuration kept"}, CTRL, 32'h1);
      check_counters({check, ": counters kept"});
      pass({check, ": configuration kept"});
    end
  endtask

  // A clean swath proves the block works after whatever came before
  task automatic clean_swath(string check);
    dpc_settings next = flat_settings(40, -70, 90, 5, 5);
    dpc_swath s;
    scene(s, 30, -70, 90);
    add_random_defects(s, 4);
    apply_settings(next);
    set_count_enable(1);
    start_swath(s, cycle + 20, 128);
    drain_segment();
    check_segment(check, 1);
    clear_segment();
    check_counters({check, " counters"});
  endtask

  // Random configuration, traffic and register writes, then a reset at a random moment
  task automatic reset_from_random_state(int round);
    dpc_settings next = new();
    dpc_swath s;
    int period = $urandom_range(128, 220);
    longint start;
    bit stop = 0;
    bit both = round % 2 == 1;
    bit last_write = 0;
    bit last_done = 0;
    int last_entry = 0;
    logic [31:0] last_data;
    logic [3:0] last_strb;

    foreach (next.threshold[k])
      next.threshold[k] = $urandom_range(20, 90);
    next.init_x = $urandom_range(0, 1023) - 512;
    next.init_y = $urandom_range(0, 1023) - 512;
    next.gain_x = $urandom_range(0, 255);
    next.gain_y = $urandom_range(0, 255);
    apply_settings(next);
    set_line_period(period);
    set_count_enable(1);
    scene(s, 30, next.init_x + $urandom_range(0, 60) - 30, next.init_y, 3);
    add_random_defects(s, 10);
    u_patch.ready_mode = 2;
    u_patch.ready_percent = $urandom_range(10, 90);
    start = cycle + 20;
    start_swath(s, start, period);
    fork
      begin
        wait_edge(start + $urandom_range(3 * period, 40 * period));
        stop = 1;
        reset_pulse(1, both);
      end
      while (!stop) begin
        logic [1:0] resp;
        bit done;
        logic [31:0] data;
        if ($urandom_range(0, 1) == 0) begin
          last_write = 1;
          last_entry = $urandom_range(0, 31);
          last_data = $urandom;
          last_strb = 4'($urandom);
          u_axi.write(THRESHOLD + 12'(4 * last_entry), last_data, last_strb, resp, done);
          last_done = done;
        end else begin
          last_write = 0;
          u_axi.read(12'(4 * $urandom_range(0, 95)), data, resp, done);
        end
      end
    join

    // a write held off by the reset and taken after it is a real write
    if (last_write && last_done && taken_after_reset(write_taken_edge()) && last_strb[0])
      cfg.threshold[last_entry] = last_data[7:0];
    u_patch.ready_mode = 0;
    wait_edge(start + 47 * period);
    wait_patch_quiet(300);
    clear_segment();
    expect_reset_values($sformatf("reset from a random state %0d (%s)", round, both ? "both resets" : "core reset"));
  endtask

  // Registers of a reset sweep, for a transfer and one held behind it: address, value before,
  // value a write brings, value after a core reset
  logic [11:0] sweep_address [2];
  logic [31:0] sweep_old [2];
  logic [31:0] sweep_new [2];
  logic [31:0] sweep_reset [2];

  function automatic void sweep_thresholds(bit is_read);
    for (int k = 0; k < 2; k++) begin
      sweep_address[k] = THRESHOLD + 12'(4 * (9 + k));
      sweep_old[k] = is_read ? 32'hA5 + k : 32'h5A + k;
      sweep_new[k] = 32'hC3 + k;
      sweep_reset[k] = 32'd255;
    end
  endfunction

  // Undisturbed handshake and response edges of each transfer, in clk_cfg edges after the
  // start, and the clk_core cycles to the last response, by [read][held]
  int nominal_taken [2][2][2];
  int nominal_answer [2][2][2];
  int nominal_length [2][2];

  // One transfer, or two with the second taken into the holding registers while the first is
  // served, and a reset of one kind (0 cfg, 1 core, 2 both) whose pin falls offset and a half
  // clk_core cycles after the clk_cfg edge that starts them. Without a reset (offset -1) the
  // run gives the undisturbed edges.
  task automatic reset_in_transfer(int kind, bit is_read, bit held, int offset, string check, ref int outcomes [3]);
    int count = held ? 2 : 1;
    int ticket [2];
    logic [31:0] data [2];
    logic [31:0] after [2];
    logic [1:0] resp [2];
    bit done [2];
    longint start;
    longint finished;
    bit core = offset >= 0 && kind != 0;
    bit cfg_side = offset >= 0 && kind != 1;

    for (int k = 0; k < count; k++)
      write_reg(sweep_address[k], sweep_old[k]);
    @(posedge clk_cfg);
    start = u_axi.edges;
    for (int k = 0; k < count; k++)
      if (is_read)
        u_axi.post_read(sweep_address[k], ticket[k]);
      else
        u_axi.post_write(sweep_address[k], sweep_new[k], 4'hF, ticket[k]);
    fork
      for (int k = 0; k < count; k++)
        if (is_read)
          u_axi.wait_read(ticket[k], data[k], resp[k], done[k]);
        else
          u_axi.wait_write(ticket[k], resp[k], done[k]);
      if (offset >= 0) begin
        wait_cycles(offset);
        reset_pulse(core, cfg_side);
      end
    join
    finished = cycle;

    for (int k = 0; k < count; k++)
      read_reg(sweep_address[k], after[k], OKAY, check);
    if (u_axi.r_edge - u_axi.ar_edge != RESPONSE_EDGES)
      fail(check, $sformatf("first read after the reset answered %0d clk_cfg edges after AR, expected %0d",
           u_axi.r_edge - u_axi.ar_edge, RESPONSE_EDGES));

    for (int k = 0; k < count; k++) begin
      longint taken = is_read ? u_axi.read_edge[ticket[k]] : u_axi.write_edge[ticket[k]];
      longint answer = is_read ? u_axi.read_answer[ticket[k]] : u_axi.write_answer[ticket[k]];
      bit later = taken_after_reset(taken);
      string what = $sformatf("%s%s 0x%03h", choose(k == 1, "held ", ""), choose(is_read, "read of", "write to"), sweep_address[k]);

      // undisturbed
      if (offset < 0) begin
        if (!done[k] || resp[k] !== OKAY || (is_read ? data[k] : after[k]) !== (is_read ? sweep_old[k] : sweep_new[k]))
          fail(check, $sformatf("%s without a reset: done %0d, response %0d", what, done[k], resp[k]));
        nominal_taken[is_read][held][k] = int'(taken - start);
        nominal_answer[is_read][held][k] = int'(answer - start);
        nominal_length[is_read][held] = int'(finished - 2 * start);
        continue;
      end
      outcomes[!done[k] ? 0 : resp[k] === OKAY ? 1 : 2]++;

      // responses
      if (done[k] && resp[k] !== OKAY && resp[k] !== SLVERR)
        fail(check, $sformatf("%s: response %s", what, response_name(resp[k])));
      if (core && !cfg_side && !done[k])
        fail(check, $sformatf("%s: no response while the cfg side stayed up", what));
      if (cfg_side && done[k] && resp[k] !== OKAY)
        fail(check, $sformatf("%s: response %s", what, response_name(resp[k])));
      if (core && !cfg_side && done[k] && !later) begin
        longint rise = 2 * (start + nominal_answer[is_read][held][k] - 1);
        logic [1:0] want = reset_outcome(taken, start + nominal_answer[is_read][held][k]);
        if (taken != start + nominal_taken[is_read][held][k])
          fail(check, $sformatf("%s taken at clk_cfg edge %0d of the transfer, undisturbed %0d", what, taken - start,
               nominal_taken[is_read][held][k]));
        else if (resp[k] !== want)
          fail(check, $sformatf("%s taken at clk_core edge %0d answered %s, expected %s: the pin fell before edge %0d and the response rises at %0d",
               what, 2 * taken, response_name(resp[k]), response_name(want), reset_edge, rise));
        else if (want === OKAY && answer != start + nominal_answer[is_read][held][k])
          fail(check, $sformatf("%s answered OKAY at clk_cfg edge %0d of the transfer, undisturbed %0d", what, answer - start,
               nominal_answer[is_read][held][k]));
      end
      if (done[k] && later && resp[k] !== OKAY)
        fail(check, $sformatf("%s taken after the reset: response %s", what, response_name(resp[k])));

      // read data: 0 with SLVERR, the value at the commit with OKAY
      if (is_read) begin
        if (done[k] && resp[k] === SLVERR && data[k] !== 0)
          fail(check, $sformatf("SLVERR %s returned 0x%08h, not 0", what, data[k]));
        if (done[k] && resp[k] === OKAY && data[k] !== (core && later ? sweep_reset[k] : sweep_old[k]))
          fail(check, $sformatf("%s returned 0x%08h with OKAY", what, data[k]));
        if (after[k] !== (core ? sweep_reset[k] : sweep_old[k]))
          fail(check, $sformatf("%s: register reads 0x%08h afterwards", what, after[k]));
      end

      // a write taken before a core reset leaves nothing behind it, and a cfg reset tears none
      else if (core) begin
        if (done[k] && later) begin
          if (after[k] !== sweep_new[k])
            fail(check, $sformatf("%s accepted after the reset: register 0x%08h", what, after[k]));
        end else if (after[k] !== sweep_reset[k])
          fail(check, $sformatf("%s taken before the reset left the register at 0x%08h, expected its reset value", what, after[k]));
      end else begin
        if (after[k] !== sweep_old[k] && after[k] !== sweep_new[k])
          fail(check, $sformatf("%s: register torn, 0x%08h", what, after[k]));
        if (done[k] && resp[k] === OKAY && after[k] !== sweep_new[k])
          fail(check, $sformatf("%s answered OKAY but the register holds 0x%08h", what, after[k]));
      end
    end
  endtask

  // Each reset at every clk_core cycle of a threshold write or read, alone and held behind another
  task automatic reset_in_each_transfer_cycle();
    int outcomes [3];
    string reset_name;
    string transfer_name;

    for (int held = 0; held < 2; held++)
      for (int is_read = 0; is_read < 2; is_read++) begin
        sweep_thresholds(is_read);
        reset_in_transfer(1, is_read, held, -1, "undisturbed sweep transfer", outcomes);
        for (int kind = 0; kind < 3; kind++) begin
          foreach (outcomes[k])
            outcomes[k] = 0;
          reset_name = kind == 0 ? "cfg" : kind == 1 ? "core" : "both";
          transfer_name = {choose(held, "held ", ""), choose(is_read, "read", "write")};
          for (int offset = 0; offset <= nominal_length[is_read][held] + 2; offset++)
            reset_in_transfer(kind, is_read, held, offset, $sformatf("%s reset %0d cycles into a %s", reset_name, offset, transfer_name),
                              outcomes);
          pass($sformatf("%s reset in each cycle of a %s (%0d cycles: %0d ended, %0d OKAY, %0d SLVERR)",
               reset_name, transfer_name, nominal_length[is_read][held] + 3, outcomes[0], outcomes[1], outcomes[2]));
        end
      end
    for (int k = 0; k < 2; k++)
      write_reg(sweep_address[k], 32'd255);
    cfg = new();
  endtask

  // A write taken into the holding registers while another is served, and a core reset 1 or
  // 2 clk_core edges after its handshake: both answer as the reset rule says, and neither
  // reaches the core after the reset, so LOOP_GAIN and INIT_SHIFT keep their reset values.
  // Two reads likewise.
  task automatic reset_held_transfers();
    int outcomes [3];

    for (int is_read = 0; is_read < 2; is_read++) begin
      sweep_address[0] = LOOP_GAIN;
      sweep_address[1] = INIT_SHIFT;
      sweep_old[0] = is_read ? 32'h0000_1234 : 32'h0;
      sweep_old[1] = is_read ? shift_word(-300, 200) : 32'h0;
      sweep_new[0] = 32'h0000_2211;
      sweep_new[1] = shift_word(37, -45);
      sweep_reset[0] = 32'h0;
      sweep_reset[1] = 32'h0;
      reset_in_transfer(1, is_read, 1, -1, "undisturbed held transfer", outcomes);
      if (nominal_taken[is_read][1][1] - nominal_taken[is_read][1][0] != 2)
        fail("core reset after a held transfer stimulus", $sformatf("held %s taken %0d clk_cfg edges after the first",
             choose(is_read, "read", "write"), nominal_taken[is_read][1][1] - nominal_taken[is_read][1][0]));

      // the held transfer's handshake is clk_core edge 2 * taken after the start, and the pin falls after the edge 1 or 2 later
      for (int edges_after = 1; edges_after <= 2; edges_after++) begin
        string check = $sformatf("core reset %0d clk_core edges after a held %s", edges_after, choose(is_read, "read", "write"));
        int failed = failures;
        reset_in_transfer(1, is_read, 1, 2 * nominal_taken[is_read][1][1] + edges_after, check, outcomes);
        expect_reg(check, LOOP_GAIN, 32'h0);
        expect_reg(check, INIT_SHIFT, 32'h0);
        if (failures == failed)
          pass(check);
      end
    end
    cfg = new();
  endtask

  // A write of which only AW, or only W, is taken before a core reset waits and completes
  // after it, wherever the reset falls between the two handshakes
  task automatic reset_between_aw_and_w();
    logic [11:0] entry = THRESHOLD + 12'(4 * 11);
    logic [1:0] resp;
    bit done;

    expect_reg("core reset between AW and W", entry, 32'(cfg.threshold[11]));
    for (int order = 0; order < 2; order++) begin
      string first = choose(order == 0, "AW", "W");
      string check = $sformatf("core reset between AW and W, %s first", first);
      int failed = failures;
      for (int offset = 3; offset <= 21; offset++) begin
        logic [31:0] value = 32'h60 + offset;
        longint early;
        longint late;
        if (order == 0)
          u_axi.w_delay = 16;
        else
          u_axi.aw_delay = 16;
        @(posedge clk_cfg);
        fork
          u_axi.write(entry, value, 4'hF, resp, done);
          begin
            wait_cycles(offset);
            reset_pulse(1, 0);
          end
        join
        u_axi.w_delay = 0;
        u_axi.aw_delay = 0;
        early = order == 0 ? u_axi.aw_edge : u_axi.w_edge;
        late = order == 0 ? u_axi.w_edge : u_axi.aw_edge;
        if (2 * early >= reset_edge || !taken_after_reset(late))
          fail({check, " stimulus"}, $sformatf("%s at clk_core edge %0d and the other at %0d, reset seen from edge %0d",
               first, 2 * early, 2 * late, reset_edge));
        if (!done || resp !== OKAY)
          fail(check, $sformatf("reset %0d cycles in: done %0d response %0d", offset, done, resp));
        cfg.threshold[11] = value;
        expect_reg(check, entry, value);
      end
      if (failures == failed)
        pass(check);
    end
  endtask

  // The master sees the readies 1 ns late, as through wire delay, and the core reset pin falls
  // lead ns before the clk_cfg edge at which the idle front end takes a write or a read. Every
  // handshake that the master saw must be answered, as the reset rule says, and the target
  // must take none that the master did not see. The pin is held for the core reset's minimum
  // length, so the master's port rules also see the readies low.
  localparam int READY_DELAY_PS = 1000;

  task automatic reset_ready_timing();
    int leads_ps [3] = '{800, 300, 3000};
    logic [11:0] entry = THRESHOLD + 12'(4 * 12);
    logic [11:0] other = THRESHOLD + 12'(4 * 13);

    u_axi.ready_delay = READY_DELAY_PS * 1ps;
    foreach (leads_ps[n])
      for (int is_read = 0; is_read < 2; is_read++) begin
        string check = $sformatf("core reset %0.1f ns before the clk_cfg edge of a%s, readies seen %0.1f ns late",
                                 leads_ps[n] / 1000.0, choose(is_read, " read", " write"), READY_DELAY_PS / 1000.0);
        int failed = failures;
        int errors = u_axi.rule_errors;
        int ticket;
        longint start;
        longint taken;
        logic [31:0] data;
        logic [31:0] after;
        logic [1:0] resp;
        bit done;

        write_reg(entry, 32'h40);
        @(posedge clk_cfg);
        start = u_axi.edges;
        if (is_read)
          u_axi.post_read(entry, ticket);
        else
          u_axi.post_write(entry, 32'h77, 4'hF, ticket);
        fork
          begin
            #(2 * period_ns * 1ns - leads_ps[n] * 1ps);
            rst_core_n = 0;
            reset_edge = cycle;
            core_reset_edge = core_reset_from(cycle);
            core_reset_alone = 1;
            #(core_reset_cycles * period_ns * 1ns);
            rst_core_n = 1;
            release_cfg_edge = u_axi.edges;
            forget_core_state();
          end
          if (is_read)
            u_axi.wait_read(ticket, data, resp, done, 100);
          else
            u_axi.wait_write(ticket, resp, done, 100);
        join
        taken = is_read ? u_axi.read_edge[ticket] : u_axi.write_edge[ticket];

        if (taken >= 0 && !done)
          fail(check, $sformatf("the master saw its %s taken at clk_cfg edge %0d, %0.1f ns after the pin fell, and no response came in 100 edges",
               choose(is_read, "AR", "AW and W"), taken - start, leads_ps[n] / 1000.0));
        else if (resp !== reset_outcome(taken, taken + RESPONSE_EDGES))
          fail(check, $sformatf("taken at clk_cfg edge %0d, %s with the reset seen from clk_core edge %0d, answered %s",
               taken - start, choose(taken_after_reset(taken), "after the reset", "before the readies dropped"), reset_edge - 2 * start,
               response_name(resp)));
        else if (is_read && data !== (resp === SLVERR ? 32'h0 : taken_after_reset(taken) ? 32'd255 : 32'h40))
          fail(check, $sformatf("read returned 0x%08h with %s", data, response_name(resp)));
        if (u_axi.rule_errors != errors)
          fail(check, u_axi.first_error);

        // nothing reached the core from before the release, and the next write lands in its own register
        read_reg(entry, after, OKAY, check);
        if (after !== (!is_read && taken_after_reset(taken) ? 32'h77 : 32'd255))
          fail(check, $sformatf("register 0x%03h reads 0x%08h afterwards", entry, after));
        write_reg(other, 32'h20 + n, 4'hF, OKAY, check);
        expect_reg(check, other, 32'h20 + n);
        expect_reg(check, entry, after);
        if (failures == failed)
          pass($sformatf("%s (%s at clk_cfg edge %0d, %s)", check, choose(is_read, "AR", "AW and W"), taken - start,
               response_name(resp)));
      end
    u_axi.ready_delay = 0;
    write_reg(entry, 32'd255);
    write_reg(other, 32'd255);
    cfg = new();
  endtask

  // The core reset pin falls just after a clk_cfg edge and is held for its minimum length, and
  // the master presents a write to LOOP_GAIN, and in a second round a read of it, in the first
  // clk_cfg cycle after the release. The readies are already low in that cycle, so the access
  // waits for them to rise at the 6th clk_cfg edge after the release and completes with OKAY:
  // the write lands in the reset core, and the read returns the reset value.
  task automatic reset_first_access();
    for (int is_read = 0; is_read < 2; is_read++) begin
      string check = $sformatf("%s presented in the first clk_cfg cycle after a core reset of %0d clk_core periods",
                               choose(is_read, "read", "write"), core_reset_cycles);
      int failed = failures;
      logic [31:0] data;
      logic [1:0] resp;
      bit done;
      longint taken;

      write_reg(LOOP_GAIN, 32'h0000_5A3C);
      // the pin falls at the clk_core falling edge after this clk_cfg edge
      @(posedge clk_cfg);
      reset_pulse(1, 0);
      if (is_read) begin
        u_axi.read(LOOP_GAIN, data, resp, done);
        taken = u_axi.ar_edge;
      end else begin
        u_axi.write(LOOP_GAIN, 32'h0000_2211, 4'hF, resp, done);
        taken = write_taken_edge();
      end
      if (taken != release_cfg_edge + READY_RISE_CORE)
        fail(check, $sformatf("taken at clk_cfg edge %0d after the release, expected %0d, after the readies rise",
             taken - release_cfg_edge + 1, READY_RISE_CORE + 1));
      if (!done || resp !== OKAY)
        fail(check, $sformatf("done %0d, response %s", done, response_name(resp)));
      else if (is_read && data !== 32'h0)
        fail(check, $sformatf("read returned 0x%08h, expected the reset value 0", data));
      expect_reg(check, LOOP_GAIN, is_read ? 32'h0 : 32'h0000_2211);
      if (failures == failed)
        pass(check);
    end
    write_reg(LOOP_GAIN, 32'h0);
    cfg = new();
  endtask

  task automatic test_resets();
    reset_first_access();
    reset_between_aw_and_w();
    reset_mid_traffic("core reset alone", 1, 0);
    clean_swath("traffic after a core reset");
    reset_mid_traffic("cfg reset alone", 0, 1);
    reset_mid_traffic("both resets together", 1, 1);
    clean_swath("traffic after both resets");
    for (int round = 0; round < 3; round++)
      reset_from_random_state(round);
    clean_swath("traffic after resets from random states");
    reset_in_each_transfer_cycle();
    reset_held_transfers();
    reset_ready_timing();
  endtask


  // INIT_SHIFT values with every bit at 0 and at 1 on both axes, each followed by writes to the
  // lanes' other fields. Lines 0 and 1 use only the lanes' own copy, and the y values keep i at
  // -1 or above, so that any flipped bit changes what those lines inspect or interpolate.
  task automatic test_init();
    int values [3][2] = '{'{341, 341}, '{-342, 170}, '{-57, -8}};

    set_count_enable(1);
    foreach (values[k]) begin
      dpc_swath s;
      string check = $sformatf("INIT_SHIFT %0d,%0d after period and threshold writes", values[k][0], values[k][1]);
      apply_settings(flat_settings(255, values[k][0], values[k][1], 0, 0));
      set_line_period(128);
      write_reg(THRESHOLD + 12'(4 * k), 32'd255);
      random_scene(s, 12);
      start_swath(s, cycle + 20, 128);
      drain_segment();
      check_segment(check, 1);
      clear_segment();
    end
    check_counters("INIT_SHIFT counters");
  endtask

  // Window triples in every lane. The second window opens on the next line, before the first has
  // sent its descriptor, and the third five lines later, before the second has sent its own, so
  // each takes over the table head in whatever bank phase the one before leaves in. The lines
  // sit before a multiple of 16, each triple moves the first window to another table entry,
  // and the beats move from lane to lane and triple to triple to vary that phase.
  task automatic cutter_triples();
    dpc_swath s;
    dpc_window windows [$];
    int drops [4];

    apply_settings(flat_settings(40, 0, 0, 0, 0));
    scene(s, 140, 0, 0);
    for (int k = 0; k < 8; k++) begin
      int t;
      t = 15 + 16 * k;
      for (int lane = 0; lane < 4; lane++) begin
        add_defect(s, t, LANE_PIXELS * lane + 2 * (96 + k + 2 * lane), 1, 1, 90);
        add_defect(s, t + 1, LANE_PIXELS * lane + 8 + 2 * ((k + lane) % 4), 1, 1, 90);
        add_defect(s, t + 6, LANE_PIXELS * lane + 40, 1, 1, 90);
      end
    end
    start_swath(s, cycle + 20, 128);
    find_windows(s, windows, drops);
    if (windows.size() != 96 || drops.sum() != 0)
      fail("cutter triples stimulus", $sformatf("%0d windows and %0d drops, expected 96 and 0", windows.size(), drops.sum()));
    drain_segment();
    check_segment("cutter window triples across line ends", 1);
    clear_segment();
  endtask

  // A swath shorter than a window, whose rows past N-1 repeat its last row, and a swath right
  // after it that detects in the same words before its own line 15
  task automatic cutter_short_swath();
    dpc_settings next = flat_settings(40, -30, 20, 0, 0);
    dpc_swath short_swath;
    dpc_swath after;
    longint start;

    apply_settings(next);
    scene(short_swath, 10, -30, 20);
    scene(after, 24, -30, 20);
    for (int lane = 0; lane < 4; lane++) begin
      add_defect(short_swath, 2, LANE_PIXELS * lane + 60, 1, 1, 90);
      add_defect(short_swath, 5, LANE_PIXELS * lane + 180, 1, 1, 90);
      add_defect(after, 3, LANE_PIXELS * lane + 60, 1, 1, 90);
      add_defect(after, 6, LANE_PIXELS * lane + 180, 1, 1, 90);
    end
    start = cycle + 20;
    start_swath(short_swath, start, 128);
    start_swath(after, start + 10 * 128, 128);
    drain_segment();
    check_segment("cutter 10-line swath and the same columns right after it", 1);
    clear_segment();
  endtask

  // Windows of an old swath wait behind a full descriptor queue while the next swath opens a
  // window that waits for reference rows and learns its swath end at the end of line 1. Lane 1
  // opens four windows on line 117: the first descriptor leaves the table for the lane's pd_
  // register and its entry frees at the swath end, so the new window finds exactly one free entry.
  task automatic cutter_held_windows();
    dpc_settings old_settings = flat_settings(40, 0, 0, 0, 0);
    dpc_settings new_settings = flat_settings(40, 0, 458, 0, 0);
    dpc_swath old_swath;
    dpc_swath new_swath;
    logic [31:0] status;
    longint start;

    apply_settings(old_settings);
    u_patch.ready_mode = 1;

    // random lanes 0, 2 and 3 fill the queue
    scene(old_swath, 120, 0, 0);
    foreach (old_swath.test_image[k])
      if ((k % SWATH_COLUMNS) / LANE_PIXELS != 1) begin
        old_swath.test_image[k] = 8'($urandom);
        old_swath.ref_image[k] = 8'($urandom);
      end
    for (int k = 0; k < 4; k++)
      add_defect(old_swath, 117, LANE_PIXELS + 40 + 60 * k, 1, 1, 90);
    scene(new_swath, 17, 0, 458);
    add_defect(new_swath, 0, LANE_PIXELS + 100, 1, 1, 90);

    start = cycle + 20;
    start_swath(old_swath, start, 128);
    start_swath(new_swath, start + 120 * 128, 128, new_settings);
    wait_edge(start + 60 * 128);
    apply_settings(new_settings);
    wait_edge(start + 134 * 128);
    read_reg(STATUS, status);
    if (status[15:8] != 128)
      fail("cutter held windows stimulus", $sformatf("%0d descriptors queued at line 118, expected 128", status[15:8]));
    wait_edge(start + 140 * 128);
    u_patch.ready_mode = 0;
    drain_segment();
    compare_diff("cutter held windows");
    compare_records("cutter held windows", 0, -1, 1);
    clear_segment();
  endtask

  // A granted window stalls behind a full descriptor queue after its first two reads, with
  // test rows 2 and 3 next, and the queue opens again between the overwrites of its rows 1
  // and 2. Rows 0 and 1 are read by then, so the window must still come out as a patch. The
  // core is reset first, so lane 1's one earlier window puts this one in entry 1 of its table.
  task automatic cutter_deadline_margin();
    localparam int PERIOD = 1024;
    dpc_swath first_swath;
    dpc_swath filler;
    dpc_swath window_swath;
    logic [31:0] status;
    longint start;
    int records;
    int beat;
    bit found;

    reset_pulse(1, 0);
    wait_cycles(8);
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    u_patch.ready_mode = 1;

    // lane 1's first window, then random lanes 0, 2 and 3 fill the queue at L = 128
    scene(first_swath, 6, 0, 0);
    add_defect(first_swath, 2, LANE_PIXELS + 100, 1, 1, 90);
    scene(filler, 110, 0, 0);
    foreach (filler.test_image[k])
      if ((k % SWATH_COLUMNS) / LANE_PIXELS != 1) begin
        filler.test_image[k] = 8'($urandom);
        filler.ref_image[k] = 8'($urandom);
      end
    start = cycle + 20;
    start_swath(first_swath, start, 128);
    start_swath(filler, start + 6 * 128, 128);
    wait_edge(timer_idle + 64);

    // send the first record alone, which frees its slot while the lanes refill the queue
    records = u_patch.beat_data.size();
    u_patch.ready_mode = 0;
    while (u_patch.beat_data.size() == records || !u_patch.beat_last[$])
      @(posedge clk_core);
    u_patch.ready_mode = 1;
    wait_cycles(200);
    read_reg(STATUS, status);
    if (status[7:0] >= STAGING_SLOTS || status[15:8] != 128)
      fail("cutter deadline stimulus", $sformatf("busy slots %0d, queued descriptors %0d before the window, expected below %0d and 128",
           status[7:0], status[15:8], STAGING_SLOTS));

    // the window opens on line 12 at L = 1024, its row 1 goes at line 38 and row 2 one line later
    set_line_period(PERIOD);
    scene(window_swath, 42, 0, 0);
    add_defect(window_swath, 12, LANE_PIXELS + 200, 1, 1, 90);
    start = cycle + 20;
    start_swath(window_swath, start, PERIOD);
    wait_edge(start + 38 * PERIOD + 320);
    u_patch.ready_mode = 0;
    drain_segment();
    compare_diff("cutter deadline margin");
    compare_records("cutter deadline margin", 0, -1, 1);

    beat = 0;
    found = 0;
    while (beat < u_patch.beat_data.size()) begin
      logic [63:0] descriptor = u_patch.beat_data[beat];
      if (descriptor[30:29] == 1 && descriptor[28:27] == 2'(window_swath.tag) && descriptor[26:16] == 12
          && descriptor[15:8] == 200) begin
        found = 1;
        if (!descriptor[31])
          fail("cutter deadline margin", $sformatf("bare descriptor 0x%016h, reason %0d, for a window read in time",
               descriptor, descriptor[7:5]));
        else
          pass("cutter deadline margin: patch for the stalled window");
      end
      while (beat < u_patch.beat_data.size() && !u_patch.beat_last[beat])
        beat++;
      beat++;
    end
    if (!found)
      fail("cutter deadline margin", "no record for the stalled window");
    clear_segment();
  endtask

  // A 9-line swath's window, whose rows 9 to 15 repeat row 8, stalls behind a full descriptor
  // queue with test rows 0 and 1 read. The next swath follows at once, and its 24th and last row
  // writes over row 0's line in slot 32 before the queue opens. Row 0 was read by then and no
  // other row is written over, so the window must come out as a patch. The core is reset first,
  // so lane 3's one earlier window puts this one in entry 1 of its table.
  task automatic cutter_short_swath_stall();
    string check = "cutter stalled window of a 9-line swath";
    dpc_swath first_swath;
    dpc_swath filler;
    dpc_swath short_swath;
    dpc_swath after;
    logic [31:0] status;
    longint start;
    int records;
    int beat;
    bit found;

    reset_pulse(1, 0);
    wait_cycles(8);
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    u_patch.ready_mode = 1;

    // lane 3's first window, then random lanes 0 to 2 fill the queue at L = 128
    scene(first_swath, 6, 0, 0);
    add_defect(first_swath, 2, 3 * LANE_PIXELS + 100, 1, 1, 90);
    scene(filler, 110, 0, 0);
    foreach (filler.test_image[k])
      if ((k % SWATH_COLUMNS) / LANE_PIXELS != 3) begin
        filler.test_image[k] = 8'($urandom);
        filler.ref_image[k] = 8'($urandom);
      end
    start = cycle + 20;
    start_swath(first_swath, start, 128);
    start_swath(filler, start + 6 * 128, 128);
    wait_edge(timer_idle + 64);

    // send the first record alone, which frees its slot while the lanes refill the queue
    records = u_patch.beat_data.size();
    u_patch.ready_mode = 0;
    while (u_patch.beat_data.size() == records || !u_patch.beat_last[$])
      @(posedge clk_core);
    u_patch.ready_mode = 1;
    wait_cycles(200);
    read_reg(STATUS, status);
    if (status[7:0] >= STAGING_SLOTS || status[15:8] != 128)
      fail({check, " stimulus"}, $sformatf("busy slots %0d, queued descriptors %0d before the window, expected below %0d and 128",
           status[7:0], status[15:8], STAGING_SLOTS));

    // window on line 4, words 0 and 1, rows 0 to 8 on their own lines
    scene(short_swath, 9, 0, 0);
    add_defect(short_swath, 4, 3 * LANE_PIXELS + 8, 1, 1, 90);
    scene(after, 24, 0, 0);
    start = cycle + 20;
    start_swath(short_swath, start, 128);
    start_swath(after, start + 9 * 128, 128);
    wait_edge(start + 33 * 128);
    u_patch.ready_mode = 0;
    drain_segment();
    compare_diff(check);
    compare_records(check, 0, -1, 1);

    beat = 0;
    found = 0;
    while (beat < u_patch.beat_data.size()) begin
      logic [63:0] descriptor = u_patch.beat_data[beat];
      if (descriptor[30:29] == 3 && descriptor[28:27] == 2'(short_swath.tag) && descriptor[26:16] == 4
          && descriptor[15:8] == 8) begin
        found = 1;
        if (!descriptor[31])
          fail(check, $sformatf("bare descriptor 0x%016h, reason %0d, for a window read in time",
               descriptor, descriptor[7:5]));
        else
          pass({check, ": patch"});
      end
      while (beat < u_patch.beat_data.size() && !u_patch.beat_last[beat])
        beat++;
      beat++;
    end
    if (!found)
      fail(check, "no record for the stalled window");
    clear_segment();
  endtask

  // The whole descriptor of the one record of lane, tag, line t (mod 2048) and column x
  function automatic void expect_descriptor(string check, int lane, int tag_value, int t, int x, logic [63:0] value);
    int beat = 0;
    int found = 0;
    while (beat < u_patch.beat_data.size()) begin
      logic [63:0] descriptor = u_patch.beat_data[beat];
      beat += descriptor[31] ? 65 : 1;
      if (descriptor[30:29] == 2'(lane) && descriptor[28:27] == 2'(tag_value) && descriptor[26:16] == 11'(t) && descriptor[15:8] == 8'(x)) begin
        found++;
        if (descriptor !== value) begin
          fail(check, $sformatf("lane %0d line %0d column %0d: descriptor 0x%016h, expected 0x%016h", lane, t, x, descriptor, value));
          return;
        end
      end
    end
    if (found != 1)
      fail(check, $sformatf("%0d records for lane %0d line %0d column %0d, expected 1", found, lane, t, x));
    else
      pass($sformatf("%s: descriptor 0x%016h", check, value));
  endfunction

  // DEADLINE_DROPS after a core reset and one case
  task automatic expect_deadline_drops(string check, int drops);
    if (counter_expected[DEADLINE_DROPS] != drops)
      fail(check, $sformatf("%0d deadline misses in the records, expected %0d", counter_expected[DEADLINE_DROPS], drops));
    check_counters({check, " counters"});
    expect_reg({check, " counters"}, COUNTERS + 12'(4 * DEADLINE_DROPS), 32'(drops));
  endtask

  // Each deadline case starts from a core reset, so that its swaths take tags 1 and 2
  task automatic deadline_case_start(int period, int shift_y);
    reset_pulse(1, 0);
    wait_cycles(8);
    apply_settings(flat_settings(35, 0, shift_y, 0, 0));
    set_line_period(period);
    set_count_enable(1);
  endtask

  // The window on swath A's last line t, at i = -8, clamps r0 to t - 15 and rr0 to t - 23.
  // Swath B starts in A's slot t + 1 and writes its rows 8 to 15 over A's rows t - 23 to
  // t - 16 in slots t + 9 to t + 16, before the window opens in slot t + 16. With t = 45 the
  // opening slot's line is 29, so the slot history must hold across lines 16 to 31.
  task automatic deadline_before_open(int rows, logic [63:0] descriptor);
    string check = $sformatf("deadline rows overwritten before the window opens (%0d lines)", rows);
    dpc_swath first;
    dpc_swath second;
    longint start;

    deadline_case_start(128, -502);
    scene(first, rows, 0, -502);
    add_defect(first, rows - 1, LANE_PIXELS + 100, 1, 1, 110);
    scene(second, 20, 0, -502);
    start = cycle + 20;
    start_swath(first, start, 128);
    start_swath(second, start + rows * 128, 128);
    expect_miss(first, 1, rows - 1, 100);
    drain_segment();
    check_segment(check, 1);
    expect_descriptor(check, 1, 1, rows - 1, 100, descriptor);
    clear_segment();
    expect_deadline_drops(check, 1);
  endtask

  // The same window with no swath after A. It opens in drain slot 45, 39 slots after its
  // first reference row was written, so that row's slot is back in the opening check's
  // history, but the drain writes nothing and the window must leave as a patch.
  task automatic deadline_open_in_drain();
    string check = "deadline window opening in a drain without writes";
    dpc_swath s;

    deadline_case_start(128, -502);
    scene(s, 30, 0, -502);
    add_defect(s, 29, LANE_PIXELS + 100, 1, 1, 110);
    start_swath(s, cycle + 20, 128);
    drain_segment();
    check_segment(check, 1);
    clear_segment();
    expect_deadline_drops(check, 0);
  endtask

  // Four lane 0 windows on line 31 of a 40-line swath at i = -8, reference rows 16 to 31.
  // Swath B starts in slot 51, the 12th drain slot, so its row 0 lands on the buffer line
  // of A's row 19 while A's rows 16 to 18 stay. The third and the fourth window miss.
  task automatic deadline_after_gap();
    string check = "deadline after drain slots without writes";
    dpc_swath first;
    dpc_swath second;
    longint start;

    deadline_case_start(128, -502);
    scene(first, 40, 0, -502);
    for (int k = 0; k < 4; k++)
      add_defect(first, 31, 20 + 60 * k, 1, 1, 110);
    for (int lane = 1; lane < 4; lane++)
      add_defect(first, 31, LANE_PIXELS * lane + 20, 1, 1, 110);
    scene(second, 20, 0, -502);
    start = cycle + 20;
    start_swath(first, start, 128);
    start_swath(second, start + 51 * 128, 128);
    expect_miss(first, 0, 31, 140);
    expect_miss(first, 0, 31, 200);
    drain_segment();
    check_segment(check, 1);
    expect_descriptor(check, 0, 1, 31, 200, 64'h00a00070_081fc858);
    clear_segment();
    expect_deadline_drops(check, 2);
  endtask

  // At L mod 4 = 2 or 3 the timer's phase restart puts a phase 0 after a phase 1 or 2.
  // Lane 0's fourth window on line 22 (w0 30, reference rows 9 to 24) waits behind three
  // others while row 41 overwrites row 9.
  task automatic deadline_short_phase(int period);
    string check = $sformatf("deadline with the phase restart at L=%0d", period);
    dpc_swath s;

    deadline_case_start(period, -374);
    scene(s, 70, 0, -374);
    for (int k = 0; k < 4; k++)
      add_defect(s, 22, 69 + 60 * k, 1, 1, 110);
    for (int lane = 1; lane < 4; lane++)
      add_defect(s, 22, LANE_PIXELS * lane + 69, 1, 1, 110);
    start_swath(s, cycle + 20, period);
    expect_miss(s, 0, 22, 249);
    drain_segment();
    check_segment(check, 1);
    expect_descriptor(check, 0, 1, 22, 249, 64'h00a00070_0816f95e);
    clear_segment();
    expect_deadline_drops(check, 1);
  endtask

  // A window at w0 = 30 on the last line of a 20-line swath at i = -2 has test rows 4 to 19 and
  // reference rows 2 to 17. Swath B starts in slot 36, right after the drain, so its row 0
  // writes over row 4's line from word 0 on in the slot in which the window opens. Words 30 and
  // 31 come last, long after the first reads have taken them, so every window must leave as a
  // patch. Lane k opens (k + 3) mod 4 windows on line 3 first, which puts its window in entry
  // (k + 3) mod 4 of its table.
  task automatic deadline_last_words();
    string check = "deadline with the first test row's line written up to its own words";
    dpc_swath first;
    dpc_swath second;
    longint start;

    deadline_case_start(128, -118);
    scene(first, 20, 0, -118);
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < (lane + 3) % 4; k++)
        add_defect(first, 3, LANE_PIXELS * lane + 20 + 60 * k, 1, 1, 110);
      add_defect(first, 19, LANE_PIXELS * lane + 250, 1, 1, 110);
    end
    scene(second, 20, 0, -118);
    start = cycle + 20;
    start_swath(first, start, 128);
    start_swath(second, start + 36 * 128, 128);
    drain_segment();
    check_segment(check, 1);
    clear_segment();
    expect_deadline_drops(check, 0);
  endtask

  task automatic test_deadlines();
    deadline_before_open(30, 64'h00a000f0_281d644c);
    deadline_before_open(46, 64'h00a000f0_282d644c);
    deadline_open_in_drain();
    deadline_after_gap();
    deadline_short_phase(130);
    deadline_short_phase(131);
    deadline_last_words();
    cutter_short_swath_stall();
  endtask

  task automatic test_cutter();
    set_count_enable(1);
    cutter_triples();
    cutter_short_swath();
    cutter_held_windows();
    check_counters("cutter counters");
    cutter_deadline_margin();
    test_deadlines();
  endtask

  // Rows past 4095 of one swath. Line 4097's window has r0 = 4090 and rr0 = 4089 at i = -1,
  // and line 4094's window opens where the swath's end becomes known.
  task automatic test_long_swath();
    string check = "window clamps in a 4,110-line swath";
    dpc_swath s;

    watchdog_cycles = cycle + (4110 + 40) * 128;
    set_count_enable(1);
    apply_settings(flat_settings(40, 0, -1, 0, 0));
    scene(s, 4110, 0, -1);
    add_defect(s, 4097, 100, 1, 1, 110);
    add_defect(s, 4094, LANE_PIXELS + 100, 1, 1, 110);
    start_swath(s, cycle + 20, 128);
    drain_segment();
    check_segment(check, 1);
    expect_descriptor(check, 0, 1, 4097, 100, 64'h03f00070_8801640c);
    expect_descriptor(check, 1, 1, 4094, 100, 64'h03f00070_affe640c);
    clear_segment();
    check_counters({check, " counters"});
  endtask

  // Host stall in mid-record. A lane 0 record stops for 400 cycles at its 20th beat while lane 1
  // stages a window at i = -8, whose next two reference rows are overwritten about 232 and 360
  // cycles after its detection at L = 128. Lane 1 detects from about 50 cycles before the stall
  // to just after it, so in most pairs its holding read is done and the rest waits for the port.
  task automatic review_stall();
    int lane1_line [4] = '{0, 1, 1, 1};
    int lane1_beat [4] = '{120, 7, 23, 42};
    dpc_swath s;
    longint start;

    apply_settings(flat_settings(40, 0, -512, 0, 0));
    scene(s, 104, 0, -512);
    for (int k = 0; k < 4; k++) begin
      add_defect(s, 16 + 24 * k, 40, 1, 1, 90);
      add_defect(s, 16 + 24 * k + lane1_line[k], LANE_PIXELS + 2 * lane1_beat[k], 1, 1, 90);
    end
    start = cycle + 20;
    start_swath(s, start, 128);

    for (int k = 0; k < 4; k++) begin
      int t = 16 + 24 * k;
      longint detected = line_out(s, t + lane1_line[k]) + lane1_beat[k];
      longint stall_from;
      longint stalls;
      int first;
      wait_edge(line_out(s, t));
      first = u_patch.beat_data.size();
      while (u_patch.beat_data.size() < first + 20)
        @(posedge clk_core);
      u_patch.ready_mode = 1;
      stall_from = cycle;
      stalls = u_patch.stalls;
      while (u_patch.stalls - stalls < 400)
        @(posedge clk_core);
      u_patch.ready_mode = 0;
      if (u_patch.beat_data[first][31:29] != 3'b100 || u_patch.beat_data[first][26:16] != t)
        fail("review stall stimulus", $sformatf("record at beat %0d is not lane 0's patch of line %0d", first, t));
      else if (detected < stall_from - 60 || detected > stall_from + 20)
        fail("review stall stimulus", $sformatf("lane 1 detects %0d cycles before the stall", stall_from - detected));
      else
        $display("note: review stall %0d at edge %0d, lane 1 detection at %0d cycles from it", k, stall_from, detected - stall_from);
    end
    drain_segment();
    check_segment("review stall at record beat 20, lane 1 window at i=-8", 1);
    clear_segment();
  endtask

  // New swaths against a running 200-cycle timer after LINE_PERIOD has been set to 128. The sof
  // on the first slot after the last line is taken with the old timer, so the 128-cycle sols
  // after it are ignored and the new swath is one line long. A sof 2 cycles off the timer in
  // the drain is ignored, one on a slot start is taken, and one after the drain samples 128.
  task automatic review_swath_change();
    dpc_swath old_swath;
    dpc_swath one_line;
    dpc_swath on_timer;
    dpc_swath after_drain;
    dpc_swath junk;
    longint start;
    longint last_line;
    longint errors;

    apply_settings(flat_settings(40, 20, -30, 0, 0));
    random_scene(junk, 6);

    // sofs on and off the old timer
    set_line_period(200);
    start = cycle + 20;
    scene(old_swath, 10, 20, -30);
    add_defect(old_swath, 6, 300, 1, 1, 90);
    start_swath(old_swath, start, 200);
    last_line = start + 9 * 200;
    scene(one_line, 1, 20, -30);
    start_swath(one_line, last_line + 200, 200);
    for (int r = 1; r < 5; r++)
      u_pixels.queue_line(junk, r, 0, last_line + 200 + 128 * r);
    u_pixels.queue_line(junk, 5, 1, last_line + 200 + 6 * 200 + 2);
    scene(on_timer, 10, 20, -30);
    add_defect(on_timer, 5, 700, 1, 1, 90);
    start_swath(on_timer, last_line + 200 + 9 * 200, 200);
    scene(after_drain, 10, 20, -30);
    add_defect(after_drain, 7, 100, 1, 1, 90);
    start_swath(after_drain, timer_idle + 37, 128);
    counter_expected[TIMING_ERRORS] += 4 * 4 + 4;
    wait_edge(start + 3 * 200);
    set_line_period(128);
    drain_segment();
    check_segment("review sofs on and off the L=200 timer with LINE_PERIOD 128", 1);
    clear_segment();
    errors = counter_expected[TIMING_ERRORS];
    expect_reg("review TIMING_ERRORS after sofs on and off the timer", COUNTERS + 12'(4 * TIMING_ERRORS), 32'(errors));
    pass("review TIMING_ERRORS after sofs on and off the timer");

    // a source 2 cycles off the timer in the old swath's drain: its sof and sols are all ignored
    set_line_period(200);
    start = cycle + 20;
    scene(old_swath, 8, 20, -30);
    add_defect(old_swath, 4, 500, 1, 1, 90);
    start_swath(old_swath, start, 200);
    last_line = start + 7 * 200;
    for (int r = 0; r < 6; r++)
      u_pixels.queue_line(junk, r, r == 0, last_line + 3 * 200 + 2 + 128 * r);
    scene(after_drain, 12, 20, -30);
    add_defect(after_drain, 9, 900, 1, 1, 90);
    start_swath(after_drain, timer_idle + 5, 128);
    counter_expected[TIMING_ERRORS] += 6 * 4;
    wait_edge(start + 2 * 200);
    set_line_period(128);
    drain_segment();
    check_segment("review source 2 cycles off the L=200 timer in the drain", 1);
    clear_segment();
    errors = counter_expected[TIMING_ERRORS];
    expect_reg("review TIMING_ERRORS after a source off the timer", COUNTERS + 12'(4 * TIMING_ERRORS), 32'(errors));
    pass("review TIMING_ERRORS after a source off the timer");
  endtask

  // Model differences of line t at another shift, counted against the swath's own
  function automatic int changed_pixels(dpc_swath s, int t, int sx, int sy, dpc_settings settings);
    dpc_swath other = new(s.rows);
    int changed = 0;
    other.test_image = s.test_image;
    other.ref_image = s.ref_image;
    compute_line(other, t, sx, sy, settings);
    for (int c = 0; c < SWATH_COLUMNS; c++)
      if (other.diff_pixel(t, c) != s.diff_pixel(t, c))
        changed++;
    return changed;
  endfunction

  // Two swaths back to back at gain 1.0. The old one ends at i = old_y >>> 6 with a residual, and
  // its last line's correction arrives after the new swath's line 0 has loaded its shift.
  task automatic review_back_to_back(int old_x, int old_y, int rows);
    dpc_settings old_settings = flat_settings(40, old_x, old_y, 16, 16);
    dpc_settings new_settings = flat_settings(40, 128, 128, 16, 16);
    string check = $sformatf("review swath after one ending at i=%0d", old_y >>> 6);
    dpc_swath old_swath;
    dpc_swath new_swath;
    longint start;
    int late_x;
    int late_y;

    apply_settings(old_settings);
    scene(old_swath, rows, old_x + 50, old_y + 64);
    scene(new_swath, 24, 128 + 40, 128 - 30);
    start = cycle + 20;
    start_swath(old_swath, start, 128);
    start_swath(new_swath, start + rows * 128, 128, new_settings);

    // the old swath's last correction, which must reach no line of the new swath
    late_x = estimator_step(old_swath.sum_xe[rows - 1], old_swath.sum_xx[rows - 1], 16, old_swath.shift_x[rows]);
    late_y = estimator_step(old_swath.sum_ye[rows - 1], old_swath.sum_yy[rows - 1], 16, old_swath.shift_y[rows]);
    if (old_swath.shift_y[rows - 1] >>> 6 != old_y >>> 6 || (late_x == old_swath.shift_x[rows] && late_y == old_swath.shift_y[rows]))
      fail({check, " stimulus"}, $sformatf("old swath's last line at %0d,%0d with a correction to %0d,%0d",
           old_swath.shift_x[rows - 1], old_swath.shift_y[rows - 1], late_x, late_y));
    if (new_swath.shift_x[2] == 128 && new_swath.shift_y[2] == 128)
      fail({check, " stimulus"}, "the new swath's line 0 does not move its line 2");
    service_swath = new_swath;
    service_settings = new_settings;
    service_line = 1;
    service_dx = 128 + late_x - old_swath.shift_x[rows];
    service_dy = 128 + late_y - old_swath.shift_y[rows];
    call_service(CHANGED_PIXELS);
    if (service_changed == 0)
      fail({check, " stimulus"}, "the old correction would not change the new swath's line 1");
    else
      $display("note: %s: the old correction would change %0d pixels of the new line 1", check, service_changed);

    // INIT_SHIFT after the old swath's line 1 has loaded it and the estimator has read it
    wait_edge(start + 18 * 128 + 64);
    apply_settings(new_settings);
    drain_segment();
    check_segment(check, 1);
    clear_segment();
    expect_shift_register({check, " last shift"}, new_swath);
  endtask

  // Descriptor remainders that the window rules give by hand, for lane 1
  int remainder_t [$];
  int remainder_x [$];
  int remainder_rows [$];
  int remainder_columns [$];

  function automatic void expect_remainders(int t, int x, int rem_y, int rem_x);
    remainder_t.push_back(t);
    remainder_x.push_back(x);
    remainder_rows.push_back(rem_y);
    remainder_columns.push_back(rem_x);
  endfunction

  function automatic void check_remainders(string check);
    int beat = 0;
    int found = 0;
    while (beat < u_patch.beat_data.size()) begin
      logic [63:0] descriptor = u_patch.beat_data[beat];
      beat += descriptor[31] ? 65 : 1;
      if (descriptor[30:29] != 2'd1)
        continue;
      foreach (remainder_t[k])
        if (descriptor[26:16] == remainder_t[k] && descriptor[15:8] == remainder_x[k]) begin
          int rem_y = int'($signed(descriptor[63:52]));
          int rem_x = int'($signed(descriptor[51:40]));
          found++;
          if (!descriptor[31] || rem_y != remainder_rows[k] || rem_x != remainder_columns[k]) begin
            fail(check, $sformatf("lane 1 line %0d column %0d: patch %0d, rem_y %0d, rem_x %0d, expected a patch with %0d and %0d",
                 remainder_t[k], remainder_x[k], descriptor[31], rem_y, rem_x, remainder_rows[k], remainder_columns[k]));
            return;
          end
        end
    end
    if (found != remainder_t.size())
      fail(check, $sformatf("%0d of %0d lane 1 windows came out", found, remainder_t.size()));
    else
      pass($sformatf("%s (%0d windows)", check, found));
    remainder_t.delete();
    remainder_x.delete();
    remainder_rows.delete();
    remainder_columns.delete();
  endfunction

  // Lane 1 windows whose reference rows or words are clamped at a swath edge
  task automatic review_clamped(string check, int sx, int sy);
    dpc_swath s;
    apply_settings(flat_settings(40, sx, sy, 0, 0));
    scene(s, 40, sx, sy);
    for (int k = 0; k < remainder_t.size(); k++)
      add_defect(s, remainder_t[k], LANE_PIXELS + remainder_x[k], 1, 1, 90);
    start_swath(s, cycle + 20, 128);
    drain_segment();
    check_segment(check, 1);
    service_check = {check, " remainders"};
    call_service(CHECK_REMAINDERS);
    clear_segment();
  endtask

  task automatic test_review();
    set_count_enable(1);
    review_stall();
    review_swath_change();
    review_back_to_back(-100, -170, 6);
    review_back_to_back(-300, -492, 11);

    // j = -8 clamps words -1 and 0 to 0 and 1, i = -8 at t = 9 clamps rows -6 to 9 to 0 to 15
    expect_remainders(9, 3, 128 - 492, -512);
    expect_remainders(9, 100, 128 - 492, 0);
    expect_remainders(30, 3, 20, -512);
    review_clamped("review windows clamped at the first rows and words", -512, -492);

    // the mirror case at the last rows and words, N = 40
    expect_remainders(30, 252, -64 + 470, 448);
    expect_remainders(30, 100, -64 + 470, -64);
    expect_remainders(5, 252, -448 + 470, 448);
    review_clamped("review windows clamped at the last rows and words", 448, 470);
    check_counters("review counters");
  endtask

  // Queue high-water mark, STATUS[23:16]
  localparam logic [3:0] MARK_CLEAR = 4'b0100;

  // Windows of the peak checks all sit at this lane column. An odd line period moves each
  // line's start against clk_cfg by one cycle, so reads and clears land on both phases.
  localparam int PEAK_COLUMN = 100;
  localparam int PEAK_PERIOD = 129;

  // From the sweep of single records: the first beat's delay after its line's difference
  // output, and the response cycles, from that first beat, of the reads that count the record
  int record_delay;
  int count_first;
  int count_last;

  // A check passes only when nothing failed since the last verdict
  int verdict_failures = 0;

  function automatic void verdict(string check);
    if (failures == verdict_failures)
      pass(check);
    verdict_failures = failures;
  endfunction

  task automatic read_status(input string check, output logic [31:0] value);
    string reason;
    read_reg(STATUS, value, OKAY, check);
    reason = status_expected.compare(value);
    if (reason != "")
      fail(check, $sformatf("STATUS 0x%08h: %s", value, reason));
  endtask

  task automatic expect_status(string check, int busy, int queued);
    logic [31:0] value;
    read_status(check, value);
    if (value[7:0] != busy || value[15:8] != queued)
      fail(check, $sformatf("STATUS 0x%08h: busy slots %0d, queued descriptors %0d, expected %0d and %0d",
           value, value[7:0], value[15:8], busy, queued));
  endtask

  // The caller gives the count of the clear's commit cycle
  task automatic clear_mark(string check, int queued);
    write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
    status_expected.clear(queued);
  endtask

  // One record at a time through an empty queue holds the count at 1 for a few cycles. Reads
  // swept across it find those cycles, then a clear at each offset must restart the mark from
  // the count that a read answered in the same cycle returns. Reads and writes are answered
  // the same number of cycles after their commit, which is what lets the two be compared.
  task automatic high_water_peaks();
    localparam int OFFSETS = 18;
    localparam int EARLIEST = -4;
    string check = "high-water clear against a one-record peak";
    dpc_swath s;
    logic [31:0] value;
    int read_offset [$];
    bit read_count [$];
    bit read_mark [$];
    int clear_offset [$];
    int lowest = 1000;
    int highest = -1000;

    set_line_period(PEAK_PERIOD);
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    scene(s, 8 + 3 * (2 * OFFSETS + 1) + 2, 0, 0);
    for (int k = 0; k <= 2 * OFFSETS; k++)
      add_defect(s, 8 + 3 * k, LANE_PIXELS * (k % 4) + PEAK_COLUMN, 1, 1, 90);
    start_swath(s, cycle + 20, PEAK_PERIOD);

    wait_edge(line_out(s, 8));
    while (u_patch.beat_cycle.size() == 0)
      @(posedge clk_core);
    record_delay = int'(u_patch.beat_cycle[0] - line_out(s, 8));

    // reads first, then clears, each window one cycle later than the one before
    for (int k = 1; k <= 2 * OFFSETS; k++) begin
      bit is_read = k <= OFFSETS;
      string kind = is_read ? "read" : "clear";
      longint first_beat = line_out(s, 8 + 3 * k) + record_delay;
      int offset;
      wait_edge(first_beat - 150);
      clear_mark(check, 0);
      wait_edge(first_beat + EARLIEST + (k - 1) % OFFSETS - 15);
      if (is_read) begin
        read_reg(STATUS, value, OKAY, check);
        offset = int'(cycle - first_beat);
        if (value[31:24] != 0 || value[15:8] > 1 || value[23:16] > 1 || value[23:16] < value[15:8])
          fail(check, $sformatf("STATUS 0x%08h beside one record", value));
        read_offset.push_back(offset);
        read_count.push_back(value[15:8] == 1);
        read_mark.push_back(value[23:16] == 1);
        lowest = offset < lowest ? offset : lowest;
        highest = offset > highest ? offset : highest;
        status_expected.reached(1);
      end else begin
        int counted;
        write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
        offset = int'(cycle - first_beat);
        counted = offset >= count_first && offset <= count_last;
        status_expected.clear(counted);
        if (offset < count_first)
          status_expected.reached(1);
        clear_offset.push_back(offset);
      end
      wait_edge(first_beat + 40);
      read_status($sformatf("%s (%s answered %0d cycles from the first beat)", check, kind, offset), value);

      // the reads give the cycles that count the record
      if (k == OFFSETS) begin
        count_first = 1000;
        count_last = -1000;
        foreach (read_offset[r])
          if (read_count[r]) begin
            count_first = read_offset[r] < count_first ? read_offset[r] : count_first;
            count_last = read_offset[r] > count_last ? read_offset[r] : count_last;
          end
        foreach (read_offset[r]) begin
          if (read_count[r] != (read_offset[r] >= count_first && read_offset[r] <= count_last))
            fail(check, $sformatf("the read answered %0d cycles from the first beat breaks the run of counted reads", read_offset[r]));
          if (read_mark[r] != (read_offset[r] >= count_first))
            fail(check, $sformatf("the read answered %0d cycles from the first beat gives the mark %0d", read_offset[r], read_mark[r]));
        end
        if (count_first - 1 < lowest || count_last + 1 > highest)
          fail({check, " stimulus"}, $sformatf("reads from %0d to %0d cycles do not enclose the counted run %0d to %0d",
               lowest, highest, count_first, count_last));
        $display("note: %s: reads answered %0d to %0d cycles from the first beat count the record, whose first beat is %0d cycles after its line",
                 check, count_first, count_last, record_delay);
      end
    end
    for (int offset = count_first - 1; offset <= count_last + 1; offset++)
      if (!(offset inside {clear_offset}))
        fail({check, " stimulus"}, $sformatf("no clear answered %0d cycles from the first beat", offset));
    drain_segment();
    clear_segment();
    verdict($sformatf("%s, a clear with the record's rise (%0d cycles) and with its last counted cycle (%0d)",
         check, count_first, count_last));
  endtask

  // Queue count at cycle at, for one descriptor added at rise and one taken at fall
  function automatic int peak_count(longint at, int base, longint rise, longint fall);
    return base + (at >= rise) - (at >= fall);
  endfunction

  // A single cycle one above the mark. Bare records keep staging writes out of the timing:
  // eight windows of lanes 0 and 1 hold every staging slot, so windows after them get bare
  // descriptors, and those of lanes 2 and 3 are queued ahead of the holders' patch
  // descriptors, which wait for their windows to be staged. With patch_ready low, one ready
  // cycle sends the bare record at the head, and presenting the next record takes one from
  // the count. A ready cycle timed against a new window's descriptor, which adds one, leaves
  // the count one higher for exactly one cycle. Each swath has five bare records to send
  // before a patch record reaches the head, so the calibration and the rounds run over
  // several swaths.
  int rise_delay;
  int present_delay;
  int fall_delay;
  int fall_low;
  int fall_high;
  bit todo_read [$];
  int todo_offset [$];
  int singles;

  task automatic single_cycle_swath(int swath);
    localparam int HOLDERS = 8;
    localparam int BARES = 6;
    localparam int FIRST_NEW = 19;
    localparam int WINDOWS = 24;
    string check = "high-water single-cycle peak";
    int queued = HOLDERS + BARES - 1;
    int pops = BARES - 1;
    int phase;
    int base = 0;
    longint low = -1000;
    longint high = -1000;
    logic [31:0] value;
    dpc_swath s;

    // holders on line 8, bare descriptors on line 9, then one new window a line once the
    // lanes' window tables have room again
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    scene(s, FIRST_NEW + WINDOWS + 2, 0, 0);
    for (int k = 0; k < HOLDERS; k++)
      add_defect(s, 8, LANE_PIXELS * (k % 2) + 194 + 16 * (k / 2), 1, 1, 90);
    for (int k = 0; k < BARES; k++)
      add_defect(s, 9, LANE_PIXELS * (2 + k % 2) + 2 + 64 * (k / 2), 1, 1, 90);
    for (int k = 0; k < WINDOWS; k++)
      add_defect(s, FIRST_NEW + k, LANE_PIXELS * (k % 4) + PEAK_COLUMN + 40 * ((k / 4) % 3), 1, 1, 90);
    u_patch.ready_mode = 4;
    start_swath(s, cycle + 20, PEAK_PERIOD);

    // a bare record presented, with the other bare and the eight patch descriptors behind it
    status_expected.traffic();
    wait_edge(line_out(s, FIRST_NEW) - 20);
    expect_status({check, " stimulus"}, STAGING_SLOTS, queued);
    if (patch_valid !== 1'b1 || patch_data[31] !== 1'b0)
      fail({check, " stimulus"}, "no bare record at the head of the queue");
    phase = int'(cycle % 2);

    for (int k = 0; k < WINDOWS; k++) begin
      longint detected = line_out(s, FIRST_NEW + k) + (PEAK_COLUMN + 40 * ((k / 4) % 3)) / 2;
      longint rise = detected + rise_delay;
      logic [63:0] head = patch_data;
      longint sent;
      longint presented;
      longint answered;
      int item = -1;

      // back-to-back reads bracket the rise of the count after a new window's detection, then
      // one read a window finds the first to count the new descriptor
      if (rise_delay < -999 && low < -999) begin
        wait_edge(detected - 30);
        while (cycle < detected + 100) begin
          read_reg(STATUS, value, OKAY, check);
          if (value[15:8] == queued)
            low = cycle - detected;
          else if (value[15:8] == queued + 1 && high < -999)
            high = cycle - detected;
        end
        if (high < -999 || low < -999 || low > high)
          fail({check, " stimulus"}, "no rise of the count after a new window");
        base = int'(low) - k;
        queued++;
        continue;
      end
      if (rise_delay < -999) begin
        wait_edge(detected + base + k - 15);
        read_reg(STATUS, value, OKAY, check);
        if (value[15:8] != queued && value[15:8] != queued + 1)
          fail(check, $sformatf("%0d descriptors queued, expected %0d or %0d", value[15:8], queued, queued + 1));
        if (value[15:8] == queued + 1) begin
          rise_delay = int'(cycle - detected);
          if (cycle - 1 - detected != low)
            fail({check, " stimulus"}, $sformatf("the rise lies between %0d and %0d cycles", low, cycle - detected));
        end else
          low = cycle - detected;
        queued++;
        continue;
      end
      if (pops == 0) begin
        queued++;
        continue;
      end

      // ready cycles in the gap after the rise give the delay to the next presentation, then
      // a read one cycle nearer or further each time finds the first to see the count fall
      if (present_delay < -999 || fall_delay < -999) begin
        int offset = fall_high < 1000 ? fall_high - 1 : fall_low > -1000 ? fall_low + 1 : count_last + 1;
        bit timed = present_delay > -1000;
        sent = rise + 30;
        if (timed && (sent + present_delay + offset - phase) % 2 != 0)
          sent++;
        u_patch.pulse_at = sent;
        fork
          if (timed) begin
            wait_edge(sent + present_delay + offset - 15);
            read_reg(STATUS, value, OKAY, check);
            answered = cycle;
          end
          begin
            while (patch_data === head)
              @(posedge clk_core);
            presented = cycle;
          end
        join
        pops--;
        if (!timed) begin
          present_delay = int'(presented - sent);
          continue;
        end
        offset = int'(answered - presented);
        if (value[15:8] == queued + 1)
          fall_low = offset;
        else if (value[15:8] == queued)
          fall_high = offset;
        else
          fail(check, $sformatf("%0d descriptors queued around a ready cycle, expected %0d or %0d", value[15:8], queued, queued + 1));
        if (fall_high == fall_low + 1) begin
          fall_delay = fall_high;
          $display("note: %s: a read answered %0d cycles after a window's detection is the first to count its bare descriptor, and one answered %0d cycles after the next record is presented, %0d cycle after a ready cycle, the first to see the count fall",
                   check, rise_delay, fall_delay, present_delay);
        end
        continue;
      end

      // a round: the probe that this window's phase allows
      foreach (todo_offset[i])
        if ((rise + todo_offset[i] - phase) % 2 == 0) begin
          item = i;
          break;
        end
      if (item < 0) begin
        wait_edge(rise + 20);
        queued++;
        continue;
      end

      begin
        bit is_read = todo_read[item];
        int offset = todo_offset[item];
        string kind = is_read ? "read" : "clear";
        longint fall;
        int top = queued;
        string where;

        wait_edge(rise - 60);
        clear_mark(check, queued);
        head = patch_data;
        u_patch.pulse_at = rise + 1 - fall_delay - present_delay;
        fork
          begin
            wait_edge(rise + offset - 15);
            if (is_read)
              read_reg(STATUS, value, OKAY, check);
            else
              write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
            answered = cycle;
          end
          begin
            while (patch_data === head)
              @(posedge clk_core);
            presented = cycle;
          end
        join
        pops--;
        fall = presented + fall_delay;
        where = $sformatf("%s answered %0d cycles from a peak of %0d cycles", kind, answered - rise, fall - rise);
        if (answered - rise != offset)
          fail({check, " stimulus"}, $sformatf("%s, planned %0d", where, offset));

        // the count from the clear before the round to the read after it
        for (longint at = rise - 40; at <= rise + 40; at++)
          if (peak_count(at, queued, rise, fall) > top && (is_read || at >= answered))
            top = peak_count(at, queued, rise, fall);
        if (is_read) begin
          int mark = queued;
          for (longint at = rise - 40; at <= answered; at++)
            if (peak_count(at, queued, rise, fall) > mark)
              mark = peak_count(at, queued, rise, fall);
          if (value[15:8] != peak_count(answered, queued, rise, fall) || value[23:16] != mark)
            fail(check, $sformatf("%s: STATUS 0x%08h, expected %0d queued and the mark at %0d",
                 where, value, peak_count(answered, queued, rise, fall), mark));
        end else
          status_expected.clear(peak_count(answered, queued, rise, fall));
        status_expected.reached(top);
        wait_edge(rise + 40);
        read_status({check, ": ", where}, value);
        $display("note: %s: %s", check, where);

        if (fall - rise == 1) begin
          singles++;
          todo_read.delete(item);
          todo_offset.delete(item);
        end
      end
    end
    u_patch.ready_mode = 0;
    drain_segment();
    clear_segment();
  endtask

  task automatic high_water_single_cycle();
    todo_read = '{1, 0, 1, 1, 0, 0};
    todo_offset = '{0, 0, -1, 1, 1, -1};
    rise_delay = -1000;
    present_delay = -1000;
    fall_delay = -1000;
    fall_low = -1000;
    fall_high = 1000;
    singles = 0;
    for (int swath = 0; swath < 5 && todo_offset.size() != 0; swath++)
      single_cycle_swath(swath);
    if (todo_offset.size() != 0)
      fail("high-water single-cycle peak stimulus", $sformatf("%0d probes never met a single-cycle peak", todo_offset.size()));
    verdict($sformatf("high-water single-cycle peak (%0d rounds with one cycle above the mark)", singles));
  endtask

  // Once the first record is presented with patch_ready low, nothing leaves the queue, so the
  // count only rises. Every read must then find the mark equal to the count, up to 128.
  task automatic high_water_fill();
    string check = "high-water mark while the queue fills";
    dpc_swath s;
    longint start;
    logic [31:0] value;
    int reads = 0;
    int values = 0;
    int last = -1;

    set_line_period(128);
    apply_settings(flat_settings(40, 100, -500, 0, 0));
    u_patch.ready_mode = 1;
    random_scene(s, 90);
    start = cycle + 20;
    start_swath(s, start, 128);
    while (patch_valid !== 1'b1)
      @(posedge clk_core);
    wait_cycles(20);

    // the count at the clear is at most any later one
    clear_mark(check, 0);
    value = 0;
    while (value[15:8] != 128 && cycle < start + 106 * 128) begin
      read_status(check, value);
      reads++;
      if (value[15:8] != last)
        values++;
      last = value[15:8];
    end
    if (value[15:8] != 128)
      fail(check, $sformatf("the queue holds %0d descriptors at the end of the swath", value[15:8]));
    else
      verdict($sformatf("%s (%0d reads, %0d counts from 0 to 128)", check, reads, values));

    // the other fields stay read-only
    write_reg(STATUS, 32'h0, 4'b1011, OKAY, check);
    expect_status(check, STAGING_SLOTS, 128);

    // the count of the clear's cycle is 128
    clear_mark("high-water clear with a full queue", 128);
    expect_status("high-water clear with a full queue", STAGING_SLOTS, 128);
    verdict("high-water clear with a full queue");

    u_patch.ready_mode = 0;
    drain_segment();
    clear_segment();
    expect_status("high-water mark after the queue drains", 0, 0);
    expect_status("high-water mark after the queue drains", 0, 0);
    verdict("high-water mark after the queue drains");
  endtask

  // Only a STATUS write with wstrb[2] clears; other writes and reads leave the mark
  task automatic high_water_writes();
    string check = "high-water writes without wstrb[2]";
    logic [3:0] strobes [4] = '{4'b1011, 4'b0011, 4'b1000, 4'b0000};
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;

    foreach (strobes[k])
      write_reg(STATUS, 32'hFFFF_FFFF, strobes[k], OKAY, check);
    write_reg(ID, 32'hFFFF_FFFF, 4'hF, OKAY, check);
    write_reg(SHIFT, 32'hFFFF_FFFF, 4'hF, OKAY, check);
    write_reg(CTRL, {31'b0, count_enable}, 4'hF, OKAY, check);
    write_reg(LINE_PERIOD, 32'(line_period), 4'hF, OKAY, check);
    write_reg(INIT_SHIFT, shift_word(cfg.init_x, cfg.init_y), 4'hF, OKAY, check);
    write_reg(LOOP_GAIN, {16'b0, 8'(cfg.gain_y), 8'(cfg.gain_x)}, 4'hF, OKAY, check);
    write_reg(THRESHOLD + 12'(4 * 5), 32'(cfg.threshold[5]), 4'hF, OKAY, check);
    write_reg(COUNTERS + 12'(4 * PATCH_RECORDS), 32'h0, 4'hF, OKAY, check);
    counter_expected[PATCH_RECORDS] = 0;
    write_reg(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR, check);
    expect_status(check, 0, 0);
    verdict(check);

    // the clk_cfg reset alone leaves the mark
    reset_pulse(0, 1);
    expect_status("high-water mark through a cfg reset", 0, 0);
    verdict("high-water mark through a cfg reset");

    // a read taken with the clear is served after it
    fork
      u_axi.write(STATUS, 32'hFFFF_FFFF, 4'hF, write_resp, write_done);
      u_axi.read(STATUS, value, read_resp, read_done);
    join
    status_expected.clear(0);
    if (u_axi.aw_edge != u_axi.ar_edge || u_axi.w_edge != u_axi.ar_edge)
      fail("high-water read in the cycle of a clear stimulus", "write and read taken apart");
    else if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || value !== 32'h0)
      fail("high-water read in the cycle of a clear", $sformatf("write %0d, read %0d with 0x%08h", write_resp, read_resp, value));
    else
      verdict("high-water read in the cycle of a clear");
    expect_status("high-water read in the cycle of a clear", 0, 0);
  endtask

  // Windows on lines 8 to 30 with patch_ready low, 8 with slots and 4 with bare descriptors
  function automatic dpc_swath queue_windows(dpc_swath s);
    for (int k = 0; k < 12; k++)
      add_defect(s, 8 + 2 * k, LANE_PIXELS * (k % 4) + 40 + 60 * (k / 4), 1, 1, 90);
    return s;
  endfunction

  // The mark goes on counting through a cfg reset, then a clear taken before a core reset
  // answers SLVERR and the reset leaves the mark at 0, from which it counts again
  task automatic high_water_resets();
    string check = "high-water mark counting through a cfg reset";
    dpc_swath s;
    longint start;
    longint taken;
    logic [1:0] resp;
    bit done;

    apply_settings(flat_settings(40, 0, 0, 0, 0));
    u_patch.ready_mode = 1;
    scene(s, 34, 0, 0);
    s = queue_windows(s);
    start = cycle + 20;
    start_swath(s, start, 128);
    wait_edge(line_out(s, 18));
    reset_pulse(0, 1);
    wait_edge(line_out(s, 30) + 300);
    expect_status(check, STAGING_SLOTS, 11);
    verdict(check);

    // clear held between its handshake and its answer by a core reset
    check = "high-water clear taken before a core reset";
    taken = u_axi.aw_edge;
    fork
      u_axi.write(STATUS, 32'h0, MARK_CLEAR, resp, done);
      begin
        wait (u_axi.aw_edge != taken);
        @(posedge clk_cfg);
        reset_pulse(1, 0);
      end
    join
    if (!done || resp !== SLVERR || u_axi.b_edge < release_cfg_edge)
      fail(check, $sformatf("done %0d, response %0d", done, resp));
    u_patch.ready_mode = 0;
    wait_edge(start + 52 * 128);
    clear_segment();
    expect_status(check, 0, 0);
    verdict(check);

    // the mark counts again from 0
    check = "high-water mark counting after a core reset";
    apply_settings(flat_settings(40, 0, 0, 0, 0));
    u_patch.ready_mode = 1;
    scene(s, 34, 0, 0);
    s = queue_windows(s);
    start_swath(s, cycle + 20, 128);
    wait_edge(line_out(s, 30) + 300);
    expect_status(check, STAGING_SLOTS, 11);
    u_patch.ready_mode = 0;
    drain_segment();
    clear_segment();
    expect_status(check, 0, 0);
    verdict(check);
  endtask

  task automatic test_high_water();
    expect_status("high-water reset value", 0, 0);
    high_water_peaks();
    high_water_single_cycle();
    high_water_fill();
    high_water_writes();
    high_water_resets();
  endtask

  // Each test in its own process, which keeps every generated routine small
  bit running = 0;

  initial begin
    wait (running);
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "estimator": test_estimator();
      default:     ;
    endcase
    if (test_name inside {"workload", "latency", "estimator"})
      running = 0;
  end

  initial begin
    wait (running);
    case (test_name)
      "edges":     test_edges();
      "patch":     test_patch();
      default:     ;
    endcase
    if (test_name inside {"edges", "patch"})
      running = 0;
  end

  initial begin
    wait (running);
    if (test_name == "axi") begin
      test_axi();
      running = 0;
    end
  end

  initial begin
    wait (running);
    if (test_name == "resets") begin
      test_resets();
      running = 0;
    end
  end

  initial begin
    wait (running);
    case (test_name)
      "reset_held":         reset_held_transfers();
      "reset_ready_timing": reset_ready_timing();
      "reset_first_access": reset_first_access();
      default:              ;
    endcase
    if (test_name inside {"reset_held", "reset_ready_timing", "reset_first_access"})
      running = 0;
  end

  initial begin
    wait (running);
    if (test_name == "init") begin
      test_init();
      running = 0;
    end
  end

  initial begin
    wait (running);
    if (test_name == "cutter") begin
      test_cutter();
      running = 0;
    end
  end

  initial begin
    wait (running);
    case (test_name)
      "deadlines":  test_deadlines();
      "long_swath": test_long_swath();
      default:      ;
    endcase
    if (test_name inside {"deadlines", "long_swath"})
      running = 0;
  end

  initial begin
    wait (running);
    if (test_name == "review") begin
      test_review();
      running = 0;
    end
  end

  initial begin
    wait (running);
    if (test_name == "high_water") begin
      test_high_water();
      running = 0;
    end
  end

  initial begin
    wait (running);
    if (!(test_name inside {"workload", "latency", "estimator", "edges", "patch", "axi", "resets", "init", "cutter", "review", "high_water",
                            "deadlines", "long_swath", "reset_held", "reset_ready_timing", "reset_first_access"})) begin
      fail("plusargs", {"no test named ", test_name});
      running = 0;
    end
  end

  // Watchdog
  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
      $finish;
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns HTAPS %0d", test_name, seed, period_ns, HTAPS);

    power_up();
    running = 1;
    wait (!running);

    if (u_axi.rule_errors != 0)
      fail("axi handshake rules", u_axi.first_error);
    if (u_patch.protocol_errors != 0)
      fail("patch stream handshake", u_patch.first_error);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
