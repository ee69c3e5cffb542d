// Comparator: absolute difference, threshold by reference gray level, and the output stream
module dpc_lane_compare (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0][7:0]  threshold,
  input  logic [1:0][7:0]   interpolated,
  input  logic [15:0]       test_pixels,
  input  logic              beat_valid,
  input  logic [6:0]        beat,
  input  logic              line_start,
  input  logic              swath_start,
  input  logic [1:0]        inspected,
  output logic              diff_valid,
  output logic              diff_sol,
  output logic              diff_sof,
  output logic [17:0]       diff_data,
  output logic              det_valid,
  output logic [1:0]        det_flags,
  output logic [6:0]        det_beat,
  output logic              evt_detect,
  output logic [1:0][8:0]   error
);

  logic [1:0][7:0] difference;
  logic [1:0][4:0] level;
  logic [1:0]      detect;
  logic [1:0][8:0] pixel;

  assign level[0] = interpolated[0][7:3];
  assign level[1] = interpolated[1][7:3];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (test_pixels[8*p +: 8] >= interpolated[p]) begin
        difference[p] = test_pixels[8*p +: 8] - interpolated[p];
      end else begin
        difference[p] = interpolated[p] - test_pixels[8*p +: 8];
      end
      detect[p] = beat_valid && inspected[p] && difference[p] > threshold[level[p]];
      // Flag with a zero difference marks a pixel that was not inspected
      pixel[p] = inspected[p] ? {detect[p], difference[p]} : 9'h100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_sol <= 1'b0;
      diff_sof <= 1'b0;
      diff_data <= '0;
      det_valid <= 1'b0;
      det_flags <= '0;
      det_beat <= '0;
      evt_detect <= 1'b0;
      error <= '0;
    end else begin
      diff_valid <= beat_valid;
      diff_sol <= beat_valid && line_start;
      diff_sof <= beat_valid && line_start && swath_start;
      diff_data <= beat_valid ? {pixel[1], pixel[0]} : '0;
      det_valid <= beat_valid;
      det_flags <= detect;
      det_beat <= beat;
      evt_detect <= |detect;
      for (int p = 0; p < 2; p++) begin
        error[p] <= {1'b0, test_pixels[8*p +: 8]} - {1'b0, interpolated[p]};
      end
    end
  end

endmodule
