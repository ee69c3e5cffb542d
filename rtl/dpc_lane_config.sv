// Lane configuration registers written from the top's register block
module dpc_lane_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_valid,
  input  logic [5:0]        cfg_addr,
  input  logic [19:0]       cfg_data,
  output logic [7:0]        cfg_rdata,
  output logic [31:0][7:0]  threshold,
  output logic [11:0]       line_period,
  output logic [9:0]        init_x,
  output logic [9:0]        init_y
);

  logic table_clk;

  // The gate also opens during reset, so that a run which starts with reset
  // already low still loads the reset values on a clock edge
  dpc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (cfg_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Threshold table
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= {32{8'hFF}};
    end else if (cfg_valid && !cfg_addr[5]) begin
      threshold[cfg_addr[4:0]] <= cfg_data[7:0];
    end
  end

  // Line period and initial shift
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_period <= 12'd128;
      init_x <= '0;
      init_y <= '0;
    end else if (cfg_valid && cfg_addr == 6'd32) begin
      // The schedule needs at least 128 cycles a line, so shorter periods are raised to 128
      line_period <= (cfg_data[11:7] == '0) ? 12'd128 : cfg_data[11:0];
    end else if (cfg_valid && cfg_addr == 6'd33) begin
      init_x <= cfg_data[9:0];
      init_y <= cfg_data[19:10];
    end
  end

  assign cfg_rdata = threshold[cfg_addr[4:0]];

endmodule
