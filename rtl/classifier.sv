// Tile classifier

module classifier #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tile_valid,
  input  logic [5:0]         tile_column,
  input  logic [6:0]         tile_row,
  input  logic               tile_first_row,
  input  logic               tile_last_row,
  input  logic [LAGS*16-1:0] tile_lags,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]        tile_sum,
  input  logic [25:0]        tile_square,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [25:0]        tile_grad_h,
  input  logic [25:0]        tile_grad_v,
  input  logic [15:0]        contrast_min,
  input  logic [15:0]        edge_min,
  input  logic [15:0]        period_match,
  input  logic [15:0]        period_rise,
  input  logic [15:0]        window_slope,
  input  logic [15:0]        window_offset,
  output logic               class_valid,
  output logic [5:0]         class_column,
  output logic [6:0]         class_row,
  output logic               class_first_row,
  output logic               class_last_row,
  output logic [1:0]         class_code,
  output logic [5:0]         class_period,
  output logic [15:0]        class_contrast,
  output logic [15:0]        class_edge,
  output logic               class_excluded
);

  localparam int HORIZONTAL = LAGS - 8;
  localparam int PER_STEP   = (HORIZONTAL + 7) / 8;

  // Running minimum of one axis
  typedef struct packed {
    logic [16:0] best;
    logic [4:0]  best_lag;
    logic [15:0] peak;
    logic [15:0] prefix;
  } axis_t;

  localparam axis_t AXIS_START = '{best: 17'h1FFFF, best_lag: 5'd0, peak: 16'd0, prefix: 16'd0};

  // Tile totals, captured only where the accumulator overwrites them before they are read
  logic [LAGS*16-1:0] lags;
  logic [17:0]        total;
  logic [25:0]        square;
  logic [15:0]        edge_energy;
  logic [5:0]         column;
  logic [6:0]         row;
  logic               first_row;
  logic               last_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        gradient_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Search state
  logic               busy;
  logic [2:0]         step;
  logic               final_step;
  logic               decide_step;
  axis_t              horizontal;
  axis_t              vertical;
  axis_t              horizontal_next;
  axis_t              vertical_next;
  logic [23:0]        product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        total_square;
  logic [25:0]        spread;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        contrast;
  logic               horizontal_found;
  logic               vertical_found;
  logic [5:0]         period;
  logic               blank;
  logic               class_blank;

  logic               capture_clock;
  logic               search_clock;

  // Window of the captured tile: the sum A*c + B*r - D and its step between rows
  logic [15:0]        slope;
  logic [15:0]        offset;
  logic [16:0]        row_step;
  logic [16:0]        window_sum;

  // Take in one lag
  function automatic axis_t scan_lag(axis_t state, int lag, logic [15:0] value);
    axis_t result;
    result = state;
    if (lag == 1) begin
      result.prefix = value;
    end else begin
      if ({1'b0, value} < state.best) begin
        result.best     = {1'b0, value};
        result.best_lag = 5'(lag);
        result.peak     = state.prefix;
      end
      if (value > state.prefix) begin
        result.prefix = value;
      end
    end
    return result;
  endfunction

  // Capture the tile totals
  assign gradient_sum = {1'b0, tile_grad_h} + {1'b0, tile_grad_v};

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  // Read the accumulator's totals in place where they still stand
  // The accumulator loads slice n of the next tile's totals 4 + n/3 cycles after its next lag_ready,
  // which comes at least eight cycles after the last one, since it needs eight beats of a tile column.
  // That is search step 5 + n/3 at the earliest, so a lag read at a later step is captured with the
  // tile, and every other lag, the sum and the square of sums are read from the accumulator.
  for (genvar field = 0; field < LAGS; field++) begin : g_lag
    localparam int STEP = field < HORIZONTAL ? field / PER_STEP : field - HORIZONTAL;
    localparam int SLICE = field / 4;

    if (STEP > 4 + SLICE / 3) begin : g_held
      logic [15:0] held;

      always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
          held <= '0;
        end else begin
          held <= tile_lags[16*field +: 16];
        end
      end

      assign lags[16*field +: 16] = held;
    end else begin : g_direct
      assign lags[16*field +: 16] = tile_lags[16*field +: 16];
    end
  end

  assign total  = tile_sum;
  assign square = tile_square;

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_energy <= '0;
      column      <= '0;
      row         <= '0;
      first_row   <= 1'b0;
      last_row    <= 1'b0;
    end else begin
      edge_energy <= gradient_sum[26:11];
      column      <= tile_column;
      row         <= tile_row;
      first_row   <= tile_first_row;
      last_row    <= tile_last_row;
    end
  end

  // Copy the window beside the sum
  // The active set stands far from the classifier, and the window changes only at a
  // swap, thousands of cycles ahead of the frame's first tile, so copies one and two
  // cycles late give the same sums and keep the long wire and the step's adds out of
  // the sum's adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope    <= '0;
      offset   <= '0;
      row_step <= '0;
    end else begin
      slope    <= window_slope;
      offset   <= window_offset;
      row_step <= {{9{slope[15]}}, slope[15:8]} + {{9{slope[7]}}, slope[7:0]}
                  - {{3{slope[7]}}, slope[7:0], 6'd0};
    end
  end

  // Step the sum with the tile
  // Tiles reach the classifier in column order from 0 to 63, and rows follow one another
  // from row 0 of each frame, so the sum starts at -D, grows by A along a row and by
  // B - 63*A from a row's last tile to the next row's first. The tile is inside while
  // the sum is not negative, so no compare follows the add.
  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else if (tile_column == 6'd0 && tile_row == 7'd0) begin
      window_sum <= -{offset[15], offset};
    end else if (tile_column == 6'd0) begin
      window_sum <= window_sum + row_step;
    end else begin
      window_sum <= window_sum + {{9{slope[7]}}, slope[7:0]};
    end
  end

  // Count the search steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      step        <= '0;
      final_step  <= 1'b0;
      decide_step <= 1'b0;
    end else begin
      final_step  <= busy && step == 3'd7;
      decide_step <= final_step;
      if (tile_valid) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 3'd7;
        step <= step + 3'd1;
      end
    end
  end

  // Search both axes, a few lags a step
  always_comb begin
    int lag;
    horizontal_next = horizontal;
    vertical_next   = vertical;
    if (step == 3'd0) begin
      horizontal_next = AXIS_START;
      vertical_next   = AXIS_START;
    end
    for (int position = 0; position < PER_STEP; position++) begin
      lag = int'(step) * PER_STEP + position + 1;
      if (lag <= HORIZONTAL) begin
        horizontal_next = scan_lag(horizontal_next, lag, lags[16 * (lag - 1) +: 16]);
      end
    end
    vertical_next = scan_lag(vertical_next, int'(step) + 1, lags[16 * (HORIZONTAL + int'(step)) +: 16]);
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      horizontal <= AXIS_START;
      vertical   <= AXIS_START;
    end else begin
      horizontal <= horizontal_next;
      vertical   <= vertical_next;
    end
  end

  // Compute the contrast over five steps
  // The square of the sum is built from three products of six bits each, highest first, and each add
  // runs a step behind its multiply, so that no step holds a whole multiplier and adder.
  assign contrast = spread[25:10];

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      product      <= '0;
      total_square <= '0;
      spread       <= '0;
    end else begin
      if (step == 3'd0) begin
        product      <= total * total[17:12];
        total_square <= '0;
      end
      if (step == 3'd1) begin
        product <= total * total[11:6];
      end
      if (step == 3'd2) begin
        product <= total * total[5:0];
      end
      if (step >= 3'd1 && step <= 3'd3) begin
        total_square <= {total_square[29:0], 6'd0} + {12'd0, product};
      end
      if (step == 3'd4) begin
        spread <= square - total_square[35:10];
      end
    end
  end

  // Pass on the tile fields after the last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_column    <= '0;
      class_row       <= '0;
      class_first_row <= 1'b0;
      class_last_row  <= 1'b0;
      class_contrast  <= '0;
      class_edge      <= '0;
    end else if (busy && step == 3'd7) begin
      class_column    <= column;
      class_row       <= row;
      class_first_row <= first_row;
      class_last_row  <= last_row;
      class_contrast  <= contrast;
      class_edge      <= edge_energy;
    end
  end

  // Test the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_excluded <= 1'b0;
    end else if (busy && step == 3'd7) begin
      class_excluded <= window_sum[16];
    end
  end

  // Accept a period only after a clear rise
  assign horizontal_found = class_column != 6'd0
                            && horizontal.best <= {1'b0, period_match}
                            && {1'b0, horizontal.peak} >= horizontal.best + {1'b0, period_rise};
  assign vertical_found   = !class_first_row
                            && vertical.best <= {1'b0, period_match}
                            && {1'b0, vertical.peak} >= vertical.best + {1'b0, period_rise};

  always_comb begin
    if (horizontal_found) begin
      period = {1'b0, horizontal.best_lag};
    end else if (vertical_found) begin
      period = {1'b1, vertical.best_lag};
    end else begin
      period = 6'd0;
    end
  end

  assign blank = class_contrast < contrast_min && class_edge < edge_min;

  // Take the period and the blank test
  // The search registers are rewritten by the next tile from the cycle after the last step, so the
  // period is taken in that cycle and the class follows a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_period <= '0;
      class_blank  <= 1'b0;
    end else if (final_step) begin
      class_period <= period;
      class_blank  <= blank;
    end
  end

  // Classify
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_code  <= '0;
    end else begin
      class_valid <= decide_step;
      if (decide_step) begin
        if (class_blank) begin
          class_code <= 2'd0;
        end else if (class_period != 6'd0) begin
          class_code <= 2'd2;
        end else begin
          class_code <= 2'd1;
        end
      end
    end
  end

endmodule
