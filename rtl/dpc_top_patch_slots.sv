// Staging slot grants. One lane is answered per cycle, round-robin over the lanes that ask,
// with the lowest free slot or with slot_nak when all eight are busy. A slot stays busy until
// its record has been read out of the staging SRAM or the lane releases it with pd_free.
module dpc_top_patch_slots (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] slot_req,
  output logic [3:0] slot_gnt,
  output logic [3:0] slot_nak,
  output logic [2:0] slot_id,

  input  logic       free_valid,
  input  logic [2:0] free_slot,
  input  logic       sent_valid,
  input  logic [2:0] sent_slot,

  output logic [3:0] busy_count
);

  logic [7:0] busy;
  logic [1:0] last_lane;

  // Round-robin pick
  // A lane's request is ignored while its answer is on the port, because the lane drops
  // slot_req only on the edge that ends the answer cycle.
  logic [3:0] asking;
  logic       pick_valid;
  logic [1:0] pick_lane;

  assign asking = slot_req & ~(slot_gnt | slot_nak);

  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = last_lane;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] lane;
      lane = last_lane + 2'(step);
      if (!pick_valid && asking[lane]) begin
        pick_valid = 1'b1;
        pick_lane  = lane;
      end
    end
  end

  // Lowest free slot
  logic       slot_free;
  logic [2:0] slot_pick;

  always_comb begin
    slot_free = 1'b0;
    slot_pick = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!busy[s]) begin
        slot_free = 1'b1;
        slot_pick = 3'(s);
      end
    end
  end

  // Busy bits
  logic [7:0] busy_next;
  logic [3:0] count_next;

  always_comb begin
    busy_next = busy;
    if (pick_valid && slot_free) begin
      busy_next[slot_pick] = 1'b1;
    end
    if (free_valid) begin
      busy_next[free_slot] = 1'b0;
    end
    if (sent_valid) begin
      busy_next[sent_slot] = 1'b0;
    end
    count_next = 4'd0;
    for (int s = 0; s < 8; s++) begin
      count_next = count_next + 4'(busy_next[s]);
    end
  end

  // Answer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 8'd0;
      busy_count <= 4'd0;
      last_lane  <= 2'd3;
      slot_gnt   <= 4'd0;
      slot_nak   <= 4'd0;
      slot_id    <= 3'd0;
    end else begin
      busy       <= busy_next;
      busy_count <= count_next;
      slot_gnt   <= 4'd0;
      slot_nak   <= 4'd0;
      if (pick_valid) begin
        last_lane <= pick_lane;
        if (slot_free) begin
          slot_gnt[pick_lane] <= 1'b1;
          slot_id             <= slot_pick;
        end else begin
          slot_nak[pick_lane] <= 1'b1;
        end
      end
    end
  end

endmodule
