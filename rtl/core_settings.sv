// Core settings and status

module core_settings (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         settings_request,
  output logic         settings_acknowledge,
  input  logic [251:0] holding_settings,
  output logic         fetch_request,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [84:0]  status_word,
  input  logic         line_error,
  input  logic         frame_error,
  input  logic         frame_started,
  input  logic         tile_drop,
  input  logic         region_drop,
  input  logic         group_drop,
  input  logic         swap,
  output logic         copy_valid,
  output logic [11:0]  frame_lines,
  output logic [15:0]  contrast_min,
  output logic [15:0]  edge_min,
  output logic [15:0]  period_match,
  output logic [15:0]  period_rise,
  output logic [191:0] threshold_sets,
  output logic [15:0]  window_slope,
  output logic [15:0]  window_offset
);

  localparam logic [251:0] SETTINGS_RESET = {176'd0, 16'd2048, 16'd1024, 16'd64, 16'd64, 12'h400};

  localparam int COUNTERS = 5;
  localparam int REGION_DROP_COUNTER = 1;

  logic                   request_synced;
  logic                   settings_load;
  logic                   shadow_clock;
  logic                   active_clock;
  logic [251:0]           shadow;
  logic [251:0]           active;
  logic [3*COUNTERS-1:0]  steps;
  logic [16*COUNTERS-1:0] counts;
  logic                   record_dropped;
  logic                   line_error_seen;
  logic                   frame_error_seen;
  logic                   acknowledge_synced;
  logic [2:0]             settle_count;
  logic                   status_load;
  logic                   status_clock;
  logic                   shadow_waiting;

  // Synchronize the copy request
  synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (settings_request),
    .data_out (request_synced)
  );

  // Take the holding registers once per request
  assign settings_load = request_synced & ~settings_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_acknowledge <= 1'b0;
      copy_valid           <= 1'b0;
      fetch_request        <= 1'b0;
    end else begin
      settings_acknowledge <= request_synced;
      copy_valid           <= copy_valid | settings_load;
      fetch_request        <= ~(copy_valid | settings_load);
    end
  end

  // Hold the received set
  // Every bank's clock also runs while rst_n is low, so that a simulator
  // that sees no reset edge at power-up still loads the reset values.
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (settings_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SETTINGS_RESET;
    end else begin
      shadow <= holding_settings;
    end
  end

  // Swap in the shadow set
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= SETTINGS_RESET;
    end else begin
      active <= shadow;
    end
  end

  assign frame_lines = active[11:0];
  assign contrast_min = active[27:12];
  assign edge_min = active[43:28];
  assign period_match = active[59:44];
  assign period_rise = active[75:60];
  assign threshold_sets = {16'd0, active[251:76]};
  assign window_slope = active[235:220];
  assign window_offset = active[251:236];

  // Flag a shadow set that no swap has made active
  // The flag sets on rst_n as well, because the active set is then the reset set and
  // not the committed one; the first swap after the fetch clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_waiting <= 1'b1;
    end else if (settings_load) begin
      shadow_waiting <= 1'b1;
    end else if (swap) begin
      shadow_waiting <= 1'b0;
    end
  end

  // Count events up to saturation
  // A frame passed over in the labeler's queue drops its four parameter records in one cycle, so the
  // region drop counter takes a step of up to five.
  assign steps = {3'(frame_started), 3'(frame_error), 3'(line_error), {group_drop, 1'b0, region_drop},
                  3'(tile_drop)};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clock;
    logic [2:0]  step;
    logic [16:0] sum;
    logic [15:0] count;

    assign step = steps[3*index +: 3];

    if (index == REGION_DROP_COUNTER) begin : g_step
      assign sum = {1'b0, count} + {14'd0, step};
    end else begin : g_increment
      assign sum = {1'b0, count} + 17'd1;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|step & ~&count) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign counts[16*index +: 16] = count;
  end

  // Keep the sticky status bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_dropped   <= 1'b0;
      line_error_seen  <= 1'b0;
      frame_error_seen <= 1'b0;
    end else begin
      record_dropped   <= record_dropped | tile_drop | region_drop | group_drop;
      line_error_seen  <= line_error_seen | line_error;
      frame_error_seen <= frame_error_seen | frame_error;
    end
  end

  // Synchronize the status acknowledge
  synchronizer u_acknowledge_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_synced)
  );

  // Wait after reset before the first status load
  // A reset can cut a request short just as the APB side starts to take the
  // source word, so the word is held for eight cycles after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (~&settle_count) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Load the source word and request its transfer
  assign status_load = &settle_count & ~status_request & ~acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  // Hold the source word
  // These keep their value through rst_n, because the APB side may be
  // sampling them when the reset arrives.
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_word <= {shadow_waiting, counts, frame_error_seen, line_error_seen, record_dropped, copy_valid};
  end

endmodule
