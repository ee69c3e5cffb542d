// Restoring divider, min(floor(64 * dividend / divisor), 1023), one quotient bit every two cycles
module dpc_top_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,
  input  logic [33:0] dividend,
  input  logic [33:0] divisor,
  output logic [9:0]  quotient
);

  // The 35-bit subtraction is split at bit 18 with the borrow kept in a flop, so that no
  // carry chain in one cycle is longer than 18 bits
  logic [33:0] divisor_q;
  logic [33:0] partial;
  logic [10:0] next_bits;
  logic [10:0] bits;
  logic        high_half;
  logic [17:0] low_difference;
  logic        low_borrow;

  logic [34:0] extended;
  logic [18:0] low_result;
  logic [17:0] high_result;
  logic        fits;

  assign extended = {partial, next_bits[10]};
  assign low_result = {1'b0, extended[17:0]} - {1'b0, divisor_q[17:0]};
  assign high_result = {1'b0, extended[34:18]} - {2'b0, divisor_q[33:18]} - {17'd0, low_borrow};
  assign fits = ~high_result[17];

  // The first quotient bit compares against 1024 times the divisor and means saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q      <= 34'd0;
      partial        <= 34'd0;
      next_bits      <= 11'd0;
      bits           <= 11'd0;
      high_half      <= 1'b0;
      low_difference <= 18'd0;
      low_borrow     <= 1'b0;
    end else if (load) begin
      divisor_q <= divisor;
      partial   <= {5'd0, dividend[33:5]};
      next_bits <= {dividend[4:0], 6'd0};
      bits      <= 11'd0;
      high_half <= 1'b0;
    end else if (step) begin
      high_half <= ~high_half;
      if (!high_half) begin
        low_difference <= low_result[17:0];
        low_borrow     <= low_result[18];
      end else begin
        partial   <= fits ? {high_result[15:0], low_difference} : extended[33:0];
        next_bits <= {next_bits[9:0], 1'b0};
        bits      <= {bits[9:0], fits};
      end
    end
  end

  assign quotient = bits[10] ? 10'h3FF : bits[9:0];

endmodule
