// Patch arbiter. Lanes get staging slots, write their patch words into the staging SRAM and
// queue a descriptor when a window is done. The staging port belongs to the output while a
// started record has prefetch room, and to the lanes in every other cycle, one lane a cycle
// in round-robin order. The output sends records in descriptor order.
module dpc_top_patch_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       slot_req,
  output logic [3:0]       slot_gnt,
  output logic [3:0]       slot_nak,
  output logic [2:0]       slot_id,

  input  logic [3:0]       pd_valid,
  output logic [3:0]       pd_ready,
  input  logic [3:0]       pd_desc,
  input  logic [3:0]       pd_free,
  input  logic [3:0][2:0]  pd_slot,
  input  logic [3:0][5:0]  pd_addr,
  input  logic [3:0][63:0] pd_data,

  output logic             patch_valid,
  input  logic             patch_ready,
  output logic             patch_last,
  output logic [63:0]      patch_data,

  output logic             evt_patch_record,
  output logic             evt_bare_record,
  output logic [3:0]       status_busy_slots,
  output logic [7:0]       status_queued
);

  // Lane beat accepted this cycle
  logic        beat_valid;
  logic        beat_desc;
  logic        beat_free;
  logic [2:0]  beat_slot;
  logic [5:0]  beat_addr;
  logic [63:0] beat_data;

  always_comb begin
    beat_valid = 1'b0;
    beat_desc  = 1'b0;
    beat_free  = 1'b0;
    beat_slot  = 3'd0;
    beat_addr  = 6'd0;
    beat_data  = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (pd_ready[lane]) begin
        beat_valid = beat_valid | pd_valid[lane];
        beat_desc  = beat_desc | pd_desc[lane];
        beat_free  = beat_free | pd_free[lane];
        beat_slot  = beat_slot | pd_slot[lane];
        beat_addr  = beat_addr | pd_addr[lane];
        beat_data  = beat_data | pd_data[lane];
      end
    end
  end

  // Slot grants
  logic       sent_valid;
  logic [2:0] sent_slot;

  dpc_top_patch_slots u_slots (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_req   (slot_req),
    .slot_gnt   (slot_gnt),
    .slot_nak   (slot_nak),
    .slot_id    (slot_id),
    .free_valid (beat_valid && beat_desc && beat_free),
    .free_slot  (beat_slot),
    .sent_valid (sent_valid),
    .sent_slot  (sent_slot),
    .busy_count (status_busy_slots)
  );

  // Descriptor queue
  logic        queue_space;
  logic        queue_room;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic [2:0]  desc_slot;
  logic        desc_release;
  logic [2:0]  waiting_records;

  dpc_top_patch_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (beat_valid && beat_desc),
    .push_data       ({beat_data[63:36], 1'b0, beat_slot, beat_data[31:0]}),
    .inflight        (pd_ready != 4'd0),
    .space           (queue_space),
    .room            (queue_room),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_slot       (desc_slot),
    .desc_release    (desc_release),
    .waiting_records (waiting_records),
    .queued          (status_queued)
  );

  // Staging SRAM
  logic        read_valid;
  logic [8:0]  read_addr;
  logic [63:0] read_data;

  dpc_top_patch_staging u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (beat_valid && !beat_desc),
    .write_addr  ({beat_slot, beat_addr}),
    .write_data  (beat_data),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // Record output
  logic       lanes_waiting;
  logic       claim;

  dpc_top_patch_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_slot          (desc_slot),
    .desc_release       (desc_release),
    .lanes_waiting      (lanes_waiting),
    .claim              (claim),
    .read_valid         (read_valid),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .sent_valid         (sent_valid),
    .sent_slot          (sent_slot),
    .waiting_records    (waiting_records),
    .patch_valid        (patch_valid),
    .patch_ready        (patch_ready),
    .patch_last         (patch_last),
    .patch_data         (patch_data),
    .evt_patch_record   (evt_patch_record),
    .evt_bare_record    (evt_bare_record)
  );

  // Lane write grants
  // Every beat is granted as if it could be a descriptor, because the beat after a granted
  // one is not visible when the next grant is decided. Lanes held back by a full queue do not
  // hold off the next record, which is what frees the queue.
  logic [3:0] waiting;
  logic [1:0] last_lane;
  logic       pick_valid;
  logic [1:0] pick_lane;

  assign waiting       = pd_valid & {4{queue_room}};
  assign lanes_waiting = pd_valid != 4'd0 && queue_space;

  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = last_lane;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] lane;
      lane = last_lane + 2'(step);
      if (!pick_valid && waiting[lane]) begin
        pick_valid = 1'b1;
        pick_lane  = lane;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_ready  <= 4'd0;
      last_lane <= 2'd3;
    end else begin
      pd_ready <= 4'd0;
      if (pick_valid && !claim) begin
        pd_ready[pick_lane] <= 1'b1;
        last_lane           <= pick_lane;
      end
    end
  end

endmodule
