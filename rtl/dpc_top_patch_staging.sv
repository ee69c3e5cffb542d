// Patch staging SRAM with its port registers and read capture
module dpc_top_patch_staging (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [8:0]  read_addr,

  output logic [63:0] read_data
);

  // Port registers
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_addr;
  logic [63:0] port_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_addr   <= 9'd0;
      port_wdata  <= 64'd0;
    end else begin
      port_enable <= write_valid || read_valid;
      port_write  <= write_valid;
      port_addr   <= write_valid ? write_addr : read_addr;
      if (write_valid) begin
        port_wdata <= write_data;
      end
    end
  end

  logic [63:0] sram_rdata;

  dpc_sram_512x64 u_sram (
    .clk    (clk),
    .enable (port_enable),
    .write  (port_write),
    .addr   (port_addr),
    .wdata  (port_wdata),
    .rdata  (sram_rdata)
  );

  // Capture at the macro
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data    <= 64'd0;
    end else begin
      read_pending <= port_enable && !port_write;
      if (read_pending) begin
        read_data <= sram_rdata;
      end
    end
  end

endmodule
