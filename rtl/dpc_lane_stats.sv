// Per-line alignment statistics: sums of gx*e, gx*gx, gy*e and gy*gy over the line
module dpc_lane_stats (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic              line_start,
  input  logic              line_end,
  input  logic [1:0]        counted,
  input  logic [1:0][8:0]   error,
  input  logic [1:0][10:0]  column_gradient,
  input  logic [1:0][8:0]   line_gradient,
  input  logic [1:0]        line_tag,
  input  logic [1:0]        line_index,
  input  logic              line_first,
  output logic              stat_valid,
  output logic [1:0]        stat_tag,
  output logic [1:0]        stat_line,
  output logic              stat_first,
  output logic [31:0]       stat_xe,
  output logic [31:0]       stat_xx,
  output logic [31:0]       stat_ye,
  output logic [31:0]       stat_yy
);

  logic [2:0] stage_valid;
  logic [2:0] stage_start;
  logic [2:0] stage_end;
  logic       stats_clk;

  // The gate also opens during reset, so that a run which starts with reset
  // already low still loads the reset values on a clock edge
  dpc_clock_gate u_stats_gate (
    .clk         (clk),
    .enable      (beat_valid || (|stage_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], beat_valid};
      stage_start <= {stage_start[1:0], beat_valid && line_start};
      stage_end <= {stage_end[1:0], beat_valid && line_end};
    end
  end

  // Operands, products, pair sums
  logic signed [10:0] gx [2];
  logic signed [8:0]  gy [2];
  logic signed [8:0]  e [2];
  logic signed [19:0] product_xe [2];
  logic signed [21:0] product_xx [2];
  logic signed [17:0] product_ye [2];
  logic signed [17:0] product_yy [2];
  logic signed [31:0] sum_xe;
  logic signed [31:0] sum_xx;
  logic signed [31:0] sum_ye;
  logic signed [31:0] sum_yy;

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        gx[p] <= '0;
        gy[p] <= '0;
        e[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        gx[p] <= counted[p] ? $signed(column_gradient[p]) : 11'sd0;
        gy[p] <= counted[p] ? $signed(line_gradient[p]) : 9'sd0;
        e[p] <= counted[p] ? $signed(error[p]) : 9'sd0;
      end
    end
  end

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        product_xe[p] <= '0;
        product_xx[p] <= '0;
        product_ye[p] <= '0;
        product_yy[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        product_xe[p] <= gx[p] * e[p];
        product_xx[p] <= gx[p] * gx[p];
        product_ye[p] <= gy[p] * e[p];
        product_yy[p] <= gy[p] * gy[p];
      end
    end
  end

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_xe <= '0;
      sum_xx <= '0;
      sum_ye <= '0;
      sum_yy <= '0;
    end else begin
      sum_xe <= 32'(product_xe[0]) + 32'(product_xe[1]);
      sum_xx <= 32'(product_xx[0]) + 32'(product_xx[1]);
      sum_ye <= 32'(product_ye[0]) + 32'(product_ye[1]);
      sum_yy <= 32'(product_yy[0]) + 32'(product_yy[1]);
    end
  end

  // Line accumulators, read by the top in the stat_valid cycle
  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_xe <= '0;
      stat_xx <= '0;
      stat_ye <= '0;
      stat_yy <= '0;
    end else if (stage_valid[2]) begin
      stat_xe <= (stage_start[2] ? 32'd0 : stat_xe) + sum_xe;
      stat_xx <= (stage_start[2] ? 32'd0 : stat_xx) + sum_xx;
      stat_ye <= (stage_start[2] ? 32'd0 : stat_ye) + sum_ye;
      stat_yy <= (stage_start[2] ? 32'd0 : stat_yy) + sum_yy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_tag <= '0;
      stat_line <= '0;
      stat_first <= 1'b0;
    end else begin
      stat_valid <= stage_end[2];
      if (stage_end[2]) begin
        stat_tag <= line_tag;
        stat_line <= line_index;
        stat_first <= line_first;
      end
    end
  end

endmodule
