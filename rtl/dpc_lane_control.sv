// Per-line sequencing of the output pipeline.
// Twenty-two cycles before a slot starts, the line written 16 slots earlier (if any) becomes
// the output line: its shift is loaded, its four interpolation rows are clamped to the swath
// and turned into buffer lines, and a 29-cycle prologue counter schedules the seam pre-read,
// the seam beats and the start of the interpolation reads. A beat counter then runs the
// horizontal pass for the 128 beats, and the later stages follow it through a tag pipeline.
module dpc_lane_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        lane_id,
  input  logic              context_event,
  input  logic              due_wrote,
  input  logic              due_first,
  input  logic [16:1]       history_cont,
  input  logic [4:0]        slot_line,
  input  logic [1:0]        next_phase,
  // Shift load
  output logic              shift_load,
  output logic              shift_load_init,
  output logic [1:0]        shift_load_tag,
  output logic [1:0]        shift_load_line,
  input  logic [9:0]        line_x,
  input  logic [9:0]        line_y,
  // Clock gate of the line datapath
  output logic              line_enable,
  // Buffer reads
  output logic              read_active,
  output logic [4:0]        read_word,
  output logic [3:0][4:0]   read_lines,
  output logic              test_read,
  output logic [4:0]        test_line,
  output logic              seam_active,
  output logic [1:0]        seam_slot,
  output logic [3:0][4:0]   seam_lines,
  // Interpolator
  output logic signed [7:0] w_m1,
  output logic signed [7:0] w_0,
  output logic signed [7:0] w_p1,
  output logic signed [7:0] w_p2,
  output logic              line_marker,
  output logic              send_next,
  output logic [2:0]        send_index,
  output logic              send_previous,
  output logic              previous_load,
  output logic              next_insert,
  output logic              next_start,
  output logic [2:0]        next_index,
  output logic [6:0]        beat,
  output logic [3:0]        shift_index,
  output logic              weight_load,
  output logic [dpc_pkg::HTAPS-1:0][7:0] weight_line,
  // Comparator stage
  output logic              compare_valid,
  output logic [6:0]        compare_beat,
  output logic              compare_start,
  output logic              compare_swath,
  output logic [1:0]        compare_inspected,
  // Statistics stage
  output logic              stats_valid,
  output logic              stats_start,
  output logic              stats_end,
  output logic [1:0]        stats_counted,
  output logic [1:0]        stats_tag,
  output logic [1:0]        stats_line,
  output logic              stats_first,
  // Patch cutter context
  output logic [11:0]       ctx_row,
  output logic              ctx_far,
  output logic [1:0]        ctx_tag,
  output logic [9:0]        ctx_sx,
  output logic [9:0]        ctx_sy,
  output logic [4:0]        ctx_base,
  output logic              ctx_last_valid,
  output logic [11:0]       ctx_last_row,
  output logic              line_done
);

  localparam int HALF = (dpc_pkg::HTAPS - 2) / 2;
  localparam logic signed [9:0] FIRST_COLUMN = 10'(HALF);
  localparam logic signed [9:0] LAST_COLUMN = 10'(254 - HALF);
  localparam logic signed [9:0] OWN_LAST = 10'sd254;

  logic line_event;
  assign line_event = context_event && due_wrote;

  // Output line record, replayed from the slot history
  logic [11:0] out_row;
  logic        out_far;
  logic [3:0]  out_depth;
  logic [1:0]  out_tag;
  logic        out_first;
  logic [4:0]  out_line;
  logic [3:0]  out_rows_after;

  logic [11:0] event_row;
  logic        event_far;
  logic [3:0]  event_depth;
  logic [1:0]  event_tag;
  logic [3:0]  rows_after;

  // out_row wraps on long swaths, so rows from 31 on are also marked far for the window clamps
  assign event_row = due_first ? 12'd0 : out_row + 12'd1;
  assign event_far = !due_first && (out_far || out_row[4:0] == 5'd30);
  assign event_depth = due_first ? 4'd0 : (out_depth == 4'd15 ? 4'd15 : out_depth + 4'd1);
  assign event_tag = due_first ? out_tag + 2'd1 : out_tag;

  // Rows of the swath after row t, counted up to 9
  always_comb begin
    logic run;
    run = 1'b1;
    rows_after = '0;
    for (int d = 1; d <= 9; d++) begin
      run = run && history_cont[16 - d];
      rows_after = rows_after + 4'(run);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row <= '0;
      out_far <= 1'b0;
      out_depth <= '0;
      out_tag <= '0;
      out_first <= 1'b0;
      out_line <= '0;
      out_rows_after <= '0;
    end else if (line_event) begin
      out_row <= event_row;
      out_far <= event_far;
      out_depth <= event_depth;
      out_tag <= event_tag;
      out_first <= due_first;
      out_line <= slot_line - 5'd15;
      out_rows_after <= rows_after;
    end
  end

  assign shift_load = line_event;
  assign shift_load_init = event_depth < 4'd2;
  assign shift_load_tag = event_tag;
  assign shift_load_line = event_row[1:0];

  // Prologue counter, tau = prologue - 22 relative to the slot of the output line
  logic       prologue_active;
  logic [4:0] prologue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue_active <= 1'b0;
      prologue <= '0;
    end else if (line_event) begin
      prologue_active <= 1'b1;
      prologue <= 5'd1;
    end else if (prologue_active) begin
      prologue_active <= prologue != 5'd28;
      prologue <= prologue + 5'd1;
    end
  end

  logic shift_stage;
  logic lines_stage;
  logic seam_start;
  logic read_start;
  logic beat_start;

  assign shift_stage = prologue_active && prologue == 5'd1;
  assign lines_stage = prologue_active && prologue == 5'd2;
  assign seam_start = prologue_active && prologue == 5'd3;
  assign read_start = prologue_active && prologue == 5'd16;
  assign beat_start = prologue_active && prologue == 5'd28;

  // Line context: shift, clamped rows, weights
  logic signed [3:0] shift_row;
  logic signed [4:0] row_offset [4];
  logic signed [4:0] row_clamped [4];
  logic signed [4:0] clamped [4];
  logic              rows_inside;
  logic              lines_inside;
  logic [3:0]        line_shift_index;
  logic signed [7:0] vertical_weight [4];
  logic [dpc_pkg::HTAPS-1:0][7:0] horizontal_weight;

  assign shift_row = $signed(line_y[9:6]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_offset[k] = 5'(shift_row) - 5'sd1 + 5'(k);
      row_clamped[k] = row_offset[k];
      if (row_clamped[k] > $signed({1'b0, out_rows_after})) begin
        row_clamped[k] = $signed({1'b0, out_rows_after});
      end
      if (row_clamped[k] < -$signed({1'b0, out_depth})) begin
        row_clamped[k] = -$signed({1'b0, out_depth});
      end
    end
    rows_inside = row_offset[0] >= -$signed({1'b0, out_depth})
                  && row_offset[3] <= $signed({1'b0, out_rows_after});
  end

  dpc_lane_vcoeff u_vcoeff (
    .fraction (line_y[5:0]),
    .w_m1     (vertical_weight[0]),
    .w_0      (vertical_weight[1]),
    .w_p1     (vertical_weight[2]),
    .w_p2     (vertical_weight[3])
  );

  dpc_lane_hcoeff u_hcoeff (
    .fraction (line_x[5:0]),
    .weight   (horizontal_weight)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        clamped[k] <= '0;
      end
      lines_inside <= 1'b0;
      line_shift_index <= '0;
      w_m1 <= '0;
      w_0 <= '0;
      w_p1 <= '0;
      w_p2 <= '0;
      weight_line <= '0;
    end else if (shift_stage) begin
      for (int k = 0; k < 4; k++) begin
        clamped[k] <= row_clamped[k];
      end
      lines_inside <= rows_inside;
      line_shift_index <= {~line_x[9], line_x[8:6]};
      w_m1 <= vertical_weight[0];
      w_0 <= vertical_weight[1];
      w_p1 <= vertical_weight[2];
      w_p2 <= vertical_weight[3];
      weight_line <= horizontal_weight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_lines <= '0;
    end else if (lines_stage) begin
      for (int k = 0; k < 4; k++) begin
        seam_lines[k] <= out_line + 5'(clamped[k]);
      end
    end
  end

  // Seam pre-read, the first four phase-3 slots from tau = -18
  logic seam_take;
  assign seam_take = seam_active && next_phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_active <= 1'b0;
      seam_slot <= '0;
    end else if (seam_start) begin
      seam_active <= 1'b1;
      seam_slot <= '0;
    end else if (seam_take) begin
      seam_active <= seam_slot != 2'd3;
      seam_slot <= seam_slot + 2'd1;
    end
  end

  // Interpolation and test reads from tau = -5, on the restarted phase grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= '0;
      read_lines <= '0;
      test_line <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_word <= '0;
      read_lines <= seam_lines;
      test_line <= out_line;
    end else if (read_active && next_phase == 2'd2) begin
      read_active <= read_word != 5'd31;
      read_word <= read_word + 5'd1;
    end
  end

  assign test_read = read_active && next_phase == 2'd1;

  // Seam beats
  assign line_marker = line_event;
  assign send_next = prologue_active && prologue >= 5'd20 && prologue <= 5'd24;
  assign send_index = 3'(prologue - 5'd20);
  assign send_previous = prologue_active && prologue >= 5'd24;
  assign previous_load = beat_start;

  // Beat counter of the tap selection, tau = beat + 7
  logic beat_active;
  logic swath_line;
  logic beat_inside;
  logic [3:0] beat_shift_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat <= '0;
      swath_line <= 1'b0;
      beat_inside <= 1'b0;
      beat_shift_index <= '0;
    end else if (beat_start) begin
      beat_active <= 1'b1;
      beat <= '0;
      swath_line <= out_first;
      beat_inside <= lines_inside;
      beat_shift_index <= line_shift_index;
    end else if (beat_active) begin
      beat_active <= beat != 7'd127;
      beat <= beat + 7'd1;
    end
  end

  assign shift_index = beat_shift_index;
  assign weight_load = beat_active && beat == 7'd0;
  assign next_insert = beat_active && beat >= 7'd122 && beat <= 7'd126;
  assign next_start = beat_active && beat == 7'd122;
  assign next_index = 3'(beat - 7'd122);

  // Pixel flags at the tap selection
  typedef struct packed {
    logic       valid;
    logic [6:0] beat;
    logic       start;
    logic       finish;
    logic       swath;
    logic [1:0] inspected;
    logic [1:0] counted;
  } beat_tag_t;

  beat_tag_t select_tag;
  beat_tag_t [3:0] tag_pipe;

  always_comb begin
    logic signed [9:0] column;
    logic [1:0]        inspected;
    logic [1:0]        counted;
    select_tag = '0;
    select_tag.valid = beat_active;
    select_tag.beat = beat;
    select_tag.start = beat == 7'd0;
    select_tag.finish = beat == 7'd127;
    select_tag.swath = swath_line;
    for (int p = 0; p < 2; p++) begin
      column = $signed({2'b0, beat, 1'(p)}) + $signed({{7{~beat_shift_index[3]}}, beat_shift_index[2:0]});
      inspected[p] = beat_inside
                     && !(lane_id == 2'd0 && column < FIRST_COLUMN)
                     && !(lane_id == 2'd3 && column > LAST_COLUMN);
      counted[p] = inspected[p] && column >= 10'sd0 && column <= OWN_LAST;
    end
    select_tag.inspected = inspected;
    select_tag.counted = counted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe <= {tag_pipe[2:0], select_tag};
    end
  end

  assign compare_valid = tag_pipe[2].valid;
  assign compare_beat = tag_pipe[2].beat;
  assign compare_start = tag_pipe[2].start;
  assign compare_swath = tag_pipe[2].swath;
  assign compare_inspected = tag_pipe[2].inspected;
  assign stats_valid = tag_pipe[3].valid;
  assign stats_start = tag_pipe[3].start;
  assign stats_end = tag_pipe[3].finish;
  assign stats_counted = tag_pipe[3].counted;

  // Patch cutter context from the first det beat on
  logic [4:0] later_rows;

  always_comb begin
    logic run;
    run = 1'b1;
    later_rows = '0;
    for (int e = 16; e >= 1; e--) begin
      run = run && history_cont[e];
      later_rows = later_rows + 5'(run);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_row <= '0;
      ctx_far <= 1'b0;
      ctx_tag <= '0;
      ctx_sx <= '0;
      ctx_sy <= '0;
      ctx_base <= '0;
      ctx_last_valid <= 1'b0;
      ctx_last_row <= '0;
      line_done <= 1'b0;
      stats_tag <= '0;
      stats_line <= '0;
      stats_first <= 1'b0;
    end else begin
      if (beat_active && beat == 7'd3) begin
        ctx_row <= out_row;
        ctx_far <= out_far;
        ctx_tag <= out_tag;
        ctx_sx <= line_x;
        ctx_sy <= line_y;
        ctx_base <= out_line - out_row[4:0];
        ctx_last_valid <= !later_rows[4];
        ctx_last_row <= out_row + 12'(later_rows);
      end
      line_done <= tag_pipe[3].valid && tag_pipe[3].finish;
      if (tag_pipe[3].valid && tag_pipe[3].finish) begin
        stats_tag <= ctx_tag;
        stats_line <= ctx_row[1:0];
        stats_first <= tag_pipe[3].swath;
      end
    end
  end

  // Line datapath clock, from the context event to the end of the statistics
  logic [7:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (line_event) begin
      hold <= 8'd170;
    end else if (hold != '0) begin
      hold <= hold - 8'd1;
    end
  end

  assign line_enable = line_event || hold != '0;

endmodule
