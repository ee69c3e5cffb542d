// Vertical Keys cubic weights (a = -0.5) for a 1/64 fraction
module dpc_lane_vcoeff (
  input  logic [5:0]        fraction,
  output logic signed [7:0] w_m1,
  output logic signed [7:0] w_0,
  output logic signed [7:0] w_p1,
  output logic signed [7:0] w_p2
);

  function automatic int rdiv(input int numerator, input int divisor);
    if (numerator >= 0)
      return (numerator + divisor / 2) / divisor;
    else
      return -((-numerator + divisor / 2) / divisor);
  endfunction

  function automatic int keys_weight(input int tap, input int n);
    int m1;
    int p1;
    int p2;
    m1 = rdiv(-n * n * n + 128 * n * n - 4096 * n, 8192);
    p1 = rdiv(-3 * n * n * n + 256 * n * n + 4096 * n, 8192);
    p2 = rdiv(n * n * n - 64 * n * n, 8192);
    case (tap)
      0:       return m1;
      1:       return 64 - m1 - p1 - p2;
      2:       return p1;
      default: return p2;
    endcase
  endfunction

  logic signed [7:0] table_m1 [64];
  logic signed [7:0] table_0  [64];
  logic signed [7:0] table_p1 [64];
  logic signed [7:0] table_p2 [64];

  for (genvar n = 0; n < 64; n++) begin : g_rom
    assign table_m1[n] = 8'(keys_weight(0, n));
    assign table_0[n]  = 8'(keys_weight(1, n));
    assign table_p1[n] = 8'(keys_weight(2, n));
    assign table_p2[n] = 8'(keys_weight(3, n));
  end

  assign w_m1 = table_m1[fraction];
  assign w_0  = table_0[fraction];
  assign w_p1 = table_p1[fraction];
  assign w_p2 = table_p2[fraction];

endmodule
