// Patch record output. The items of a record (the descriptor, then 64 staging reads) are
// planned one a cycle against five prefetch credits, which cover the loop from planning to the
// output register, so a started record leaves on consecutive cycles while patch_ready is high.
// Between two patch records the lanes keep the staging port for up to GAP_CYCLES cycles while
// any of them has a beat waiting.
module dpc_top_patch_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  input  logic [2:0]  desc_slot,
  output logic        desc_release,

  input  logic        lanes_waiting,
  output logic        claim,
  output logic        read_valid,
  output logic [8:0]  read_addr,
  input  logic [63:0] read_data,

  output logic        sent_valid,
  output logic [2:0]  sent_slot,
  output logic [2:0]  waiting_records,

  output logic        patch_valid,
  input  logic        patch_ready,
  output logic        patch_last,
  output logic [63:0] patch_data,

  output logic        evt_patch_record,
  output logic        evt_bare_record
);

  localparam logic [2:0] CREDITS = 3'd5;
  localparam logic [4:0] GAP_CYCLES = 5'd16;

  // Record state
  logic       record_active;
  logic [2:0] record_slot;
  logic [5:0] record_word;
  logic       desc_in_flight;
  logic [4:0] gap_count;
  logic [2:0] credits;
  logic       credit_free;
  logic       desc_ready;
  logic       start_patch;
  logic       start_bare;
  logic       read_last;
  logic       planned;
  logic       moved_out;

  assign credit_free = credits < CREDITS;
  assign desc_ready  = desc_valid && !desc_in_flight && !record_active;
  assign start_patch = desc_ready && desc_data[31] && credit_free
                    && (gap_count == GAP_CYCLES || !lanes_waiting);
  assign start_bare  = desc_ready && !desc_data[31] && credit_free;

  // Item planning
  // A lane granted now writes the port one cycle later than a read planned now, so claim
  // looks one cycle ahead. It uses this cycle's credit return, which comes from patch_ready.
  logic [2:0] credits_next;
  logic       record_next;

  assign read_valid   = record_active && credit_free;
  assign read_addr    = {record_slot, record_word};
  assign read_last    = read_valid && record_word == 6'd63;
  assign planned      = start_patch || start_bare || read_valid;
  assign credits_next = credits + 3'(planned) - 3'(moved_out);
  assign record_next  = start_patch || (record_active && !read_last);
  assign claim        = record_next && credits_next < CREDITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active  <= 1'b0;
      record_slot    <= 3'd0;
      record_word    <= 6'd0;
      desc_in_flight <= 1'b0;
      gap_count      <= GAP_CYCLES;
      sent_valid     <= 1'b0;
      sent_slot      <= 3'd0;
    end else begin
      if (start_patch) begin
        record_active <= 1'b1;
        record_slot   <= desc_slot;
        record_word   <= 6'd0;
      end else if (read_valid) begin
        record_word <= record_word + 6'd1;
        if (read_last) begin
          record_active <= 1'b0;
        end
      end

      if (start_patch || start_bare) begin
        desc_in_flight <= 1'b1;
      end else if (desc_release) begin
        desc_in_flight <= 1'b0;
      end

      if (read_last) begin
        gap_count <= 5'd0;
      end else if (!record_active && gap_count != GAP_CYCLES) begin
        gap_count <= gap_count + 5'd1;
      end

      sent_valid <= read_last;
      sent_slot  <= record_slot;
    end
  end

  // Item pipeline, matched to the staging read latency
  logic [2:0] item_valid;
  logic [2:0] item_desc;
  logic [2:0] item_last;
  logic [2:0] item_patch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 3'd0;
      item_desc  <= 3'd0;
      item_last  <= 3'd0;
      item_patch <= 3'd0;
    end else begin
      item_valid <= {item_valid[1:0], planned};
      item_desc  <= {item_desc[1:0], start_patch || start_bare};
      item_last  <= {item_last[1:0], start_bare || read_last};
      item_patch <= {item_patch[1:0], !start_bare};
    end
  end

  assign desc_release = item_valid[2] && item_desc[2];

  // Prefetch FIFO
  logic [63:0] fifo_data  [5];
  logic        fifo_last  [5];
  logic        fifo_patch [5];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [63:0] item_data;

  assign item_data = item_desc[2] ? desc_data : read_data;
  assign moved_out = fifo_count != 3'd0 && (!patch_valid || patch_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 5; e++) begin
        fifo_data[e]  <= 64'd0;
        fifo_last[e]  <= 1'b0;
        fifo_patch[e] <= 1'b0;
      end
      fifo_head  <= 3'd0;
      fifo_tail  <= 3'd0;
      fifo_count <= 3'd0;
      credits    <= 3'd0;
    end else begin
      if (item_valid[2]) begin
        fifo_data[fifo_tail]  <= item_data;
        fifo_last[fifo_tail]  <= item_last[2];
        fifo_patch[fifo_tail] <= item_patch[2];
        fifo_tail             <= fifo_tail == 3'd4 ? 3'd0 : fifo_tail + 3'd1;
      end
      if (moved_out) begin
        fifo_head <= fifo_head == 3'd4 ? 3'd0 : fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 3'(item_valid[2]) - 3'(moved_out);
      credits    <= credits_next;
    end
  end

  // Records not yet started
  // A descriptor that has reached the prefetch FIFO but not the output register still waits,
  // so it is counted in STATUS and against the queue capacity.
  logic head_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_desc       <= 1'b1;
      waiting_records <= 3'd0;
    end else begin
      if (moved_out) begin
        head_desc <= fifo_last[fifo_head];
      end
      waiting_records <= waiting_records + 3'(desc_release) - 3'(moved_out && head_desc);
    end
  end

  // Output register
  logic patch_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid      <= 1'b0;
      patch_last       <= 1'b0;
      patch_data       <= 64'd0;
      patch_kind       <= 1'b0;
      evt_patch_record <= 1'b0;
      evt_bare_record  <= 1'b0;
    end else begin
      if (moved_out) begin
        patch_valid <= 1'b1;
        patch_last  <= fifo_last[fifo_head];
        patch_data  <= fifo_data[fifo_head];
        patch_kind  <= fifo_patch[fifo_head];
      end else if (patch_ready) begin
        patch_valid <= 1'b0;
      end
      evt_patch_record <= patch_valid && patch_ready && patch_last && patch_kind;
      evt_bare_record  <= patch_valid && patch_ready && patch_last && !patch_kind;
    end
  end

endmodule
