// AXI4-Lite master on clk_cfg, with the handshake rules around resets
`timescale 1ns / 1ps
module dpc_tb_axi_master (
  input  logic        clk,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 4000;

  bit write_open = 0;
  bit read_open = 0;
  longint edges = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint b_edge = -1;
  longint ar_edge = -1;
  longint r_edge = -1;
  int rule_errors = 0;
  string first_error = "";

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 1;
    rready = 1;
    awaddr = 0;
    araddr = 0;
    wdata = 0;
    wstrb = 0;
  end

  function automatic void rule(string text);
    rule_errors++;
    if (first_error == "")
      first_error = $sformatf("%s at clk_cfg edge %0d", text, edges);
  endfunction

  // Port rules, sampled at every clk_cfg edge
  always @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_cfg_n) begin
      if (awready || wready || arready)
        rule("ready high during the cfg reset");
      if (bvalid || rvalid)
        rule("response valid during the cfg reset");
    end
    if (!rst_core_n && (awready || wready || arready))
      rule("ready high while the core reset is asserted");
    if (rst_cfg_n && bvalid && !write_open && b_edge != edges)
      rule("write response with no write open");
    if (rst_cfg_n && rvalid && !read_open && r_edge != edges)
      rule("read response with no read open");
  end

  // Requests for the two channel processes below, one open on each
  bit write_pending = 0;
  int w_delay = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [1:0] write_resp;
  bit write_done;
  bit read_pending = 0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_done;

  // One write; done is 0 when a cfg reset ended it
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_pending = 1;
    wait (!write_pending);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    read_addr = addr;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  // Drive 1 ns after the clk_cfg edge, away from both clocks' edges
  localparam time DRIVE = 1ns;

  // Write channel: AW and W together, then B
  initial forever begin
    bit aw_taken;
    bit w_taken;
    bit aw_now;
    bit w_now;
    int waited;
    int w_wait;
    wait (write_pending);
    w_wait = w_delay;
    aw_taken = 0;
    w_taken = 0;
    waited = 0;
    write_resp = 2'bxx;
    write_done = 0;
    write_open = 1;
    #DRIVE;
    awaddr = write_addr;
    wdata = write_data;
    wstrb = write_strb;
    awvalid = 1;
    wvalid = w_wait == 0;
    forever begin
      @(posedge clk);
      aw_now = 0;
      w_now = 0;
      if (!rst_cfg_n)
        break;
      if (!aw_taken && awvalid && awready) begin
        aw_taken = 1;
        aw_now = 1;
        aw_edge = edges;
      end
      if (!w_taken && wvalid && wready) begin
        w_taken = 1;
        w_now = 1;
        w_edge = edges;
      end
      if (aw_taken && w_taken && bvalid && bready) begin
        write_resp = bresp;
        b_edge = edges;
        write_done = 1;
        break;
      end
      if (++waited > TIMEOUT) begin
        dpc_tb_pkg::fail("axi", $sformatf("write to 0x%03h got no response", write_addr));
        $finish;
      end
      #DRIVE;
      if (aw_now)
        awvalid = 0;
      if (w_now)
        wvalid = 0;
      if (w_wait > 0) begin
        w_wait--;
        if (w_wait == 0)
          wvalid = 1;
      end
    end
    if (!rst_cfg_n) begin
      #DRIVE;
      awvalid = 0;
      wvalid = 0;
    end
    write_open = 0;
    write_pending = 0;
  end

  // Read channel: AR, then R
  initial forever begin
    bit ar_taken;
    bit ar_now;
    int waited;
    wait (read_pending);
    ar_taken = 0;
    waited = 0;
    read_data = 'x;
    read_resp = 2'bxx;
    read_done = 0;
    read_open = 1;
    #DRIVE;
    araddr = read_addr;
    arvalid = 1;
    forever begin
      @(posedge clk);
      ar_now = 0;
      if (!rst_cfg_n)
        break;
      if (!ar_taken && arvalid && arready) begin
        ar_taken = 1;
        ar_now = 1;
        ar_edge = edges;
      end
      if (ar_taken && rvalid && rready) begin
        read_data = rdata;
        read_resp = rresp;
        r_edge = edges;
        read_done = 1;
        break;
      end
      if (++waited > TIMEOUT) begin
        dpc_tb_pkg::fail("axi", $sformatf("read of 0x%03h got no response", read_addr));
        $finish;
      end
      #DRIVE;
      if (ar_now)
        arvalid = 0;
    end
    if (!rst_cfg_n) begin
      #DRIVE;
      arvalid = 0;
    end
    read_open = 0;
    read_pending = 0;
  end

endmodule
