// Array-region segmenter

module segmenter #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  input  logic        rec_tready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched in layout, which connects scan_in and drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int HORIZONTAL = LAGS - 8;

  // Resets
  logic core_reset_n;
  logic apb_reset_n;
  logic holding_reset_n;

  // Settings
  logic         copy_valid;
  logic [11:0]  frame_lines;
  logic [15:0]  contrast_min;
  logic [15:0]  edge_min;
  logic [15:0]  period_match;
  logic [15:0]  period_rise;
  logic [191:0] threshold_sets;
  logic [15:0]  window_slope;
  logic [15:0]  window_offset;
  logic         settings_request;
  logic         settings_acknowledge;
  logic [251:0] holding_settings;
  logic         fetch_request;
  logic         status_request;
  logic         status_acknowledge;
  logic [84:0]  status_word;

  // Input unit
  logic [7:0]  lb_enable;
  logic [7:0]  lb_write;
  logic [7:0]  lb_address;
  logic [63:0] lb_write_data;
  logic [31:0] pixel_data;
  logic        pixel_valid;
  logic [8:0]  pixel_beat;
  logic [7:0]  site_counted;
  logic [7:0]  site_lag_one;
  logic        site_clock_enable;
  logic [5:0]  tag_column;
  logic [4:0]  tag_line;
  logic [6:0]  tag_row;
  logic        tag_first_row;
  logic        tag_last_row;
  logic        late_in_row;
  logic        frame_start;
  logic        frame_cut_short;
  logic        frame_streaming;
  logic        frame_ending;
  logic        frame_end_event;
  logic        line_error;
  logic        frame_error;
  logic        frame_started;

  // Line-buffer sites
  logic [31:0]  lag_one_chain [9];
  logic [103:0] vertical_sums;

  // Horizontal lags and texture
  logic [31:0]              lag_one_diff;
  logic [HORIZONTAL*13-1:0] lag_sums;
  logic                     lag_ready;
  logic [12:0]              texture_sum;
  logic [20:0]              texture_square;
  logic [20:0]              texture_grad_h;
  logic [20:0]              texture_grad_v;
  logic                     texture_ready;

  // Tiles
  logic                 tile_valid;
  logic [5:0]           tile_column;
  logic [6:0]           tile_row;
  logic                 tile_first_row;
  logic                 tile_last_row;
  logic [LAGS*16-1:0]   tile_lags;
  logic [17:0]          tile_sum;
  logic [25:0]          tile_square;
  logic [25:0]          tile_grad_h;
  logic [25:0]          tile_grad_v;

  // Classes
  logic        class_valid;
  logic [5:0]  class_column;
  logic [6:0]  class_row;
  logic        class_first_row;
  logic        class_last_row;
  logic [1:0]  class_code;
  logic [5:0]  class_period;
  logic [15:0] class_contrast;
  logic [15:0] class_edge;
  logic        class_excluded;

  // Records
  logic        swap;
  logic        record_write;
  logic [63:0] record_word;
  logic        fifo_full;
  logic        tile_drop;
  logic        region_drop;
  logic        group_drop;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // The holding registers take their reset values only while both resets
  // are low, so the combined reset goes to its own synchronizer and nowhere else.
  reset_sync u_holding_reset (
    .clk         (pclk),
    .reset_in_n  (presetn | rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (holding_reset_n)
  );

  // Tie the scan outputs low
  assign scan_out = '0;

  // Pixel input
  pixel_input u_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tuser         (pix_tuser),
    .pix_tlast         (pix_tlast),
    .frame_lines       (frame_lines),
    .lb_enable         (lb_enable),
    .lb_write          (lb_write),
    .lb_address        (lb_address),
    .lb_write_data     (lb_write_data),
    .pixel_data        (pixel_data),
    .pixel_valid       (pixel_valid),
    .pixel_beat        (pixel_beat),
    .site_counted      (site_counted),
    .site_lag_one      (site_lag_one),
    .site_clock_enable (site_clock_enable),
    .tag_column        (tag_column),
    .tag_line          (tag_line),
    .tag_row           (tag_row),
    .tag_first_row     (tag_first_row),
    .tag_last_row      (tag_last_row),
    .late_in_row       (late_in_row),
    .frame_start       (frame_start),
    .frame_cut_short   (frame_cut_short),
    .frame_streaming   (frame_streaming),
    .frame_ending      (frame_ending),
    .frame_end_event   (frame_end_event),
    .line_error        (line_error),
    .frame_error       (frame_error),
    .frame_started     (frame_started)
  );

  // Line-buffer sites
  assign lag_one_chain[0] = '0;

  line_buffer_site u_site0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[0]),
    .sram_write      (lb_write[0]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[0]),
    .lag_one         (site_lag_one[0]),
    .lag_one_in      (lag_one_chain[0]),
    .lag_one_out     (lag_one_chain[1]),
    .partial_sum     (vertical_sums[12:0])
  );

  line_buffer_site u_site1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[1]),
    .sram_write      (lb_write[1]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[1]),
    .lag_one         (site_lag_one[1]),
    .lag_one_in      (lag_one_chain[1]),
    .lag_one_out     (lag_one_chain[2]),
    .partial_sum     (vertical_sums[25:13])
  );

  line_buffer_site u_site2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[2]),
    .sram_write      (lb_write[2]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[2]),
    .lag_one         (site_lag_one[2]),
    .lag_one_in      (lag_one_chain[2]),
    .lag_one_out     (lag_one_chain[3]),
    .partial_sum     (vertical_sums[38:26])
  );

  line_buffer_site u_site3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[3]),
    .sram_write      (lb_write[3]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[3]),
    .lag_one         (site_lag_one[3]),
    .lag_one_in      (lag_one_chain[3]),
    .lag_one_out     (lag_one_chain[4]),
    .partial_sum     (vertical_sums[51:39])
  );

  line_buffer_site u_site4 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[4]),
    .sram_write      (lb_write[4]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[4]),
    .lag_one         (site_lag_one[4]),
    .lag_one_in      (lag_one_chain[4]),
    .lag_one_out     (lag_one_chain[5]),
    .partial_sum     (vertical_sums[64:52])
  );

  line_buffer_site u_site5 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[5]),
    .sram_write      (lb_write[5]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[5]),
    .lag_one         (site_lag_one[5]),
    .lag_one_in      (lag_one_chain[5]),
    .lag_one_out     (lag_one_chain[6]),
    .partial_sum     (vertical_sums[77:65])
  );

  line_buffer_site u_site6 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[6]),
    .sram_write      (lb_write[6]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[6]),
    .lag_one         (site_lag_one[6]),
    .lag_one_in      (lag_one_chain[6]),
    .lag_one_out     (lag_one_chain[7]),
    .partial_sum     (vertical_sums[90:78])
  );

  line_buffer_site u_site7 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_enable    (site_clock_enable),
    .sram_enable     (lb_enable[7]),
    .sram_write      (lb_write[7]),
    .sram_address    (lb_address),
    .sram_write_data (lb_write_data),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .counted         (site_counted[7]),
    .lag_one         (site_lag_one[7]),
    .lag_one_in      (lag_one_chain[7]),
    .lag_one_out     (lag_one_chain[8]),
    .partial_sum     (vertical_sums[103:91])
  );

  // Horizontal lags
  horizontal_lags #(
    .LAGS (LAGS)
  ) u_hlags (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .pixel_data   (pixel_data),
    .pixel_valid  (pixel_valid),
    .pixel_beat   (pixel_beat),
    .lag_one_diff (lag_one_diff),
    .lag_sums     (lag_sums),
    .lag_ready    (lag_ready)
  );

  // Texture energy
  texture_energy u_texture (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .pixel_data      (pixel_data),
    .pixel_valid     (pixel_valid),
    .pixel_phase     (pixel_beat[2:0]),
    .horizontal_diff (lag_one_diff),
    .vertical_diff   (lag_one_chain[8]),
    .texture_sum     (texture_sum),
    .texture_square  (texture_square),
    .texture_grad_h  (texture_grad_h),
    .texture_grad_v  (texture_grad_v),
    .texture_ready   (texture_ready)
  );

  // Tile accumulator
  accumulator #(
    .LAGS (LAGS)
  ) u_accum (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lag_ready       (lag_ready),
    .horizontal_sums (lag_sums),
    .vertical_sums   (vertical_sums),
    .texture_ready   (texture_ready),
    .texture_sum     (texture_sum),
    .texture_square  (texture_square),
    .texture_grad_h  (texture_grad_h),
    .texture_grad_v  (texture_grad_v),
    .tag_column      (tag_column),
    .tag_line        (tag_line),
    .tag_row         (tag_row),
    .tag_first_row   (tag_first_row),
    .tag_last_row    (tag_last_row),
    .tile_valid      (tile_valid),
    .tile_column     (tile_column),
    .tile_row        (tile_row),
    .tile_first_row  (tile_first_row),
    .tile_last_row   (tile_last_row),
    .tile_lags       (tile_lags),
    .tile_sum        (tile_sum),
    .tile_square     (tile_square),
    .tile_grad_h     (tile_grad_h),
    .tile_grad_v     (tile_grad_v)
  );

  // Classifier
  classifier #(
    .LAGS (LAGS)
  ) u_classifier (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .tile_valid      (tile_valid),
    .tile_column     (tile_column),
    .tile_row        (tile_row),
    .tile_first_row  (tile_first_row),
    .tile_last_row   (tile_last_row),
    .tile_lags       (tile_lags),
    .tile_sum        (tile_sum),
    .tile_square     (tile_square),
    .tile_grad_h     (tile_grad_h),
    .tile_grad_v     (tile_grad_v),
    .contrast_min    (contrast_min),
    .edge_min        (edge_min),
    .period_match    (period_match),
    .period_rise     (period_rise),
    .window_slope    (window_slope),
    .window_offset   (window_offset),
    .class_valid     (class_valid),
    .class_column    (class_column),
    .class_row       (class_row),
    .class_first_row (class_first_row),
    .class_last_row  (class_last_row),
    .class_code      (class_code),
    .class_period    (class_period),
    .class_contrast  (class_contrast),
    .class_edge      (class_edge),
    .class_excluded  (class_excluded)
  );

  // Region labeler
  region_labeler u_labeler (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .class_valid     (class_valid),
    .class_column    (class_column),
    .class_row       (class_row),
    .class_first_row (class_first_row),
    .class_last_row  (class_last_row),
    .class_code      (class_code),
    .class_period    (class_period),
    .class_contrast  (class_contrast),
    .class_edge      (class_edge),
    .class_excluded  (class_excluded),
    .frame_start     (frame_start),
    .frame_cut_short (frame_cut_short),
    .frame_streaming (frame_streaming),
    .frame_ending    (frame_ending),
    .frame_end_event (frame_end_event),
    .late_in_row     (late_in_row),
    .copy_valid      (copy_valid),
    .threshold_sets  (threshold_sets),
    .swap            (swap),
    .record_write    (record_write),
    .record_word     (record_word),
    .fifo_full       (fifo_full),
    .tile_drop       (tile_drop),
    .region_drop     (region_drop),
    .group_drop      (group_drop)
  );

  // Record output
  record_output u_records (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .record_write (record_write),
    .record_word  (record_word),
    .fifo_full    (fifo_full),
    .record_out   (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready)
  );

  // Core settings
  core_settings u_settings (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .holding_settings     (holding_settings),
    .fetch_request        (fetch_request),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_word          (status_word),
    .line_error           (line_error),
    .frame_error          (frame_error),
    .frame_started        (frame_started),
    .tile_drop            (tile_drop),
    .region_drop          (region_drop),
    .group_drop           (group_drop),
    .swap                 (swap),
    .copy_valid           (copy_valid),
    .frame_lines          (frame_lines),
    .contrast_min         (contrast_min),
    .edge_min             (edge_min),
    .period_match         (period_match),
    .period_rise          (period_rise),
    .threshold_sets       (threshold_sets),
    .window_slope         (window_slope),
    .window_offset        (window_offset)
  );

  // APB registers
  apb_registers u_apb (
    .pclk                 (pclk),
    .apb_reset_n          (apb_reset_n),
    .holding_reset_n      (holding_reset_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .holding_settings     (holding_settings),
    .fetch_request        (fetch_request),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_word          (status_word)
  );

endmodule
