// Testbench verdicts and stimulus routines
`timescale 1ns / 1ps
package dpc_tb_pkg;

  import dpc_model_pkg::*;

  int failures = 0;
  bit keep_going = 0;

  function automatic void pass(string check);
    $display("PASS %s", check);
  endfunction

  // Stop at the first mismatch unless +keep_going asks for the whole list
  function automatic void fail(string check, string reason);
    failures++;
    $display("BENCH FAIL %s: %s", check, reason);
    if (!keep_going)
      $finish;
  endfunction

  // Smooth test image on a coarse random grid, bilinear between grid points 8 pixels apart
  class dpc_scene;
    int grid_rows;
    int grid_columns;
    int grid [];

    function new(int rows, int contrast);
      grid_rows = rows / 8 + 8;
      grid_columns = SWATH_COLUMNS / 8 + 8;
      grid = new[grid_rows * grid_columns];
      foreach (grid[k])
        grid[k] = 128 - contrast + $urandom_range(0, 2 * contrast);
    endfunction

    // Value at row and column given in 1/64 pixel
    function int sample(int row64, int column64);
      int r = row64 + 16 * 64;
      int c = column64 + 16 * 64;
      int gr = r / 512;
      int gc = c / 512;
      int fr = r % 512;
      int fc = c % 512;
      longint top;
      longint bottom;
      top = longint'(grid[gr * grid_columns + gc]) * (512 - fc) + longint'(grid[gr * grid_columns + gc + 1]) * fc;
      bottom = longint'(grid[(gr + 1) * grid_columns + gc]) * (512 - fc) + longint'(grid[(gr + 1) * grid_columns + gc + 1]) * fc;
      return int'((top * (512 - fr) + bottom * fr + 131072) >>> 18);
    endfunction
  endclass

  // Test image offset from the reference by (dx, dy) in 1/64 pixel, plus noise
  function automatic dpc_swath make_swath(int rows, int dx, int dy, int noise, int contrast);
    dpc_scene scene = new(rows, contrast);
    dpc_swath s = new(rows);
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < SWATH_COLUMNS; c++) begin
        int value = scene.sample(64 * r + dy, 64 * c + dx);
        if (noise > 0)
          value += $urandom_range(0, 2 * noise) - noise;
        s.ref_image[r * SWATH_COLUMNS + c] = 8'(scene.sample(64 * r, 64 * c));
        s.test_image[r * SWATH_COLUMNS + c] = 8'(clamp(value, 0, 255));
      end
    end
    return s;
  endfunction

  // Fully random images, used where only the arithmetic matters
  function automatic dpc_swath make_random_swath(int rows);
    dpc_swath s = new(rows);
    foreach (s.test_image[k]) begin
      s.test_image[k] = 8'($urandom);
      s.ref_image[k] = 8'($urandom);
    end
    return s;
  endfunction

  function automatic void add_defect(dpc_swath s, int row, int column, int width, int height, int amplitude);
    for (int r = row; r < row + height && r < s.rows; r++)
      for (int c = column; c < column + width && c < SWATH_COLUMNS; c++)
        s.test_image[r * SWATH_COLUMNS + c] = 8'(clamp(int'(s.test_image[r * SWATH_COLUMNS + c]) + amplitude, 0, 255));
  endfunction

endpackage
