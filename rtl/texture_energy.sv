// Texture energy

module texture_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pixel_data,
  input  logic        pixel_valid,
  input  logic [2:0]  pixel_phase,
  input  logic [31:0] horizontal_diff,
  input  logic [31:0] vertical_diff,
  output logic [12:0] texture_sum,
  output logic [20:0] texture_square,
  output logic [20:0] texture_grad_h,
  output logic [20:0] texture_grad_v,
  output logic        texture_ready
);

  // Pipeline flags, one set a stage
  logic [3:1]  stage_valid;
  logic [3:1]  stage_start;
  logic [3:1]  stage_end;

  logic [15:0] pixel_squares [4];
  logic [9:0]  pixel_total;
  logic [9:0]  pixel_total_late;
  logic [9:0]  pixel_total_last;
  logic [17:0] square_total;
  logic [17:0] square_total_last;
  logic [15:0] horizontal_squares [4];
  logic [15:0] vertical_squares [4];
  logic [17:0] horizontal_total;
  logic [17:0] vertical_total;

  logic [9:0]  pixel_sum_next;
  logic [17:0] square_sum_next;
  logic [17:0] horizontal_sum_next;
  logic [17:0] vertical_sum_next;

  // Move the flags along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], pixel_valid};
      stage_start <= {stage_start[2:1], pixel_phase == 3'd0};
      stage_end   <= {stage_end[2:1], pixel_phase == 3'd7};
    end
  end

  // Square the pixels
  always_comb begin
    pixel_sum_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pixel_sum_next = pixel_sum_next + {2'b00, pixel_data[8*lane +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        pixel_squares[lane] <= '0;
      end
    end else if (pixel_valid) begin
      pixel_total <= pixel_sum_next;
      for (int lane = 0; lane < 4; lane++) begin
        pixel_squares[lane] <= pixel_data[8*lane +: 8] * pixel_data[8*lane +: 8];
      end
    end
  end

  // Square the gradients and add the pixel squares
  always_comb begin
    square_sum_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      square_sum_next = square_sum_next + {2'b00, pixel_squares[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total_late <= '0;
      square_total     <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        horizontal_squares[lane] <= '0;
        vertical_squares[lane]   <= '0;
      end
    end else if (stage_valid[1]) begin
      pixel_total_late <= pixel_total;
      square_total     <= square_sum_next;
      for (int lane = 0; lane < 4; lane++) begin
        horizontal_squares[lane] <= horizontal_diff[8*lane +: 8] * horizontal_diff[8*lane +: 8];
        vertical_squares[lane]   <= vertical_diff[8*lane +: 8] * vertical_diff[8*lane +: 8];
      end
    end
  end

  // Add the gradient squares
  always_comb begin
    horizontal_sum_next = '0;
    vertical_sum_next   = '0;
    for (int lane = 0; lane < 4; lane++) begin
      horizontal_sum_next = horizontal_sum_next + {2'b00, horizontal_squares[lane]};
      vertical_sum_next   = vertical_sum_next + {2'b00, vertical_squares[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total_last  <= '0;
      square_total_last <= '0;
      horizontal_total  <= '0;
      vertical_total    <= '0;
    end else if (stage_valid[2]) begin
      pixel_total_last  <= pixel_total_late;
      square_total_last <= square_total;
      horizontal_total  <= horizontal_sum_next;
      vertical_total    <= vertical_sum_next;
    end
  end

  // Accumulate the tile line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      texture_sum    <= '0;
      texture_square <= '0;
      texture_grad_h <= '0;
      texture_grad_v <= '0;
      texture_ready  <= 1'b0;
    end else begin
      texture_ready <= stage_valid[3] & stage_end[3];
      if (stage_valid[3]) begin
        if (stage_start[3]) begin
          texture_sum    <= {3'b000, pixel_total_last};
          texture_square <= {3'b000, square_total_last};
          texture_grad_h <= {3'b000, horizontal_total};
          texture_grad_v <= {3'b000, vertical_total};
        end else begin
          texture_sum    <= texture_sum + {3'b000, pixel_total_last};
          texture_square <= texture_square + {3'b000, square_total_last};
          texture_grad_h <= texture_grad_h + {3'b000, horizontal_total};
          texture_grad_v <= texture_grad_v + {3'b000, vertical_total};
        end
      end
    end
  end

endmodule
