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

  // Transfers in flight at once, on each channel
  localparam int TICKETS = 16;

  longint edges = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint b_edge = -1;
  longint ar_edge = -1;
  longint r_edge = -1;
  int rule_errors = 0;
  string first_error = "";

  // The master samples the three readies ready_delay after the port, as a master behind
  // wire delay would. At 0 it samples the port itself.
  realtime ready_delay = 0;
  realtime ready_time [$];
  logic [2:0] ready_value [$];
  realtime cfg_edge_time = -1;

  // Clk_cfg edges from the core reset pin's last fall, and how many edges after it the
  // readies may still be high
  longint core_reset_edges = 0;
  int ready_drop_edges = 0;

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

  // Readies {arready, wready, awready} as the master sees them at this moment
  function automatic logic [2:0] readies_seen();
    logic [2:0] value = {arready, wready, awready};
    realtime at = $realtime - ready_delay;
    if (ready_delay == 0)
      return value;
    for (int k = ready_time.size() - 1; k >= 0; k--)
      if (ready_time[k] <= at)
        return ready_value[k];
    return value;
  endfunction

  // Readies change only at clk_cfg edges, or with the cfg reset asserted
  always @(awready or wready or arready) begin
    ready_time.push_back($realtime);
    ready_value.push_back({arready, wready, awready});
    if (ready_time.size() > 8) begin
      void'(ready_time.pop_front());
      void'(ready_value.pop_front());
    end
    if (rst_cfg_n && cfg_edge_time >= 0 && $realtime != cfg_edge_time)
      rule($sformatf("AWREADY, WREADY or ARREADY changed %0.3f ns after the clk_cfg edge", $realtime - cfg_edge_time));
  end

  always @(negedge rst_core_n)
    core_reset_edges = 0;

  // Port rules, sampled at every clk_cfg edge
  always @(posedge clk) begin
    cfg_edge_time = $realtime;
    edges <= edges + 1;
    if (!rst_cfg_n) begin
      if (awready || wready || arready)
        rule("ready high during the cfg reset");
      if (bvalid || rvalid)
        rule("response valid during the cfg reset");
    end
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges > ready_drop_edges && (awready || wready || arready))
        rule($sformatf("ready high at clk_cfg edge %0d of the core reset", core_reset_edges));
    end
  end

  // Requests waiting for their handshakes, oldest first
  int w_delay = 0;
  int aw_delay = 0;
  int write_tickets = 0;
  int write_queue [$];
  int write_taken [$];
  logic [11:0] write_addr [TICKETS];
  logic [31:0] write_data [TICKETS];
  logic [3:0] write_strb [TICKETS];
  logic [1:0] write_resp [TICKETS];
  bit write_done [TICKETS];
  bit write_over [TICKETS];
  longint write_edge [TICKETS];
  longint write_answer [TICKETS];
  int write_ends = 0;
  int write_posts = 0;
  int write_starts = 0;

  int read_tickets = 0;
  int read_queue [$];
  int read_taken [$];
  logic [11:0] read_addr [TICKETS];
  logic [31:0] read_data [TICKETS];
  logic [1:0] read_resp [TICKETS];
  bit read_done [TICKETS];
  bit read_over [TICKETS];
  longint read_edge [TICKETS];
  longint read_answer [TICKETS];
  int read_ends = 0;
  int read_posts = 0;
  int read_starts = 0;

  // A write presented behind others; its AW and W follow the handshakes of the one before
  task automatic post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output int ticket);
    ticket = write_tickets % TICKETS;
    write_tickets++;
    write_addr[ticket] = addr;
    write_data[ticket] = data;
    write_strb[ticket] = strb;
    write_resp[ticket] = 2'bxx;
    write_done[ticket] = 0;
    write_over[ticket] = 0;
    write_edge[ticket] = -1;
    write_answer[ticket] = -1;
    write_queue.push_back(ticket);
    write_posts++;
  endtask

  // Done is 0 when a cfg reset ended the write. A limit in clk_cfg edges returns with done 0
  // and no verdict, where the caller judges a missing response itself.
  task automatic wait_write(input int ticket, output logic [1:0] resp, output bit done, input int limit = 0);
    longint start = edges;
    longint last = start + (limit > 0 ? limit : TIMEOUT);
    while (!write_over[ticket]) begin
      int ends = write_ends;
      wait (write_ends != ends || edges > last);
      if (!write_over[ticket] && edges > last) begin
        resp = 2'bxx;
        done = 0;
        if (limit > 0)
          return;
        dpc_tb_pkg::fail("axi", $sformatf("write to 0x%03h got no response", write_addr[ticket]));
        $finish;
      end
    end
    resp = write_resp[ticket];
    done = write_done[ticket];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    int ticket;
    post_write(addr, data, strb, ticket);
    wait_write(ticket, resp, done);
  endtask

  task automatic post_read(input logic [11:0] addr, output int ticket);
    ticket = read_tickets % TICKETS;
    read_tickets++;
    read_addr[ticket] = addr;
    read_data[ticket] = 'x;
    read_resp[ticket] = 2'bxx;
    read_done[ticket] = 0;
    read_over[ticket] = 0;
    read_edge[ticket] = -1;
    read_answer[ticket] = -1;
    read_queue.push_back(ticket);
    read_posts++;
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data, output logic [1:0] resp, output bit done,
                           input int limit = 0);
    longint start = edges;
    longint last = start + (limit > 0 ? limit : TIMEOUT);
    while (!read_over[ticket]) begin
      int ends = read_ends;
      wait (read_ends != ends || edges > last);
      if (!read_over[ticket] && edges > last) begin
        data = 'x;
        resp = 2'bxx;
        done = 0;
        if (limit > 0)
          return;
        dpc_tb_pkg::fail("axi", $sformatf("read of 0x%03h got no response", read_addr[ticket]));
        $finish;
      end
    end
    data = read_data[ticket];
    resp = read_resp[ticket];
    done = read_done[ticket];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    int ticket;
    post_read(addr, ticket);
    wait_read(ticket, data, resp, done);
  endtask

  function automatic void end_write(int ticket, bit done);
    write_done[ticket] = done;
    write_over[ticket] = 1;
    write_ends++;
  endfunction

  function automatic void end_read(int ticket, bit done);
    read_done[ticket] = done;
    read_over[ticket] = 1;
    read_ends++;
  endfunction

  // Drive 1 ns after the clk_cfg edge, away from both clocks' edges
  localparam time DRIVE = 1ns;

  // Write address and data, AW and W together unless w_delay holds W back
  initial forever begin
    int ticket;
    bit aw_taken;
    bit w_taken;
    bit aw_now;
    bit w_now;
    int waited;
    int w_wait;
    int aw_wait;
    logic [2:0] seen;
    wait (write_posts != write_starts);
    write_starts++;
    ticket = write_queue[0];
    w_wait = w_delay;
    aw_wait = aw_delay;
    aw_taken = 0;
    w_taken = 0;
    waited = 0;
    #DRIVE;
    awaddr = write_addr[ticket];
    wdata = write_data[ticket];
    wstrb = write_strb[ticket];
    awvalid = aw_wait == 0;
    wvalid = w_wait == 0;
    forever begin
      @(posedge clk);
      aw_now = 0;
      w_now = 0;
      if (!rst_cfg_n)
        break;
      seen = readies_seen();
      if (!aw_taken && awvalid && seen[0]) begin
        aw_taken = 1;
        aw_now = 1;
        aw_edge = edges;
      end
      if (!w_taken && wvalid && seen[1]) begin
        w_taken = 1;
        w_now = 1;
        w_edge = edges;
      end
      if (aw_taken && w_taken) begin
        write_edge[ticket] = edges;
        write_taken.push_back(ticket);
        break;
      end
      if (++waited > TIMEOUT) begin
        dpc_tb_pkg::fail("axi", $sformatf("write to 0x%03h was never taken", write_addr[ticket]));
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
      if (aw_wait > 0) begin
        aw_wait--;
        if (aw_wait == 0)
          awvalid = 1;
      end
    end
    void'(write_queue.pop_front());
    if (!rst_cfg_n)
      end_write(ticket, 0);
    #DRIVE;
    awvalid = 0;
    wvalid = 0;
  end

  // Write responses, in order, for writes whose AW and W the master saw taken
  always @(posedge clk) begin
    if (!rst_cfg_n) begin
      foreach (write_taken[k])
        end_write(write_taken[k], 0);
      write_taken.delete();
    end else if (bvalid && bready) begin
      if (write_taken.size() == 0)
        rule("write response with no write taken");
      else begin
        int ticket;
        ticket = write_taken.pop_front();
        write_resp[ticket] = bresp;
        b_edge = edges;
        write_answer[ticket] = edges;
        end_write(ticket, 1);
      end
    end
  end

  // Read address
  initial forever begin
    int ticket;
    bit ar_taken;
    int waited;
    logic [2:0] seen;
    wait (read_posts != read_starts);
    read_starts++;
    ticket = read_queue[0];
    ar_taken = 0;
    waited = 0;
    #DRIVE;
    araddr = read_addr[ticket];
    arvalid = 1;
    forever begin
      @(posedge clk);
      if (!rst_cfg_n)
        break;
      seen = readies_seen();
      if (arvalid && seen[2]) begin
        ar_edge = edges;
        read_edge[ticket] = edges;
        read_taken.push_back(ticket);
        break;
      end
      if (++waited > TIMEOUT) begin
        dpc_tb_pkg::fail("axi", $sformatf("read of 0x%03h was never taken", read_addr[ticket]));
        $finish;
      end
    end
    void'(read_queue.pop_front());
    if (!rst_cfg_n)
      end_read(ticket, 0);
    #DRIVE;
    arvalid = 0;
  end

  // Read responses, in order
  always @(posedge clk) begin
    if (!rst_cfg_n) begin
      foreach (read_taken[k])
        end_read(read_taken[k], 0);
      read_taken.delete();
    end else if (rvalid && rready) begin
      if (read_taken.size() == 0)
        rule("read response with no read taken");
      else begin
        int ticket;
        ticket = read_taken.pop_front();
        read_data[ticket] = rdata;
        read_resp[ticket] = rresp;
        r_edge = edges;
        read_answer[ticket] = edges;
        end_read(ticket, 1);
      end
    end
  end

endmodule
