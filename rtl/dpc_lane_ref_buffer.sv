// Reference line buffer: 32 lines in two 512x64 banks (even and odd lines).
// Phase 0 writes the new word, phase 1 reads interpolation rows i-1 and i and phase 2 rows
// i+1 and i+2, one row in each bank. Phase 3 carries the seam pre-read of words 31 and 30 in
// the four slots before a line, and the patch cutter's reads otherwise. Two consecutive rows
// always sit in different banks, and a clamped pair is one row read once.
module dpc_lane_ref_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic [1:0]  next_phase,
  input  logic        write_now,
  input  logic [4:0]  write_line,
  input  logic [4:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        read_active,
  input  logic [4:0]  read_word,
  input  logic [3:0][4:0] read_lines,
  input  logic        seam_active,
  input  logic [1:0]  seam_slot,
  input  logic [3:0][4:0] seam_lines,
  input  logic        pr_even_en,
  input  logic [4:0]  pr_even_line,
  input  logic [4:0]  pr_even_word,
  input  logic        pr_odd_en,
  input  logic [4:0]  pr_odd_line,
  input  logic [4:0]  pr_odd_word,
  output logic [63:0] pr_even_data,
  output logic [63:0] pr_odd_data,
  output logic        pr_data_valid,
  output logic        ref_p3_free,
  output logic [63:0] row_first,
  output logic [63:0] row_second,
  output logic        interp_lower,
  output logic        interp_upper,
  output logic        interp_start,
  output logic        seam_data,
  output logic [1:0]  seam_data_slot
);

  // Request of this cycle for the next pin cycle
  logic       read_lower;
  logic       read_upper;
  logic       seam_take;
  logic       request;
  logic [4:0] first_line;
  logic [4:0] second_line;
  logic [4:0] request_word;

  assign read_lower = read_active && next_phase == 2'd1;
  assign read_upper = read_active && next_phase == 2'd2;
  assign seam_take = seam_active && next_phase == 2'd3;
  assign request = read_lower || read_upper || seam_take;

  always_comb begin
    if (seam_take) begin
      first_line = seam_slot[1] ? seam_lines[2] : seam_lines[0];
      second_line = seam_slot[1] ? seam_lines[3] : seam_lines[1];
      request_word = seam_slot[0] ? 5'd30 : 5'd31;
    end else begin
      first_line = read_upper ? read_lines[2] : read_lines[0];
      second_line = read_upper ? read_lines[3] : read_lines[1];
      request_word = read_word;
    end
  end

  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][8:0] bank_addr;
  logic [1:0]      pin_enable;
  logic [1:0][8:0] pin_addr;
  logic [1:0][63:0] bank_dout;
  logic [1:0][63:0] capture;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= '0;
      end else if (write_now && write_line[0] == b[0]) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b1;
        bank_addr[b] <= {write_line[4:1], write_word};
      end else if (request && first_line[0] == b[0]) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= {first_line[4:1], request_word};
      end else if (request && second_line[0] == b[0]) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= {second_line[4:1], request_word};
      end else begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_p3_free <= 1'b0;
    end else begin
      ref_p3_free <= next_phase == 2'd3 && !seam_take;
    end
  end

  // The cutter drives a free phase-3 slot straight to the pins through this 2:1 mux
  logic patch_pins;
  assign patch_pins = phase == 2'd3 && ref_p3_free;

  assign pin_enable[0] = patch_pins ? pr_even_en : bank_enable[0];
  assign pin_enable[1] = patch_pins ? pr_odd_en : bank_enable[1];
  assign pin_addr[0] = patch_pins ? {pr_even_line[4:1], pr_even_word} : bank_addr[0];
  assign pin_addr[1] = patch_pins ? {pr_odd_line[4:1], pr_odd_word} : bank_addr[1];

  dpc_sram_512x64 u_even (
    .clk   (clk),
    .enable(pin_enable[0]),
    .write (bank_write[0]),
    .addr  (pin_addr[0]),
    .wdata (write_data),
    .rdata (bank_dout[0])
  );

  dpc_sram_512x64 u_odd (
    .clk   (clk),
    .enable(pin_enable[1]),
    .write (bank_write[1]),
    .addr  (pin_addr[1]),
    .wdata (write_data),
    .rdata (bank_dout[1])
  );

  // DOUT capture next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_dout;
    end
  end

  assign pr_even_data = capture[0];
  assign pr_odd_data = capture[1];

  // Read tags from the request to the capture register (three stages)
  typedef struct packed {
    logic       lower;
    logic       upper;
    logic       start;
    logic       seam;
    logic [1:0] slot;
    logic       first_bank;
    logic       second_bank;
  } read_tag_t;

  read_tag_t tag_request;
  read_tag_t [2:0] tag_pipe;
  logic [1:0] patch_read;

  assign tag_request.lower = read_lower;
  assign tag_request.upper = read_upper;
  assign tag_request.start = read_word == '0;
  assign tag_request.seam = seam_take;
  assign tag_request.slot = seam_slot;
  assign tag_request.first_bank = first_line[0];
  assign tag_request.second_bank = second_line[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
      patch_read <= '0;
    end else begin
      tag_pipe <= {tag_pipe[1:0], tag_request};
      patch_read <= {patch_read[0], patch_pins && (pr_even_en || pr_odd_en)};
    end
  end

  assign pr_data_valid = patch_read[1];

  // Rows sorted out of the banks, after the capture register
  assign row_first = tag_pipe[2].first_bank ? capture[1] : capture[0];
  assign row_second = tag_pipe[2].second_bank ? capture[1] : capture[0];
  assign interp_lower = tag_pipe[2].lower;
  assign interp_upper = tag_pipe[2].upper;
  assign interp_start = tag_pipe[2].start;
  assign seam_data = tag_pipe[2].seam;
  assign seam_data_slot = tag_pipe[2].slot;

endmodule
