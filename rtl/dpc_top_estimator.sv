// Alignment estimator. The four lanes' line sums are captured together and added one lane a
// cycle, both axes are divided side by side, and the quotient times the loop gain moves the
// previous shift. A stat_valid in cycle 0 gives shift_valid in cycle 32, with the tag of the
// statistics and line index + 2. Statistics of a swath's first line restart from INIT_SHIFT.
module dpc_top_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             stat_valid,
  input  logic [1:0]       stat_tag,
  input  logic [1:0]       stat_line,
  input  logic             stat_first,
  input  logic [3:0][31:0] stat_xe,
  input  logic [3:0][31:0] stat_xx,
  input  logic [3:0][31:0] stat_ye,
  input  logic [3:0][31:0] stat_yy,

  input  logic [9:0]       init_x,
  input  logic [9:0]       init_y,
  input  logic [7:0]       gain_x,
  input  logic [7:0]       gain_y,

  output logic             shift_valid,
  output logic [1:0]       shift_tag,
  output logic [1:0]       shift_line,
  output logic [9:0]       shift_x,
  output logic [9:0]       shift_y
);

  localparam logic [5:0] STAGE_FIRST_LANE = 6'd1;
  localparam logic [5:0] STAGE_LAST_LANE = 6'd4;
  localparam logic [5:0] STAGE_LAST_HIGH = 6'd5;
  localparam logic [5:0] STAGE_LOAD = 6'd6;
  localparam logic [5:0] STAGE_FIRST_STEP = 6'd7;
  localparam logic [5:0] STAGE_LAST_STEP = 6'd28;
  localparam logic [5:0] STAGE_PRODUCT = 6'd29;
  localparam logic [5:0] STAGE_DELTA = 6'd30;
  localparam logic [5:0] STAGE_RESULT = 6'd31;

  // Sequencer
  logic [5:0] stage;
  logic [1:0] low_lane;
  logic [1:0] high_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= 6'd0;
      low_lane    <= 2'd0;
      high_lane   <= 2'd0;
      shift_valid <= 1'b0;
    end else begin
      if (stat_valid) begin
        stage <= STAGE_FIRST_LANE;
      end else if (stage == STAGE_RESULT) begin
        stage <= 6'd0;
      end else if (stage != 6'd0) begin
        stage <= stage + 6'd1;
      end

      if (stat_valid) begin
        low_lane <= 2'd0;
      end else if (stage != 6'd0) begin
        low_lane <= low_lane + 2'd1;
      end
      high_lane <= low_lane;

      shift_valid <= stage == STAGE_RESULT;
    end
  end

  // Lane statistics, clocked only by stat_valid. Both gates also run while reset is asserted,
  // so that a simulation starting with reset low still loads the reset values.
  logic             clk_capture;
  logic [3:0][31:0] xe_q;
  logic [3:0][31:0] xx_q;
  logic [3:0][31:0] ye_q;
  logic [3:0][31:0] yy_q;
  logic [1:0]       tag_q;
  logic [1:0]       line_q;
  logic             first_q;

  dpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      xe_q    <= '0;
      xx_q    <= '0;
      ye_q    <= '0;
      yy_q    <= '0;
      tag_q   <= 2'd0;
      line_q  <= 2'd0;
      first_q <= 1'b0;
    end else begin
      xe_q    <= stat_xe;
      xx_q    <= stat_xx;
      ye_q    <= stat_ye;
      yy_q    <= stat_yy;
      tag_q   <= stat_tag;
      line_q  <= stat_line;
      first_q <= stat_first;
    end
  end

  // Working registers, clocked while the sequencer runs
  logic clk_work;

  dpc_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((stage != 6'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_work)
  );

  // Four-lane sums in two 17-bit halves. The upper half follows one cycle behind and takes
  // the carry of the same lane's lower half, which keeps each carry chain at 17 bits.
  logic             low_add;
  logic             low_start;
  logic             high_add;
  logic             high_start;
  logic [3:0][33:0] sums;
  logic [3:0][31:0] low_word;
  logic [3:0][31:0] high_word;

  assign low_add = (stage >= STAGE_FIRST_LANE) && (stage <= STAGE_LAST_LANE);
  assign low_start = stage == STAGE_FIRST_LANE;
  assign high_add = (stage > STAGE_FIRST_LANE) && (stage <= STAGE_LAST_HIGH);
  assign high_start = stage == STAGE_FIRST_LANE + 6'd1;

  assign low_word[0] = xe_q[low_lane];
  assign low_word[1] = xx_q[low_lane];
  assign low_word[2] = ye_q[low_lane];
  assign low_word[3] = yy_q[low_lane];
  assign high_word[0] = xe_q[high_lane];
  assign high_word[1] = xx_q[high_lane];
  assign high_word[2] = ye_q[high_lane];
  assign high_word[3] = yy_q[high_lane];

  for (genvar q = 0; q < 4; q++) begin : g_sum
    logic [16:0] sum_low;
    logic        carry_low;
    logic [16:0] sum_high;
    logic [16:0] low_value;
    logic [14:0] high_value;
    logic [17:0] low_next;
    logic [16:0] high_next;

    assign low_value = low_word[q][16:0];
    assign high_value = high_word[q][31:17];

    assign low_next = {1'b0, low_start ? 17'd0 : sum_low} + {1'b0, low_value};
    assign high_next = (high_start ? 17'd0 : sum_high) + upper(high_value) + {16'd0, carry_low};
    assign sums[q] = {sum_high, sum_low};

    always_ff @(posedge clk_work or negedge rst_n) begin
      if (!rst_n) begin
        sum_low   <= 17'd0;
        carry_low <= 1'b0;
        sum_high  <= 17'd0;
      end else begin
        if (low_add) begin
          sum_low   <= low_next[16:0];
          carry_low <= low_next[17];
        end
        if (high_add) begin
          sum_high <= high_next;
        end
      end
    end
  end

  function automatic logic [16:0] upper(input logic [14:0] value);
    upper = {{2{value[14]}}, value};
  endfunction

  // Dividers, loaded with |SXE| and SXX (and the y pair)
  logic [33:0] sum_xe;
  logic [33:0] sum_xx;
  logic [33:0] sum_ye;
  logic [33:0] sum_yy;

  assign sum_xe = sums[0];
  assign sum_xx = sums[1];
  assign sum_ye = sums[2];
  assign sum_yy = sums[3];

  function automatic logic [33:0] magnitude(input logic [33:0] value);
    magnitude = value[33] ? ~value + 34'd1 : value;
  endfunction

  logic negative_x;
  logic negative_y;
  logic none_x;
  logic none_y;

  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      negative_x <= 1'b0;
      negative_y <= 1'b0;
      none_x     <= 1'b0;
      none_y     <= 1'b0;
    end else if (stage == STAGE_LOAD) begin
      negative_x <= sum_xe[33];
      negative_y <= sum_ye[33];
      none_x     <= sum_xx == 34'd0;
      none_y     <= sum_yy == 34'd0;
    end
  end

  logic       divider_load;
  logic       divider_step;
  logic [9:0] quotient_x;
  logic [9:0] quotient_y;

  assign divider_load = stage == STAGE_LOAD;
  assign divider_step = (stage >= STAGE_FIRST_STEP) && (stage <= STAGE_LAST_STEP);

  dpc_top_divider u_divider_x (
    .clk      (clk_work),
    .rst_n    (rst_n),
    .load     (divider_load),
    .step     (divider_step),
    .dividend (magnitude(sum_xe)),
    .divisor  (sum_xx),
    .quotient (quotient_x)
  );

  dpc_top_divider u_divider_y (
    .clk      (clk_work),
    .rst_n    (rst_n),
    .load     (divider_load),
    .step     (divider_step),
    .dividend (magnitude(sum_ye)),
    .divisor  (sum_yy),
    .quotient (quotient_y)
  );

  // Loop gain in 1/16 units, then the signed step with floor rounding
  logic [17:0]        product_x;
  logic [17:0]        product_y;
  logic signed [14:0] delta_x;
  logic signed [14:0] delta_y;

  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= 18'd0;
      product_y <= 18'd0;
      delta_x   <= 15'sd0;
      delta_y   <= 15'sd0;
    end else begin
      if (stage == STAGE_PRODUCT) begin
        product_x <= {10'd0, gain_x} * {8'd0, quotient_x};
        product_y <= {10'd0, gain_y} * {8'd0, quotient_y};
      end
      if (stage == STAGE_DELTA) begin
        delta_x <= step_size(product_x, negative_x);
        delta_y <= step_size(product_y, negative_y);
      end
    end
  end

  function automatic logic signed [14:0] step_size(input logic [17:0] product, input logic negative);
    logic signed [18:0] signed_product;
    signed_product = negative ? -{1'b0, product} : {1'b0, product};
    step_size = 15'(signed_product >>> 4);
  endfunction

  // New shift, saturated to -512..511
  logic [9:0] base_x;
  logic [9:0] base_y;

  assign base_x = first_q ? init_x : shift_x;
  assign base_y = first_q ? init_y : shift_y;

  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      shift_tag  <= 2'd0;
      shift_line <= 2'd0;
      shift_x    <= 10'd0;
      shift_y    <= 10'd0;
    end else if (stage == STAGE_RESULT) begin
      shift_tag  <= tag_q;
      shift_line <= line_q + 2'd2;
      shift_x    <= none_x ? base_x : moved_shift(base_x, delta_x);
      shift_y    <= none_y ? base_y : moved_shift(base_y, delta_y);
    end
  end

  function automatic logic [9:0] moved_shift(input logic [9:0] base, input logic signed [14:0] delta);
    logic signed [15:0] moved;
    moved = {{6{base[9]}}, base} + {delta[14], delta};
    if (moved > 16'sd511) begin
      moved_shift = 10'h1FF;
    end else if (moved < -16'sd512) begin
      moved_shift = 10'h200;
    end else begin
      moved_shift = moved[9:0];
    end
  endfunction

endmodule
