// Reset synchronizer, asynchronous assert and synchronous release
module dpc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  if (COPIES == 1) begin : g_single
    // Scan mode holds the reset released so that shifting never clears a chain
    assign rst_out_n = scan_mode ? 1'b1 : stage2;
  end else begin : g_copies
    // One release flop for each reset tree, behind the synchronizer, so that its first
    // stage feeds only the second. Each copy is cleared at once by the synchronized
    // reset and released on the edge after it, so all copies release together, one edge
    // after the second stage. Scan mode keeps the copies released, so that shifting
    // the synchronizer's stages never clears them. The keep attribute stops synthesis
    // from merging the copies back into one flop.
    logic              copy_rst_n;
    logic [COPIES-1:0] copy;

    assign copy_rst_n = stage2 | scan_mode;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
          copy[c] <= 1'b0;
        end else begin
          copy[c] <= 1'b1;
        end
      end
    end

    // Scan mode holds the reset released so that shifting never clears a chain
    assign rst_out_n = scan_mode ? {COPIES{1'b1}} : copy;
  end

endmodule
