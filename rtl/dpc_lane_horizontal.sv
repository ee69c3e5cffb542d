// Horizontal pass of the interpolator, two output pixels a cycle.
// The vertical results shift through a register of eleven column pairs, and the taps for a
// beat are picked by the integer shift j. The previous lane's columns are loaded into the
// old end of the register as a line starts, while the next lane's columns run in a short
// register of their own beside the new end, because there the next line's own columns
// already arrive at L = 128. Lanes 0 and 3 replicate their outer column instead.
module dpc_lane_horizontal (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     edge_first,
  input  logic                     edge_last,
  input  logic [1:0][12:0]         vertical,
  input  logic [1:0][8:0]          row_gradient,
  input  logic                     previous_load,
  input  logic [4:0][25:0]         previous_pairs,
  input  logic                     next_insert,
  input  logic                     next_start,
  input  logic [2:0]               next_index,
  input  logic [4:0][25:0]         next_pairs,
  input  logic [6:0]               beat,
  input  logic [3:0]               shift_index,
  input  logic                     weight_load,
  input  logic [dpc_pkg::HTAPS-1:0][7:0] weight_line,
  output logic [1:0][7:0]          interpolated,
  output logic [1:0][10:0]         column_gradient,
  output logic [1:0][8:0]          line_gradient
);

  localparam int TAPS = dpc_pkg::HTAPS;
  localparam int HALF = (TAPS - 2) / 2;
  localparam int WINDOW = TAPS + 1;

  // Column pair register; position 0 is the vertical pass's own output register
  logic [10:1][25:0] pairs;
  logic [10:1][17:0] gradients;
  logic [4:0][25:0]  next_column;
  logic [10:0][25:0] position;
  logic [10:0][17:0] gradient_position;

  assign position = {pairs, vertical};
  assign gradient_position = {gradients, row_gradient};

  logic [25:0] next_value;

  always_comb begin
    if (!edge_last) begin
      next_value = next_pairs[next_index];
    end else if (next_start) begin
      next_value = {vertical[1], vertical[1]};
    end else begin
      next_value = next_column[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= '0;
      gradients <= '0;
      next_column <= '0;
    end else begin
      pairs[5:1] <= position[4:0];
      gradients <= gradient_position[9:0];
      if (!previous_load) begin
        pairs[10:6] <= position[9:5];
      end else if (edge_first) begin
        pairs[10:6] <= {5{position[4][12:0], position[4][12:0]}};
      end else begin
        pairs[10:6] <= {previous_pairs[0], previous_pairs[4], previous_pairs[3],
                        previous_pairs[2], previous_pairs[1]};
      end
      next_column[4:1] <= next_column[3:0];
      if (next_insert) begin
        next_column[0] <= next_value;
      end
    end
  end

  // Columns seen by this beat, flat from column 2*beat - 10 upwards
  logic [10:0][25:0] effective;
  logic [21:0][12:0] flat;
  logic [21:0][8:0]  flat_gradient;

  always_comb begin
    logic [25:0] pair;
    logic [17:0] gradient_pair;
    for (int k = 0; k < 11; k++) begin
      effective[k] = position[k];
      if (k < 5 && {1'b0, beat} >= 8'(123 + k)) begin
        effective[k] = next_column[k];
      end
    end
    for (int m = 0; m < 22; m++) begin
      pair = effective[10 - m / 2];
      gradient_pair = gradient_position[10 - m / 2];
      flat[m] = pair[13 * (m % 2) +: 13];
      flat_gradient[m] = gradient_pair[9 * (m % 2) +: 9];
    end
  end

  // Tap selection by j
  logic [WINDOW-1:0][12:0] window;
  logic [1:0][8:0]         gradient_pick;
  logic [TAPS-1:0][7:0]    weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      gradient_pick <= '0;
      weight <= '0;
    end else begin
      for (int n = 0; n < WINDOW; n++) begin
        window[n] <= flat[32'(shift_index) + 2 - HALF + n];
      end
      gradient_pick[0] <= flat_gradient[32'(shift_index) + 2];
      gradient_pick[1] <= flat_gradient[32'(shift_index) + 3];
      if (weight_load) begin
        weight <= weight_line;
      end
    end
  end

  // Products
  logic signed [20:0] product [2][TAPS];
  logic [1:0][13:0]   column_step;
  logic [1:0][10:0]   gradient_x;
  logic [1:0][8:0]    gradient_y;

  always_comb begin
    logic [12:0] left;
    logic [12:0] right;
    for (int p = 0; p < 2; p++) begin
      left = window[HALF + p];
      right = window[HALF + p + 1];
      column_step[p] = {right[12], right} - {left[12], left};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          product[p][k] <= '0;
        end
      end
      gradient_x <= '0;
      gradient_y <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          product[p][k] <= $signed(window[k + p]) * $signed(weight[k]);
        end
        gradient_x[p] <= 11'($signed(column_step[p]) >>> 3);
      end
      gradient_y <= gradient_pick;
    end
  end

  // Sum, round and clamp
  logic signed [23:0] total [2];
  logic signed [14:0] scaled [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      total[p] = 24'sd256;
      for (int k = 0; k < TAPS; k++) begin
        total[p] = total[p] + 24'(product[p][k]);
      end
      scaled[p] = 15'(total[p] >>> 9);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolated <= '0;
      column_gradient <= '0;
      line_gradient <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (scaled[p] < 0) begin
          interpolated[p] <= 8'd0;
        end else if (scaled[p] > 255) begin
          interpolated[p] <= 8'd255;
        end else begin
          interpolated[p] <= scaled[p][7:0];
        end
      end
      column_gradient <= gradient_x;
      line_gradient <= gradient_y;
    end
  end

endmodule
