// Medick-DPC lane: one 256-pixel column band from the pixel ports to differences,
// statistics and patches
module dpc_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  lane_id,

  input  logic        px_test_valid,
  input  logic        px_test_sol,
  input  logic        px_test_sof,
  input  logic [15:0] px_test_data,
  input  logic        px_ref_valid,
  input  logic        px_ref_sol,
  input  logic        px_ref_sof,
  input  logic [15:0] px_ref_data,

  output logic        diff_valid,
  output logic        diff_sol,
  output logic        diff_sof,
  output logic [17:0] diff_data,

  output logic        stat_valid,
  output logic [1:0]  stat_tag,
  output logic [1:0]  stat_line,
  output logic        stat_first,
  output logic [31:0] stat_xe,
  output logic [31:0] stat_xx,
  output logic [31:0] stat_ye,
  output logic [31:0] stat_yy,

  input  logic        shift_valid,
  input  logic [1:0]  shift_tag,
  input  logic [1:0]  shift_line,
  input  logic [9:0]  shift_x,
  input  logic [9:0]  shift_y,

  output logic        slot_req,
  input  logic        slot_gnt,
  input  logic        slot_nak,
  input  logic [2:0]  slot_id,

  output logic        pd_valid,
  input  logic        pd_ready,
  output logic        pd_desc,
  output logic [2:0]  pd_slot,
  output logic [5:0]  pd_addr,
  output logic        pd_free,
  output logic [63:0] pd_data,

  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  output logic [7:0]  cfg_rdata,

  output logic        evt_detect,
  output logic        evt_window_drop,
  output logic        evt_slot_drop,
  output logic        evt_deadline_drop,
  output logic        evt_timing,
  output logic        evt_stream,
  output logic        evt_shift_late,

  output logic        seam_prev_out_valid,
  output logic [25:0] seam_prev_out_data,
  input  logic        seam_prev_in_valid,
  input  logic [25:0] seam_prev_in_data,
  output logic        seam_next_out_valid,
  output logic [25:0] seam_next_out_data,
  input  logic        seam_next_in_valid,
  input  logic [25:0] seam_next_in_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan mode holds the reset released; chains are stitched after placement
  logic rst_n;
  assign rst_n = rst_core_n | scan_mode;
  assign scan_out = '0;

  logic clk;
  assign clk = clk_core;

  // Configuration
  logic [31:0][7:0] threshold;
  logic [11:0]      line_period;
  logic [9:0]       init_x;
  logic [9:0]       init_y;

  dpc_lane_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_rdata   (cfg_rdata),
    .threshold   (threshold),
    .line_period (line_period),
    .init_x      (init_x),
    .init_y      (init_y)
  );

  // Input stage and line timer
  logic        test_valid;
  logic        test_sol;
  logic        test_sof;
  logic        line_accept;
  logic [4:0]  accept_line;
  logic [4:0]  slot_line;
  logic [1:0]  phase;
  logic [1:0]  next_phase;
  logic        context_event;
  logic        due_wrote;
  logic        due_first;
  logic [16:1] history_cont;
  logic        write_now;
  logic [4:0]  write_line;
  logic [4:0]  write_word;
  logic [63:0] test_word;
  logic [63:0] ref_word;

  dpc_lane_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .px_test_valid (px_test_valid),
    .px_test_sol   (px_test_sol),
    .px_test_sof   (px_test_sof),
    .px_test_data  (px_test_data),
    .px_ref_valid  (px_ref_valid),
    .px_ref_sol    (px_ref_sol),
    .px_ref_sof    (px_ref_sof),
    .px_ref_data   (px_ref_data),
    .test_valid    (test_valid),
    .test_sol      (test_sol),
    .test_sof      (test_sof),
    .line_accept   (line_accept),
    .accept_line   (accept_line),
    .next_phase    (next_phase),
    .write_now     (write_now),
    .write_line    (write_line),
    .write_word    (write_word),
    .test_word     (test_word),
    .ref_word      (ref_word),
    .evt_stream    (evt_stream)
  );

  dpc_lane_timer u_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_valid    (test_valid),
    .test_sol      (test_sol),
    .test_sof      (test_sof),
    .line_period   (line_period),
    .line_accept   (line_accept),
    .accept_line   (accept_line),
    .slot_line     (slot_line),
    .evt_timing    (evt_timing),
    .phase         (phase),
    .next_phase    (next_phase),
    .context_event (context_event),
    .due_wrote     (due_wrote),
    .due_first     (due_first),
    .history_cont  (history_cont)
  );

  // Line control and shift table
  logic              shift_load;
  logic              shift_load_init;
  logic [1:0]        shift_load_tag;
  logic [1:0]        shift_load_line;
  logic [9:0]        line_x;
  logic [9:0]        line_y;
  logic              line_enable;
  logic              read_active;
  logic [4:0]        read_word;
  logic [3:0][4:0]   read_lines;
  logic              test_read;
  logic [4:0]        test_line;
  logic              seam_active;
  logic [1:0]        seam_slot;
  logic [3:0][4:0]   seam_lines;
  logic signed [7:0] w_m1;
  logic signed [7:0] w_0;
  logic signed [7:0] w_p1;
  logic signed [7:0] w_p2;
  logic              line_marker;
  logic              send_next;
  logic [2:0]        send_index;
  logic              send_previous;
  logic              previous_load;
  logic              next_insert;
  logic              next_start;
  logic [2:0]        next_index;
  logic [6:0]        beat;
  logic [3:0]        shift_index;
  logic              weight_load;
  logic [dpc_pkg::HTAPS-1:0][7:0] weight_line;
  logic              compare_valid;
  logic [6:0]        compare_beat;
  logic              compare_start;
  logic              compare_swath;
  logic [1:0]        compare_inspected;
  logic              stats_valid;
  logic              stats_start;
  logic              stats_end;
  logic [1:0]        stats_counted;
  logic [1:0]        stats_tag;
  logic [1:0]        stats_line;
  logic              stats_first;
  logic [11:0]       ctx_row;
  logic              ctx_far;
  logic [1:0]        ctx_tag;
  logic [9:0]        ctx_sx;
  logic [9:0]        ctx_sy;
  logic [4:0]        ctx_base;
  logic              ctx_last_valid;
  logic [11:0]       ctx_last_row;
  logic              line_done;

  dpc_lane_shift u_shift (
    .clk            (clk),
    .rst_n          (rst_n),
    .shift_valid    (shift_valid),
    .shift_tag      (shift_tag),
    .shift_line     (shift_line),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .init_x         (init_x),
    .init_y         (init_y),
    .load           (shift_load),
    .load_init      (shift_load_init),
    .load_tag       (shift_load_tag),
    .load_line      (shift_load_line),
    .line_x         (line_x),
    .line_y         (line_y),
    .evt_shift_late (evt_shift_late)
  );

  dpc_lane_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_id           (lane_id),
    .context_event     (context_event),
    .due_wrote         (due_wrote),
    .due_first         (due_first),
    .history_cont      (history_cont),
    .slot_line         (slot_line),
    .next_phase        (next_phase),
    .shift_load        (shift_load),
    .shift_load_init   (shift_load_init),
    .shift_load_tag    (shift_load_tag),
    .shift_load_line   (shift_load_line),
    .line_x            (line_x),
    .line_y            (line_y),
    .line_enable       (line_enable),
    .read_active       (read_active),
    .read_word         (read_word),
    .read_lines        (read_lines),
    .test_read         (test_read),
    .test_line         (test_line),
    .seam_active       (seam_active),
    .seam_slot         (seam_slot),
    .seam_lines        (seam_lines),
    .w_m1              (w_m1),
    .w_0               (w_0),
    .w_p1              (w_p1),
    .w_p2              (w_p2),
    .line_marker       (line_marker),
    .send_next         (send_next),
    .send_index        (send_index),
    .send_previous     (send_previous),
    .previous_load     (previous_load),
    .next_insert       (next_insert),
    .next_start        (next_start),
    .next_index        (next_index),
    .beat              (beat),
    .shift_index       (shift_index),
    .weight_load       (weight_load),
    .weight_line       (weight_line),
    .compare_valid     (compare_valid),
    .compare_beat      (compare_beat),
    .compare_start     (compare_start),
    .compare_swath     (compare_swath),
    .compare_inspected (compare_inspected),
    .stats_valid       (stats_valid),
    .stats_start       (stats_start),
    .stats_end         (stats_end),
    .stats_counted     (stats_counted),
    .stats_tag         (stats_tag),
    .stats_line        (stats_line),
    .stats_first       (stats_first),
    .ctx_row           (ctx_row),
    .ctx_far           (ctx_far),
    .ctx_tag           (ctx_tag),
    .ctx_sx            (ctx_sx),
    .ctx_sy            (ctx_sy),
    .ctx_base          (ctx_base),
    .ctx_last_valid    (ctx_last_valid),
    .ctx_last_row      (ctx_last_row),
    .line_done         (line_done)
  );

  // Line datapath clock
  logic line_clk;

  // The gate also opens during reset, so that a run which starts with reset
  // already low still loads the reset values on a clock edge
  dpc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Buffers
  logic        pt_even_en;
  logic [4:0]  pt_even_line;
  logic [4:0]  pt_even_word;
  logic        pt_odd_en;
  logic [4:0]  pt_odd_line;
  logic [4:0]  pt_odd_word;
  logic [63:0] pt_even_data;
  logic [63:0] pt_odd_data;
  logic        pt_data_valid;
  logic        pr_even_en;
  logic [4:0]  pr_even_line;
  logic [4:0]  pr_even_word;
  logic        pr_odd_en;
  logic [4:0]  pr_odd_line;
  logic [4:0]  pr_odd_word;
  logic [63:0] pr_even_data;
  logic [63:0] pr_odd_data;
  logic        pr_data_valid;
  logic        ref_p3_free;
  logic [15:0] test_pixels;

  dpc_lane_test_buffer u_test_buffer (
    .clk           (clk),
    .line_clk      (line_clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .write_now     (write_now),
    .write_line    (write_line),
    .write_word    (write_word),
    .write_data    (test_word),
    .read_now      (test_read),
    .read_line     (test_line),
    .read_word     (read_word),
    .pt_even_en    (pt_even_en),
    .pt_even_line  (pt_even_line),
    .pt_even_word  (pt_even_word),
    .pt_odd_en     (pt_odd_en),
    .pt_odd_line   (pt_odd_line),
    .pt_odd_word   (pt_odd_word),
    .pt_even_data  (pt_even_data),
    .pt_odd_data   (pt_odd_data),
    .pt_data_valid (pt_data_valid),
    .test_pixels   (test_pixels)
  );

  logic [63:0] row_first;
  logic [63:0] row_second;
  logic        interp_lower;
  logic        interp_upper;
  logic        interp_start;
  logic        seam_data;
  logic [1:0]  seam_data_slot;

  dpc_lane_ref_buffer u_ref_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .next_phase     (next_phase),
    .write_now      (write_now),
    .write_line     (write_line),
    .write_word     (write_word),
    .write_data     (ref_word),
    .read_active    (read_active),
    .read_word      (read_word),
    .read_lines     (read_lines),
    .seam_active    (seam_active),
    .seam_slot      (seam_slot),
    .seam_lines     (seam_lines),
    .pr_even_en     (pr_even_en),
    .pr_even_line   (pr_even_line),
    .pr_even_word   (pr_even_word),
    .pr_odd_en      (pr_odd_en),
    .pr_odd_line    (pr_odd_line),
    .pr_odd_word    (pr_odd_word),
    .pr_even_data   (pr_even_data),
    .pr_odd_data    (pr_odd_data),
    .pr_data_valid  (pr_data_valid),
    .ref_p3_free    (ref_p3_free),
    .row_first      (row_first),
    .row_second     (row_second),
    .interp_lower   (interp_lower),
    .interp_upper   (interp_upper),
    .interp_start   (interp_start),
    .seam_data      (seam_data),
    .seam_data_slot (seam_data_slot)
  );

  // Interpolator
  logic [1:0][12:0] vertical;
  logic [1:0][8:0]  row_gradient;
  logic [4:0][25:0] previous_pairs;
  logic [4:0][25:0] next_pairs;
  logic [1:0][7:0]  interpolated;
  logic [1:0][10:0] column_gradient;
  logic [1:0][8:0]  line_gradient;

  dpc_lane_vertical u_vertical (
    .clk          (line_clk),
    .rst_n        (rst_n),
    .row_first    (row_first),
    .row_second   (row_second),
    .load_lower   (interp_lower),
    .load_upper   (interp_upper),
    .load_start   (interp_start),
    .w_m1         (w_m1),
    .w_0          (w_0),
    .w_p1         (w_p1),
    .w_p2         (w_p2),
    .vertical     (vertical),
    .row_gradient (row_gradient)
  );

  dpc_lane_seam u_seam (
    .clk                 (line_clk),
    .rst_n               (rst_n),
    .row_first           (row_first),
    .row_second          (row_second),
    .seam_data           (seam_data),
    .seam_data_slot      (seam_data_slot),
    .w_m1                (w_m1),
    .w_0                 (w_0),
    .w_p1                (w_p1),
    .w_p2                (w_p2),
    .send_next           (send_next),
    .send_index          (send_index),
    .seam_next_out_valid (seam_next_out_valid),
    .seam_next_out_data  (seam_next_out_data),
    .send_previous       (send_previous),
    .vertical            (vertical),
    .seam_prev_out_valid (seam_prev_out_valid),
    .seam_prev_out_data  (seam_prev_out_data),
    .seam_prev_in_valid  (seam_prev_in_valid),
    .seam_prev_in_data   (seam_prev_in_data),
    .seam_next_in_valid  (seam_next_in_valid),
    .seam_next_in_data   (seam_next_in_data),
    .line_marker         (line_marker),
    .previous_pairs      (previous_pairs),
    .next_pairs          (next_pairs)
  );

  dpc_lane_horizontal u_horizontal (
    .clk             (line_clk),
    .rst_n           (rst_n),
    .edge_first      (lane_id == 2'd0),
    .edge_last       (lane_id == 2'd3),
    .vertical        (vertical),
    .row_gradient    (row_gradient),
    .previous_load   (previous_load),
    .previous_pairs  (previous_pairs),
    .next_insert     (next_insert),
    .next_start      (next_start),
    .next_index      (next_index),
    .next_pairs      (next_pairs),
    .beat            (beat),
    .shift_index     (shift_index),
    .weight_load     (weight_load),
    .weight_line     (weight_line),
    .interpolated    (interpolated),
    .column_gradient (column_gradient),
    .line_gradient   (line_gradient)
  );

  // Comparator and statistics
  logic [1:0][8:0] error;
  logic            det_valid;
  logic [1:0]      det_flags;
  logic [6:0]      det_beat;

  dpc_lane_compare u_compare (
    .clk          (clk),
    .rst_n        (rst_n),
    .threshold    (threshold),
    .interpolated (interpolated),
    .test_pixels  (test_pixels),
    .beat_valid   (compare_valid),
    .beat         (compare_beat),
    .line_start   (compare_start),
    .swath_start  (compare_swath),
    .inspected    (compare_inspected),
    .diff_valid   (diff_valid),
    .diff_sol     (diff_sol),
    .diff_sof     (diff_sof),
    .diff_data    (diff_data),
    .det_valid    (det_valid),
    .det_flags    (det_flags),
    .det_beat     (det_beat),
    .evt_detect   (evt_detect),
    .error        (error)
  );

  // The gradients leave the interpolator one stage before the error, so they wait a cycle
  logic [1:0][10:0] stats_column_gradient;
  logic [1:0][8:0]  stats_line_gradient;

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_column_gradient <= '0;
      stats_line_gradient <= '0;
    end else begin
      stats_column_gradient <= column_gradient;
      stats_line_gradient <= line_gradient;
    end
  end

  dpc_lane_stats u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (stats_valid),
    .line_start      (stats_start),
    .line_end        (stats_end),
    .counted         (stats_counted),
    .error           (error),
    .column_gradient (stats_column_gradient),
    .line_gradient   (stats_line_gradient),
    .line_tag        (stats_tag),
    .line_index      (stats_line),
    .line_first      (stats_first),
    .stat_valid      (stat_valid),
    .stat_tag        (stat_tag),
    .stat_line       (stat_line),
    .stat_first      (stat_first),
    .stat_xe         (stat_xe),
    .stat_xx         (stat_xx),
    .stat_ye         (stat_ye),
    .stat_yy         (stat_yy)
  );

  // Patch cutter
  dpc_lane_patch_cutter u_patch_cutter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_id           (lane_id),
    .det_valid         (det_valid),
    .det_flags         (det_flags),
    .det_beat          (det_beat),
    .ctx_row           (ctx_row),
    .ctx_far           (ctx_far),
    .ctx_tag           (ctx_tag),
    .ctx_sx            (ctx_sx),
    .ctx_sy            (ctx_sy),
    .ctx_base          (ctx_base),
    .ctx_last_valid    (ctx_last_valid),
    .ctx_last_row      (ctx_last_row),
    .line_done         (line_done),
    .slot_line         (slot_line),
    .write_now         (write_now),
    .write_line        (write_line),
    .write_word        (write_word),
    .phase             (phase),
    .ref_p3_free       (ref_p3_free),
    .pt_even_en        (pt_even_en),
    .pt_even_line      (pt_even_line),
    .pt_even_word      (pt_even_word),
    .pt_odd_en         (pt_odd_en),
    .pt_odd_line       (pt_odd_line),
    .pt_odd_word       (pt_odd_word),
    .pr_even_en        (pr_even_en),
    .pr_even_line      (pr_even_line),
    .pr_even_word      (pr_even_word),
    .pr_odd_en         (pr_odd_en),
    .pr_odd_line       (pr_odd_line),
    .pr_odd_word       (pr_odd_word),
    .pt_even_data      (pt_even_data),
    .pt_odd_data       (pt_odd_data),
    .pr_even_data      (pr_even_data),
    .pr_odd_data       (pr_odd_data),
    .pt_data_valid     (pt_data_valid),
    .pr_data_valid     (pr_data_valid),
    .slot_req          (slot_req),
    .slot_gnt          (slot_gnt),
    .slot_nak          (slot_nak),
    .slot_id           (slot_id),
    .pd_valid          (pd_valid),
    .pd_ready          (pd_ready),
    .pd_desc           (pd_desc),
    .pd_slot           (pd_slot),
    .pd_addr           (pd_addr),
    .pd_free           (pd_free),
    .pd_data           (pd_data),
    .evt_window_drop   (evt_window_drop),
    .evt_slot_drop     (evt_slot_drop),
    .evt_deadline_drop (evt_deadline_drop)
  );

endmodule
