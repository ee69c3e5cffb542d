// Four-state run of the top RTL: no control output unknown once reset is released
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam int  BEFORE_RESET = 8;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 200;
  localparam int  HANDSHAKE_LIMIT = 200;
  localparam int  REPORT_LIMIT = 20;
  localparam int  SWATH_LINES = 20;
  localparam int  LINE_BEATS = 128;
  // Difference latency of 16 lines and 12 cycles, then room for the patch records
  localparam int  DRAIN_CYCLES = 16 * LINE_BEATS + 1200;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic        pixel_valid = 1'b0;
  logic        pixel_sol = 1'b0;
  logic        pixel_sof = 1'b0;
  logic [31:0] test_data [2] = '{32'd0, 32'd0};
  logic [31:0] ref_data [2] = '{32'd0, 32'd0};

  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;

  wire         diff_valid;
  wire         diff_sol;
  wire         diff_sof;
  wire  [71:0] diff_data;
  wire         patch_valid;
  wire         patch_last;
  wire  [63:0] patch_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [19:0] scan_out;

  dpc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .px_test0_valid (pixel_valid),
    .px_test0_sol   (pixel_sol),
    .px_test0_sof   (pixel_sof),
    .px_test0_data  (test_data[0]),
    .px_test1_valid (pixel_valid),
    .px_test1_sol   (pixel_sol),
    .px_test1_sof   (pixel_sof),
    .px_test1_data  (test_data[1]),
    .px_ref0_valid  (pixel_valid),
    .px_ref0_sol    (pixel_sol),
    .px_ref0_sof    (pixel_sof),
    .px_ref0_data   (ref_data[0]),
    .px_ref1_valid  (pixel_valid),
    .px_ref1_sol    (pixel_sol),
    .px_ref1_sof    (pixel_sof),
    .px_ref1_data   (ref_data[1]),
    .diff_valid     (diff_valid),
    .diff_sol       (diff_sol),
    .diff_sof       (diff_sof),
    .diff_data      (diff_data),
    .patch_valid    (patch_valid),
    .patch_ready    (1'b1),
    .patch_last     (patch_last),
    .patch_data     (patch_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks, clk_cfg rising with every second clk_core edge in the same time step
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  // Control outputs, one bit each
  wire [33:0] control = {
    diff_valid, diff_sol, diff_sof, patch_valid, patch_last,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out
  };

  string plant = "";
  int    diff_beats = 0;
  int    patch_records = 0;
  bit    released = 1'b0;
  int    cycles = 0;
  int    unknown = 0;

  // Sampled at the falling clk_core edge, when both domains have settled
  always @(negedge clk_core) begin
    if (released) begin
      cycles++;
      if ($isunknown(control) || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("unknown at cycle %0d: control %b rvalid %b rdata %h", cycles, control, s_axi_rvalid, s_axi_rdata);
        end
      end
      if (diff_valid === 1'b1) diff_beats++;
      if (patch_valid === 1'b1 && patch_last === 1'b1) patch_records++;
    end
  end

  task automatic finish_run();
    $display("traffic diff beats %0d patch records %0d", diff_beats, patch_records);
    $display("four state end cycles %0d unknown %0d", cycles, unknown);
    $finish(0);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, bit show = 1'b1);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge clk_cfg);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      #1;
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four state: write to 0x%03h not accepted", address);
        finish_run();
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      cfg_cycles(1);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four state: no response to the write to 0x%03h", address);
        finish_run();
      end
    end
    if (show || s_axi_bresp !== 2'b00) begin
      $display("write 0x%03h data %h resp %b", address, data, s_axi_bresp);
    end
    cfg_cycles(1);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      @(posedge clk_cfg);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      #1;
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four state: read of 0x%03h not accepted", address);
        finish_run();
      end
    end
    while (s_axi_rvalid !== 1'b1) begin
      cfg_cycles(1);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four state: no response to the read of 0x%03h", address);
        finish_run();
      end
    end
    $display("read 0x%03h data %h resp %b", address, s_axi_rdata, s_axi_rresp);
    cfg_cycles(1);
    s_axi_rready = 1'b0;
  endtask

  // One swath of random pixels, lines back to back at the reset line period
  task automatic send_swath();
    @(posedge clk_core);
    #1;
    for (int line = 0; line < SWATH_LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        pixel_valid = 1'b1;
        pixel_sol = beat == 0;
        pixel_sof = beat == 0 && line == 0;
        test_data = '{$urandom, $urandom};
        ref_data = '{$urandom, $urandom};
        @(posedge clk_core);
        #1;
      end
    end
    pixel_valid = 1'b0;
    pixel_sol = 1'b0;
    pixel_sof = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));

    // Power-up state is unknown until the first reset
    repeat (BEFORE_RESET) @(posedge clk_core);

    // Both resets asserted and released between edges, with the clocks running.
    // The planted case never asserts them.
    #1;
    if (plant != "noreset") begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1'b1;

    // Idle, then a short register access
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (plant == "force") begin
      force dut.patch_last = 1'bx;
    end
    cfg_cycles(1);
    axi_read(12'h000);
    axi_write(12'h100, 32'h0000_005a);
    axi_read(12'h100);
    axi_write(12'h010, 32'h0000_1234);
    axi_read(12'h010);
    axi_read(12'h7fc);
    if (plant == "force") begin
      release dut.patch_last;
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // First swath from unwritten buffers at the extreme shift (x +511, y -512),
    // with every threshold at 192 so that some pixels detect
    axi_write(12'h00c, 32'h0200_01ff, 1'b0);
    for (int entry = 0; entry < 32; entry++) begin
      axi_write(12'h100 + 12'(4 * entry), 32'd192, 1'b0);
    end
    send_swath();
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    finish_run();
  end

endmodule
