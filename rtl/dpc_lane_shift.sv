// Shift table of two entries by line parity and the shift load point
module dpc_lane_shift (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              shift_valid,
  input  logic [1:0]        shift_tag,
  input  logic [1:0]        shift_line,
  input  logic [9:0]        shift_x,
  input  logic [9:0]        shift_y,
  input  logic [9:0]        init_x,
  input  logic [9:0]        init_y,
  input  logic              load,
  input  logic              load_init,
  input  logic [1:0]        load_tag,
  input  logic [1:0]        load_line,
  output logic [9:0]        line_x,
  output logic [9:0]        line_y,
  output logic              evt_shift_late
);

  logic [1:0]       entry_valid;
  logic [1:0][1:0]  entry_tag;
  logic [1:0][1:0]  entry_line;
  logic [1:0][9:0]  entry_x;
  logic [1:0][9:0]  entry_y;

  logic load_index;
  logic load_match;

  assign load_index = load_line[0];
  assign load_match = entry_valid[load_index]
                      && entry_tag[load_index] == load_tag
                      && entry_line[load_index] == load_line;

  // Table entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tag <= '0;
      entry_line <= '0;
      entry_x <= '0;
      entry_y <= '0;
    end else begin
      // An entry is used once, so a shift four lines old can never match again
      if (load && !load_init) begin
        entry_valid[load_index] <= 1'b0;
      end
      if (shift_valid) begin
        entry_valid[shift_line[0]] <= 1'b1;
        entry_tag[shift_line[0]] <= shift_tag;
        entry_line[shift_line[0]] <= shift_line;
        entry_x[shift_line[0]] <= shift_x;
        entry_y[shift_line[0]] <= shift_y;
      end
    end
  end

  // Load point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_x <= '0;
      line_y <= '0;
      evt_shift_late <= 1'b0;
    end else begin
      evt_shift_late <= load && !load_init && !load_match;
      if (load && load_init) begin
        line_x <= init_x;
        line_y <= init_y;
      end else if (load && load_match) begin
        line_x <= entry_x[load_index];
        line_y <= entry_y[load_index];
      end
    end
  end

endmodule
