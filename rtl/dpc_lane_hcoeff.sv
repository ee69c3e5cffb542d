// Horizontal interpolation weights for HTAPS taps and a 1/64 fraction
module dpc_lane_hcoeff (
  input  logic [5:0]                       fraction,
  output logic [dpc_pkg::HTAPS-1:0][7:0] weight
);

  localparam int TAPS = dpc_pkg::HTAPS;

  function automatic int rdiv(input int numerator, input int divisor);
    if (numerator >= 0)
      return (numerator + divisor / 2) / divisor;
    else
      return -((-numerator + divisor / 2) / divisor);
  endfunction

  // 64 * K(s) for the 6-point kernel, s = position / 64
  function automatic int kernel6(input int position);
    int s;
    s = position;
    if (s < 64)
      return rdiv(4 * s * s * s - 448 * s * s + 786432, 12288);
    else if (s <= 128)
      return rdiv(-7 * s * s * s + 2304 * s * s - 241664 * s + 7864320, 49152);
    else
      return rdiv(s * s * s - 512 * s * s + 86016 * s - 4718592, 49152);
  endfunction

  function automatic int tap_weight(input int tap, input int n);
    int m1;
    int p1;
    int p2;
    int outer;
    if (TAPS == 2) begin
      return (tap == 0) ? 64 - n : n;
    end else if (TAPS == 4) begin
      m1 = rdiv(-n * n * n + 128 * n * n - 4096 * n, 8192);
      p1 = rdiv(-3 * n * n * n + 256 * n * n + 4096 * n, 8192);
      p2 = rdiv(n * n * n - 64 * n * n, 8192);
      case (tap)
        0:       return m1;
        1:       return 64 - m1 - p1 - p2;
        2:       return p1;
        default: return p2;
      endcase
    end else begin
      // Distances 2+f, 1+f, f, 1-f, 2-f, 3-f; the centre takes what the others leave
      outer = kernel6(128 + n) + kernel6(64 + n) + kernel6(64 - n) + kernel6(128 - n) + kernel6(192 - n);
      case (tap)
        0:       return kernel6(128 + n);
        1:       return kernel6(64 + n);
        2:       return 64 - outer;
        3:       return kernel6(64 - n);
        4:       return kernel6(128 - n);
        default: return kernel6(192 - n);
      endcase
    end
  endfunction

  logic signed [7:0] rom [64][TAPS];

  for (genvar n = 0; n < 64; n++) begin : g_fraction
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign rom[n][k] = 8'(tap_weight(k, n));
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_out
    assign weight[k] = rom[fraction][k];
  end

endmodule
