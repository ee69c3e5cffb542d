// Pixel port registers, 8-pixel word assembly and the buffer write stream
module dpc_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_test_valid,
  input  logic        px_test_sol,
  input  logic        px_test_sof,
  input  logic [15:0] px_test_data,
  input  logic        px_ref_valid,
  input  logic        px_ref_sol,
  input  logic        px_ref_sof,
  input  logic [15:0] px_ref_data,
  output logic        test_valid,
  output logic        test_sol,
  output logic        test_sof,
  input  logic        line_accept,
  input  logic [4:0]  accept_line,
  input  logic [1:0]  next_phase,
  output logic        write_now,
  output logic [4:0]  write_line,
  output logic [4:0]  write_word,
  output logic [63:0] test_word,
  output logic [63:0] ref_word,
  output logic        evt_stream
);

  logic        ref_valid;
  logic        ref_sol;
  logic        ref_sof;
  logic [15:0] test_data;
  logic [15:0] ref_data;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_sol <= 1'b0;
      test_sof <= 1'b0;
      test_data <= '0;
      ref_valid <= 1'b0;
      ref_sol <= 1'b0;
      ref_sof <= 1'b0;
      ref_data <= '0;
    end else begin
      test_valid <= px_test_valid;
      test_sol <= px_test_sol;
      test_sof <= px_test_sof;
      test_data <= px_test_data;
      ref_valid <= px_ref_valid;
      ref_sol <= px_ref_sol;
      ref_sof <= px_ref_sof;
      ref_data <= px_ref_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_stream <= 1'b0;
    end else begin
      evt_stream <= {test_valid, test_sol, test_sof} != {ref_valid, ref_sol, ref_sof};
    end
  end

  // Word assembly
  logic        line_busy;
  logic [6:0]  beat_count;
  logic [4:0]  assembly_line;
  logic [47:0] test_stage;
  logic [47:0] ref_stage;
  logic        word_pending;
  logic [4:0]  word_line;
  logic [4:0]  word_index;

  logic       take;
  logic [6:0] beat;
  logic       completing;
  logic [4:0] beat_line;

  assign take = line_accept || line_busy;
  assign beat = line_accept ? 7'd0 : beat_count;
  assign beat_line = line_accept ? accept_line : assembly_line;
  assign completing = take && beat[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      beat_count <= '0;
      assembly_line <= '0;
      test_stage <= '0;
      ref_stage <= '0;
    end else if (take) begin
      line_busy <= beat != 7'd127;
      beat_count <= beat + 7'd1;
      assembly_line <= beat_line;
      test_stage <= {test_data, test_stage[47:16]};
      ref_stage <= {ref_data, ref_stage[47:16]};
    end
  end

  // Write stream
  // A completed word is written at the next phase 0, which can be the cycle it completes in
  // when the phase grid has just restarted.
  assign write_now = next_phase == 2'd0 && (word_pending || completing);
  assign write_line = completing ? beat_line : word_line;
  assign write_word = completing ? beat[6:2] : word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_line <= '0;
      word_index <= '0;
      test_word <= '0;
      ref_word <= '0;
    end else if (completing) begin
      word_pending <= !write_now;
      word_line <= beat_line;
      word_index <= beat[6:2];
      test_word <= {test_data, test_stage};
      ref_word <= {ref_data, ref_stage};
    end else if (write_now) begin
      word_pending <= 1'b0;
    end
  end

endmodule
