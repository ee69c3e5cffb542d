// Reset synchronizer, asynchronous assert and synchronous release
module dpc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              stage1;
  logic [COPIES-1:0] stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Second stage, one copy for each reset tree. Every copy samples the same first stage, so
  // all of them release on the same edge. The keep attribute stops synthesis from merging
  // the copies back into one flop.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage2[c] <= 1'b0;
      end else begin
        stage2[c] <= stage1;
      end
    end
  end

  // Scan mode holds the reset released so that shifting never clears a chain
  assign rst_out_n = scan_mode ? {COPIES{1'b1}} : stage2;

endmodule
