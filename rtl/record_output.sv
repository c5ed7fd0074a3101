// Record output

module record_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_write,
  input  logic [63:0] record_word,
  output logic        fifo_full,
  output logic [63:0] record_out,
  output logic        rec_tvalid,
  input  logic        rec_tready
);

  logic [63:0] rec_tdata;
  logic [63:0] head_word;
  logic        head_bit0;
  logic [63:0] entry_word [16];
  logic [15:0] entry_clock;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        write_accept;
  logic        output_load;
  logic        read_accept;
  // Kept, so that synthesis builds each next value whole ahead of its select
  (* keep *) logic       not_empty;
  (* keep *) logic       read_if_waiting;
  (* keep *) logic [4:0] count_if_ready;
  (* keep *) logic [4:0] count_if_waiting;
  (* keep *) logic       full_if_ready;
  (* keep *) logic       full_if_waiting;
  (* keep *) logic [3:0] pointer_if_ready;
  (* keep *) logic [3:0] pointer_if_waiting;
  (* keep *) logic       valid_if_waiting;

  // rec_tready arrives late in the cycle (3.3 ns of the period go outside the
  // block), so every register that it steers takes both of its next values
  // from registers and record_write alone, and rec_tready only selects
  // between them: one multiplexer from the port to each register
  // (doc/plan.rst, Speed grade, release 1.4). The handshake is unchanged.
  assign write_accept = record_write && !fifo_full;
  assign output_load  = !rec_tvalid || rec_tready;
  assign read_accept  = output_load && not_empty;
  assign not_empty        = count != 5'd0;
  assign read_if_waiting  = !rec_tvalid && not_empty;
  assign count_if_ready   = count + {4'd0, write_accept} - {4'd0, not_empty};
  assign count_if_waiting = count + {4'd0, write_accept} - {4'd0, read_if_waiting};
  assign full_if_ready    = count_if_ready == 5'd16;
  assign full_if_waiting  = count_if_waiting == 5'd16;
  assign pointer_if_ready   = read_pointer + {3'd0, not_empty};
  assign pointer_if_waiting = read_pointer + {3'd0, read_if_waiting};
  assign valid_if_waiting   = rec_tvalid || not_empty;

  // Store each record in its own gated entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_accept && write_pointer == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= record_word;
      end
    end

    assign entry_word[index] = stored;
  end

  // Move the pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      fifo_full     <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      read_pointer <= rec_tready ? pointer_if_ready : pointer_if_waiting;
      count     <= rec_tready ? count_if_ready : count_if_waiting;
      fifo_full <= rec_tready ? full_if_ready : full_if_waiting;
    end
  end

  // Tile record bit 0, period search incomplete (doc/plan.rst, Change requests,
  // CR1): decoded from the head entry's type, column and row fields on its way
  // into the output register, so that the FIFO does not carry it and the port
  // comes straight from the register. The other record types keep the entry's
  // bit 0 (0 in region and merge records, SETk_LOW bit 0 in parameter records).
  assign head_word = entry_word[read_pointer];
  assign head_bit0 = head_word[63:62] == 2'd0 ? head_word[61:56] == 6'd0 || head_word[55:49] == 7'd0
                                              : head_word[0];

  // Load the output register; rec_tready is not registered, so a record can leave every cycle
  // Bit 0 resets to 1, the decode of the all-zero word that the other bits reset to, so that the
  // port reads as the decode of the register in every cycle from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tdata  <= 64'd1;
    end else begin
      rec_tvalid <= rec_tready ? not_empty : valid_if_waiting;
      if (read_accept) begin
        rec_tdata <= {head_word[63:1], head_bit0};
      end
    end
  end

  assign record_out = rec_tdata;

endmodule
