// Tile accumulator

module accumulator #(
  parameter int LAGS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lag_ready,
  input  logic [(LAGS-8)*13-1:0] horizontal_sums,
  input  logic [103:0]           vertical_sums,
  input  logic                   texture_ready,
  input  logic [12:0]            texture_sum,
  input  logic [20:0]            texture_square,
  input  logic [20:0]            texture_grad_h,
  input  logic [20:0]            texture_grad_v,
  input  logic [5:0]             tag_column,
  input  logic [4:0]             tag_line,
  input  logic [6:0]             tag_row,
  input  logic                   tag_first_row,
  input  logic                   tag_last_row,
  output logic                   tile_valid,
  output logic [5:0]             tile_column,
  output logic [6:0]             tile_row,
  output logic                   tile_first_row,
  output logic                   tile_last_row,
  output logic [LAGS*16-1:0]     tile_lags,
  output logic [17:0]            tile_sum,
  output logic [25:0]            tile_square,
  output logic [25:0]            tile_grad_h,
  output logic [25:0]            tile_grad_v
);

  localparam int H = LAGS - 8;
  localparam int TEXTURE_SLICE = (LAGS + 3) / 4;

  logic [10:0] lag_terms [LAGS];
  logic [12:0] term_sum;
  logic [20:0] term_square;
  logic [20:0] term_grad_h;
  logic [20:0] term_grad_v;

  logic [5:0]  phase;
  logic [7:0]  address;
  logic        decision_line;
  logic        first_line;
  logic        memory_enable;
  logic        memory_write;

  logic [63:0] read_data  [3];
  logic [63:0] read_word  [3];
  logic [63:0] write_word [3];
  logic [63:0] totals     [9];

  // Take the lag partial sums and the tile tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_column    <= '0;
      first_line     <= 1'b0;
      decision_line  <= 1'b0;
      tile_row       <= '0;
      tile_first_row <= 1'b0;
      tile_last_row  <= 1'b0;
      for (int field = 0; field < LAGS; field++) begin
        lag_terms[field] <= '0;
      end
    end else if (lag_ready) begin
      tile_column    <= tag_column;
      first_line     <= tag_line == 5'd0;
      decision_line  <= tag_line == 5'd31;
      tile_row       <= tag_row;
      tile_first_row <= tag_first_row;
      tile_last_row  <= tag_last_row;
      for (int field = 0; field < H; field++) begin
        lag_terms[field] <= horizontal_sums[13*field+2 +: 11];
      end
      // Site j holds line y - ((y - j) mod 8), so lag dy comes from site (y - dy) mod 8
      for (int lag = 1; lag <= 8; lag++) begin
        logic [2:0] site;
        site = tag_line[2:0] - 3'(lag);
        lag_terms[H+lag-1] <= vertical_sums[13*site+2 +: 11];
      end
    end
  end

  // Take the texture partial sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_sum    <= '0;
      term_square <= '0;
      term_grad_h <= '0;
      term_grad_v <= '0;
    end else if (texture_ready) begin
      term_sum    <= texture_sum;
      term_square <= texture_square;
      term_grad_h <= texture_grad_h;
      term_grad_v <= texture_grad_v;
    end
  end

  // Step through three reads and three writes
  // Phases 0 to 2 read addresses 3c to 3c+2, phases 2 to 4 add, and phases 3 to 5 write back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= '0;
      address <= '0;
    end else begin
      phase <= {phase[4:0], lag_ready};
      if (lag_ready) begin
        address <= {1'b0, tag_column, 1'b0} + {2'b00, tag_column};
      end else if (phase[2]) begin
        address <= address - 8'd2;
      end else if (phase[0] || phase[1] || phase[3] || phase[4]) begin
        address <= address + 8'd1;
      end
    end
  end

  assign memory_write  = phase[3] | phase[4] | phase[5];
  assign memory_enable = phase[0] | phase[1] | phase[2] | (memory_write & ~decision_line);

  // A slice past the texture fields holds no field (the spare word of doc/plan.rst, Accumulator layout):
  // its read is never added and it would be written as zero, so its macro is not enabled in its read and
  // write cycles. The schedule keeps the cycles, so it holds at every LAGS.
  logic [2:0] macro_enable;

  for (genvar m = 0; m < 3; m++) begin : g_enable
    logic spare_access;

    always_comb begin
      spare_access = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (3 * k + m > TEXTURE_SLICE + 1) begin
          spare_access = spare_access | phase[k] | phase[3+k];
        end
      end
    end

    assign macro_enable[m] = memory_enable & ~spare_access;
  end

  // Accumulator memories
  sram_256x64 u_acc0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (memory_write),
    .address    (address),
    .write_data (write_word[0]),
    .read_data  (read_data[0])
  );

  sram_256x64 u_acc1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (memory_write),
    .address    (address),
    .write_data (write_word[1]),
    .read_data  (read_data[1])
  );

  sram_256x64 u_acc2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (memory_write),
    .address    (address),
    .write_data (write_word[2]),
    .read_data  (read_data[2])
  );

  // Capture the words read and pick the word to write
  // A macro output holds until its next read, and the read registers need no multiplexer: their clock is
  // gated open only in the cycle after each read (phases 0 to 2), when a new word stands at the outputs.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (phase[1] | phase[2] | phase[3]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  for (genvar m = 0; m < 3; m++) begin : g_memory
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word[m] <= '0;
      end else begin
        read_word[m] <= read_data[m];
      end
    end

    always_comb begin
      if (phase[3]) begin
        write_word[m] = totals[m];
      end else if (phase[4]) begin
        write_word[m] = totals[m+3];
      end else begin
        write_word[m] = totals[m+6];
      end
    end
  end

  // Add the partial sums to each slice
  // Only the bits of a slice that hold a field are registered. The spare slices and the bits above
  // the texture fields are always zero, and the spare word's macro is not enabled when they stand
  // on its inputs.
  for (genvar n = 0; n < 9; n++) begin : g_slice
    localparam int LAG_FIELDS = LAGS - 4 * n < 4 ? LAGS - 4 * n : 4;
    localparam int WIDTH = n < TEXTURE_SLICE ? 16 * LAG_FIELDS
                         : n == TEXTURE_SLICE ? 44
                         : n == TEXTURE_SLICE + 1 ? 52
                         : 0;

    logic [63:0] base;
    logic [63:0] total_next;

    assign base = first_line ? 64'd0 : read_word[n % 3];

    always_comb begin
      total_next = '0;
      if (n < TEXTURE_SLICE) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (4 * n + quarter < LAGS) begin
            total_next[16*quarter +: 16] = base[16*quarter +: 16] + {5'd0, lag_terms[4*n+quarter]};
          end
        end
      end else if (n == TEXTURE_SLICE) begin
        total_next[17:0]  = base[17:0] + {5'd0, term_sum};
        total_next[43:18] = base[43:18] + {5'd0, term_square};
      end else if (n == TEXTURE_SLICE + 1) begin
        total_next[25:0]  = base[25:0] + {5'd0, term_grad_h};
        total_next[51:26] = base[51:26] + {5'd0, term_grad_v};
      end
    end

    if (WIDTH > 0) begin : g_stored
      logic [WIDTH-1:0] slice_totals;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slice_totals <= '0;
        end else if (phase[2 + n / 3]) begin
          slice_totals <= total_next[WIDTH-1:0];
        end
      end

      assign totals[n] = 64'(slice_totals);
    end else begin : g_spare
      assign totals[n] = '0;
    end
  end

  // Hand the decision line's totals to the classifier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= phase[4] & decision_line;
    end
  end

  always_comb begin
    for (int field = 0; field < LAGS; field++) begin
      tile_lags[16*field +: 16] = totals[field / 4][16*(field % 4) +: 16];
    end
  end

  assign tile_sum    = totals[TEXTURE_SLICE][17:0];
  assign tile_square = totals[TEXTURE_SLICE][43:18];
  assign tile_grad_h = totals[TEXTURE_SLICE+1][25:0];
  assign tile_grad_v = totals[TEXTURE_SLICE+1][51:26];

endmodule
