// Register block on clk_core. A request from the AXI front end is captured, held for two
// cycles while we watch for a clk_cfg reset that might have disturbed it, then committed in
// one cycle and answered through the response registers. Writes to the lane's own registers
// are broadcast to all four lanes on cfg_, and threshold reads come back from lane 0.
module dpc_top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_cfg_n,
  input  logic            cfg_released,
  input  logic            scan_en,

  input  logic            req_valid,
  input  logic            req_write,
  input  logic [9:0]      req_addr,
  input  logic [25:0]     req_wdata,
  input  logic [3:0]      req_strb,
  output logic            rsp_valid,
  output logic            rsp_error,
  output logic [31:0]     rsp_rdata,

  output logic            cfg_valid,
  output logic [5:0]      cfg_addr,
  output logic [19:0]     cfg_data,
  input  logic [7:0]      cfg_rdata,

  output logic [9:0]      init_x,
  output logic [9:0]      init_y,
  output logic [7:0]      gain_x,
  output logic [7:0]      gain_y,
  input  logic [9:0]      shift_x,
  input  logic [9:0]      shift_y,
  input  logic [3:0]      status_busy_slots,
  input  logic [7:0]      status_queued,
  input  logic [9:0][2:0] event_count
);

  localparam logic [31:0] ID_VALUE = 32'h4D445043;
  localparam logic [11:0] LINE_PERIOD_MIN = 12'd128;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_LINE_PERIOD = 10'h002;
  localparam logic [9:0] ADDR_INIT_SHIFT = 10'h003;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h004;
  localparam logic [9:0] ADDR_SHIFT = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h006;
  localparam logic [9:0] ADDR_COUNTER = 10'h008;
  localparam logic [4:0] ADDR_THRESHOLD = 5'b00010;

  localparam int COUNTERS = 10;

  // Request sequence
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] COMMIT = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  logic [1:0]  state;
  logic        lost;
  logic        hold_write;
  logic [25:0] hold_wdata;
  logic [3:0]  hold_strb;

  logic take;
  logic commit;
  logic answer_done;

  assign take = (state == IDLE) & req_valid & cfg_released;
  assign commit = (state == COMMIT) & cfg_released & ~lost;
  assign answer_done = (state == ANSWER) & (~req_valid | ~cfg_released);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lost  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          lost  <= ~cfg_released;
          state <= COMMIT;
        end
        COMMIT: begin
          state <= commit ? ANSWER : IDLE;
        end
        default: begin
          if (answer_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Captured request, decoded as it is taken, and the lane table index that cfg_rdata follows
  logic                sel_id;
  logic                sel_ctrl;
  logic                sel_line_period;
  logic                sel_init_shift;
  logic                sel_loop_gain;
  logic                sel_shift;
  logic                sel_status;
  logic                sel_threshold;
  logic [COUNTERS-1:0] sel_counter;
  logic                mapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write      <= 1'b0;
      hold_wdata      <= 26'd0;
      hold_strb       <= 4'd0;
      cfg_addr        <= 6'd0;
      sel_id          <= 1'b0;
      sel_ctrl        <= 1'b0;
      sel_line_period <= 1'b0;
      sel_init_shift  <= 1'b0;
      sel_loop_gain   <= 1'b0;
      sel_shift       <= 1'b0;
      sel_status      <= 1'b0;
      sel_threshold   <= 1'b0;
      sel_counter     <= '0;
    end else if (take) begin
      hold_write      <= req_write;
      hold_wdata      <= req_wdata;
      hold_strb       <= req_strb;
      cfg_addr        <= lane_index(req_addr);
      sel_id          <= req_addr == ADDR_ID;
      sel_ctrl        <= req_addr == ADDR_CTRL;
      sel_line_period <= req_addr == ADDR_LINE_PERIOD;
      sel_init_shift  <= req_addr == ADDR_INIT_SHIFT;
      sel_loop_gain   <= req_addr == ADDR_LOOP_GAIN;
      sel_shift       <= req_addr == ADDR_SHIFT;
      sel_status      <= req_addr == ADDR_STATUS;
      sel_threshold   <= req_addr[9:5] == ADDR_THRESHOLD;
      for (int i = 0; i < COUNTERS; i++) begin
        sel_counter[i] <= req_addr == ADDR_COUNTER + 10'(i);
      end
    end
  end

  // The lanes' table read-back, cfg_addr to cfg_rdata, is timed as a two-cycle path in
  // the lane. cfg_addr changes only on the edge that takes a request, and the read data is
  // captured at the commit, two edges later. This checks that cfg_addr did not change on
  // the edge before any commit. cfg_addr_seen serves this check alone and has no load, so
  // synthesis drops it.
  logic [5:0] cfg_addr_seen;

  always_ff @(posedge clk) begin
    if (rst_n && commit) begin
      assert (cfg_addr == cfg_addr_seen) else $error("cfg_addr changed on the edge before a commit");
    end
    cfg_addr_seen <= cfg_addr;
  end

  assign mapped = sel_id | sel_ctrl | sel_line_period | sel_init_shift | sel_loop_gain
                | sel_shift | sel_status | sel_threshold | (|sel_counter);

  function automatic logic [5:0] lane_index(input logic [9:0] addr);
    if (addr[9:5] == ADDR_THRESHOLD) begin
      lane_index = {1'b0, addr[4:0]};
    end else if (addr == ADDR_INIT_SHIFT) begin
      lane_index = 6'd33;
    end else begin
      lane_index = 6'd32;
    end
  endfunction

  // Byte-lane merge of a write into the current values
  logic        write_commit;
  logic [31:0] byte_mask;
  logic        count_enable;
  logic [11:0] line_period;
  logic [11:0] line_period_merged;
  logic [11:0] line_period_new;
  logic [9:0]  init_x_new;
  logic [9:0]  init_y_new;

  assign write_commit = commit & hold_write;
  assign byte_mask = {{8{hold_strb[3]}}, {8{hold_strb[2]}}, {8{hold_strb[1]}}, {8{hold_strb[0]}}};
  assign line_period_merged = (hold_wdata[11:0] & byte_mask[11:0]) | (line_period & ~byte_mask[11:0]);
  assign line_period_new = line_period_merged < LINE_PERIOD_MIN ? LINE_PERIOD_MIN : line_period_merged;
  assign init_x_new = (hold_wdata[9:0] & byte_mask[9:0]) | (init_x & ~byte_mask[9:0]);
  assign init_y_new = (hold_wdata[25:16] & byte_mask[25:16]) | (init_y & ~byte_mask[25:16]);

  // Configuration registers, clocked only when a write commits. Every gated bank also takes
  // clock edges while reset is asserted, because a simulation that starts with reset already
  // low sees no falling edge and loads the reset values only on a clock edge.
  logic clk_config;

  dpc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
      line_period  <= LINE_PERIOD_MIN;
      init_x       <= 10'd0;
      init_y       <= 10'd0;
      gain_x       <= 8'd0;
      gain_y       <= 8'd0;
      cfg_data     <= 20'd0;
    end else begin
      if (sel_ctrl && hold_strb[0]) begin
        count_enable <= hold_wdata[0];
      end
      if (sel_line_period) begin
        line_period <= line_period_new;
      end
      if (sel_init_shift) begin
        init_x <= init_x_new;
        init_y <= init_y_new;
      end
      if (sel_loop_gain && hold_strb[0]) begin
        gain_x <= hold_wdata[7:0];
      end
      if (sel_loop_gain && hold_strb[1]) begin
        gain_y <= hold_wdata[15:8];
      end

      if (sel_threshold) begin
        cfg_data <= {12'd0, hold_wdata[7:0]};
      end else if (sel_line_period) begin
        cfg_data <= {8'd0, line_period_new};
      end else begin
        cfg_data <= {init_y_new, init_x_new};
      end
    end
  end

  // Lane broadcast, only where a strobe touches the field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_commit & ((sel_threshold & hold_strb[0])
                                   | (sel_line_period & (|hold_strb[1:0]))
                                   | (sel_init_shift & (|hold_strb)));
    end
  end

  // Event counters. An event in the cycle of a clearing write is kept in the new count.
  logic [COUNTERS-1:0][31:0] counter;
  logic                      counter_write;
  logic                      clk_counter;

  assign counter_write = write_commit & (|sel_counter);

  dpc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_enable | counter_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_counter)
  );

  always_ff @(posedge clk_counter or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= (counter[i] & ~(write_commit && sel_counter[i] ? byte_mask : 32'd0))
                    + (count_enable ? {29'd0, event_count[i]} : 32'd0);
      end
    end
  end

  // Queue high-water mark
  // A clear loads the count of its commit cycle, so a rise in that cycle is kept,
  // and a read sees the larger of the mark and the count of its own cycle.
  logic [7:0] queue_high_water;
  logic [7:0] queue_high_water_now;
  logic       queue_rise;
  logic       high_water_clear;
  logic       clk_high_water;

  assign queue_rise = status_queued > queue_high_water;
  assign queue_high_water_now = queue_rise ? status_queued : queue_high_water;
  assign high_water_clear = write_commit & sel_status & hold_strb[2];

  dpc_clock_gate u_high_water_gate (
    .clk         (clk),
    .enable      (queue_rise | high_water_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_high_water)
  );

  always_ff @(posedge clk_high_water or negedge rst_n) begin
    if (!rst_n) begin
      queue_high_water <= 8'd0;
    end else begin
      queue_high_water <= status_queued;
    end
  end

  // Read data, one-hot selected
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    read_value |= sel_id ? ID_VALUE : 32'd0;
    read_value |= sel_ctrl ? {31'd0, count_enable} : 32'd0;
    read_value |= sel_line_period ? {20'd0, line_period} : 32'd0;
    read_value |= sel_init_shift ? {6'd0, init_y, 6'd0, init_x} : 32'd0;
    read_value |= sel_loop_gain ? {16'd0, gain_y, gain_x} : 32'd0;
    read_value |= sel_shift ? {6'd0, shift_y, 6'd0, shift_x} : 32'd0;
    read_value |= sel_status ? {8'd0, queue_high_water_now, status_queued, 4'd0, status_busy_slots} : 32'd0;
    read_value |= sel_threshold ? {24'd0, cfg_rdata} : 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value |= sel_counter[i] ? counter[i] : 32'd0;
    end
  end

  // Response registers. They are read by clk_cfg, so only the clk_cfg reset clears them at
  // once. The core reset clears rsp_valid at the next clk_core edge instead.
  always_ff @(posedge clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      rsp_valid <= 1'b0;
    end else if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (commit) begin
      rsp_valid <= 1'b1;
    end else if (answer_done) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      rsp_error <= 1'b0;
      rsp_rdata <= 32'd0;
    end else if (commit) begin
      rsp_error <= ~mapped;
      rsp_rdata <= hold_write ? 32'd0 : read_value;
    end
  end

endmodule
