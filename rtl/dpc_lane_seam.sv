// Seam exchange with the neighbouring lanes.
// Before each line the pre-read words 31 and 30 of the four interpolation rows pass through a
// small vertical MAC (four multipliers, two columns a cycle) whose ten results, columns 246
// to 255, go to the next lane. The own columns 0 to 9 go to the previous lane as the main
// vertical pass makes them. Both neighbours' columns are held here until the horizontal pass
// needs them.
module dpc_lane_seam (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        row_first,
  input  logic [63:0]        row_second,
  input  logic               seam_data,
  input  logic [1:0]         seam_data_slot,
  input  logic signed [7:0]  w_m1,
  input  logic signed [7:0]  w_0,
  input  logic signed [7:0]  w_p1,
  input  logic signed [7:0]  w_p2,
  input  logic               send_next,
  input  logic [2:0]         send_index,
  output logic               seam_next_out_valid,
  output logic [25:0]        seam_next_out_data,
  input  logic               send_previous,
  input  logic [1:0][12:0]   vertical,
  output logic               seam_prev_out_valid,
  output logic [25:0]        seam_prev_out_data,
  input  logic               seam_prev_in_valid,
  input  logic [25:0]        seam_prev_in_data,
  input  logic               seam_next_in_valid,
  input  logic [25:0]        seam_next_in_data,
  input  logic               line_marker,
  output logic [4:0][25:0]   previous_pairs,
  output logic [4:0][25:0]   next_pairs
);

  // Pre-read MAC input: a word-31 slot takes four cycles, a word-30 slot one
  logic [47:0] rest_first;
  logic [47:0] rest_second;
  logic [1:0]  rest_count;
  logic        rest_upper;

  logic [15:0] mac_first;
  logic [15:0] mac_second;
  logic        mac_valid;
  logic        mac_upper;
  logic [2:0]  mac_pair;

  always_comb begin
    mac_valid = 1'b0;
    mac_upper = rest_upper;
    mac_pair = 3'd0;
    mac_first = rest_first[15:0];
    mac_second = rest_second[15:0];
    if (seam_data) begin
      mac_valid = 1'b1;
      mac_upper = seam_data_slot[1];
      if (seam_data_slot[0]) begin
        mac_pair = 3'd4;
        mac_first = row_first[63:48];
        mac_second = row_second[63:48];
      end else begin
        mac_pair = 3'd0;
        mac_first = row_first[15:0];
        mac_second = row_second[15:0];
      end
    end else if (rest_count != '0) begin
      mac_valid = 1'b1;
      mac_pair = 3'd4 - {1'b0, rest_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_first <= '0;
      rest_second <= '0;
      rest_count <= '0;
      rest_upper <= 1'b0;
    end else if (seam_data && !seam_data_slot[0]) begin
      rest_first <= row_first[63:16];
      rest_second <= row_second[63:16];
      rest_count <= 2'd3;
      rest_upper <= seam_data_slot[1];
    end else if (rest_count != '0) begin
      rest_first <= {16'd0, rest_first[47:16]};
      rest_second <= {16'd0, rest_second[47:16]};
      rest_count <= rest_count - 2'd1;
    end
  end

  // Accumulators: pair 0..3 are columns 248..255, pair 4 is columns 246 and 247.
  // Rows i-1 and i start a sum, rows i+1 and i+2 complete it.
  logic signed [15:0] accumulator [5][2];

  // MAC operands
  // The operands are registered beside the multipliers and the products go straight into
  // the accumulators, so the sums are ready in the same cycle as with a product register.
  // The lower sum that an upper half adds to is read here, a cycle early. Two consecutive
  // items never belong to the same pair, so that sum is final by then.
  logic [15:0]        operand_first;
  logic [15:0]        operand_second;
  logic signed [7:0]  weight_first;
  logic signed [7:0]  weight_second;
  logic signed [15:0] operand_base [2];
  logic               operand_valid;
  logic [2:0]         operand_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first <= '0;
      operand_second <= '0;
      weight_first <= '0;
      weight_second <= '0;
      for (int p = 0; p < 2; p++) begin
        operand_base[p] <= '0;
      end
      operand_valid <= 1'b0;
      operand_pair <= '0;
    end else begin
      operand_first <= mac_first;
      operand_second <= mac_second;
      weight_first <= mac_upper ? w_p1 : w_m1;
      weight_second <= mac_upper ? w_p2 : w_0;
      for (int p = 0; p < 2; p++) begin
        operand_base[p] <= mac_upper ? accumulator[mac_pair][p] : 16'sd0;
      end
      operand_valid <= mac_valid;
      operand_pair <= mac_pair;
    end
  end

  // Products
  logic signed [16:0] product_first [2];
  logic signed [16:0] product_second [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      product_first[p] = $signed({1'b0, operand_first[8*p +: 8]}) * weight_first;
      product_second[p] = $signed({1'b0, operand_second[8*p +: 8]}) * weight_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 5; pair++) begin
        for (int p = 0; p < 2; p++) begin
          accumulator[pair][p] <= '0;
        end
      end
    end else if (operand_valid) begin
      for (int p = 0; p < 2; p++) begin
        accumulator[operand_pair][p] <= operand_base[p] + 16'(product_first[p]) + 16'(product_second[p]);
      end
    end
  end

  // Send to the next lane
  logic signed [15:0] send_sum [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      send_sum[p] = (accumulator[send_index][p] + 16'sd4) >>> 3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_next_out_valid <= 1'b0;
      seam_next_out_data <= '0;
    end else begin
      seam_next_out_valid <= send_next;
      if (send_next) begin
        seam_next_out_data <= {send_sum[1][12:0], send_sum[0][12:0]};
      end
    end
  end

  // Send own first columns to the previous lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_prev_out_valid <= 1'b0;
      seam_prev_out_data <= '0;
    end else begin
      seam_prev_out_valid <= send_previous;
      if (send_previous) begin
        seam_prev_out_data <= {vertical[1], vertical[0]};
      end
    end
  end

  // Receive from the previous lane: beats come as columns 248..255 in four pairs, then
  // 246 and 247, and are shifted in so that after five beats entry 0 holds 246 and 247.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_pairs <= '0;
    end else if (seam_prev_in_valid) begin
      previous_pairs <= {previous_pairs[3:0], seam_prev_in_data};
    end
  end

  // Receive from the next lane, columns 0..9 in order
  logic [2:0] next_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pairs <= '0;
      next_count <= '0;
    end else if (line_marker) begin
      next_count <= '0;
    end else if (seam_next_in_valid && next_count != 3'd5) begin
      next_pairs[next_count] <= seam_next_in_data;
      next_count <= next_count + 3'd1;
    end
  end

endmodule
