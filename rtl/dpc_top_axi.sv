// AXI4-Lite target on clk_cfg. Write address, write data and read address are each held in
// their own register, and one transfer at a time is passed to clk_core through the request
// registers with a four-phase valid handshake. A response is returned three cycles after it
// is taken, so that a core reset that might have disturbed it is seen first and turns it
// into SLVERR. A core reset reaches the core on the clk_cfg edge at which core_released
// falls, so the readies, the take enables and the holding registers change only at clk_cfg
// edges, and whatever was taken up to that edge is answered with SLVERR.
module dpc_top_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        core_released,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [25:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Channel holding registers
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  aw_addr;
  logic [9:0]  ar_addr;
  logic [25:0] w_data;
  logic [3:0]  w_strb;

  // Set on a full register while core_released is low
  logic write_marked;
  logic read_marked;

  // Readies
  assign s_axi_awready = ~aw_full & core_released;
  assign s_axi_wready = ~w_full & core_released;
  assign s_axi_arready = ~ar_full & core_released;

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // Transfer selection, writes first
  logic busy;
  logic serve_write;
  logic answered;
  logic lost;
  logic rsp_error_q;
  logic [1:0] hold_count;

  logic write_go;
  logic read_go;
  logic start;
  logic start_write;
  logic launch;
  logic refuse;

  assign write_go = aw_full & w_full & ~s_axi_bvalid;
  assign read_go = ar_full & ~s_axi_rvalid;
  assign start = ~busy & ~rsp_valid & (write_go | read_go);
  assign start_write = write_go;
  assign refuse = start & (~core_released | (start_write ? write_marked : read_marked));
  assign launch = start & ~refuse;

  // Response from clk_core
  logic capture;
  logic abort;
  logic decide;
  logic finish;
  logic finish_write;
  logic okay;

  assign capture = busy & ~answered & rsp_valid & core_released;
  assign abort = busy & ~answered & ~core_released;
  assign decide = busy & answered & (hold_count == 2'd0);
  assign finish = refuse | abort | decide;
  assign finish_write = busy ? serve_write : start_write;
  assign okay = decide & ~lost & core_released & ~rsp_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      aw_addr <= 10'd0;
    end else if (aw_take) begin
      aw_full <= 1'b1;
      aw_addr <= s_axi_awaddr[11:2];
    end else if (start & start_write) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_full <= 1'b0;
      w_data <= 26'd0;
      w_strb <= 4'd0;
    end else if (w_take) begin
      w_full <= 1'b1;
      w_data <= s_axi_wdata[25:0];
      w_strb <= s_axi_wstrb;
    end else if (start & start_write) begin
      w_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      ar_addr <= 10'd0;
    end else if (ar_take) begin
      ar_full <= 1'b1;
      ar_addr <= s_axi_araddr[11:2];
    end else if (start & ~start_write) begin
      ar_full <= 1'b0;
    end
  end

  // Reset marks. A held transfer can start only after the previous response, when
  // core_released may be high again, so the mark keeps it from reaching the fresh core.
  // A write counts as taken only with both AW and W held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_marked <= 1'b0;
      read_marked  <= 1'b0;
    end else begin
      if (start & start_write) begin
        write_marked <= 1'b0;
      end else if (aw_full & w_full & ~core_released) begin
        write_marked <= 1'b1;
      end

      if (start & ~start_write) begin
        read_marked <= 1'b0;
      end else if (ar_full & ~core_released) begin
        read_marked <= 1'b1;
      end
    end
  end

  // Service state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      serve_write <= 1'b0;
      answered    <= 1'b0;
      lost        <= 1'b0;
      rsp_error_q <= 1'b0;
      hold_count  <= 2'd0;
    end else begin
      if (launch) begin
        busy        <= 1'b1;
        serve_write <= start_write;
        answered    <= 1'b0;
        lost        <= 1'b0;
      end else begin
        if (abort | decide) begin
          busy <= 1'b0;
        end
        if (busy & ~core_released) begin
          lost <= 1'b1;
        end
      end

      if (capture) begin
        answered    <= 1'b1;
        rsp_error_q <= rsp_error;
        hold_count  <= 2'd2;
      end else if (answered && hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // Write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (finish & finish_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= okay ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Read response, data parked in rdata while rvalid is still low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= 32'd0;
    end else begin
      if (capture & ~serve_write) begin
        s_axi_rdata <= rsp_rdata;
      end else if (finish & ~finish_write & ~okay) begin
        s_axi_rdata <= 32'd0;
      end

      if (finish & ~finish_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= okay ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Request registers. They are read by clk_core, so only the core reset clears them at once,
  // and that reset falls at a clk_cfg edge, together with the core's. The front end's own
  // reset clears req_valid at the next clk_cfg edge instead.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_valid <= 1'b0;
    end else if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (launch) begin
      req_valid <= 1'b1;
    end else if (capture | abort) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_write <= 1'b0;
      req_addr  <= 10'd0;
      req_wdata <= 26'd0;
      req_strb  <= 4'd0;
    end else if (launch) begin
      req_write <= start_write;
      req_addr  <= start_write ? aw_addr : ar_addr;
      req_wdata <= w_data;
      req_strb  <= w_strb;
    end
  end

endmodule
