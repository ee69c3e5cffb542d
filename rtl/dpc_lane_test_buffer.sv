// Test line buffer: 32 lines in two 512x64 banks (even and odd lines).
// Phase 0 writes the new word, phase 1 reads row t for the comparator and phase 3 belongs to
// the patch cutter. Row t's words come out 12 cycles before the comparator needs them, so
// they are turned into a 2-pixel stream and delayed.
module dpc_lane_test_buffer (
  input  logic        clk,
  input  logic        line_clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        write_now,
  input  logic [4:0]  write_line,
  input  logic [4:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        read_now,
  input  logic [4:0]  read_line,
  input  logic [4:0]  read_word,
  input  logic        pt_even_en,
  input  logic [4:0]  pt_even_line,
  input  logic [4:0]  pt_even_word,
  input  logic        pt_odd_en,
  input  logic [4:0]  pt_odd_line,
  input  logic [4:0]  pt_odd_word,
  output logic [63:0] pt_even_data,
  output logic [63:0] pt_odd_data,
  output logic        pt_data_valid,
  output logic [15:0] test_pixels
);

  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][8:0] bank_addr;
  logic [1:0]      pin_enable;
  logic [1:0][8:0] pin_addr;
  logic [1:0][63:0] bank_dout;
  logic [1:0][63:0] capture;

  logic patch_pins;
  assign patch_pins = phase == 2'd3;

  // Own access registers, loaded in the cycle before the access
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
      end else if (read_now && read_line[0] == b[0]) begin
        bank_enable[b] <= 1'b1;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= {read_line[4:1], read_word};
      end else begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end
    end
  end

  // The cutter's request reaches the pins in its own phase-3 cycle so that its data returns
  // two cycles later; this 2:1 mux is the only logic between a register and the macro.
  assign pin_enable[0] = patch_pins ? pt_even_en : bank_enable[0];
  assign pin_enable[1] = patch_pins ? pt_odd_en : bank_enable[1];
  assign pin_addr[0] = patch_pins ? {pt_even_line[4:1], pt_even_word} : bank_addr[0];
  assign pin_addr[1] = patch_pins ? {pt_odd_line[4:1], pt_odd_word} : bank_addr[1];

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

  // Read tags, pins to capture
  logic [1:0] row_read;
  logic [1:0] row_bank;
  logic [1:0] patch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read <= '0;
      row_bank <= '0;
      patch_read <= '0;
    end else begin
      row_read <= {row_read[0], read_now};
      row_bank <= {row_bank[0], read_line[0]};
      patch_read <= {patch_read[0], patch_pins && (pt_even_en || pt_odd_en)};
    end
  end

  // row_read is set at the request, one cycle ahead of the pins, so it lines up one stage later
  logic row_capture;
  logic row_capture_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_capture <= 1'b0;
      row_capture_bank <= 1'b0;
    end else begin
      row_capture <= row_read[1];
      row_capture_bank <= row_bank[1];
    end
  end

  assign pt_even_data = capture[0];
  assign pt_odd_data = capture[1];
  assign pt_data_valid = patch_read[1];

  // Row t as a 2-pixel stream
  logic [63:0]       row_word;
  logic [47:0]       row_rest;
  logic [15:0]       row_pixels;
  logic [11:0][15:0] delay;

  assign row_word = row_capture_bank ? capture[1] : capture[0];
  assign row_pixels = row_capture ? row_word[15:0] : row_rest[15:0];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_rest <= '0;
      delay <= '0;
    end else begin
      row_rest <= row_capture ? row_word[63:16] : {16'd0, row_rest[47:16]};
      delay <= {delay[10:0], row_pixels};
    end
  end

  assign test_pixels = delay[11];

endmodule
