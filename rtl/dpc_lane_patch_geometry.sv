// Window geometry and descriptor fields of a detection that opens a window
module dpc_lane_patch_geometry (
  input  logic [7:0]  x,
  input  logic [11:0] row,
  input  logic [9:0]  sx,
  input  logic [9:0]  sy,
  input  logic [4:0]  line,
  input  logic        last_valid,
  input  logic [3:0]  later,
  input  logic [3:0]  test_back,
  input  logic signed [5:0] ref_back,

  output logic [11:0] end_row,
  output logic [4:0]  test_word,
  output logic [4:0]  test_line,
  output logic [3:0]  test_last_step,
  output logic [4:0]  ref_word,
  output logic [4:0]  ref_line,
  output logic [3:0]  ref_last_step,
  output logic [2:0]  ref_ahead,
  output logic [27:0] word1_fields
);

  // Rows, as distances back from t (r0 = t - test_back, rr0 = t - ref_back), and t's buffer line
  assign test_line = line - {1'b0, test_back};
  assign ref_line  = line - ref_back[4:0];
  assign end_row   = row - 12'(test_back) + 12'd15;

  // Words, the reference offset by the shift rounded to whole words
  logic signed [5:0] word_start;
  logic signed [1:0] word_shift;
  logic signed [6:0] shifted_word;

  assign word_start   = 6'($signed({1'b0, x} - 9'd4) >>> 3);
  assign test_word    = word_start < 0 ? 5'd0 : word_start > 6'sd30 ? 5'd30 : word_start[4:0];
  assign word_shift   = 2'((11'($signed(sx)) + 11'sd256) >>> 9);
  assign shifted_word = $signed({2'b0, test_word}) + 7'(word_shift);
  assign ref_word     = shifted_word < 0 ? 5'd0 : shifted_word > 7'sd30 ? 5'd30 : shifted_word[4:0];

  // Rows past N-1 repeat the last row
  logic [4:0]        test_span;
  logic signed [6:0] ref_span;

  assign test_span      = {1'b0, later} + {1'b0, test_back};
  assign ref_span       = $signed({3'd0, later}) + 7'(ref_back);
  assign test_last_step = last_valid && test_span < 5'd15 ? test_span[3:0] : 4'd15;
  assign ref_last_step  = last_valid && ref_span < 7'sd15 ? ref_span[3:0] : 4'd15;

  // Near the swath top a positive shift can want reference rows that are not written yet
  // (rr0 > t, at most 7 rows on). This only happens while N is unknown.
  assign ref_ahead = !last_valid && ref_back < 0 ? 3'(-ref_back) : 3'd0;

  // Remaining offsets, 1/64 pixel
  logic [11:0] rem_y;
  logic [11:0] rem_x;

  assign rem_y = {6'(ref_back) - {2'd0, test_back}, 6'd0} + 12'($signed(sy));
  assign rem_x = {3'(test_word - ref_word), 9'd0} + 12'($signed(sx));

  assign word1_fields = {rem_y, rem_x, test_back};

endmodule
