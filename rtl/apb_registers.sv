// APB registers

module apb_registers (
  input  logic         pclk,
  // The APB reset clears the response registers at once and is sampled as
  // data to reset the register file at a clock edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         apb_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         holding_reset_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         settings_request,
  input  logic         settings_acknowledge,
  output logic [251:0] holding_settings,
  input  logic         fetch_request,
  input  logic         status_request,
  output logic         status_acknowledge,
  input  logic [84:0]  status_word
);

  // The low byte counts the metal revisions (doc/plan.rst, Change requests)
  localparam logic [31:0] IDENTITY = 32'h5347_0200;

  localparam int FIELDS = 13;

  // Field tables, field 0 in the lowest position
  localparam logic [12*FIELDS-1:0] FIELD_ADDRESS = {
    12'h01C, 12'h018, 12'h034, 12'h030, 12'h02C, 12'h028, 12'h024, 12'h020,
    12'h014, 12'h010, 12'h00C, 12'h008, 12'h004
  };

  localparam logic [8*FIELDS-1:0] FIELD_LSB = {
    8'd236, 8'd220, 8'd204, 8'd172, 8'd156, 8'd124, 8'd108, 8'd76, 8'd60, 8'd44, 8'd28, 8'd12, 8'd0
  };

  localparam logic [6*FIELDS-1:0] FIELD_WIDTH = {
    6'd16, 6'd16, 6'd16, 6'd32, 6'd16, 6'd32, 6'd16, 6'd32, 6'd16, 6'd16, 6'd16, 6'd16, 6'd12
  };

  localparam logic [251:0] SETTINGS_RESET = {176'd0, 16'd2048, 16'd1024, 16'd64, 16'd64, 12'h400};

  logic               register_reset_synced;
  logic               register_reset_n;
  logic               acknowledge_synced;
  logic               fetch_synced;
  logic               status_request_synced;
  logic               transfer;
  logic               copy_busy;
  logic               copy_pending;
  logic               copy_start;
  logic               commit_write;
  logic               holding_load;
  logic               mirror_load;
  logic               read_clock;
  logic               holding_clock;
  logic               mirror_clock;
  logic [251:0]       settings;
  logic [FIELDS-1:0]  field_hit;
  logic [32*FIELDS-1:0] field_read;
  logic [84:0]        status_mirror;
  logic [31:0]        read_value;
  logic               identity_hit;
  logic               commit_hit;
  logic               status_hit;
  logic               counter_hit;
  logic [15:0]        counter_read;
  logic               address_known;
  logic               read_only_hit;
  logic               commit_refused;
  logic               slave_error;
  logic               set_waiting;
  logic               status_exchanged;
  logic               status_fresh;

  // Reset the register file at a clock edge
  // The assertion of presetn waits for a clock edge here, so that a commit
  // load into the holding registers is never cut in half. This stage has no
  // reset of its own for that reason.
  synchronizer u_register_reset (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (apb_reset_n),
    .data_out (register_reset_synced)
  );

  assign register_reset_n = scan_mode ? apb_reset_n : register_reset_synced;

  // Synchronize the core's handshake
  synchronizer u_acknowledge_synchronizer (
    .clk      (pclk),
    .rst_n    (register_reset_n),
    .data_in  (settings_acknowledge),
    .data_out (acknowledge_synced)
  );

  synchronizer u_fetch_synchronizer (
    .clk      (pclk),
    .rst_n    (register_reset_n),
    .data_in  (fetch_request),
    .data_out (fetch_synced)
  );

  synchronizer u_status_synchronizer (
    .clk      (pclk),
    .rst_n    (register_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  // Answer in the setup cycle or after reset
  assign transfer = apb_psel & (~apb_penable | ~apb_pready) & register_reset_n;

  // Store the threshold registers
  // Every bank's clock also runs while its reset is low, so that a simulator
  // that sees no reset edge at power-up still loads the reset values.
  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int LSB = int'(FIELD_LSB[8*field +: 8]);
    localparam int WIDTH = int'(FIELD_WIDTH[6*field +: 6]);

    logic             field_clock;
    logic [WIDTH-1:0] value;

    assign field_hit[field] = apb_paddr == FIELD_ADDRESS[12*field +: 12];

    clock_gate u_gate (
      .clk         (pclk),
      .enable      ((transfer & apb_pwrite & field_hit[field]) | ~register_reset_n),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock or negedge register_reset_n) begin
      if (!register_reset_n) begin
        value <= SETTINGS_RESET[LSB +: WIDTH];
      end else begin
        value <= apb_pwdata[WIDTH-1:0];
      end
    end

    assign settings[LSB +: WIDTH] = value;
    assign field_read[32*field +: 32] = field_hit[field] ? 32'(value) : 32'd0;
  end

  // Decode the other registers
  always_comb begin
    identity_hit = 1'b0;
    commit_hit   = 1'b0;
    status_hit   = 1'b0;
    counter_hit  = 1'b0;
    counter_read = '0;

    case (apb_paddr)
      12'h000: identity_hit = 1'b1;
      12'h040: commit_hit = 1'b1;
      12'h044: status_hit = 1'b1;
      12'h048: begin
        counter_hit  = 1'b1;
        counter_read = status_mirror[19:4];
      end
      12'h04C: begin
        counter_hit  = 1'b1;
        counter_read = status_mirror[35:20];
      end
      12'h050: begin
        counter_hit  = 1'b1;
        counter_read = status_mirror[51:36];
      end
      12'h054: begin
        counter_hit  = 1'b1;
        counter_read = status_mirror[67:52];
      end
      12'h058: begin
        counter_hit  = 1'b1;
        counter_read = status_mirror[83:68];
      end
      default: ;
    endcase
  end

  assign read_only_hit = identity_hit | status_hit | counter_hit;
  assign address_known = read_only_hit | commit_hit | (|field_hit);

  // Select the read word
  always_comb begin
    read_value = {16'd0, counter_read};

    for (int field = 0; field < FIELDS; field++) begin
      read_value = read_value | field_read[32*field +: 32];
    end

    if (identity_hit) begin
      read_value = IDENTITY;
    end

    if (status_hit) begin
      read_value = {26'd0, set_waiting, status_mirror[3:0], copy_busy};
    end
  end

  // Check the access
  assign commit_write = transfer & apb_pwrite & commit_hit & apb_pwdata[0];
  assign commit_refused = commit_hit & apb_pwdata[0] & copy_busy;
  assign slave_error = ~address_known | (apb_pwrite & (read_only_hit | commit_refused));

  // Register the response
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= transfer;
      apb_pslverr <= transfer & slave_error;
    end
  end

  clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (transfer | ~apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_prdata <= '0;
    end else if (apb_pwrite) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // Start a copy on commit, fetch or resend
  assign copy_busy = settings_request | acknowledge_synced;
  assign holding_load = commit_write & ~copy_busy;
  assign copy_start = ~copy_busy & (commit_write | copy_pending | fetch_synced);

  // Run the copy handshake
  // A copy that presetn cut short may never have reached the core, so the
  // holding registers are sent again after every presetn.
  always_ff @(posedge pclk or negedge register_reset_n) begin
    if (!register_reset_n) begin
      settings_request <= 1'b0;
      copy_pending     <= 1'b1;
    end else begin
      if (copy_start) begin
        settings_request <= 1'b1;
      end else if (acknowledge_synced) begin
        settings_request <= 1'b0;
      end

      if (copy_start) begin
        copy_pending <= 1'b0;
      end
    end
  end

  // Capture the holding registers
  clock_gate u_holding_gate (
    .clk         (pclk),
    .enable      (holding_load | ~holding_reset_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock or negedge holding_reset_n) begin
    if (!holding_reset_n) begin
      holding_settings <= SETTINGS_RESET;
    end else begin
      holding_settings <= settings;
    end
  end

  // Take the status word
  assign mirror_load = status_request_synced & ~status_acknowledge;

  clock_gate u_mirror_gate (
    .clk         (pclk),
    .enable      (mirror_load | ~register_reset_n),
    .test_enable (scan_en),
    .gated_clk   (mirror_clock)
  );

  always_ff @(posedge mirror_clock or negedge register_reset_n) begin
    if (!register_reset_n) begin
      status_mirror <= '0;
    end else begin
      status_mirror <= status_word;
    end
  end

  always_ff @(posedge pclk or negedge register_reset_n) begin
    if (!register_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  // Keep STATUS bit 5 until a swap makes the committed set active
  // Bit 5 falls only on a status word that the core took after it loaded the set,
  // with bit 84 low in it (the core sets that bit on each load and on rst_n, and
  // clears it at a swap). The copy's acknowledge falls after the load. The next
  // status exchange may still carry an older word, but the core takes the word after
  // it only once it has seen that exchange's acknowledge fall, so that word and all
  // later ones are newer than the load. Counting three cycles for each synchronizer,
  // bit 5 falls at most 20 pclk and 16 clk cycles (25 pclk cycles) after the later
  // of the load and the swap.
  always_ff @(posedge pclk or negedge register_reset_n) begin
    if (!register_reset_n) begin
      set_waiting      <= 1'b0;
      status_exchanged <= 1'b0;
      status_fresh     <= 1'b0;
    end else begin
      if (holding_load) begin
        set_waiting <= 1'b1;
      end else if (status_fresh & ~status_mirror[84]) begin
        set_waiting <= 1'b0;
      end

      if (holding_load | copy_busy) begin
        status_exchanged <= 1'b0;
        status_fresh     <= 1'b0;
      end else begin
        if (status_acknowledge) begin
          status_exchanged <= 1'b1;
        end
        if (mirror_load & status_exchanged) begin
          status_fresh <= 1'b1;
        end
      end
    end
  end

endmodule
