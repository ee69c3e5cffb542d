// Reference model of the difference, alignment and patch paths, and of STATUS reads
package dpc_model_pkg;

  import dpc_pkg::*;

  localparam int SWATH_COLUMNS = 4 * LANE_PIXELS;
  localparam int HALF_TAPS = HTAPS / 2 - 1;
  localparam int NOT_INSPECTED = 9'h100;

  function automatic int clamp_column(int c);
    if (c < 0) return 0;
    if (c > SWATH_COLUMNS - 1) return SWATH_COLUMNS - 1;
    return c;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_extend10(int value);
    return (value & 10'h200) != 0 ? (value & 10'h3ff) - 1024 : value & 10'h3ff;
  endfunction

  // Register settings that the pixel path uses
  class dpc_settings;
    int threshold [32];
    int init_x;
    int init_y;
    int gain_x;
    int gain_y;

    function new();
      foreach (threshold[k]) threshold[k] = 255;
      init_x = 0;
      init_y = 0;
      gain_x = 0;
      gain_y = 0;
    endfunction

    function dpc_settings copy();
      copy = new();
      copy.threshold = threshold;
      copy.init_x = init_x;
      copy.init_y = init_y;
      copy.gain_x = gain_x;
      copy.gain_y = gain_y;
    endfunction
  endclass

  // One swath of test and reference images and what the block makes of it
  class dpc_swath;
    int rows;
    int tag;
    byte unsigned test_image [];
    byte unsigned ref_image [];

    int diff [];
    int interpolated [];
    int shift_x [];
    int shift_y [];
    longint sum_xe [];
    longint sum_xx [];
    longint sum_ye [];
    longint sum_yy [];
    int last_x;
    int last_y;

    function new(int rows_in);
      rows = rows_in;
      tag = 0;
      test_image = new[rows * SWATH_COLUMNS];
      ref_image = new[rows * SWATH_COLUMNS];
      diff = new[rows * SWATH_COLUMNS];
      interpolated = new[rows * SWATH_COLUMNS];
      shift_x = new[rows + 2];
      shift_y = new[rows + 2];
      sum_xe = new[rows];
      sum_xx = new[rows];
      sum_ye = new[rows];
      sum_yy = new[rows];
    endfunction

    function int clamp_row(int r);
      if (r < 0) return 0;
      if (r > rows - 1) return rows - 1;
      return r;
    endfunction

    function int test_pixel(int r, int c);
      return int'(test_image[clamp_row(r) * SWATH_COLUMNS + clamp_column(c)]);
    endfunction

    function int ref_pixel(int r, int c);
      return int'(ref_image[clamp_row(r) * SWATH_COLUMNS + clamp_column(c)]);
    endfunction

    function int diff_pixel(int t, int c);
      return diff[t * SWATH_COLUMNS + c];
    endfunction

    // 72-bit difference beat b of line t, lane k in bits 18k+17:18k
    function bit [71:0] diff_beat(int t, int b);
      bit [71:0] beat;
      for (int lane = 0; lane < 4; lane++) begin
        beat[18 * lane +: 9] = 9'(diff_pixel(t, LANE_PIXELS * lane + 2 * b));
        beat[18 * lane + 9 +: 9] = 9'(diff_pixel(t, LANE_PIXELS * lane + 2 * b + 1));
      end
      return beat;
    endfunction

    // 8-pixel buffer words of one lane
    function bit [63:0] test_word(int lane, int r, int w);
      bit [63:0] word;
      for (int p = 0; p < 8; p++)
        word[8 * p +: 8] = 8'(test_pixel(r, LANE_PIXELS * lane + 8 * w + p));
      return word;
    endfunction

    function bit [63:0] ref_word(int lane, int r, int w);
      bit [63:0] word;
      for (int p = 0; p < 8; p++)
        word[8 * p +: 8] = 8'(ref_pixel(r, LANE_PIXELS * lane + 8 * w + p));
      return word;
    endfunction
  endclass

  // One patch window and its record
  class dpc_window;
    int lane;
    int tag;
    int t;
    int x;
    int r0;
    int w0;
    int rr0;
    int wr0;
    int sx;
    int sy;
    bit [63:0] words [64];

    function bit [63:0] descriptor(bit patch, int reason);
      bit [31:0] word0;
      bit [31:0] word1;
      word0 = {patch, 2'(lane), 2'(tag), 11'(t), 8'(x), 3'(reason), 5'(w0)};
      word1 = {12'(64 * (r0 - rr0) + sy), 12'(512 * (w0 - wr0) + sx), 4'(t - r0), 4'b0};
      return {word1, word0};
    endfunction
  endclass

  // Round half away from zero, d > 0
  function automatic longint rdiv(longint a, longint d);
    if (a >= 0) return (a + d / 2) / d;
    return -((-a + d / 2) / d);
  endfunction

  // Keys cubic (a = -0.5) times 64 at distances 1+f, f, 1-f, 2-f
  function automatic int keys4_weight(int n, int k);
    longint m = longint'(n);
    int w_m1 = int'(rdiv(-m * m * m + 128 * m * m - 4096 * m, 8192));
    int w_p1 = int'(rdiv(-3 * m * m * m + 256 * m * m + 4096 * m, 8192));
    int w_p2 = int'(rdiv(m * m * m - 64 * m * m, 8192));
    case (k)
      0: return w_m1;
      1: return 64 - w_m1 - w_p1 - w_p2;
      2: return w_p1;
      default: return w_p2;
    endcase
  endfunction

  // 64 * K(u / 64) of the 6-point Keys kernel, rounded
  function automatic int keys6_scaled(int distance);
    longint u = longint'(distance);
    if (u < 64)
      return int'(rdiv(4 * u * u * u - 448 * u * u + 786432, 12288));
    if (u < 128)
      return int'(rdiv(-7 * u * u * u + 2304 * u * u - 241664 * u + 7864320, 49152));
    if (u < 192)
      return int'(rdiv(u * u * u - 512 * u * u + 86016 * u - 4718592, 49152));
    return 0;
  endfunction

  // Horizontal weight of tap k (columns x+j-h .. x+j+h+1)
  function automatic int horizontal_weight(int n, int k);
    int outer;
    if (HTAPS == 2)
      return k == 0 ? 64 - n : n;
    if (HTAPS == 4)
      return keys4_weight(n, k);
    if (k != 2)
      return keys6_scaled(k == 0 ? 128 + n : k == 1 ? 64 + n : k == 3 ? 64 - n : k == 4 ? 128 - n : 192 - n);
    outer = keys6_scaled(128 + n) + keys6_scaled(64 + n) + keys6_scaled(64 - n) + keys6_scaled(128 - n) + keys6_scaled(192 - n);
    return 64 - outer;
  endfunction

  // One output line at shift (sx, sy): difference pixels and the line's sums over lanes
  function automatic void compute_line(dpc_swath s, int t, int sx, int sy, dpc_settings cfg);
    int j = sx >>> 6;
    int i = sy >>> 6;
    int fx = sx & 63;
    int fy = sy & 63;
    int wv [4];
    int wh [HTAPS];
    int v [SWATH_COLUMNS];
    bit rows_inside;
    longint xe = 0;
    longint xx = 0;
    longint ye = 0;
    longint yy = 0;

    for (int k = 0; k < 4; k++)
      wv[k] = keys4_weight(fy, k);
    for (int k = 0; k < HTAPS; k++)
      wh[k] = horizontal_weight(fx, k);
    rows_inside = (t + i - 1 >= 0) && (t + i + 2 <= s.rows - 1);

    // vertical pass
    for (int c = 0; c < SWATH_COLUMNS; c++) begin
      int acc = 4;
      for (int k = 0; k < 4; k++)
        acc += wv[k] * s.ref_pixel(t + i - 1 + k, c);
      v[c] = acc >>> 3;
    end

    // horizontal pass, comparator and statistics
    for (int lane = 0; lane < 4; lane++) begin
      for (int x = 0; x < LANE_PIXELS; x++) begin
        int column = LANE_PIXELS * lane + x;
        bit inspected = rows_inside;
        int acc = 0;
        int ir;
        int tp;
        int d;
        bit det;
        if (lane == 0 && x + j - HALF_TAPS < 0)
          inspected = 0;
        if (lane == 3 && x + j + HALF_TAPS + 1 > LANE_PIXELS - 1)
          inspected = 0;
        if (!inspected) begin
          s.diff[t * SWATH_COLUMNS + column] = NOT_INSPECTED;
          continue;
        end
        for (int k = 0; k < HTAPS; k++)
          acc += wh[k] * v[clamp_column(column + j - HALF_TAPS + k)];
        ir = clamp((acc + 256) >>> 9, 0, 255);
        tp = s.test_pixel(t, column);
        d = tp > ir ? tp - ir : ir - tp;
        det = d > cfg.threshold[ir >> 3];
        s.interpolated[t * SWATH_COLUMNS + column] = ir;
        s.diff[t * SWATH_COLUMNS + column] = {23'b0, det, 8'(d)};
        if (x + j >= 0 && x + j + 1 <= LANE_PIXELS - 1) begin
          int e = tp - ir;
          int gx = (v[column + j + 1] - v[column + j]) >>> 3;
          int gy = s.ref_pixel(t + i + 1, column + j) - s.ref_pixel(t + i, column + j);
          xe += longint'(gx * e);
          xx += longint'(gx * gx);
          ye += longint'(gy * e);
          yy += longint'(gy * gy);
        end
      end
    end

    s.sum_xe[t] = xe;
    s.sum_xx[t] = xx;
    s.sum_ye[t] = ye;
    s.sum_yy[t] = yy;
  endfunction

  // Estimator update of one axis
  function automatic int estimator_step(longint error_sum, longint gradient_sum, int gain, int shift);
    longint quotient;
    longint delta;
    if (gradient_sum == 0)
      return shift;
    quotient = (64 * (error_sum < 0 ? -error_sum : error_sum)) / gradient_sum;
    if (quotient > 1023)
      quotient = 1023;
    if (error_sum < 0)
      quotient = -quotient;
    delta = (longint'(gain) * quotient) >>> 4;
    return clamp(shift + int'(delta), -512, 511);
  endfunction

  // Whole swath: lines 0 and 1 at INIT_SHIFT, line n's sums set line n+2's shift
  function automatic void run_swath(dpc_swath s, dpc_settings cfg);
    s.shift_x[0] = cfg.init_x;
    s.shift_y[0] = cfg.init_y;
    s.shift_x[1] = cfg.init_x;
    s.shift_y[1] = cfg.init_y;
    for (int t = 0; t < s.rows; t++) begin
      compute_line(s, t, s.shift_x[t], s.shift_y[t], cfg);
      s.shift_x[t + 2] = estimator_step(s.sum_xe[t], s.sum_xx[t], cfg.gain_x, s.shift_x[t + 1]);
      s.shift_y[t + 2] = estimator_step(s.sum_ye[t], s.sum_yy[t], cfg.gain_y, s.shift_y[t + 1]);
    end
    s.last_x = s.shift_x[s.rows + 1];
    s.last_y = s.shift_y[s.rows + 1];
  endfunction

  function automatic bit is_detection(int pixel);
    return pixel[8] && pixel[7:0] != 0;
  endfunction

  function automatic void fill_window(dpc_swath s, dpc_window w);
    for (int k = 0; k < 16; k++) begin
      for (int h = 0; h < 2; h++) begin
        w.words[2 * k + h] = s.test_word(w.lane, w.r0 + k, w.w0 + h);
        w.words[32 + 2 * k + h] = s.ref_word(w.lane, w.rr0 + k, w.wr0 + h);
      end
    end
  endfunction

  // Window opened by a detection at line t, lane column x
  function automatic dpc_window open_window(dpc_swath s, int lane, int t, int x);
    dpc_window w = new();
    int i;
    int jw;
    w.lane = lane;
    w.tag = s.tag;
    w.t = t;
    w.x = x;
    w.sx = s.shift_x[t];
    w.sy = s.shift_y[t];
    i = w.sy >>> 6;
    jw = (w.sx + 256) >>> 9;
    w.r0 = clamp(t - 7, 0, s.rows > 16 ? s.rows - 16 : 0);
    w.w0 = clamp((x - 4) >>> 3, 0, 30);
    w.rr0 = clamp(w.r0 + i, 0, s.rows > 16 ? s.rows - 16 : 0);
    w.wr0 = clamp(w.w0 + jw, 0, 30);
    fill_window(s, w);
    return w;
  endfunction

  // Windows of a swath from its detection flags, lane by lane in raster order; drops count beats
  function automatic void find_windows(dpc_swath s, ref dpc_window windows [$], ref int drops [4]);
    for (int lane = 0; lane < 4; lane++) begin
      dpc_window open [$];
      drops[lane] = 0;
      for (int t = 0; t < s.rows; t++) begin
        for (int k = open.size() - 1; k >= 0; k--)
          if (open[k].r0 + 15 < t)
            open.delete(k);
        for (int b = 0; b < LINE_BEATS; b++) begin
          bit merged = 0;
          dpc_window w;
          int x;
          bit first = is_detection(s.diff_pixel(t, LANE_PIXELS * lane + 2 * b));
          bit second = is_detection(s.diff_pixel(t, LANE_PIXELS * lane + 2 * b + 1));
          if (!first && !second)
            continue;

          // a beat is one detection, at its first flagged column
          x = first ? 2 * b : 2 * b + 1;
          foreach (open[k]) begin
            if (t >= open[k].r0 && t <= open[k].r0 + 15 && x >= 8 * open[k].w0 && x <= 8 * open[k].w0 + 15) begin
              merged = 1;
              break;
            end
          end
          if (merged)
            continue;
          if (open.size() >= 4) begin
            drops[lane]++;
            continue;
          end
          w = open_window(s, lane, t, x);
          open.push_back(w);
          windows.push_back(w);
        end
      end
    end
  endfunction

  // STATUS as a read returns it. The high-water mark holds the largest queue count since the
  // last clear or core reset, and a read counts the queue of its own commit cycle as well.
  // Under traffic whose short peaks the bench cannot see, the mark is known only from below.
  class dpc_status;
    int high_water;
    bit exact;

    function new();
      reset();
    endfunction

    function void reset();
      high_water = 0;
      exact = 1;
    endfunction

    // A clear restarts the mark from the count of its commit cycle
    function void clear(int queued);
      high_water = queued;
      exact = 1;
    endfunction

    // A count that the queue is known to have reached
    function void reached(int queued);
      if (queued > high_water)
        high_water = queued;
    endfunction

    function void traffic();
      exact = 0;
    endfunction

    function bit [31:0] word(int busy, int queued);
      int mark = queued > high_water ? queued : high_water;
      return {8'd0, 8'(mark), 8'(queued), 8'(busy)};
    endfunction

    // Empty when a read agrees with the prediction, which the read then raises
    function string compare(bit [31:0] seen);
      int queued = int'(seen[15:8]);
      int mark = int'(seen[23:16]);
      int want = int'(word(0, queued) >> 16);
      string bound = exact ? "" : "at least ";
      string reason = "";
      if (seen[31:24] != 0)
        reason = "bits 31:24 set";
      else if (queued > 128)
        reason = "more than 128 descriptors queued";
      else if (mark < queued)
        reason = "high-water mark below the queued count";
      else if (exact ? mark != want : mark < want)
        reason = $sformatf("high-water mark %0d, expected %s%0d", mark, bound, want);
      reached(mark);
      return reason;
    endfunction
  endclass

endpackage
