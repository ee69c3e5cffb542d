// Queue high-water mark, stated on nets of the base top's final netlist
module eco_high_water (
  input  logic [7:0] status_queued,
  input  logic       commit,
  input  logic       sel_status,
  input  logic       hold_write,
  input  logic       hold_strobe_2,
  input  logic       rst_n,
  input  logic [7:0] high_water,
  input  logic [7:0] rdata_in,
  output logic [7:0] high_water_next,
  output logic       high_water_enable,
  output logic [7:0] rdata_out
);

  logic       rise;
  logic [7:0] high_water_now;
  logic       clear;
  logic       read_status;

  assign rise = status_queued > high_water;
  assign high_water_now = rise ? status_queued : high_water;
  assign clear = commit & hold_write & sel_status & hold_strobe_2;
  assign read_status = commit & ~hold_write & sel_status;

  assign high_water_next = status_queued;
  assign high_water_enable = rise | clear | ~rst_n;
  assign rdata_out = rdata_in | (read_status ? high_water_now : 8'd0);

endmodule
