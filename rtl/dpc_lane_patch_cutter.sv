// Patch cutter. Detections open up to four windows, kept as a queue in opening order, and each
// new window asks the arbiter for a staging slot. Its 64 words are then read in the phase-3
// slots, oldest rows first, and sent on pd_ ahead of its descriptor, with the first two
// reference rows taken into a holding register right after the grant. A window with no slot,
// or with a word overwritten before it was read, goes out as a bare descriptor.
module dpc_lane_patch_cutter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,

  input  logic        det_valid,
  input  logic [1:0]  det_flags,
  input  logic [6:0]  det_beat,
  input  logic [11:0] ctx_row,
  input  logic        ctx_far,
  input  logic [1:0]  ctx_tag,
  input  logic [9:0]  ctx_sx,
  input  logic [9:0]  ctx_sy,
  input  logic [4:0]  ctx_base,
  input  logic        ctx_last_valid,
  input  logic [11:0] ctx_last_row,
  input  logic        line_done,

  input  logic [4:0]  slot_line,
  input  logic        write_now,
  input  logic [4:0]  write_line,
  input  logic [4:0]  write_word,
  input  logic [1:0]  phase,
  input  logic        ref_p3_free,

  output logic        pt_even_en,
  output logic [4:0]  pt_even_line,
  output logic [4:0]  pt_even_word,
  output logic        pt_odd_en,
  output logic [4:0]  pt_odd_line,
  output logic [4:0]  pt_odd_word,
  output logic        pr_even_en,
  output logic [4:0]  pr_even_line,
  output logic [4:0]  pr_even_word,
  output logic        pr_odd_en,
  output logic [4:0]  pr_odd_line,
  output logic [4:0]  pr_odd_word,
  input  logic [63:0] pt_even_data,
  input  logic [63:0] pt_odd_data,
  input  logic [63:0] pr_even_data,
  input  logic [63:0] pr_odd_data,
  input  logic        pt_data_valid,
  input  logic        pr_data_valid,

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

  output logic        evt_window_drop,
  output logic        evt_slot_drop,
  output logic        evt_deadline_drop
);

  localparam logic [5:0] ALL_ITEMS = 6'd32;
  localparam logic [5:0] HELD_ITEMS = 6'd4;

  // Detection register
  // Both pixels of a beat always land in the same window, so a beat counts as one
  // detection at its first flagged column.
  logic              hit_valid;
  logic [7:0]        hit_x;
  logic [11:0]       hit_row;
  logic [1:0]        hit_tag;
  logic [9:0]        hit_sx;
  logic [9:0]        hit_sy;
  logic [4:0]        hit_line;
  logic              hit_last_valid;
  logic [3:0]        hit_later;
  logic [3:0]        hit_test_back;
  logic signed [5:0] hit_ref_back;

  // Window rows of this line, as distances back from t, taken from the context ahead of the
  // detection register. The context holds through all detections of its line.
  // ctx_row wraps on long swaths, so the clamps only use t below 31 (line_top) and the rows
  // after t (line_later). Both window starts lie within 23 rows of t.
  logic [4:0]        line_top;
  logic [3:0]        line_later;
  logic [3:0]        line_test_limit;
  logic [3:0]        line_test_back;
  logic signed [5:0] line_shifted_back;
  logic [4:0]        line_ref_limit;
  logic signed [5:0] line_ref_back;

  assign line_top        = ctx_far ? 5'd31 : ctx_row[4:0];
  assign line_later      = ctx_last_row[3:0] - ctx_row[3:0];
  assign line_test_limit = ctx_last_valid && !line_later[3] ? 4'd15 - line_later : 4'd7;
  assign line_test_back  = line_top < {1'b0, line_test_limit} ? line_top[3:0] : line_test_limit;

  assign line_shifted_back = $signed({2'b0, line_test_back}) - 6'($signed(ctx_sy[9:6]));
  assign line_ref_limit    = line_top < {1'b0, 4'd15 - line_later} ? line_top : {1'b0, 4'd15 - line_later};

  always_comb begin
    if (7'(line_shifted_back) > $signed({2'b0, line_top})) begin
      line_ref_back = 6'(line_top);
    end else if (ctx_last_valid && 7'(line_shifted_back) < $signed({2'b0, line_ref_limit})) begin
      line_ref_back = 6'(line_ref_limit);
    end else begin
      line_ref_back = line_shifted_back;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid      <= 1'b0;
      hit_x          <= 8'd0;
      hit_row        <= 12'd0;
      hit_tag        <= 2'd0;
      hit_sx         <= 10'd0;
      hit_sy         <= 10'd0;
      hit_line       <= 5'd0;
      hit_last_valid <= 1'b0;
      hit_later      <= 4'd0;
      hit_test_back  <= 4'd0;
      hit_ref_back   <= 6'sd0;
    end else begin
      hit_valid <= det_valid && det_flags != 2'd0;
      if (det_valid && det_flags != 2'd0) begin
        hit_x          <= {det_beat, !det_flags[0]};
        hit_row        <= ctx_row;
        hit_tag        <= ctx_tag;
        hit_sx         <= ctx_sx;
        hit_sy         <= ctx_sy;
        hit_line       <= ctx_base + ctx_row[4:0];
        hit_last_valid <= ctx_last_valid;
        hit_later      <= line_later;
        hit_test_back  <= line_test_back;
        hit_ref_back   <= line_ref_back;
      end
    end
  end

  // Line end
  // ctx_* may already show the next line when line_done arrives, so the row is taken from
  // the last beat, and the close is applied one cycle later, after that beat's own detection.
  logic [11:0] line_row;
  logic        line_is_last;
  logic        line_last_valid;
  logic [11:0] line_last_row;
  logic        close_valid;
  logic [11:0] close_row;
  logic        close_all;
  logic        close_known;
  logic [11:0] close_last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_row        <= 12'd0;
      line_is_last    <= 1'b0;
      line_last_valid <= 1'b0;
      line_last_row   <= 12'd0;
      close_valid     <= 1'b0;
      close_row       <= 12'd0;
      close_all       <= 1'b0;
      close_known     <= 1'b0;
      close_last_row  <= 12'd0;
    end else begin
      if (det_valid) begin
        line_row        <= ctx_row;
        line_is_last    <= ctx_last_valid && ctx_row == ctx_last_row;
        line_last_valid <= ctx_last_valid;
        line_last_row   <= ctx_last_row;
      end
      close_valid <= line_done;
      if (line_done) begin
        close_row      <= line_row;
        close_all      <= line_is_last;
        close_known    <= line_last_valid;
        close_last_row <= line_last_row;
      end
    end
  end

  // Window table
  logic [3:0]  used;
  logic [3:0]  open;
  logic [3:0]  answered;
  logic [3:0]  granted;
  logic [3:0]  refused;
  logic [3:0]  missed;
  logic [3:0]  finished;
  logic [2:0]  slot [4];
  logic [5:0]  test_next [4];
  logic [5:0]  ref_next [4];
  logic [2:0]  ahead [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  request;

  logic [11:0] end_row [4];
  logic [4:0]  test_word [4];
  logic [4:0]  test_line [4];
  logic [3:0]  test_last_step [4];
  logic [4:0]  ref_word [4];
  logic [4:0]  ref_line [4];
  logic [3:0]  ref_last_step [4];
  logic [1:0]  tag [4];
  logic [10:0] row_low [4];
  logic [7:0]  column [4];
  logic [27:0] word1_fields [4];
  logic [2:0]  ahead_row [4];

  // Merge or open
  logic [3:0] closing;
  logic [3:0] covering;
  logic       allocate;
  logic       window_drop;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      closing[e] = close_valid && open[e] && (close_all || end_row[e] == close_row);
      covering[e]  = open[e] && !closing[e]
                && (hit_x[7:3] == test_word[e] || hit_x[7:3] == test_word[e] + 5'd1);
    end
  end

  // A finished window is reused in the cycle it closes, so a detection right after a line
  // end is not dropped for a window that is about to leave.
  logic tail_free;

  assign tail_free   = !used[tail] || (finished[tail] && (!open[tail] || closing[tail]));
  assign allocate    = hit_valid && covering == 4'd0 && tail_free;
  assign window_drop = hit_valid && covering == 4'd0 && !tail_free;

  logic [11:0] new_end_row;
  logic [4:0]  new_test_word;
  logic [4:0]  new_test_line;
  logic [3:0]  new_test_last_step;
  logic [4:0]  new_ref_word;
  logic [4:0]  new_ref_line;
  logic [3:0]  new_ref_last_step;
  logic [2:0]  new_ahead;
  logic [27:0] new_word1_fields;

  dpc_lane_patch_geometry u_geometry (
    .x              (hit_x),
    .row            (hit_row),
    .sx             (hit_sx),
    .sy             (hit_sy),
    .line           (hit_line),
    .last_valid     (hit_last_valid),
    .later          (hit_later),
    .test_back      (hit_test_back),
    .ref_back       (hit_ref_back),
    .end_row        (new_end_row),
    .test_word      (new_test_word),
    .test_line      (new_test_line),
    .test_last_step (new_test_last_step),
    .ref_word       (new_ref_word),
    .ref_line       (new_ref_line),
    .ref_last_step  (new_ref_last_step),
    .ref_ahead      (new_ahead),
    .word1_fields   (new_word1_fields)
  );

  // Waiting windows
  // A window whose reference rows run past the written rows waits one line end for each
  // missing row. If the swath end becomes known meanwhile, rr0 is clamped to N - 16 then,
  // which moves the reference window and rem_y. N is at least 17 in this case.
  logic [11:0] ahead_limit;
  logic [3:0]  refresh;
  logic [3:0]  lower;
  logic [2:0]  lower_by [4];

  assign ahead_limit = close_last_row - 12'd15;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      refresh[e]  = close_valid && close_known && used[e] && ahead[e] != 3'd0;
      lower[e]    = ahead_limit < {9'd0, ahead_row[e]};
      lower_by[e] = ahead_row[e] - ahead_limit[2:0];
    end
  end

  // Window fields, clocked on open or move
  logic table_clk;

  // The gate also opens during reset, so that a run which starts with reset
  // already low still loads the reset values on a clock edge
  dpc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (allocate || refresh != 4'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        end_row[e]        <= 12'd0;
        test_word[e]      <= 5'd0;
        test_line[e]      <= 5'd0;
        test_last_step[e] <= 4'd0;
        ref_word[e]       <= 5'd0;
        ref_line[e]       <= 5'd0;
        ref_last_step[e]  <= 4'd0;
        tag[e]            <= 2'd0;
        row_low[e]        <= 11'd0;
        column[e]         <= 8'd0;
        word1_fields[e]   <= 28'd0;
        ahead_row[e]      <= 3'd0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (refresh[e] && lower[e]) begin
          ref_line[e]            <= ref_line[e] - {2'd0, lower_by[e]};
          word1_fields[e][27:16] <= word1_fields[e][27:16] + {3'd0, lower_by[e], 6'd0};
        end
      end
      if (allocate) begin
        end_row[tail]        <= new_end_row;
        test_word[tail]      <= new_test_word;
        test_line[tail]      <= new_test_line;
        test_last_step[tail] <= new_test_last_step;
        ref_word[tail]       <= new_ref_word;
        ref_line[tail]       <= new_ref_line;
        ref_last_step[tail]  <= new_ref_last_step;
        tag[tail]            <= hit_tag;
        row_low[tail]        <= hit_row[10:0];
        column[tail]         <= hit_x;
        word1_fields[tail]   <= new_word1_fields;
        ahead_row[tail]      <= hit_row[2:0] + new_ahead;
      end
    end
  end

  // Slot request
  // slot_req drops on the edge that ends the answer cycle, and the next window's request
  // follows one cycle later.
  logic answer;

  assign answer = slot_gnt || slot_nak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req <= 1'b0;
    end else begin
      slot_req <= !answer && used[request] && !answered[request];
    end
  end

  // Urgent reads into the holding register
  logic [1:0] next_job;
  logic [3:0] may_hold;
  logic       hold_busy;
  logic [1:0] hold_owner;
  logic       urgent;
  logic [1:0] urgent_job;

  assign next_job = head + 2'd1;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      may_hold[e] = used[e] && granted[e] && !missed[e] && !finished[e] && ahead[e] == 3'd0
                 && ref_next[e] < HELD_ITEMS
                 && (!hold_busy || hold_owner == 2'(e));
    end
    urgent     = may_hold[head] || may_hold[next_job];
    urgent_job = may_hold[head] ? head : next_job;
  end

  // Bulk reads of the head window into a free landing bank
  logic landing_empty;
  logic landing_room;
  logic fill_bank;
  logic reading;
  logic plan_test;
  logic plan_ref;
  logic [1:0] ref_job;

  assign reading   = used[head] && granted[head] && !missed[head] && !finished[head] && ahead[head] == 3'd0;
  assign plan_test = reading && landing_room && test_next[head] < ALL_ITEMS;
  assign plan_ref  = urgent
                  || (reading && landing_room && ref_next[head] >= HELD_ITEMS && ref_next[head] < ALL_ITEMS);
  assign ref_job   = urgent ? urgent_job : head;

  // Item addresses
  // An item's slot offset is 2k+h for row k, word h of the window.
  logic [4:0] test_first;
  logic [5:0] test_second;
  logic [4:0] ref_first;
  logic [5:0] ref_second;
  logic [4:0] test_line_a;
  logic [4:0] test_line_b;
  logic [4:0] test_word_a;
  logic [4:0] test_word_b;
  logic [4:0] test_offset_a;
  logic [4:0] test_offset_b;
  logic [4:0] ref_line_a;
  logic [4:0] ref_line_b;
  logic [4:0] ref_word_a;
  logic [4:0] ref_word_b;
  logic [4:0] ref_offset_a;
  logic [4:0] ref_offset_b;

  assign test_first    = test_next[head][4:0];
  assign test_second   = test_next[head] + 6'd1;
  assign ref_first     = ref_next[ref_job][4:0];
  assign ref_second    = ref_next[ref_job] + 6'd1;
  assign test_offset_a = {test_first[4:2], test_first[0], test_first[1]};
  assign test_offset_b = {test_second[4:2], test_second[0], test_second[1]};
  assign ref_offset_a  = {ref_first[4:2], ref_first[0], ref_first[1]};
  assign ref_offset_b  = {ref_second[4:2], ref_second[0], ref_second[1]};

  dpc_lane_patch_item u_test_a (
    .item       (test_first),
    .first_line (test_line[head]),
    .last_step  (test_last_step[head]),
    .first_word (test_word[head]),
    .line       (test_line_a),
    .word       (test_word_a)
  );

  dpc_lane_patch_item u_test_b (
    .item       (test_second[4:0]),
    .first_line (test_line[head]),
    .last_step  (test_last_step[head]),
    .first_word (test_word[head]),
    .line       (test_line_b),
    .word       (test_word_b)
  );

  dpc_lane_patch_item u_ref_a (
    .item       (ref_first),
    .first_line (ref_line[ref_job]),
    .last_step  (ref_last_step[ref_job]),
    .first_word (ref_word[ref_job]),
    .line       (ref_line_a),
    .word       (ref_word_a)
  );

  dpc_lane_patch_item u_ref_b (
    .item       (ref_second[4:0]),
    .first_line (ref_line[ref_job]),
    .last_step  (ref_last_step[ref_job]),
    .first_word (ref_word[ref_job]),
    .line       (ref_line_b),
    .word       (ref_word_b)
  );

  // The second item goes along only if it sits in the other bank
  logic test_pair;
  logic ref_pair;

  assign test_pair = test_second < ALL_ITEMS && test_line_b[0] != test_line_a[0];
  assign ref_pair  = ref_second < (urgent ? HELD_ITEMS : ALL_ITEMS) && ref_line_b[0] != ref_line_a[0];

  // Read plan, loaded in phase 2 and held through the phase-3 cycle
  logic [5:0] pt_even_offset;
  logic [5:0] pt_odd_offset;
  logic [5:0] pr_even_offset;
  logic [5:0] pr_odd_offset;
  logic       plan_hold;
  logic       plan_bank;
  logic [1:0] plan_ref_job;
  logic [1:0] plan_test_count;
  logic [1:0] plan_ref_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_even_en      <= 1'b0;
      pt_even_line    <= 5'd0;
      pt_even_word    <= 5'd0;
      pt_odd_en       <= 1'b0;
      pt_odd_line     <= 5'd0;
      pt_odd_word     <= 5'd0;
      pr_even_en      <= 1'b0;
      pr_even_line    <= 5'd0;
      pr_even_word    <= 5'd0;
      pr_odd_en       <= 1'b0;
      pr_odd_line     <= 5'd0;
      pr_odd_word     <= 5'd0;
      pt_even_offset  <= 6'd0;
      pt_odd_offset   <= 6'd0;
      pr_even_offset  <= 6'd0;
      pr_odd_offset   <= 6'd0;
      plan_hold       <= 1'b0;
      plan_bank       <= 1'b0;
      plan_ref_job    <= 2'd0;
      plan_test_count <= 2'd0;
      plan_ref_count  <= 2'd0;
    end else if (phase == 2'd2) begin
      pt_even_en      <= plan_test && (!test_line_a[0] || test_pair);
      pt_odd_en       <= plan_test && (test_line_a[0] || test_pair);
      pt_even_line    <= test_line_a[0] ? test_line_b : test_line_a;
      pt_even_word    <= test_line_a[0] ? test_word_b : test_word_a;
      pt_even_offset  <= {1'b0, test_line_a[0] ? test_offset_b : test_offset_a};
      pt_odd_line     <= test_line_a[0] ? test_line_a : test_line_b;
      pt_odd_word     <= test_line_a[0] ? test_word_a : test_word_b;
      pt_odd_offset   <= {1'b0, test_line_a[0] ? test_offset_a : test_offset_b};
      pr_even_en      <= plan_ref && (!ref_line_a[0] || ref_pair);
      pr_odd_en       <= plan_ref && (ref_line_a[0] || ref_pair);
      pr_even_line    <= ref_line_a[0] ? ref_line_b : ref_line_a;
      pr_even_word    <= ref_line_a[0] ? ref_word_b : ref_word_a;
      pr_even_offset  <= {1'b1, ref_line_a[0] ? ref_offset_b : ref_offset_a};
      pr_odd_line     <= ref_line_a[0] ? ref_line_a : ref_line_b;
      pr_odd_word     <= ref_line_a[0] ? ref_word_a : ref_word_b;
      pr_odd_offset   <= {1'b1, ref_line_a[0] ? ref_offset_a : ref_offset_b};
      plan_hold       <= urgent;
      plan_bank       <= fill_bank;
      plan_ref_job    <= ref_job;
      plan_test_count <= plan_test ? (test_pair ? 2'd2 : 2'd1) : 2'd0;
      plan_ref_count  <= plan_ref ? (ref_pair ? 2'd2 : 2'd1) : 2'd0;
    end else if (phase == 2'd3) begin
      pt_even_en <= 1'b0;
      pt_odd_en  <= 1'b0;
      pr_even_en <= 1'b0;
      pr_odd_en  <= 1'b0;
    end
  end

  // Read commit
  // The reference read only happens if the seam pre-read left the phase-3 slot free.
  logic commit;
  logic ref_done;

  assign commit   = phase == 2'd3;
  assign ref_done = commit && ref_p3_free && plan_ref_count != 2'd0;

  // Returned words, two cycles after the phase-3 cycle
  logic [1:0] back_test_even;
  logic [1:0] back_test_odd;
  logic [1:0] back_ref_even;
  logic [1:0] back_ref_odd;
  logic [1:0] back_hold;
  logic [1:0] back_bank;
  logic [5:0] back_offset [4][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_test_even <= 2'd0;
      back_test_odd  <= 2'd0;
      back_ref_even  <= 2'd0;
      back_ref_odd   <= 2'd0;
      back_hold      <= 2'd0;
      back_bank      <= 2'd0;
      for (int p = 0; p < 4; p++) begin
        back_offset[p][0] <= 6'd0;
        back_offset[p][1] <= 6'd0;
      end
    end else begin
      back_test_even <= {back_test_even[0], commit && pt_even_en};
      back_test_odd  <= {back_test_odd[0], commit && pt_odd_en};
      back_ref_even  <= {back_ref_even[0], commit && ref_p3_free && pr_even_en};
      back_ref_odd   <= {back_ref_odd[0], commit && ref_p3_free && pr_odd_en};
      back_hold      <= {back_hold[0], commit && plan_hold};
      back_bank      <= {back_bank[0], plan_bank};
      back_offset[0][0] <= pt_even_offset;
      back_offset[0][1] <= back_offset[0][0];
      back_offset[1][0] <= pt_odd_offset;
      back_offset[1][1] <= back_offset[1][0];
      back_offset[2][0] <= pr_even_offset;
      back_offset[2][1] <= back_offset[2][0];
      back_offset[3][0] <= pr_odd_offset;
      back_offset[3][1] <= back_offset[3][0];
    end
  end

  // Landing and holding registers
  // A landing bank takes one phase-3 read of the head window (two test and two reference
  // words). With two banks the reads keep the full phase-3 rate while pd_ready follows.
  logic [7:0]  landing_valid;
  logic [5:0]  landing_offset [8];
  logic [63:0] landing_data [8];
  logic [1:0]  landing_pending;
  logic [1:0]  bank_free;
  logic [3:0]  hold_valid;
  logic [63:0] hold_data [4];
  logic        hold_pending;
  logic [3:0]  back_write;
  logic [7:0]  landing_write;
  logic [3:0]  hold_write;
  logic [63:0] back_data [4];
  logic [7:0]  landing_take;
  logic [3:0]  hold_take;

  assign back_data[0] = pt_even_data;
  assign back_data[1] = pt_odd_data;
  assign back_data[2] = pr_even_data;
  assign back_data[3] = pr_odd_data;

  always_comb begin
    back_write[0] = back_test_even[1] && pt_data_valid;
    back_write[1] = back_test_odd[1] && pt_data_valid;
    back_write[2] = back_ref_even[1] && pr_data_valid && !back_hold[1];
    back_write[3] = back_ref_odd[1] && pr_data_valid && !back_hold[1];
    landing_write = back_bank[1] ? {back_write, 4'd0} : {4'd0, back_write};
    hold_write    = 4'd0;
    if (back_ref_even[1] && pr_data_valid && back_hold[1]) begin
      hold_write[back_offset[2][1][1:0]] = 1'b1;
    end
    if (back_ref_odd[1] && pr_data_valid && back_hold[1]) begin
      hold_write[back_offset[3][1][1:0]] = 1'b1;
    end
  end

  logic word_clk;

  // The gate also opens during reset, so that a run which starts with reset
  // already low still loads the reset values on a clock edge
  dpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (landing_write != 8'd0 || hold_write != 4'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        landing_offset[p] <= 6'd0;
        landing_data[p]   <= 64'd0;
      end
      for (int p = 0; p < 4; p++) begin
        hold_data[p] <= 64'd0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (landing_write[p]) begin
          landing_offset[p] <= back_offset[p % 4][1];
          landing_data[p]   <= back_data[p % 4];
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (hold_write[p]) begin
          hold_data[p] <= back_offset[2][1][1:0] == 2'(p) && back_ref_even[1] ? pr_even_data : pr_odd_data;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_valid   <= 8'd0;
      landing_pending <= 2'd0;
      hold_valid      <= 4'd0;
      hold_pending    <= 1'b0;
      hold_busy       <= 1'b0;
      hold_owner      <= 2'd0;
    end else begin
      landing_valid <= (landing_valid & ~landing_take) | landing_write;
      hold_valid    <= (hold_valid & ~hold_take) | hold_write;
      if (commit && (plan_test_count != 2'd0 || (ref_done && !plan_hold))) begin
        landing_pending[plan_bank] <= 1'b1;
      end
      if (back_test_even[1] || back_test_odd[1] || (!back_hold[1] && (back_ref_even[1] || back_ref_odd[1]))) begin
        landing_pending[back_bank[1]] <= 1'b0;
      end
      if (ref_done && plan_hold) begin
        hold_pending <= 1'b1;
        hold_busy    <= 1'b1;
        hold_owner   <= plan_ref_job;
      end else begin
        if (back_hold[1]) begin
          hold_pending <= 1'b0;
        end
        if (hold_busy && hold_valid == 4'd0 && !hold_pending
            && (ref_next[hold_owner] >= HELD_ITEMS || missed[hold_owner])) begin
          hold_busy <= 1'b0;
        end
      end
    end
  end

  assign bank_free[0]  = landing_valid[3:0] == 4'd0 && !landing_pending[0];
  assign bank_free[1]  = landing_valid[7:4] == 4'd0 && !landing_pending[1];
  assign landing_room  = bank_free != 2'd0;
  assign landing_empty = bank_free == 2'b11;
  assign fill_bank     = !bank_free[0];

  // Descriptor of the head window
  logic       head_words_out;
  logic       desc_ready;
  logic       desc_patch;
  logic [2:0] desc_reason;

  assign head_words_out = landing_empty && !(hold_busy && hold_owner == head);
  assign desc_patch     = granted[head] && !missed[head];
  assign desc_reason    = refused[head] ? 3'd1 : missed[head] ? 3'd2 : 3'd0;

  always_comb begin
    desc_ready = 1'b0;
    if (used[head] && answered[head] && !finished[head]) begin
      if (refused[head]) begin
        desc_ready = 1'b1;
      end else if (missed[head]) begin
        desc_ready = head_words_out;
      end else begin
        desc_ready = head_words_out && test_next[head] == ALL_ITEMS && ref_next[head] == ALL_ITEMS;
      end
    end
  end

  // pd_ output register, holding words first
  // The word to send is kept one-hot in word_pick, chosen a cycle ahead from the valid bits
  // that the cycle leaves behind, so that the 64-bit output mux starts at a register. The
  // holding words come first, then the landing words, lowest index first.
  logic        load;
  logic        word_ready;
  logic        send_desc;
  logic [11:0] word_pick;
  logic [11:0] word_take;
  logic [11:0] words_kept;
  logic [11:0] words_left;
  logic [11:0] pick_kept;
  logic [11:0] pick_left;

  assign load       = !pd_valid || pd_ready;
  assign word_ready = word_pick != 12'd0;
  assign word_take  = load ? word_pick : 12'd0;

  assign landing_take = word_take[11:4];
  assign hold_take    = word_take[3:0];

  assign words_kept = {landing_valid, hold_valid} | {landing_write, hold_write};
  assign words_left = ({landing_valid, hold_valid} & ~word_pick) | {landing_write, hold_write};
  assign pick_kept  = words_kept & (~words_kept + 12'd1);
  assign pick_left  = words_left & (~words_left + 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pick <= 12'd0;
    end else begin
      word_pick <= load ? pick_left : pick_kept;
    end
  end

  logic [63:0] word_data;
  logic [5:0]  word_addr;

  always_comb begin
    word_data = 64'd0;
    word_addr = 6'd0;
    for (int p = 0; p < 4; p++) begin
      word_data = word_data | ({64{word_pick[p]}} & hold_data[p]);
      word_addr = word_addr | ({6{word_pick[p]}} & {4'b1000, 2'(p)});
    end
    for (int p = 0; p < 8; p++) begin
      word_data = word_data | ({64{word_pick[p + 4]}} & landing_data[p]);
      word_addr = word_addr | ({6{word_pick[p + 4]}} & landing_offset[p]);
    end
  end

  assign send_desc = load && !word_ready && desc_ready;

  // Lane number of the descriptor
  // lane_id is a tie in the top, but it enters through a port with the full input delay,
  // so it is registered before it meets the output mux.
  logic [1:0] desc_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_lane <= 2'd0;
    end else begin
      desc_lane <= lane_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_valid          <= 1'b0;
      pd_desc           <= 1'b0;
      pd_slot           <= 3'd0;
      pd_addr           <= 6'd0;
      pd_free           <= 1'b0;
      pd_data           <= 64'd0;
      evt_slot_drop     <= 1'b0;
      evt_deadline_drop <= 1'b0;
    end else begin
      evt_slot_drop     <= send_desc && refused[head];
      evt_deadline_drop <= send_desc && !refused[head] && missed[head];
      if (load) begin
        pd_valid <= word_ready || desc_ready;
        pd_desc  <= !word_ready;
        pd_free  <= !word_ready && granted[head] && missed[head];
        if (word_ready) begin
          pd_slot <= word_pick[3:0] != 4'd0 ? slot[hold_owner] : slot[head];
          pd_addr <= word_addr;
          pd_data <= word_data;
        end else begin
          pd_slot <= slot[head];
          pd_addr <= 6'd0;
          pd_data <= {word1_fields[head], 4'd0,
                      desc_patch, desc_lane, tag[head], row_low[head], column[head], desc_reason, test_word[head]};
        end
      end
    end
  end

  // Overwrite check
  // Every buffer write is taken from the input stage's strobe, which leads the SRAM write by
  // one cycle, so write_seen marks the cycle of the write itself. A read is on time when it
  // comes in an earlier phase-3 cycle, and by then it has moved the read pointer.
  logic       write_seen;
  logic [4:0] write_line_seen;
  logic [4:0] write_word_seen;
  logic [3:0] overwritten;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen      <= 1'b0;
      write_line_seen <= 5'd0;
      write_word_seen <= 5'd0;
    end else begin
      write_seen <= write_now;
      if (write_now) begin
        write_line_seen <= write_line;
        write_word_seen <= write_word;
      end
    end
  end

  // The write is mapped back to the last item of the window that it hits. A hit on the last
  // row's line stands for every repeated row past N-1, so it counts as row 15.
  function automatic logic unread_hit(input logic [4:0] first_line, input logic [3:0] last_step,
                                      input logic [4:0] first_word, input logic [5:0] next);
    logic [4:0] step;
    logic [4:0] word;
    logic [3:0] row;
    step = write_line_seen - first_line;
    word = write_word_seen - first_word;
    row  = step[3:0] == last_step ? 4'd15 : step[3:0];
    return !step[4] && step[3:0] <= last_step && word[4:1] == 4'd0
        && {1'b0, row[3:1], word[0], row[0]} >= next;
  endfunction

  // While a window waits for rows that are not written yet, the writes to its reference lines
  // are those rows arriving, and none of its older rows can be overwritten that soon.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      overwritten[e] = write_seen && used[e] && !finished[e] && !refused[e]
                    && (unread_hit(test_line[e], test_last_step[e], test_word[e], test_next[e])
                        || (ahead[e] == 3'd0
                            && unread_hit(ref_line[e], ref_last_step[e], ref_word[e], ref_next[e])));
    end
  end

  // Rows overwritten before the opening
  // written[a] is set once the slot a slots before the current one has begun writing its line,
  // and last_word is the word written last. A window opens 9 to 40 slots after the slot of its
  // first row (rr0 is at least t - 23, and the window opens by the slot after t's output slot).
  // So its first line lies 0 to 8 slots back only when the slots that wrote the window's oldest
  // rows have come round again, and the lines of those rows are the ones from there to the
  // current slot. Only the newest written line can be partly written.
  localparam int OLD_SLOTS = 9;

  logic [4:0]           current_line;
  logic [OLD_SLOTS-1:0] written;
  logic [4:0]           last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_line <= 5'd0;
      written      <= '0;
      last_word    <= 5'd0;
    end else begin
      current_line <= slot_line;
      if (slot_line != current_line) begin
        written <= {written[OLD_SLOTS-2:0], 1'b0};
      end else if (write_now && write_word == 5'd0) begin
        written[0] <= 1'b1;
      end
      if (write_now) begin
        last_word <= write_word;
      end
    end
  end

  // Newest and second newest written slot, 15 for none
  logic [3:0] newest;
  logic [3:0] second;

  always_comb begin
    newest = 4'd15;
    second = 4'd15;
    for (int a = OLD_SLOTS - 1; a >= 0; a--) begin
      if (written[a]) begin
        second = newest;
        newest = 4'(a);
      end
    end
  end

  // Slots back from the current one to the window's first test and reference lines
  logic [4:0] line_gap;
  logic [4:0] test_age;
  logic [4:0] ref_age;
  logic       test_early;
  logic       ref_early;
  logic       opened_missed;

  assign line_gap = current_line - hit_line;
  assign test_age = line_gap + {1'b0, hit_test_back};
  assign ref_age  = line_gap + hit_ref_back[4:0];

  assign test_early = test_age < 5'(OLD_SLOTS)
                   && ({1'b0, second} <= test_age || ({1'b0, newest} <= test_age && new_test_word <= last_word));
  assign ref_early  = ref_age < 5'(OLD_SLOTS)
                   && ({1'b0, second} <= ref_age || ({1'b0, newest} <= ref_age && new_ref_word <= last_word));

  assign opened_missed = test_early || ref_early;

  // Window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used            <= 4'd0;
      open            <= 4'd0;
      answered        <= 4'd0;
      granted         <= 4'd0;
      refused         <= 4'd0;
      missed          <= 4'd0;
      finished        <= 4'd0;
      head            <= 2'd0;
      tail            <= 2'd0;
      request         <= 2'd0;
      evt_window_drop <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        slot[e]      <= 3'd0;
        test_next[e] <= 6'd0;
        ref_next[e]  <= 6'd0;
        ahead[e]     <= 3'd0;
      end
    end else begin
      evt_window_drop <= window_drop;
      for (int e = 0; e < 4; e++) begin
        if (allocate && tail == 2'(e)) begin
          used[e]      <= 1'b1;
          open[e]      <= 1'b1;
          answered[e]  <= 1'b0;
          granted[e]   <= 1'b0;
          refused[e]   <= 1'b0;
          missed[e]    <= opened_missed;
          finished[e]  <= 1'b0;
          test_next[e] <= 6'd0;
          ref_next[e]  <= 6'd0;
          ahead[e]     <= new_ahead;
        end else begin
          if (closing[e]) begin
            open[e] <= 1'b0;
          end
          if (close_valid && ahead[e] != 3'd0) begin
            ahead[e] <= close_known ? 3'd0 : ahead[e] - 3'd1;
          end
          if (answer && request == 2'(e)) begin
            answered[e] <= 1'b1;
            granted[e]  <= slot_gnt;
            refused[e]  <= slot_nak;
            slot[e]     <= slot_id;
          end
          if (overwritten[e]) begin
            missed[e] <= 1'b1;
          end
          if (commit && head == 2'(e)) begin
            test_next[e] <= test_next[e] + {4'd0, plan_test_count};
          end
          if (ref_done && plan_ref_job == 2'(e)) begin
            ref_next[e] <= ref_next[e] + {4'd0, plan_ref_count};
          end
          if (send_desc && head == 2'(e)) begin
            finished[e] <= 1'b1;
          end
          if (finished[e] && !open[e]) begin
            used[e] <= 1'b0;
          end
        end
      end
      if (allocate) begin
        tail <= tail + 2'd1;
      end
      if (answer) begin
        request <= request + 2'd1;
      end
      if (send_desc) begin
        head <= head + 2'd1;
      end
    end
  end

endmodule
