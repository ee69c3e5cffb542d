// Medick-DPC top: four lanes, the shared estimator, patch arbiter and AXI4-Lite target
module dpc_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        px_test0_valid,
  input  logic        px_test0_sol,
  input  logic        px_test0_sof,
  input  logic [31:0] px_test0_data,
  input  logic        px_test1_valid,
  input  logic        px_test1_sol,
  input  logic        px_test1_sof,
  input  logic [31:0] px_test1_data,
  input  logic        px_ref0_valid,
  input  logic        px_ref0_sol,
  input  logic        px_ref0_sof,
  input  logic [31:0] px_ref0_data,
  input  logic        px_ref1_valid,
  input  logic        px_ref1_sol,
  input  logic        px_ref1_sof,
  input  logic [31:0] px_ref1_data,

  output logic        diff_valid,
  output logic        diff_sol,
  output logic        diff_sof,
  output logic [71:0] diff_data,

  output logic        patch_valid,
  input  logic        patch_ready,
  output logic        patch_last,
  output logic [63:0] patch_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Reset synchronizers, each reset in its own domain and in the other one
  logic rst_core_sync_n;
  logic [3:0] rst_lane_n;
  logic rst_estimator_n;
  logic rst_arbiter_n;
  logic rst_regs_n;
  logic rst_cfg_sync_n;
  logic rst_core_in_cfg_n;
  logic rst_cfg_in_core_n;
  logic core_gate;
  logic rst_core_gated_n;
  logic core_seen_cfg;
  logic core_released_cfg;
  logic cfg_released_core;

  dpc_reset_sync u_core_reset_in_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_in_cfg_n)
  );

  // Core gate. The clk_core side and the request registers enter their reset on the clk_cfg
  // edge at which the gate falls, the same edge at which the AXI readies drop, so no
  // handshake is taken while the core is in reset. The cfg reset must not reset the core,
  // so the gate has no reset of its own.
  dpc_sync2 u_core_gate (
    .clk      (clk_cfg),
    .rst_n    (1'b1),
    .data_in  (rst_core_in_cfg_n),
    .data_out (core_gate)
  );

  assign rst_core_gated_n = core_gate | scan_mode;

  // One release copy for each lane, the estimator, the arbiter, the registers and the
  // rest, so that no single flop drives every clk_core reset pin of the top
  dpc_reset_sync #(
    .COPIES (8)
  ) u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_gated_n),
    .scan_mode (scan_mode),
    .rst_out_n ({rst_regs_n, rst_arbiter_n, rst_estimator_n, rst_core_sync_n, rst_lane_n})
  );

  dpc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  dpc_reset_sync u_cfg_reset_in_core (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_in_core_n)
  );

  // The control logic on each side reads the other side's reset through two more flops, so
  // that it changes only on its own clock and stays low at least four edges after release.
  // The front end's view falls with the gate, from the one synchronizer, and rises two
  // edges after it, once the core has left its reset.
  dpc_sync2 u_core_seen_in_cfg (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_sync_n),
    .data_in  (core_gate),
    .data_out (core_seen_cfg)
  );

  assign core_released_cfg = core_gate & core_seen_cfg;

  dpc_sync2 u_cfg_seen_in_core (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (rst_cfg_in_core_n),
    .data_out (cfg_released_core)
  );

  // Lane signals, lane k at index k
  logic              lane_diff_valid;
  logic              lane_diff_sol;
  logic              lane_diff_sof;
  logic [3:0][17:0]  lane_diff_data;

  logic              stat_valid;
  logic [1:0]        stat_tag;
  logic [1:0]        stat_line;
  logic              stat_first;
  logic [3:0][31:0]  stat_xe;
  logic [3:0][31:0]  stat_xx;
  logic [3:0][31:0]  stat_ye;
  logic [3:0][31:0]  stat_yy;

  logic              shift_valid;
  logic [1:0]        shift_tag;
  logic [1:0]        shift_line;
  logic [9:0]        shift_x;
  logic [9:0]        shift_y;

  logic [3:0]        slot_req;
  logic [3:0]        slot_gnt;
  logic [3:0]        slot_nak;
  logic [2:0]        slot_id;
  logic [3:0]        pd_valid;
  logic [3:0]        pd_ready;
  logic [3:0]        pd_desc;
  logic [3:0]        pd_free;
  logic [3:0][2:0]   pd_slot;
  logic [3:0][5:0]   pd_addr;
  logic [3:0][63:0]  pd_data;

  logic              cfg_valid;
  logic [5:0]        cfg_addr;
  logic [19:0]       cfg_data;
  logic [7:0]        cfg_rdata;

  logic [3:0]        evt_detect;
  logic [3:0]        evt_window_drop;
  logic [3:0]        evt_slot_drop;
  logic [3:0]        evt_deadline_drop;
  logic [3:0]        evt_timing;
  logic [3:0]        evt_stream;
  logic [3:0]        evt_shift_late;

  // Seams: south runs from lane k to lane k+1, north from lane k+1 back to lane k
  logic [2:0]        seam_south_valid;
  logic [2:0][25:0]  seam_south_data;
  logic [2:0]        seam_north_valid;
  logic [2:0][25:0]  seam_north_data;

  // Lanes
  dpc_lane u_lane0 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_lane_n[0]),
    .lane_id             (2'd0),
    .px_test_valid       (px_test0_valid),
    .px_test_sol         (px_test0_sol),
    .px_test_sof         (px_test0_sof),
    .px_test_data        (px_test0_data[15:0]),
    .px_ref_valid        (px_ref0_valid),
    .px_ref_sol          (px_ref0_sol),
    .px_ref_sof          (px_ref0_sof),
    .px_ref_data         (px_ref0_data[15:0]),
    .diff_valid          (lane_diff_valid),
    .diff_sol            (lane_diff_sol),
    .diff_sof            (lane_diff_sof),
    .diff_data           (lane_diff_data[0]),
    .stat_valid          (stat_valid),
    .stat_tag            (stat_tag),
    .stat_line           (stat_line),
    .stat_first          (stat_first),
    .stat_xe             (stat_xe[0]),
    .stat_xx             (stat_xx[0]),
    .stat_ye             (stat_ye[0]),
    .stat_yy             (stat_yy[0]),
    .shift_valid         (shift_valid),
    .shift_tag           (shift_tag),
    .shift_line          (shift_line),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .slot_req            (slot_req[0]),
    .slot_gnt            (slot_gnt[0]),
    .slot_nak            (slot_nak[0]),
    .slot_id             (slot_id),
    .pd_valid            (pd_valid[0]),
    .pd_ready            (pd_ready[0]),
    .pd_desc             (pd_desc[0]),
    .pd_slot             (pd_slot[0]),
    .pd_addr             (pd_addr[0]),
    .pd_free             (pd_free[0]),
    .pd_data             (pd_data[0]),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_rdata           (cfg_rdata),
    .evt_detect          (evt_detect[0]),
    .evt_window_drop     (evt_window_drop[0]),
    .evt_slot_drop       (evt_slot_drop[0]),
    .evt_deadline_drop   (evt_deadline_drop[0]),
    .evt_timing          (evt_timing[0]),
    .evt_stream          (evt_stream[0]),
    .evt_shift_late      (evt_shift_late[0]),
    .seam_prev_out_valid (),
    .seam_prev_out_data  (),
    .seam_prev_in_valid  (1'b0),
    .seam_prev_in_data   (26'd0),
    .seam_next_out_valid (seam_south_valid[0]),
    .seam_next_out_data  (seam_south_data[0]),
    .seam_next_in_valid  (seam_north_valid[0]),
    .seam_next_in_data   (seam_north_data[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  dpc_lane u_lane1 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_lane_n[1]),
    .lane_id             (2'd1),
    .px_test_valid       (px_test0_valid),
    .px_test_sol         (px_test0_sol),
    .px_test_sof         (px_test0_sof),
    .px_test_data        (px_test0_data[31:16]),
    .px_ref_valid        (px_ref0_valid),
    .px_ref_sol          (px_ref0_sol),
    .px_ref_sof          (px_ref0_sof),
    .px_ref_data         (px_ref0_data[31:16]),
    .diff_valid          (),
    .diff_sol            (),
    .diff_sof            (),
    .diff_data           (lane_diff_data[1]),
    .stat_valid          (),
    .stat_tag            (),
    .stat_line           (),
    .stat_first          (),
    .stat_xe             (stat_xe[1]),
    .stat_xx             (stat_xx[1]),
    .stat_ye             (stat_ye[1]),
    .stat_yy             (stat_yy[1]),
    .shift_valid         (shift_valid),
    .shift_tag           (shift_tag),
    .shift_line          (shift_line),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .slot_req            (slot_req[1]),
    .slot_gnt            (slot_gnt[1]),
    .slot_nak            (slot_nak[1]),
    .slot_id             (slot_id),
    .pd_valid            (pd_valid[1]),
    .pd_ready            (pd_ready[1]),
    .pd_desc             (pd_desc[1]),
    .pd_slot             (pd_slot[1]),
    .pd_addr             (pd_addr[1]),
    .pd_free             (pd_free[1]),
    .pd_data             (pd_data[1]),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_rdata           (),
    .evt_detect          (evt_detect[1]),
    .evt_window_drop     (evt_window_drop[1]),
    .evt_slot_drop       (evt_slot_drop[1]),
    .evt_deadline_drop   (evt_deadline_drop[1]),
    .evt_timing          (evt_timing[1]),
    .evt_stream          (evt_stream[1]),
    .evt_shift_late      (evt_shift_late[1]),
    .seam_prev_out_valid (seam_north_valid[0]),
    .seam_prev_out_data  (seam_north_data[0]),
    .seam_prev_in_valid  (seam_south_valid[0]),
    .seam_prev_in_data   (seam_south_data[0]),
    .seam_next_out_valid (seam_south_valid[1]),
    .seam_next_out_data  (seam_south_data[1]),
    .seam_next_in_valid  (seam_north_valid[1]),
    .seam_next_in_data   (seam_north_data[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  dpc_lane u_lane2 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_lane_n[2]),
    .lane_id             (2'd2),
    .px_test_valid       (px_test1_valid),
    .px_test_sol         (px_test1_sol),
    .px_test_sof         (px_test1_sof),
    .px_test_data        (px_test1_data[15:0]),
    .px_ref_valid        (px_ref1_valid),
    .px_ref_sol          (px_ref1_sol),
    .px_ref_sof          (px_ref1_sof),
    .px_ref_data         (px_ref1_data[15:0]),
    .diff_valid          (),
    .diff_sol            (),
    .diff_sof            (),
    .diff_data           (lane_diff_data[2]),
    .stat_valid          (),
    .stat_tag            (),
    .stat_line           (),
    .stat_first          (),
    .stat_xe             (stat_xe[2]),
    .stat_xx             (stat_xx[2]),
    .stat_ye             (stat_ye[2]),
    .stat_yy             (stat_yy[2]),
    .shift_valid         (shift_valid),
    .shift_tag           (shift_tag),
    .shift_line          (shift_line),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .slot_req            (slot_req[2]),
    .slot_gnt            (slot_gnt[2]),
    .slot_nak            (slot_nak[2]),
    .slot_id             (slot_id),
    .pd_valid            (pd_valid[2]),
    .pd_ready            (pd_ready[2]),
    .pd_desc             (pd_desc[2]),
    .pd_slot             (pd_slot[2]),
    .pd_addr             (pd_addr[2]),
    .pd_free             (pd_free[2]),
    .pd_data             (pd_data[2]),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_rdata           (),
    .evt_detect          (evt_detect[2]),
    .evt_window_drop     (evt_window_drop[2]),
    .evt_slot_drop       (evt_slot_drop[2]),
    .evt_deadline_drop   (evt_deadline_drop[2]),
    .evt_timing          (evt_timing[2]),
    .evt_stream          (evt_stream[2]),
    .evt_shift_late      (evt_shift_late[2]),
    .seam_prev_out_valid (seam_north_valid[1]),
    .seam_prev_out_data  (seam_north_data[1]),
    .seam_prev_in_valid  (seam_south_valid[1]),
    .seam_prev_in_data   (seam_south_data[1]),
    .seam_next_out_valid (seam_south_valid[2]),
    .seam_next_out_data  (seam_south_data[2]),
    .seam_next_in_valid  (seam_north_valid[2]),
    .seam_next_in_data   (seam_north_data[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  dpc_lane u_lane3 (
    .clk_core            (clk_core),
    .rst_core_n          (rst_lane_n[3]),
    .lane_id             (2'd3),
    .px_test_valid       (px_test1_valid),
    .px_test_sol         (px_test1_sol),
    .px_test_sof         (px_test1_sof),
    .px_test_data        (px_test1_data[31:16]),
    .px_ref_valid        (px_ref1_valid),
    .px_ref_sol          (px_ref1_sol),
    .px_ref_sof          (px_ref1_sof),
    .px_ref_data         (px_ref1_data[31:16]),
    .diff_valid          (),
    .diff_sol            (),
    .diff_sof            (),
    .diff_data           (lane_diff_data[3]),
    .stat_valid          (),
    .stat_tag            (),
    .stat_line           (),
    .stat_first          (),
    .stat_xe             (stat_xe[3]),
    .stat_xx             (stat_xx[3]),
    .stat_ye             (stat_ye[3]),
    .stat_yy             (stat_yy[3]),
    .shift_valid         (shift_valid),
    .shift_tag           (shift_tag),
    .shift_line          (shift_line),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .slot_req            (slot_req[3]),
    .slot_gnt            (slot_gnt[3]),
    .slot_nak            (slot_nak[3]),
    .slot_id             (slot_id),
    .pd_valid            (pd_valid[3]),
    .pd_ready            (pd_ready[3]),
    .pd_desc             (pd_desc[3]),
    .pd_slot             (pd_slot[3]),
    .pd_addr             (pd_addr[3]),
    .pd_free             (pd_free[3]),
    .pd_data             (pd_data[3]),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_rdata           (),
    .evt_detect          (evt_detect[3]),
    .evt_window_drop     (evt_window_drop[3]),
    .evt_slot_drop       (evt_slot_drop[3]),
    .evt_deadline_drop   (evt_deadline_drop[3]),
    .evt_timing          (evt_timing[3]),
    .evt_stream          (evt_stream[3]),
    .evt_shift_late      (evt_shift_late[3]),
    .seam_prev_out_valid (seam_north_valid[2]),
    .seam_prev_out_data  (seam_north_data[2]),
    .seam_prev_in_valid  (seam_south_valid[2]),
    .seam_prev_in_data   (seam_south_data[2]),
    .seam_next_out_valid (),
    .seam_next_out_data  (),
    .seam_next_in_valid  (1'b0),
    .seam_next_in_data   (26'd0),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // Difference stream output register
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      diff_valid <= 1'b0;
      diff_sol   <= 1'b0;
      diff_sof   <= 1'b0;
      diff_data  <= 72'd0;
    end else begin
      diff_valid <= lane_diff_valid;
      diff_sol   <= lane_diff_sol;
      diff_sof   <= lane_diff_sof;
      diff_data  <= lane_diff_data;
    end
  end

  // Alignment estimator
  logic [9:0]  init_x;
  logic [9:0]  init_y;
  logic [7:0]  gain_x;
  logic [7:0]  gain_y;

  dpc_top_estimator u_estimator (
    .clk         (clk_core),
    .rst_n       (rst_estimator_n),
    .scan_en     (scan_en),
    .stat_valid  (stat_valid),
    .stat_tag    (stat_tag),
    .stat_line   (stat_line),
    .stat_first  (stat_first),
    .stat_xe     (stat_xe),
    .stat_xx     (stat_xx),
    .stat_ye     (stat_ye),
    .stat_yy     (stat_yy),
    .init_x      (init_x),
    .init_y      (init_y),
    .gain_x      (gain_x),
    .gain_y      (gain_y),
    .shift_valid (shift_valid),
    .shift_tag   (shift_tag),
    .shift_line  (shift_line),
    .shift_x     (shift_x),
    .shift_y     (shift_y)
  );

  // Patch arbiter
  logic       evt_patch_record;
  logic       evt_bare_record;
  logic [3:0] status_busy_slots;
  logic [7:0] status_queued;

  dpc_top_patch_arbiter u_patch_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_arbiter_n),
    .slot_req          (slot_req),
    .slot_gnt          (slot_gnt),
    .slot_nak          (slot_nak),
    .slot_id           (slot_id),
    .pd_valid          (pd_valid),
    .pd_ready          (pd_ready),
    .pd_desc           (pd_desc),
    .pd_free           (pd_free),
    .pd_slot           (pd_slot),
    .pd_addr           (pd_addr),
    .pd_data           (pd_data),
    .patch_valid       (patch_valid),
    .patch_ready       (patch_ready),
    .patch_last        (patch_last),
    .patch_data        (patch_data),
    .evt_patch_record  (evt_patch_record),
    .evt_bare_record   (evt_bare_record),
    .status_busy_slots (status_busy_slots),
    .status_queued     (status_queued)
  );

  // Event pulses, registered at the lane boundary
  logic [3:0] detect_q;
  logic [3:0] window_drop_q;
  logic [3:0] slot_drop_q;
  logic [3:0] deadline_drop_q;
  logic [3:0] timing_q;
  logic [3:0] stream_q;
  logic [3:0] shift_late_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      detect_q        <= 4'd0;
      window_drop_q   <= 4'd0;
      slot_drop_q     <= 4'd0;
      deadline_drop_q <= 4'd0;
      timing_q        <= 4'd0;
      stream_q        <= 4'd0;
      shift_late_q    <= 4'd0;
    end else begin
      detect_q        <= evt_detect;
      window_drop_q   <= evt_window_drop;
      slot_drop_q     <= evt_slot_drop;
      deadline_drop_q <= evt_deadline_drop;
      timing_q        <= evt_timing;
      stream_q        <= evt_stream;
      shift_late_q    <= evt_shift_late;
    end
  end

  function automatic logic [2:0] lane_sum(input logic [3:0] pulses);
    lane_sum = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
  endfunction

  // Per-counter increments, in register map order
  logic [9:0][2:0] event_count;

  assign event_count[0] = {2'd0, diff_valid & diff_sol};
  assign event_count[1] = lane_sum(detect_q);
  assign event_count[2] = lane_sum(window_drop_q);
  assign event_count[3] = lane_sum(slot_drop_q);
  assign event_count[4] = lane_sum(deadline_drop_q);
  assign event_count[5] = lane_sum(timing_q);
  assign event_count[6] = lane_sum(stream_q);
  assign event_count[7] = lane_sum(shift_late_q);
  assign event_count[8] = {2'd0, evt_patch_record};
  assign event_count[9] = {2'd0, evt_bare_record};

  // AXI4-Lite target and the register block
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [25:0] req_wdata;
  logic [3:0]  req_strb;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  dpc_top_axi u_axi (
    .clk           (clk_cfg),
    .rst_n         (rst_cfg_sync_n),
    .rst_core_n    (rst_core_gated_n),
    .core_released (core_released_cfg),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata)
  );

  dpc_top_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_regs_n),
    .rst_cfg_n         (rst_cfg_in_core_n),
    .cfg_released      (cfg_released_core),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_rdata         (cfg_rdata),
    .init_x            (init_x),
    .init_y            (init_y),
    .gain_x            (gain_x),
    .gain_y            (gain_y),
    .shift_x           (shift_x),
    .shift_y           (shift_y),
    .status_busy_slots (status_busy_slots),
    .status_queued     (status_queued),
    .event_count       (event_count)
  );

endmodule
