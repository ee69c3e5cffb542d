// Vertical pass of the interpolator, two columns a cycle with eight multipliers.
// Rows i-1 and i arrive one cycle before rows i+1 and i+2, so their half of the sum is
// formed first and meets the other half in the final adder. The row difference for the
// statistics (row i+1 minus row i) comes out beside each column.
module dpc_lane_vertical (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        row_first,
  input  logic [63:0]        row_second,
  input  logic               load_lower,
  input  logic               load_upper,
  input  logic               load_start,
  input  logic signed [7:0]  w_m1,
  input  logic signed [7:0]  w_0,
  input  logic signed [7:0]  w_p1,
  input  logic signed [7:0]  w_p2,
  output logic [1:0][12:0]  vertical,
  output logic [1:0][8:0]   row_gradient
);

  logic [63:0] row_a;
  logic [63:0] row_b;
  logic [63:0] row_c;
  logic [63:0] row_d;
  logic signed [7:0] weight_a;
  logic signed [7:0] weight_b;
  logic signed [7:0] weight_c;
  logic signed [7:0] weight_d;

  // Word registers, shifted two pixels a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_a <= '0;
      row_b <= '0;
      weight_a <= '0;
      weight_b <= '0;
    end else if (load_lower) begin
      row_a <= row_first;
      row_b <= row_second;
      if (load_start) begin
        weight_a <= w_m1;
        weight_b <= w_0;
      end
    end else begin
      row_a <= {16'd0, row_a[63:16]};
      row_b <= {16'd0, row_b[63:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_c <= '0;
      row_d <= '0;
      weight_c <= '0;
      weight_d <= '0;
    end else if (load_upper) begin
      row_c <= row_first;
      row_d <= row_second;
      if (load_start) begin
        weight_c <= w_p1;
        weight_d <= w_p2;
      end
    end else begin
      row_c <= {16'd0, row_c[63:16]};
      row_d <= {16'd0, row_d[63:16]};
    end
  end

  // Products
  logic signed [16:0] product_a [2];
  logic signed [16:0] product_b [2];
  logic signed [16:0] product_c [2];
  logic signed [16:0] product_d [2];
  logic signed [17:0] sum_lower [2];
  logic signed [8:0]  gradient [2];
  logic [15:0]        pixels_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        product_a[p] <= '0;
        product_b[p] <= '0;
        product_c[p] <= '0;
        product_d[p] <= '0;
      end
      pixels_b <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        product_a[p] <= $signed({1'b0, row_a[8*p +: 8]}) * weight_a;
        product_b[p] <= $signed({1'b0, row_b[8*p +: 8]}) * weight_b;
        product_c[p] <= $signed({1'b0, row_c[8*p +: 8]}) * weight_c;
        product_d[p] <= $signed({1'b0, row_d[8*p +: 8]}) * weight_d;
      end
      pixels_b <= row_b[15:0];
    end
  end

  // Sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        sum_lower[p] <= '0;
        gradient[p] <= '0;
      end
      vertical <= '0;
      row_gradient <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        sum_lower[p] <= 18'(product_a[p]) + 18'(product_b[p]);
        gradient[p] <= $signed({1'b0, row_c[8*p +: 8]}) - $signed({1'b0, pixels_b[8*p +: 8]});
        vertical[p] <= 13'((20'(sum_lower[p]) + 20'(product_c[p]) + 20'(product_d[p]) + 20'sd4) >>> 3);
      end
      row_gradient <= {gradient[1], gradient[0]};
    end
  end

endmodule
