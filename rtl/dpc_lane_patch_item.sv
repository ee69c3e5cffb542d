// Buffer line and word of one item of a patch window
module dpc_lane_patch_item (
  input  logic [4:0] item,
  input  logic [4:0] first_line,
  input  logic [3:0] last_step,
  input  logic [4:0] first_word,
  output logic [4:0] line,
  output logic [4:0] word
);

  // Items go two rows at a time, (k, 0), (k+1, 0), (k, 1), (k+1, 1), so that an item and the
  // next one normally sit in different banks. Rows past the swath's last row repeat it.
  logic [3:0] step;
  logic [3:0] row_step;

  assign step     = {item[4:2], item[0]};
  assign row_step = step > last_step ? last_step : step;
  assign line     = first_line + {1'b0, row_step};
  assign word     = first_word + {4'd0, item[1]};

endmodule
