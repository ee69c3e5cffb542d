// Pending-descriptor queue. Descriptors from the lanes wait in a two-entry push buffer and are
// written to the 256x32 SRAM as two words, in arrival order. The single port serves a whole
// push (two writes) or a whole pop (two reads) at a time, and a pop goes first when the output
// has no descriptor loaded. push_data carries the staging slot in word 1 bits 2:0, which the
// descriptor format leaves at zero, and they are cleared again on the way out.
module dpc_top_patch_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        inflight,
  output logic        space,
  output logic        room,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic [2:0]  desc_slot,
  input  logic        desc_release,
  input  logic [2:0]  waiting_records,

  output logic [7:0]  queued
);

  localparam logic [7:0] CAPACITY = 8'd128;

  // Push buffer
  logic [63:0] buffer_data [2];
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic        push_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        buffer_data[e] <= 64'd0;
      end
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (push_valid) begin
        buffer_data[buffer_tail] <= push_data;
        buffer_tail              <= ~buffer_tail;
      end
      if (push_done) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count + 2'(push_valid) - 2'(push_done);
    end
  end

  // Room for one more beat
  // A beat can still move in this cycle on a pd_ready given last cycle, so the checks keep a
  // place for it as well as for the beat that the next grant may bring. space is the queue's
  // capacity alone, room adds the push buffer, which empties within a few cycles. The capacity
  // counts the descriptor held for the output and those in the output's prefetch, so at most
  // 128 wait in all.
  logic [7:0] stored;
  logic       loading;
  logic [7:0] waiting;

  assign waiting = {6'd0, buffer_count} + stored + 8'(loading || desc_valid) + {5'd0, waiting_records};
  assign space = waiting + 8'(inflight) < CAPACITY;
  assign room  = space && buffer_count + 2'(inflight) <= 2'd1;

  // Port sequencing
  logic        second_word;
  logic        second_is_pop;
  logic        pop_start;
  logic        push_start;
  logic [6:0]  write_index;
  logic [6:0]  read_index;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic [63:0] head_data;

  assign head_data  = buffer_data[buffer_head];
  assign pop_start  = !second_word && !desc_valid && !loading && stored != 8'd0;
  assign push_start = !second_word && !pop_start && buffer_count != 2'd0;
  assign push_done  = second_word && !second_is_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word   <= 1'b0;
      second_is_pop <= 1'b0;
      write_index   <= 7'd0;
      read_index    <= 7'd0;
      stored        <= 8'd0;
      port_enable   <= 1'b0;
      port_write    <= 1'b0;
      port_addr     <= 8'd0;
      port_wdata    <= 32'd0;
    end else begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      if (second_word) begin
        second_word <= 1'b0;
        port_enable <= 1'b1;
        if (second_is_pop) begin
          port_addr  <= {read_index, 1'b1};
          read_index <= read_index + 7'd1;
        end else begin
          port_write  <= 1'b1;
          port_addr   <= {write_index, 1'b1};
          port_wdata  <= head_data[63:32];
          write_index <= write_index + 7'd1;
        end
      end else if (pop_start) begin
        second_word   <= 1'b1;
        second_is_pop <= 1'b1;
        port_enable   <= 1'b1;
        port_addr     <= {read_index, 1'b0};
      end else if (push_start) begin
        second_word   <= 1'b1;
        second_is_pop <= 1'b0;
        port_enable   <= 1'b1;
        port_write    <= 1'b1;
        port_addr     <= {write_index, 1'b0};
        port_wdata    <= head_data[31:0];
      end
      stored <= stored + 8'(push_done) - 8'(pop_start);
    end
  end

  logic [31:0] sram_rdata;

  dpc_sram_256x32 u_sram (
    .clk    (clk),
    .enable (port_enable),
    .write  (port_write),
    .addr   (port_addr),
    .wdata  (port_wdata),
    .rdata  (sram_rdata)
  );

  // Descriptor capture at the macro
  logic        read_pending;
  logic        read_word;
  logic [31:0] word0;
  logic [31:0] word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word    <= 1'b0;
      loading      <= 1'b0;
      desc_valid   <= 1'b0;
      word0        <= 32'd0;
      word1        <= 32'd0;
    end else begin
      read_pending <= port_enable && !port_write;
      read_word    <= port_addr[0];
      if (pop_start) begin
        loading <= 1'b1;
      end
      if (read_pending && !read_word) begin
        word0 <= sram_rdata;
      end
      if (read_pending && read_word) begin
        word1      <= sram_rdata;
        loading    <= 1'b0;
        desc_valid <= 1'b1;
      end
      if (desc_release) begin
        desc_valid <= 1'b0;
      end
    end
  end

  assign desc_data = {word1[31:3], 3'd0, word0};
  assign desc_slot = word1[2:0];

  // Status
  // A popped descriptor still counts as queued until its record starts on the port, so that
  // only the record being sent is left out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 8'd0;
    end else begin
      queued <= waiting;
    end
  end

endmodule
