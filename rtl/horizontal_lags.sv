// Horizontal lags

module horizontal_lags #(
  parameter int LAGS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              pixel_data,
  input  logic                     pixel_valid,
  input  logic [8:0]               pixel_beat,
  output logic [31:0]              lag_one_diff,
  output logic [(LAGS-8)*13-1:0]   lag_sums,
  output logic                     lag_ready
);

  localparam int H = LAGS - 8;
  localparam int HISTORY = (H + 3) / 4;
  localparam int WINDOW = 4 * (HISTORY + 1);

  logic [31:0]         history [HISTORY];
  logic [8*WINDOW-1:0] window;
  logic [31:0]         differences [H];

  logic                sum_valid;
  logic                sum_start;
  logic                sum_end;
  logic [31:0]         sum_differences [H];

  // Keep the previous beats of the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beat = 0; beat < HISTORY; beat++) begin
        history[beat] <= '0;
      end
    end else if (pixel_valid) begin
      history[0] <= pixel_data;
      for (int beat = 1; beat < HISTORY; beat++) begin
        history[beat] <= history[beat-1];
      end
    end
  end

  always_comb begin
    window[8*WINDOW-1 -: 32] = pixel_data;
    for (int beat = 0; beat < HISTORY; beat++) begin
      window[8*WINDOW-33-32*beat -: 32] = history[beat];
    end
  end

  // Compare each lane with the pixel dx to its left
  always_comb begin
    for (int lag = 0; lag < H; lag++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0]  left;
        logic [8:0]  delta;
        logic [10:0] column;
        left = window[8*(4*HISTORY+lane-lag-1) +: 8];
        delta = {1'b0, pixel_data[8*lane +: 8]} - {1'b0, left};
        column = {pixel_beat, 2'b00} + 11'(lane);
        if (column < 11'(lag + 1)) begin
          differences[lag][8*lane +: 8] = 8'd0;
        end else begin
          differences[lag][8*lane +: 8] = delta[8] ? 8'(-delta) : delta[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
      sum_end   <= 1'b0;
      for (int lag = 0; lag < H; lag++) begin
        sum_differences[lag] <= '0;
      end
    end else begin
      sum_valid <= pixel_valid;
      if (pixel_valid) begin
        sum_start <= pixel_beat[2:0] == 3'd0;
        sum_end   <= pixel_beat[2:0] == 3'd7;
        for (int lag = 0; lag < H; lag++) begin
          sum_differences[lag] <= differences[lag];
        end
      end
    end
  end

  assign lag_one_diff = sum_differences[0];

  // Accumulate each lag over the tile line
  // The four differences are added straight into the line total, because the difference and the sum
  // do not fit one cycle together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_sums  <= '0;
      lag_ready <= 1'b0;
    end else begin
      lag_ready <= sum_valid & sum_end;
      if (sum_valid) begin
        for (int lag = 0; lag < H; lag++) begin
          logic [12:0] total;
          total = sum_start ? 13'd0 : lag_sums[13*lag +: 13];
          for (int lane = 0; lane < 4; lane++) begin
            total = total + {5'd0, sum_differences[lag][8*lane +: 8]};
          end
          lag_sums[13*lag +: 13] <= total;
        end
      end
    end
  end

endmodule
