// Line-buffer site

module line_buffer_site (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        sram_enable,
  input  logic        sram_write,
  input  logic [7:0]  sram_address,
  input  logic [63:0] sram_write_data,
  input  logic [31:0] pixel_data,
  input  logic        pixel_valid,
  input  logic [2:0]  pixel_phase,
  input  logic        counted,
  input  logic        lag_one,
  input  logic [31:0] lag_one_in,
  output logic [31:0] lag_one_out,
  output logic [12:0] partial_sum
);

  logic        gated_clk;
  logic        capture_clk;
  logic        read_done;
  logic [63:0] read_data;
  logic [63:0] stored_word;
  logic [31:0] previous_pixels;
  logic [31:0] differences;

  logic        sum_valid;
  logic        sum_start;
  logic        sum_counted;
  logic        sum_lag_one;
  logic [31:0] sum_differences;
  logic [12:0] beat_sum;
  logic [12:0] sum_base;

  // Gate the clock outside active lines
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Line buffer
  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Capture the old word at the macro output
  // The read path has no room for a multiplexer, and the macro output holds until the next read, so the
  // capture register has no enable: its clock is gated open only in the cycle after a read, when a new
  // word stands at the output (a write leaves the output as it is).
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_enable & ~sram_write;
    end
  end

  clock_gate u_capture_gate (
    .clk         (gated_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_word <= '0;
    end else begin
      stored_word <= read_data;
    end
  end

  // Compare against the current pixels
  assign previous_pixels = pixel_phase[0] ? stored_word[63:32] : stored_word[31:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] delta;
      delta = {1'b0, pixel_data[8*lane +: 8]} - {1'b0, previous_pixels[8*lane +: 8]};
      differences[8*lane +: 8] = delta[8] ? 8'(-delta) : delta[7:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid       <= 1'b0;
      sum_start       <= 1'b0;
      sum_counted     <= 1'b0;
      sum_lag_one     <= 1'b0;
      sum_differences <= '0;
    end else begin
      sum_valid <= pixel_valid;
      if (pixel_valid) begin
        sum_start       <= pixel_phase == 3'd0;
        sum_counted     <= counted;
        sum_lag_one     <= lag_one;
        sum_differences <= differences;
      end
    end
  end

  // Accumulate the tile line
  // The four differences are added straight into the line total, because the difference and the sum
  // do not fit one cycle together.
  always_comb begin
    beat_sum = '0;
    if (sum_counted) begin
      for (int lane = 0; lane < 4; lane++) begin
        beat_sum = beat_sum + {5'd0, sum_differences[8*lane +: 8]};
      end
    end
  end

  assign sum_base = sum_start ? 13'd0 : partial_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else if (sum_valid) begin
      partial_sum <= sum_base + beat_sum;
    end
  end

  // Pass the lag-one differences on
  assign lag_one_out = lag_one_in | (sum_lag_one ? sum_differences : 32'd0);

endmodule
