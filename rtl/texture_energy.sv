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
  logic [4:1]  stage_valid;
  logic [4:1]  stage_start;
  logic [4:1]  stage_end;

  logic [9:0]  pixel_total  [1:4];
  logic [15:0] pixel_squares [4];
  logic [16:0] square_pairs [2];
  logic [17:0] square_total [3:4];

  logic [31:0] horizontal_input;
  logic [31:0] vertical_input;
  logic [15:0] horizontal_squares [4];
  logic [15:0] vertical_squares [4];
  logic [16:0] horizontal_pairs [2];
  logic [16:0] vertical_pairs [2];

  logic [9:0]  pixel_sum_next;

  // Squares as stored, without bit 1
  logic [14:0] pixel_square_bits [4];
  logic [14:0] horizontal_square_bits [4];
  logic [14:0] vertical_square_bits [4];

  // Drop and restore bit 1 of a square
  // A square is 0 or 1 modulo 4, so its bit 1 is always 0 and is not registered.
  function automatic logic [14:0] square_bits(logic [7:0] value);
    logic [15:0] square;
    square = value * value;
    return {square[15:2], square[0]};
  endfunction

  function automatic logic [15:0] square_word(logic [14:0] bits);
    return {bits[14:1], 1'b0, bits[0]};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_square
    assign pixel_squares[lane]      = square_word(pixel_square_bits[lane]);
    assign horizontal_squares[lane] = square_word(horizontal_square_bits[lane]);
    assign vertical_squares[lane]   = square_word(vertical_square_bits[lane]);
  end

  // Move the flags along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], pixel_valid};
      stage_start <= {stage_start[3:1], pixel_phase == 3'd0};
      stage_end   <= {stage_end[3:1], pixel_phase == 3'd7};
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
      pixel_total[1] <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        pixel_square_bits[lane] <= '0;
      end
    end else if (pixel_valid) begin
      pixel_total[1] <= pixel_sum_next;
      for (int lane = 0; lane < 4; lane++) begin
        pixel_square_bits[lane] <= square_bits(pixel_data[8*lane +: 8]);
      end
    end
  end

  // Add the pixel squares in pairs and take in the lag-one differences
  // The differences come from the far side of the block, so they are registered here before any logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total[2]   <= '0;
      square_pairs[0]  <= '0;
      square_pairs[1]  <= '0;
      horizontal_input <= '0;
      vertical_input   <= '0;
    end else if (stage_valid[1]) begin
      pixel_total[2]   <= pixel_total[1];
      square_pairs[0]  <= {1'b0, pixel_squares[0]} + {1'b0, pixel_squares[1]};
      square_pairs[1]  <= {1'b0, pixel_squares[2]} + {1'b0, pixel_squares[3]};
      horizontal_input <= horizontal_diff;
      vertical_input   <= vertical_diff;
    end
  end

  // Square the differences and total the pixel squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total[3]  <= '0;
      square_total[3] <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        horizontal_square_bits[lane] <= '0;
        vertical_square_bits[lane]   <= '0;
      end
    end else if (stage_valid[2]) begin
      pixel_total[3]  <= pixel_total[2];
      square_total[3] <= {1'b0, square_pairs[0]} + {1'b0, square_pairs[1]};
      for (int lane = 0; lane < 4; lane++) begin
        horizontal_square_bits[lane] <= square_bits(horizontal_input[8*lane +: 8]);
        vertical_square_bits[lane]   <= square_bits(vertical_input[8*lane +: 8]);
      end
    end
  end

  // Add the gradient squares in pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_total[4]  <= '0;
      square_total[4] <= '0;
      for (int pair = 0; pair < 2; pair++) begin
        horizontal_pairs[pair] <= '0;
        vertical_pairs[pair]   <= '0;
      end
    end else if (stage_valid[3]) begin
      pixel_total[4]  <= pixel_total[3];
      square_total[4] <= square_total[3];
      for (int pair = 0; pair < 2; pair++) begin
        horizontal_pairs[pair] <= {1'b0, horizontal_squares[2*pair]} + {1'b0, horizontal_squares[2*pair+1]};
        vertical_pairs[pair]   <= {1'b0, vertical_squares[2*pair]} + {1'b0, vertical_squares[2*pair+1]};
      end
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
      texture_ready <= stage_valid[4] & stage_end[4];
      if (stage_valid[4]) begin
        if (stage_start[4]) begin
          texture_sum    <= {3'b000, pixel_total[4]};
          texture_square <= {3'b000, square_total[4]};
          texture_grad_h <= {4'd0, horizontal_pairs[0]} + {4'd0, horizontal_pairs[1]};
          texture_grad_v <= {4'd0, vertical_pairs[0]} + {4'd0, vertical_pairs[1]};
        end else begin
          texture_sum    <= texture_sum + {3'b000, pixel_total[4]};
          texture_square <= texture_square + {3'b000, square_total[4]};
          texture_grad_h <= texture_grad_h + {4'd0, horizontal_pairs[0]} + {4'd0, horizontal_pairs[1]};
          texture_grad_v <= texture_grad_v + {4'd0, vertical_pairs[0]} + {4'd0, vertical_pairs[1]};
        end
      end
    end
  end

endmodule
