// Patch stream receiver with programmable ready
`timescale 1ns / 1ps
module dpc_tb_patch_sink (
  input  logic        clk,
  input  logic        rst_core_n,
  input  longint      cycle,
  input  logic        patch_valid,
  input  logic        patch_last,
  input  logic [63:0] patch_data,
  output logic        patch_ready
);

  // 0 always ready, 1 never, 2 random at ready_percent, 3 long stretches high with short stalls,
  // 4 ready only in the cycle that edge pulse_at samples
  int ready_mode = 0;
  longint pulse_at = -1;
  int ready_percent = 50;
  int stretch = 0;

  longint beat_cycle [$];
  logic [63:0] beat_data [$];
  bit beat_last [$];
  longint beat_stalls [$];
  longint stalls = 0;
  longint last_activity = 0;

  bit waiting = 0;
  logic [64:0] held;
  int protocol_errors = 0;
  string first_error = "";

  function automatic void clear();
    beat_cycle.delete();
    beat_data.delete();
    beat_last.delete();
    beat_stalls.delete();
  endfunction

  initial patch_ready = 1'b1;

  always @(posedge clk) begin
    // valid must hold, with its beat, until taken; a core reset ends the record
    if (!rst_core_n)
      waiting = 0;
    if (waiting && (patch_valid !== 1'b1 || {patch_last, patch_data} !== held)) begin
      protocol_errors++;
      if (first_error == "")
        first_error = $sformatf("beat changed or withdrawn before ready at edge %0d", cycle);
    end
    waiting = 0;
    if (patch_valid === 1'b1) begin
      last_activity = cycle;
      if (patch_ready) begin
        beat_cycle.push_back(cycle);
        beat_data.push_back(patch_data);
        beat_last.push_back(patch_last);
        beat_stalls.push_back(stalls);
      end else begin
        waiting = 1;
        held = {patch_last, patch_data};
      end
    end else if (patch_valid !== 1'b0) begin
      protocol_errors++;
      if (first_error == "")
        first_error = $sformatf("patch_valid unknown at edge %0d", cycle);
    end
    if (!patch_ready)
      stalls++;

    case (ready_mode)
      0: patch_ready <= 1'b1;
      1: patch_ready <= 1'b0;
      2: patch_ready <= $urandom_range(0, 99) < ready_percent;
      4: patch_ready <= cycle + 1 == pulse_at;
      default: begin
        if (stretch == 0) begin
          patch_ready <= !patch_ready;
          stretch = patch_ready ? $urandom_range(1, 150) : $urandom_range(100, 600);
        end else
          stretch--;
      end
    endcase
  end

endmodule
