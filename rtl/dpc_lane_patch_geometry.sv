// Window geometry and descriptor fields of a detection that opens a window
module dpc_lane_patch_geometry (
  input  logic [7:0]  x,
  input  logic [11:0] row,
  input  logic [9:0]  sx,
  input  logic [9:0]  sy,
  input  logic [4:0]  base,
  input  logic        last_valid,
  input  logic [11:0] last_row,
  input  logic [11:0] row_limit,
  input  logic [11:0] test_row,
  input  logic signed [12:0] shifted_row,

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

  // Reference rows, offset by the integer vertical shift
  logic [11:0] ref_row;

  always_comb begin
    if (shifted_row < 0) begin
      ref_row = 12'd0;
    end else if (shifted_row[11:0] > row_limit) begin
      ref_row = row_limit;
    end else begin
      ref_row = shifted_row[11:0];
    end
  end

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
  logic [11:0] test_span;
  logic [11:0] ref_span;

  assign test_span      = last_row - test_row;
  assign ref_span       = last_row - ref_row;
  assign test_last_step = last_valid && test_span < 12'd15 ? test_span[3:0] : 4'd15;
  assign ref_last_step  = last_valid && ref_span < 12'd15 ? ref_span[3:0] : 4'd15;
  // Near the swath top a positive shift can want reference rows that are not written yet
  // (rr0 > t, at most 7 rows on). This only happens while N is unknown.
  logic [2:0] ahead;

  assign ahead          = ref_row[2:0] - row[2:0];
  assign ref_ahead      = !last_valid && ref_row > row ? ahead : 3'd0;
  assign test_line      = base + test_row[4:0];
  assign ref_line       = base + ref_row[4:0];
  assign end_row        = test_row + 12'd15;

  // Remaining offsets, 1/64 pixel
  logic [11:0] rem_y;
  logic [11:0] rem_x;
  logic [3:0]  row_offset;

  assign rem_y      = {test_row[5:0] - ref_row[5:0], 6'd0} + 12'($signed(sy));
  assign rem_x      = {3'(test_word - ref_word), 9'd0} + 12'($signed(sx));
  assign row_offset = row[3:0] - test_row[3:0];

  assign word1_fields = {rem_y, rem_x, row_offset};

endmodule
