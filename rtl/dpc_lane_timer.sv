// Line timer, swath bookkeeping and the 4-phase bank schedule.
// The timer starts on a sof while idle and then opens a line slot every L cycles. A line is
// accepted only in the first cycle of a slot, and 16 empty slots after a swath's last line
// drain the pipeline before the timer stops. The bank phase restarts 6 cycles before every
// slot so that the reads for the slot's output line sit on a fixed grid for any L.
module dpc_lane_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_valid,
  input  logic        test_sol,
  input  logic        test_sof,
  input  logic [11:0] line_period,
  output logic        line_accept,
  output logic [4:0]  accept_line,
  output logic [4:0]  slot_line,
  output logic        evt_timing,
  output logic [1:0]  phase,
  output logic [1:0]  next_phase,
  output logic        context_event,
  output logic        due_wrote,
  output logic        due_first,
  output logic [16:1] history_cont
);

  logic        running;
  logic [11:0] period;
  logic [11:0] count;
  logic [4:0]  idle_slots;
  logic        swath_open;
  logic        line_first;
  logic [15:0] history_wrote;
  logic [15:0] history_first;

  logic line_request;
  logic slot_boundary;
  logic start;
  logic stop;
  logic slot_start;

  assign line_request = test_valid && (test_sol || test_sof);
  assign slot_boundary = running && count == '0;
  assign start = !running && test_valid && test_sof;

  assign line_accept = start || (slot_boundary && test_valid && (test_sof || (test_sol && swath_open)));
  assign line_first = line_accept && test_sof;
  assign stop = slot_boundary && !line_accept && idle_slots == 5'd16;
  assign slot_start = start || (slot_boundary && !stop);
  assign accept_line = slot_line + 5'd1;

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period <= 12'd128;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      period <= line_period;
      count <= 12'd1;
    end else if (stop) begin
      running <= 1'b0;
    end else if (running) begin
      count <= (count == period - 12'd1) ? '0 : count + 12'd1;
    end
  end

  // Swath state and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_slots <= '0;
      swath_open <= 1'b0;
      slot_line <= '0;
      history_wrote <= '0;
      history_first <= '0;
      history_cont <= '0;
    end else if (slot_start) begin
      idle_slots <= line_accept ? '0 : idle_slots + 5'd1;
      swath_open <= line_accept;
      slot_line <= slot_line + 5'd1;
      history_wrote <= {history_wrote[14:0], line_accept};
      history_first <= {history_first[14:0], line_first};
      history_cont <= {history_cont[15:1], line_accept && !line_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_timing <= 1'b0;
    end else begin
      evt_timing <= line_request && !line_accept;
    end
  end

  // Bank phase
  assign next_phase = (running && count == period - 12'd7) ? 2'd0 : phase + 2'd1;
  assign context_event = running && count == period - 12'd23;
  assign due_wrote = history_wrote[15];
  assign due_first = history_first[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

endmodule
