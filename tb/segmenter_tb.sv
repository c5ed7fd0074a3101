// Segmenter testbench

`timescale 1ns/1ps

module segmenter_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] FRAME_LINES_ADDRESS  = 12'h004;
  localparam logic [11:0] CONTRAST_MIN_ADDRESS = 12'h008;
  localparam logic [11:0] EDGE_MIN_ADDRESS     = 12'h00C;
  localparam logic [11:0] PERIOD_MATCH_ADDRESS = 12'h010;
  localparam logic [11:0] PERIOD_RISE_ADDRESS  = 12'h014;
  localparam logic [11:0] WINDOW_SLOPE_ADDRESS = 12'h018;
  localparam logic [11:0] WINDOW_OFFSET_ADDRESS = 12'h01C;
  localparam logic [11:0] SET0_LOW_ADDRESS     = 12'h020;
  localparam logic [11:0] SET0_HIGH_ADDRESS    = 12'h024;
  localparam logic [11:0] SET1_LOW_ADDRESS     = 12'h028;
  localparam logic [11:0] SET1_HIGH_ADDRESS    = 12'h02C;
  localparam logic [11:0] SET2_LOW_ADDRESS     = 12'h030;
  localparam logic [11:0] SET2_HIGH_ADDRESS    = 12'h034;
  localparam logic [11:0] COMMIT_ADDRESS       = 12'h040;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h044;
  localparam logic [11:0] TILE_DROPS_ADDRESS   = 12'h048;
  localparam logic [11:0] REGION_DROPS_ADDRESS = 12'h04C;
  localparam logic [11:0] LINE_ERRORS_ADDRESS  = 12'h050;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h054;
  localparam logic [11:0] FRAMES_ADDRESS       = 12'h058;
  localparam logic [31:0] ID_VALUE             = 32'h5347_0200;

  // Pseudo-addresses of the vector files
  localparam logic [11:0] READY_LOW_ADDRESS    = 12'hF00;
  localparam logic [11:0] READY_FREE_ADDRESS   = 12'hF01;
  localparam logic [11:0] CORE_RESET_ADDRESS   = 12'hF20;
  localparam logic [11:0] APB_RESET_ADDRESS    = 12'hF21;
  localparam logic [11:0] BOTH_RESETS_ADDRESS  = 12'hF22;

  // Record types
  localparam logic [1:0] TILE_RECORD      = 2'd0;
  localparam logic [1:0] REGION_RECORD    = 2'd1;
  localparam logic [1:0] MERGE_RECORD     = 2'd2;
  localparam logic [1:0] PARAMETER_RECORD = 2'd3;

  // Tiles outside the window, and the window record's class field
  localparam logic [1:0] EXCLUDED_CLASS = 2'd3;
  localparam logic [7:0] EXCLUDED_LABEL = 8'h80;

  // Minimum reset lengths (Segmenter interface, Resets)
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES  = 4;

  // Run settings
  string  test_name = "registers";
  int     seed = 1;
  real    clock_period = 7.3;
  real    apb_period = 20.0;
  real    apb_phase = 0.0;
  int     failure_limit = 1;
  bit     trace = 1'b0;
  bit     settings_ready = 1'b0;
  int     failures = 0;
  string  vector_folder = "tests/cases/vectors";

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  segmenter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failures
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s [test %s, clk cycle %0d, pclk cycle %0d, %0t]", message, test_name, cycle, apb_cycle, $time);
    if (failures >= failure_limit) begin
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Cycle counts
  longint cycle = 0;
  longint apb_cycle = 0;
  int     core_release_edges = 0;
  int     apb_release_edges = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000000) begin
      core_release_edges++;
    end
  end

  always @(posedge pclk) begin
    apb_cycle++;
    if (!presetn) begin
      apb_release_edges = 0;
    end else if (apb_release_edges < 1000000) begin
      apb_release_edges++;
    end
  end

  // Clocks
  // Each test starts both clocks again from low, pclk its phase after clk, as at the start of a run. A clock
  // stops only after a falling edge, so that no pulse is cut short.
  bit clocks_on = 1'b0;
  bit core_clock_stopped = 1'b1;
  bit apb_clock_stopped = 1'b1;

  initial begin : core_clock
    forever begin
      wait (clocks_on);
      core_clock_stopped = 1'b0;
      while (clocks_on || clk) begin
        #(clock_period / 2.0);
        clk = ~clk;
      end
      core_clock_stopped = 1'b1;
    end
  end

  initial begin : apb_clock
    forever begin
      wait (clocks_on);
      apb_clock_stopped = 1'b0;
      #(apb_phase);
      while (clocks_on || pclk) begin
        #(apb_period / 2.0);
        pclk = ~pclk;
      end
      apb_clock_stopped = 1'b1;
    end
  end

  task automatic start_clocks();
    clocks_on = 1'b0;
    wait (core_clock_stopped && apb_clock_stopped);
    clocks_on = 1'b1;
  endtask

  // Record decoding
  function automatic string describe(logic [63:0] word);
    case (word[63:62])
      TILE_RECORD:
        return $sformatf("%016h tile c%0d r%0d class %0d label %0d period %0d/%0d contrast %0d edge %0d",
                         word, word[61:56], word[55:49], word[48:47], word[46:39], word[38], word[37:33],
                         word[32:17], word[16:1]);
      REGION_RECORD:
        return $sformatf("%016h region root %0d class %0d columns %0d-%0d rows %0d-%0d area %0d period %0d/%0d",
                         word, word[61:54], word[53:52], word[51:46], word[45:40], word[39:33], word[32:26],
                         word[25:13], word[12], word[11:7]);
      MERGE_RECORD:
        return $sformatf("%016h merge old %0d root %0d at c%0d r%0d", word, word[61:54], word[53:46], word[45:40],
                         word[39:33]);
      default:
        if (word[61:60] == EXCLUDED_CLASS) begin
          return $sformatf("%016h window frame %0d A %0d B %0d D %0d", word, word[59:56], $signed(word[7:0]),
                           $signed(word[15:8]), $signed(word[31:16]));
        end else begin
          return $sformatf("%016h parameter class %0d frame %0d set %012h", word, word[61:60], word[59:56],
                           word[47:0]);
        end
    endcase
  endfunction

  // Scoreboard state
  logic [63:0] expected_records [$];
  logic [63:0] collected [$];
  int          expected_index = 0;
  bit          comparing = 1'b0;
  longint      record_count = 0;
  bit          measuring = 1'b0;
  bit          have_last_tile = 1'b0;
  int          last_tile_column = 0;
  int          last_tile_row = 0;
  longint      last_tile_cycle = 0;
  int          decision_gap = 0;
  int          decision_pairs = 0;
  int          edge_tiles [4] = '{0, 0, 0, 0};
  int          case_frame = -1;
  int          later_row_zero = 0;

  // Check each frame's tile records against the window that its window record carries
  bit          window_checking = 1'b0;
  bit          window_known = 1'b0;
  int          window_a = 0;
  int          window_b = 0;
  int          window_d = 0;
  int          window_frame = -1;
  int          parameter_frame = -1;
  int          window_records = 0;
  int          frame_tiles = 0;
  int          frame_inside = 0;
  int          frame_joins = 0;
  int          empty_frames = 0;
  int          on_line_tiles = 0;
  int          below_line_tiles = 0;
  int          excluded_tiles = 0;
  int          inside_tiles = 0;
  int          excluded_label_zero_live = 0;
  int          frames_without_line = 0;
  int          frames_not_cut = 0;
  int          merge_records = 0;
  int          parameter_frames = 0;
  bit          live_labels [128];
  int          frame_excluded_counts [$];
  int          frame_tile_counts [$];
  bit          observing_swaps = 1'b0;
  longint      swap_seen_cycles [$];
  logic [31:0] frame_windows [$];

  function automatic void window_reset();
    window_known = 1'b0;
    window_frame = -1;
    parameter_frame = -1;
    window_records = 0;
    frame_tiles = 0;
    frame_inside = 0;
    frame_joins = 0;
    empty_frames = 0;
    on_line_tiles = 0;
    below_line_tiles = 0;
    excluded_tiles = 0;
    inside_tiles = 0;
    excluded_label_zero_live = 0;
    frames_without_line = 0;
    frames_not_cut = 0;
    merge_records = 0;
    parameter_frames = 0;
    frame_excluded_counts.delete();
    frame_tile_counts.delete();
    swap_seen_cycles.delete();
    frame_windows.delete();
    foreach (live_labels[index]) begin
      live_labels[index] = 1'b0;
    end
  endfunction

  // Close the window checks of one frame
  int frame_on_line = 0;
  int frame_below_line = 0;

  function automatic void window_frame_done();
    if (!window_known || frame_tiles == 0) begin
      return;
    end
    window_known = 1'b0;
    frame_excluded_counts.push_back(frame_tiles - frame_inside);
    frame_tile_counts.push_back(frame_tiles);
    if (frame_inside == 0) begin
      empty_frames++;
      if (frame_joins != 0) begin
        fail($sformatf("frame %0d has every tile outside its window but %0d region or merge records", window_frame,
                       frame_joins));
      end
    end
    if (frame_on_line == 0 || frame_below_line == 0) begin
      frames_without_line++;
    end
    if (frame_inside == 0 || frame_inside == frame_tiles) begin
      frames_not_cut++;
    end
  endfunction

  function automatic void window_record_check(logic [63:0] word);
    int sum;
    bit is_inside;
    case (word[63:62])
      PARAMETER_RECORD: begin
        if (word[61:60] == 2'd0) begin
          window_frame_done();
          window_known = 1'b0;
          parameter_frame = int'(word[59:56]);
          parameter_frames++;
          if (observing_swaps) begin
            swap_seen_cycles.push_back(cycle + 1);
          end
          frame_tiles = 0;
          frame_inside = 0;
          frame_joins = 0;
          frame_on_line = 0;
          frame_below_line = 0;
        end else if (word[61:60] == EXCLUDED_CLASS) begin
          if (word[55:32] !== 24'h0) begin
            fail($sformatf("window record with bits 55:32 not 0: %s", describe(word)));
          end
          if (parameter_frame >= 0 && int'(word[59:56]) != parameter_frame) begin
            fail($sformatf("window record of frame %0d after the class 0 record of frame %0d", word[59:56],
                           parameter_frame));
          end
          window_a = int'($signed(word[7:0]));
          window_b = int'($signed(word[15:8]));
          window_d = int'($signed(word[31:16]));
          window_frame = int'(word[59:56]);
          window_known = 1'b1;
          window_records++;
          frame_windows.push_back(word[31:0]);
        end
      end
      TILE_RECORD: begin
        if (word[48:47] == EXCLUDED_CLASS && (word[46:39] !== EXCLUDED_LABEL || word[38:33] !== 6'd0)) begin
          fail($sformatf("excluded tile without label field 0x80 and period 0: %s", describe(word)));
        end
        if (word[48:47] != EXCLUDED_CLASS && word[46] !== 1'b0) begin
          fail($sformatf("tile of class %0d with label bit 46 set: %s", word[48:47], describe(word)));
        end
        if (word[48:47] == EXCLUDED_CLASS && live_labels[0]) begin
          excluded_label_zero_live++;
        end
        if (word[48:47] != EXCLUDED_CLASS) begin
          live_labels[word[45:39]] = 1'b1;
        end
        if (window_known) begin
          sum = window_a * int'(word[61:56]) + window_b * int'(word[55:49]);
          is_inside = sum >= window_d;
          if (is_inside == (word[48:47] == EXCLUDED_CLASS)) begin
            fail($sformatf("tile c%0d r%0d: A*c + B*r = %0d against D = %0d is %s the window, but its class is %0d",
                           word[61:56], word[55:49], sum, window_d, is_inside ? "inside" : "outside", word[48:47]));
          end
          frame_tiles++;
          frame_inside += is_inside;
          inside_tiles += is_inside;
          excluded_tiles += !is_inside;
          if (sum == window_d) begin
            frame_on_line++;
            on_line_tiles++;
          end
          if (sum == window_d - 1) begin
            frame_below_line++;
            below_line_tiles++;
          end
        end
      end
      REGION_RECORD: begin
        if (word[53:52] == EXCLUDED_CLASS) begin
          fail($sformatf("region record of class 3: %s", describe(word)));
        end
        live_labels[word[60:54]] = 1'b0;
        frame_joins++;
      end
      default: begin
        live_labels[word[60:54]] = 1'b0;
        frame_joins++;
        merge_records++;
      end
    endcase
  endfunction

  // Check one record as it leaves
  function automatic void take_record(logic [63:0] word);
    record_count++;
    if (window_checking) begin
      window_record_check(word);
    end
    if (trace) begin
      note($sformatf("record %0d: %s", record_count, describe(word)));
    end
    if (measuring && word[63:62] == TILE_RECORD) begin
      if (have_last_tile && word[55:49] == 7'(last_tile_row) && word[61:56] == 6'(last_tile_column + 1)) begin
        decision_pairs++;
        if (int'(cycle + 1 - last_tile_cycle) > decision_gap) begin
          decision_gap = int'(cycle + 1 - last_tile_cycle);
        end
      end
      have_last_tile = 1'b1;
      last_tile_column = int'(word[61:56]);
      last_tile_row = int'(word[55:49]);
      last_tile_cycle = cycle + 1;
    end
    if (word[63:62] == PARAMETER_RECORD && word[61:60] == 2'd0) begin
      case_frame++;
    end
    if (word[63:62] == TILE_RECORD) begin
      edge_tiles[{word[61:56] == 6'd0, word[55:49] == 7'd0}]++;
      if (word[55:49] == 7'd0 && case_frame > 0) begin
        later_row_zero++;
      end
    end
    if (!comparing) begin
      collected.push_back(word);
    end else if (expected_index >= expected_records.size()) begin
      fail($sformatf("unexpected record %0d after the %0d expected: %s", expected_index, expected_records.size(),
                     describe(word)));
      expected_index++;
    end else begin
      if (word !== expected_records[expected_index]) begin
        fail($sformatf("record %0d differs: expected %s, got %s", expected_index,
                       describe(expected_records[expected_index]), describe(word)));
      end
      expected_index++;
    end
  endfunction

  // Record output driver and protocol checks
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;

  bit     monitoring = 1'b0;
  int     ready_mode = READY_HIGH;
  int     ready_percent = 50;
  bit     ready_held_low = 1'b0;
  int     ready_low_run = 0;
  bit     holding_record = 1'b0;
  logic [63:0] held_record = '0;
  bit     ready_next;
  logic   search_expected;
  bit     search_wrong = 1'b0;
  logic [63:0] search_reported = '0;

  always @(negedge clk) begin
    if (monitoring) begin

      // Bit 0 follows the output word's type, column and row in every cycle, valid or not; a parameter
      // record's bit 0 is its set's, which the record comparison checks
      if (rst_n) begin
        case (rec_tdata[63:62])
          TILE_RECORD: search_expected = rec_tdata[61:56] == 6'd0 || rec_tdata[55:49] == 7'd0;
          PARAMETER_RECORD: search_expected = rec_tdata[0];
          default: search_expected = 1'b0;
        endcase
        if (rec_tdata[0] !== search_expected) begin
          if (!search_wrong || rec_tdata !== search_reported) begin
            fail($sformatf("rec_tdata[0] is %b, expected %b from bits 63:49, rec_tvalid %b: %s", rec_tdata[0],
                           search_expected, rec_tvalid, describe(rec_tdata)));
          end
          search_wrong = 1'b1;
          search_reported = rec_tdata;
        end else begin
          search_wrong = 1'b0;
        end
      end

      // Unknown or early valid
      if (rec_tvalid !== 1'b0 && rec_tvalid !== 1'b1) begin
        fail("rec_tvalid is unknown after reset");
      end
      if (rec_tvalid === 1'b1 && (!rst_n || core_release_edges < 2)) begin
        fail($sformatf("rec_tvalid high while rst_n is low or within two cycles of its release (%0d)",
                       core_release_edges));
      end

      // Valid held and data stable until ready
      if (holding_record && rst_n) begin
        if (rec_tvalid !== 1'b1) begin
          fail($sformatf("rec_tvalid fell before rec_tready took the record %s", describe(held_record)));
        end else if (rec_tdata !== held_record) begin
          fail($sformatf("rec_tdata changed before rec_tready: held %s, now %s", describe(held_record),
                         describe(rec_tdata)));
        end
      end

    end

    // Choose rec_tready for the coming edge
    if (ready_held_low) begin
      ready_next = 1'b0;
    end else if (ready_mode == READY_HIGH) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ($urandom_range(0, 99) < ready_percent) || ready_low_run >= 3;
    end
    ready_low_run = ready_next ? 0 : ready_low_run + 1;
    rec_tready = ready_next;

    // Transfer at the coming edge
    if (monitoring && rst_n && rec_tvalid === 1'b1 && ready_next) begin
      take_record(rec_tdata);
    end
    holding_record = monitoring && rst_n && rec_tvalid === 1'b1 && !ready_next;
    held_record = rec_tdata;
  end

  // APB response checks
  bit apb_monitoring = 1'b0;

  always @(negedge pclk) begin
    if (apb_monitoring) begin
      if (!presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
        fail($sformatf("APB response not cleared in reset: pready %b pslverr %b prdata %h", apb_pready,
                       apb_pslverr, apb_prdata));
      end
      if (presetn && apb_release_edges < 2 && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high within two cycles of presetn release (%0d)", apb_release_edges));
      end
    end
  end

  // Register table
  function automatic bit is_read_write(logic [11:0] address);
    return address inside {FRAME_LINES_ADDRESS, CONTRAST_MIN_ADDRESS, EDGE_MIN_ADDRESS, PERIOD_MATCH_ADDRESS,
                           PERIOD_RISE_ADDRESS, WINDOW_SLOPE_ADDRESS, WINDOW_OFFSET_ADDRESS, SET0_LOW_ADDRESS, SET0_HIGH_ADDRESS, SET1_LOW_ADDRESS,
                           SET1_HIGH_ADDRESS, SET2_LOW_ADDRESS, SET2_HIGH_ADDRESS};
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return is_read_write(address) ||
           address inside {ID_ADDRESS, COMMIT_ADDRESS, STATUS_ADDRESS, TILE_DROPS_ADDRESS, REGION_DROPS_ADDRESS,
                           LINE_ERRORS_ADDRESS, FRAME_ERRORS_ADDRESS, FRAMES_ADDRESS};
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      FRAME_LINES_ADDRESS: return 32'h0000_0FFF;
      SET0_LOW_ADDRESS, SET1_LOW_ADDRESS, SET2_LOW_ADDRESS: return 32'hFFFF_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ID_ADDRESS: return ID_VALUE;
      FRAME_LINES_ADDRESS: return 32'h400;
      CONTRAST_MIN_ADDRESS: return 32'd64;
      EDGE_MIN_ADDRESS: return 32'd64;
      PERIOD_MATCH_ADDRESS: return 32'd1024;
      PERIOD_RISE_ADDRESS: return 32'd2048;
      default: return 32'h0;
    endcase
  endfunction

  localparam logic [11:0] READ_WRITE_ADDRESSES [13] = '{
    FRAME_LINES_ADDRESS, CONTRAST_MIN_ADDRESS, EDGE_MIN_ADDRESS, PERIOD_MATCH_ADDRESS, PERIOD_RISE_ADDRESS,
    WINDOW_SLOPE_ADDRESS, WINDOW_OFFSET_ADDRESS, SET0_LOW_ADDRESS, SET0_HIGH_ADDRESS, SET1_LOW_ADDRESS, SET1_HIGH_ADDRESS, SET2_LOW_ADDRESS, SET2_HIGH_ADDRESS
  };

  localparam logic [11:0] READ_ONLY_ADDRESSES [7] = '{
    ID_ADDRESS, STATUS_ADDRESS, TILE_DROPS_ADDRESS, REGION_DROPS_ADDRESS, LINE_ERRORS_ADDRESS,
    FRAME_ERRORS_ADDRESS, FRAMES_ADDRESS
  };

  // Software view of the registers. A set holds the three class sets and, in 175:144, the window as its record
  // carries it.
  localparam int SET_BITS = 176;

  logic [31:0]  mirror [16];
  logic [SET_BITS-1:0] holding_sets = '0;

  function automatic void mirror_reset();
    for (int index = 0; index < 16; index++) begin
      mirror[index] = reset_value(12'(index * 4));
    end
  endfunction

  function automatic logic [SET_BITS-1:0] mirror_sets();
    logic [SET_BITS-1:0] sets;
    for (int class_index = 0; class_index < 3; class_index++) begin
      sets[class_index * 48 +: 32] = mirror[8 + 2 * class_index];
      sets[class_index * 48 + 32 +: 16] = mirror[9 + 2 * class_index][15:0];
    end
    sets[144 +: 16] = mirror[6][15:0];
    sets[160 +: 16] = mirror[7][15:0];
    return sets;
  endfunction

  // STATUS bit 5 as software expects it. An accepted commit sets it, and presetn or the swap of a frame started
  // after the commit clears it.
  bit waiting_expected = 1'b0;

  always @(negedge presetn) begin
    waiting_expected = 1'b0;
  end

  // One APB transfer, abandoned if presetn falls under it
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waits;
    bit near_reset;
    waits = 0;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    near_reset = apb_release_edges < 4;

    // Setup phase
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;

    // Access phase
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        break;
      end
      waits++;
      if (waits > 20) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    if (completed) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if (write && address == COMMIT_ADDRESS && data[0] && error === 1'b0) begin
        waiting_expected = 1'b1;
      end
      if (waits > 0 && !near_reset) begin
        fail($sformatf("APB access to %h took %0d wait states", address, waits));
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, ignored, error, completed);
    if (!completed) begin
      fail($sformatf("APB write of %h to %h abandoned", data, address));
    end else if (error !== !(is_read_write(address) || address == COMMIT_ADDRESS)) begin
      fail($sformatf("APB write of %h to %h: pslverr %b", data, address, error));
    end
    if (completed && is_read_write(address)) begin
      mirror[address[5:2]] = data & register_mask(address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, data, error, completed);
    if (!completed) begin
      fail($sformatf("APB read of %h abandoned", address));
    end else if (error !== !is_mapped(address)) begin
      fail($sformatf("APB read of %h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  // Read every register against the software view
  task automatic check_registers(input string where);
    apb_expect(ID_ADDRESS, ID_VALUE, where);
    apb_expect(COMMIT_ADDRESS, 32'h0, where);
    foreach (READ_WRITE_ADDRESSES[index]) begin
      apb_expect(READ_WRITE_ADDRESSES[index], mirror[READ_WRITE_ADDRESSES[index][5:2]], where);
    end
  endtask

  // Write every register from the software view
  task automatic restore_registers();
    foreach (READ_WRITE_ADDRESSES[index]) begin
      apb_write(READ_WRITE_ADDRESSES[index], mirror[READ_WRITE_ADDRESSES[index][5:2]]);
    end
  endtask

  // STATUS may be about 20 pclk cycles old, so a poll starts 40 cycles after rst_n rises
  longint core_release_apb_cycle = 0;

  always @(posedge rst_n) begin
    core_release_apb_cycle = apb_cycle;
  end

  // Wait until no copy is in progress and the core holds one
  task automatic wait_copy_done(input string where);
    logic [31:0] status;
    while (apb_cycle < core_release_apb_cycle + 40) begin
      @(posedge pclk);
    end
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[1:0] == 2'b10) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %h, the copy to the core never completes", where, status));
  endtask

  task automatic commit(input string where);
    apb_write(COMMIT_ADDRESS, 32'h1);
    holding_sets = mirror_sets();
    wait_copy_done(where);
  endtask

  // APB ownership between the case player and a reset in mid-traffic
  bit apb_owned = 1'b0;

  task automatic apb_take();
    while (apb_owned) begin
      @(negedge pclk);
    end
    apb_owned = 1'b1;
  endtask

  task automatic apb_give();
    apb_owned = 1'b0;
  endtask

  // Resets
  task automatic core_reset(input int length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  // Both resets, overlapping for the minimum length of each, in one of three orders
  task automatic both_resets(input int order);
    case (order)
      0: begin
        @(posedge pclk);
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      1: begin
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      default: begin
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    endcase
  endtask

  // Power-up: both resets, then the first copy of the reset set
  int frame_number = 0;
  int frames_seen = 0;
  int frame_errors_seen = 0;
  bit frame_open = 1'b0;

  task automatic power_up(input int order);
    both_resets(order);
    comparing = 1'b0;
    collected.delete();
    monitoring = 1'b1;
    apb_monitoring = 1'b1;
    mirror_reset();
    holding_sets = '0;
    frame_number = 0;
    frames_seen = 0;
    frame_errors_seen = 0;
    frame_open = 1'b0;
    wait_copy_done("power-up");

    // Check that no record left before a frame started
    if (collected.size() != 0) begin
      fail($sformatf("%0d records after power-up with no frame start, first %s", collected.size(),
                     describe(collected[0])));
    end
  endtask

  // Pixel driver
  task automatic pixel_idle();
    pix_tvalid = 1'b0;
    pix_tdata = $urandom;
    pix_tuser = 1'($urandom);
    pix_tlast = 1'($urandom);
  endtask

  task automatic pixel_beat(input logic [33:0] beat);
    if (beat[32] && rst_n && core_release_edges >= 2) begin
      waiting_expected = 1'b0;
    end
    pix_tvalid = 1'b1;
    pix_tdata = beat[31:0];
    pix_tuser = beat[32];
    pix_tlast = beat[33];
  endtask

  // Wait for records to arrive, then for silence
  task automatic collect(input int count, input int limit_cycles, input int quiet_cycles);
    longint start;
    start = cycle;
    while (collected.size() < count && cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    repeat (quiet_cycles) @(posedge clk);
  endtask

  // Probe: one beat with pix_tuser starts a frame, whose four parameter records show the active sets and window
  logic [SET_BITS-1:0] probed_sets = '0;

  task automatic probe_frame(input logic [SET_BITS-1:0] sets, input logic [SET_BITS-1:0] other_sets,
                             input string where);
    int first_number;
    comparing = 1'b0;
    collected.delete();
    @(negedge clk);
    pixel_beat({2'b01, 32'($urandom)});
    @(negedge clk);
    pixel_idle();
    if (frame_open) begin
      frame_errors_seen++;
    end
    frames_seen++;
    frame_open = 1'b1;
    collect(4, 6000, 600);
    if (collected.size() != 4) begin
      fail($sformatf("%s: %0d records after a frame start, expected four parameter records", where,
                     collected.size()));
      return;
    end

    // All four records from one set, never a mix
    probed_sets = {collected[3][31:0], collected[2][47:0], collected[1][47:0], collected[0][47:0]};
    if (probed_sets !== sets && probed_sets !== other_sets) begin
      fail($sformatf("%s: parameter records carry %044h, expected %044h%s", where, probed_sets, sets,
                     other_sets !== sets ? $sformatf(" or %044h", other_sets) : ""));
    end
    first_number = int'(collected[0][59:56]);
    for (int class_index = 0; class_index < 3; class_index++) begin
      logic [63:0] word;
      logic [63:0] expected;
      word = collected[class_index];
      expected = {PARAMETER_RECORD, 2'(class_index), 4'(frame_number), 8'h00, word[47:0]};
      if (word !== expected) begin
        fail($sformatf("%s: parameter record %0d is %s, expected class %0d of frame %0d", where, class_index,
                       describe(word), class_index, frame_number));
      end
    end
    if (collected[3] !== {PARAMETER_RECORD, EXCLUDED_CLASS, 4'(frame_number), 24'h0, collected[3][31:0]}) begin
      fail($sformatf("%s: parameter record 3 is %s, expected the window record of frame %0d", where,
                     describe(collected[3]), frame_number));
    end
    frame_number = (first_number + 1) % 16;
  endtask

  // Counters and STATUS against what the run has done
  task automatic check_counters(input int tile_drops, input int region_drops, input int line_errors,
                                input int frame_errors, input int frames, input string where,
                                input int waiting = -1);
    logic [31:0] status;
    repeat (40) @(posedge pclk);
    if (waiting < 0) begin
      waiting = int'(waiting_expected);
    end
    apb_expect(TILE_DROPS_ADDRESS, 32'(tile_drops), {where, ", TILE_DROPS"});
    apb_expect(REGION_DROPS_ADDRESS, 32'(region_drops), {where, ", REGION_DROPS"});
    apb_expect(LINE_ERRORS_ADDRESS, 32'(line_errors), {where, ", LINE_ERRORS"});
    apb_expect(FRAME_ERRORS_ADDRESS, 32'(frame_errors), {where, ", FRAME_ERRORS"});
    apb_expect(FRAMES_ADDRESS, 32'(frames), {where, ", FRAMES"});
    status = {26'h0, waiting != 0, frame_errors != 0, line_errors != 0, tile_drops + region_drops != 0, 1'b1, 1'b0};
    apb_expect(STATUS_ADDRESS, status, {where, ", STATUS"});
  endtask

  // Vector cases
  logic [33:0]  case_beats [$];
  logic [31:0]  action_beats [$];
  logic [11:0]  action_addresses [$];
  logic [31:0]  action_data [$];
  int           case_counts [6];
  string        case_name = "";

  function automatic bit read_lines(string path, output string lines [$]);
    int handle;
    string line;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" ||
                                line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "/" || line[0] == "@") begin
        continue;
      end
      lines.push_back(line);
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string lines [$];
    logic [63:0] value;
    logic [31:0] beat_index;
    logic [31:0] address;
    logic [31:0] data;
    string base;
    base = {vector_folder, "/", name};
    case_name = name;
    case_beats.delete();
    action_beats.delete();
    action_addresses.delete();
    action_data.delete();
    expected_records.delete();

    // Beats
    if (!read_lines({base, ".beats"}, lines)) begin
      return 1'b0;
    end
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h", value) != 1) begin
        fail($sformatf("%s.beats line %0d unreadable: %s", name, index, lines[index]));
        return 1'b0;
      end
      case_beats.push_back(value[33:0]);
    end

    // APB actions
    if (!read_lines({base, ".apb"}, lines)) begin
      return 1'b0;
    end
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h %h %h", beat_index, address, data) != 3) begin
        fail($sformatf("%s.apb line %0d unreadable: %s", name, index, lines[index]));
        return 1'b0;
      end
      action_beats.push_back(beat_index);
      action_addresses.push_back(address[11:0]);
      action_data.push_back(data);
    end

    // Expected records
    if (!read_lines({base, ".records"}, lines)) begin
      return 1'b0;
    end
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h", value) != 1) begin
        fail($sformatf("%s.records line %0d unreadable: %s", name, index, lines[index]));
        return 1'b0;
      end
      expected_records.push_back(value);
    end

    // Expected counters
    if (!read_lines({base, ".counts"}, lines)) begin
      return 1'b0;
    end
    if (lines.size() != 6) begin
      fail($sformatf("%s.counts holds %0d lines, not 6", name, lines.size()));
      return 1'b0;
    end
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h", value) != 1) begin
        fail($sformatf("%s.counts line %0d unreadable", name, index));
        return 1'b0;
      end
      case_counts[index] = int'(value);
    end
    note($sformatf("case %s: %0d beats, %0d APB actions, %0d records", name, case_beats.size(),
                   action_beats.size(), expected_records.size()));
    return 1'b1;
  endfunction

  // One action of a case's APB file
  task automatic case_action(input int index);
    logic [11:0] address;
    int length;
    address = action_addresses[index];
    length = int'(action_data[index]);
    case (address)
      READY_LOW_ADDRESS: ready_held_low = 1'b1;
      READY_FREE_ADDRESS: ready_held_low = 1'b0;
      CORE_RESET_ADDRESS: begin
        note($sformatf("case %s: rst_n for %0d cycles", case_name, length));
        core_reset(length);
        repeat (8) @(posedge clk);
      end
      APB_RESET_ADDRESS: begin
        note($sformatf("case %s: presetn for %0d cycles", case_name, length));
        apb_take();
        apb_reset(length);
        mirror_reset();
        repeat (4) @(posedge pclk);
        apb_give();
      end
      BOTH_RESETS_ADDRESS: begin
        note($sformatf("case %s: both resets for %0d cycles", case_name, length));
        apb_take();
        @(posedge pclk);
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (length) @(posedge pclk);
        #1;
        presetn = 1'b1;
        rst_n = 1'b1;
        mirror_reset();
        holding_sets = '0;
        repeat (4) @(posedge pclk);
        repeat (8) @(posedge clk);
        apb_give();
      end
      default: begin
        apb_take();
        if (address == COMMIT_ADDRESS) begin
          wait_copy_done({case_name, " before a commit"});
        end
        apb_write(address, action_data[index]);
        if (address == COMMIT_ADDRESS && action_data[index][0]) begin
          holding_sets = mirror_sets();
          wait_copy_done({case_name, " commit"});
        end
        apb_give();
      end
    endcase
  endtask

  // Play settings
  int     gap_percent = 0;
  int     disturb_beat = -1;
  bit     stop_stream = 1'b0;
  bit     stop_before_frame = 1'b0;
  longint stream_cycles = 0;
  longint stream_beats = 0;
  real    stream_start_ns = 0.0;
  real    stream_end_ns = 0.0;
  event   disturb_now;

  // Drive a loaded case: beats, APB actions and an optional disturbance
  task automatic drive_case();
    int action;
    action = 0;
    stop_stream = 1'b0;
    stream_cycles = 0;
    stream_beats = 0;
    for (int beat = 0; beat < case_beats.size(); beat++) begin
      while (action < action_beats.size() && action_beats[action] <= 32'(beat)) begin
        @(negedge clk);
        pixel_idle();
        case_action(action);
        action++;
      end
      if (beat == disturb_beat) begin
        -> disturb_now;
      end
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        pixel_idle();
      end
      @(negedge clk);
      if (stop_stream || (stop_before_frame && case_beats[beat][32])) begin
        pixel_idle();
        stop_stream = 1'b1;
        break;
      end
      pixel_beat(case_beats[beat]);
      if (stream_beats == 0) begin
        stream_start_ns = $realtime;
      end
      stream_beats++;
      stream_cycles++;
      stream_end_ns = $realtime;
    end
    @(negedge clk);
    pixel_idle();
    while (!stop_stream && action < action_beats.size()) begin
      case_action(action);
      action++;
    end
  endtask

  // Wait for the expected records and at least 8,192 cycles, then 100 pclk cycles, then the counters
  task automatic finish_case();
    longint start;
    start = cycle;
    while ((expected_index < expected_records.size() && cycle - start < 40000) || cycle - start < 8192) begin
      @(posedge clk);
    end
    if (expected_index < expected_records.size()) begin
      fail($sformatf("case %s: %0d of %0d records arrived; next expected %s", case_name, expected_index,
                     expected_records.size(), describe(expected_records[expected_index])));
    end
    repeat (100) @(posedge pclk);
    comparing = 1'b0;
    apb_take();
    check_counters(case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[4],
                   {"case ", case_name}, case_counts[5]);
    apb_give();
    note($sformatf("case %s: %0d records checked", case_name, expected_index));
  endtask

  // Play a case from power-up
  task automatic play_case(input string name, input int order);
    power_up(order);
    if (!load_case(name)) begin
      return;
    end
    expected_index = 0;
    comparing = 1'b1;
    drive_case();
    finish_case();
  endtask

  // Test: sustained workload at full rate
  task automatic test_workload();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    power_up(0);
    if (!load_case("workload")) begin
      return;
    end
    expected_index = 0;
    comparing = 1'b1;
    measuring = 1'b1;
    drive_case();
    finish_case();
    measuring = 1'b0;
    if (decision_pairs == 0) begin
      fail("workload: no pair of successive tile decisions was seen");
    end
    $display("FIGURE pixels_per_cycle %.3f", 4.0 * real'(stream_beats) / real'(stream_cycles));
    $display("FIGURE decision_cycles %0d", decision_gap);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE stream_start_ns %.1f", stream_start_ns);
    $display("FIGURE stream_end_ns %.1f", stream_end_ns);
    if (decision_gap > 8) begin
      fail($sformatf("workload: %0d cycles between tile decisions, more than 8", decision_gap));
    end
  endtask

  // Test: cases under random rec_tready and pixel gaps
  task automatic test_cases(input string names [$]);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + $urandom_range(0, 40);
    gap_percent = 5 + $urandom_range(0, 10);
    note($sformatf("rec_tready high %0d%%, pixel gaps %0d%%", ready_percent, gap_percent));
    foreach (names[index]) begin
      play_case(names[index], index % 3);
    end
  endtask

  // Test: search-incomplete bit at column 0 and row 0, after early frame starts
  localparam string EDGE_KINDS [4] = '{"outside column 0 and row 0", "in row 0 only", "in column 0 only",
                                       "in column 0 and row 0"};

  task automatic test_search_edges();
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    gap_percent = 5;
    power_up(1);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID");
    edge_tiles = '{0, 0, 0, 0};
    case_frame = -1;
    later_row_zero = 0;
    if (!load_case("search_edges")) begin
      return;
    end
    expected_index = 0;
    comparing = 1'b1;
    drive_case();
    finish_case();

    // Every kind of tile was seen, and row 0 again after each early start
    note($sformatf("tile records: %0d neither, %0d row 0, %0d column 0, %0d both; %0d row 0 tiles of later frames",
                   edge_tiles[0], edge_tiles[1], edge_tiles[2], edge_tiles[3], later_row_zero));
    foreach (edge_tiles[index]) begin
      if (edge_tiles[index] == 0) begin
        fail($sformatf("search_edges: no tile record %s", EDGE_KINDS[index]));
      end
    end
    if (later_row_zero < 64 + 25) begin
      fail($sformatf("search_edges: %0d row 0 tile records after early starts, expected at least 89",
                     later_row_zero));
    end
  endtask

  // Test: FIFO full and drops, with rec_tready windows from the case
  task automatic test_fifo_full();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    play_case("fifo_full", 1);
  endtask

  // Write three sets into the SET registers
  task automatic write_sets(input logic [SET_BITS-1:0] sets);
    for (int class_index = 0; class_index < 3; class_index++) begin
      apb_write(12'(SET0_LOW_ADDRESS + 8 * class_index), sets[class_index * 48 +: 32]);
      apb_write(12'(SET0_HIGH_ADDRESS + 8 * class_index), {16'h0, sets[class_index * 48 + 32 +: 16]});
    end
    apb_write(WINDOW_SLOPE_ADDRESS, {16'h0, sets[144 +: 16]});
    apb_write(WINDOW_OFFSET_ADDRESS, {16'h0, sets[160 +: 16]});
  endtask

  function automatic logic [SET_BITS-1:0] random_sets();
    return SET_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  // Test: registers, commit and status
  localparam logic [11:0] UNMAPPED_ADDRESSES [13] = '{
    12'h01A, 12'h01E, 12'h038, 12'h03C, 12'h05C, 12'h060, 12'h080, 12'h100, 12'h204, 12'h404, 12'h804, 12'h844,
    12'hFFC
  };

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [SET_BITS-1:0] first_sets;
    bit error;
    bit completed;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    power_up(0);

    // Reset values
    note("reset values");
    apb_expect(STATUS_ADDRESS, 32'h2, "reset STATUS");
    foreach (READ_ONLY_ADDRESSES[index]) begin
      if (READ_ONLY_ADDRESSES[index] != STATUS_ADDRESS) begin
        apb_expect(READ_ONLY_ADDRESSES[index], reset_value(READ_ONLY_ADDRESSES[index]), "reset value");
      end
    end
    check_registers("reset value");

    // Read-back of every writable bit, one register at a time
    note("read-back");
    foreach (READ_WRITE_ADDRESSES[index]) begin
      apb_write(READ_WRITE_ADDRESSES[index], 32'hFFFF_FFFF);
      check_registers("all ones");
      apb_write(READ_WRITE_ADDRESSES[index], 32'hA5C3_5A3C ^ 32'(index * 32'h0101_0101));
      check_registers("pattern");
    end
    foreach (READ_WRITE_ADDRESSES[index]) begin
      apb_write(READ_WRITE_ADDRESSES[index], ~mirror[READ_WRITE_ADDRESSES[index][5:2]]);
    end
    check_registers("inverted");

    // Unmapped addresses read 0 with pslverr and take no write
    note("unmapped addresses");
    foreach (UNMAPPED_ADDRESSES[index]) begin
      apb_expect(UNMAPPED_ADDRESSES[index], 32'h0, "unmapped read");
      apb_write(UNMAPPED_ADDRESSES[index], 32'hFFFF_FFFF);
    end
    check_registers("after unmapped writes");

    // Read-only registers refuse writes
    note("read-only registers");
    foreach (READ_ONLY_ADDRESSES[index]) begin
      apb_write(READ_ONLY_ADDRESSES[index], 32'hFFFF_FFFF);
    end
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after write");
    check_counters(0, 0, 0, 0, 0, "read-only writes");
    check_registers("after read-only writes");

    // Power-up with no commit: the reset set (second review, case 4)
    note("power-up set");
    probe_frame('0, '0, "power-up frame");

    // A write of COMMIT with bit 0 low commits nothing
    note("commit bit 0 low");
    first_sets = random_sets();
    write_sets(first_sets);
    first_sets = mirror_sets();
    apb_write(COMMIT_ADDRESS, 32'hFFFF_FFFE);
    apb_expect(STATUS_ADDRESS, 32'h2, "STATUS after COMMIT with bit 0 low");
    probe_frame('0, '0, "frame after COMMIT with bit 0 low");

    // Busy shows at once after a commit
    note("commit and busy");
    apb_write(COMMIT_ADDRESS, 32'hFFFF_FFFF);
    holding_sets = first_sets;
    apb_read(STATUS_ADDRESS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h right after a commit: busy is not shown", status));
    end
    if (status[5] !== 1'b1) begin
      fail($sformatf("STATUS %h right after a commit: bit 5 (waiting) is not set", status));
    end
    wait_copy_done("first commit");
    probe_frame(holding_sets, holding_sets, "frame after the first commit");

    // A commit right after a commit is refused (second review, case 3)
    note("commit while busy");
    write_sets(~first_sets);
    apb_write(COMMIT_ADDRESS, 32'h1);
    holding_sets = mirror_sets();
    apb_transfer(1'b1, COMMIT_ADDRESS, 32'h1, value, error, completed);
    if (!completed || error !== 1'b1) begin
      fail($sformatf("a commit right after a commit answered pslverr %b, expected 1", error));
    end
    apb_read(STATUS_ADDRESS, status);
    if (status[5] !== 1'b1) begin
      fail($sformatf("STATUS %h after a refused commit: bit 5 (waiting) is not kept", status));
    end
    wait_copy_done("commit while busy");
    probe_frame(holding_sets, holding_sets, "frame after a refused commit");

    // A refused commit leaves the holding registers; it is refused only while STATUS shows busy
    write_sets(first_sets);
    apb_write(COMMIT_ADDRESS, 32'h1);
    holding_sets = mirror_sets();
    apb_write(SET1_LOW_ADDRESS, 32'hDEAD_BEEF);
    apb_read(STATUS_ADDRESS, status);
    apb_transfer(1'b1, COMMIT_ADDRESS, 32'h1, value, error, completed);
    note($sformatf("commit after a write and STATUS %h: pslverr %b", status, error));
    if (error === 1'b1 && status[0] !== 1'b1) begin
      fail("a commit was refused although STATUS showed no copy in progress");
    end
    if (error === 1'b0) begin
      holding_sets = mirror_sets();
    end
    wait_copy_done("commit after a write");
    probe_frame(holding_sets, holding_sets, "frame after a commit that followed a write");

    // Writes after a commit wait for the next commit
    apb_write(SET2_HIGH_ADDRESS, 32'h0000_7777);
    probe_frame(holding_sets, holding_sets, "frame after an uncommitted write");
    check_counters(0, 0, 0, frame_errors_seen, frames_seen, "probe frames");

    // Line errors: a good line, a line with pix_tlast early, and pix_tlast missing at beat 511
    note("line errors");
    test_line_errors();
    note("line errors saturate");
    test_saturation();
  endtask

  // Line error counting on one frame of three lines
  task automatic test_line_errors();
    comparing = 1'b0;
    collected.delete();
    for (int line = 0; line < 3; line++) begin
      for (int beat = 0; beat < 512; beat++) begin
        @(negedge clk);
        pixel_beat({(line == 0 && beat == 511) || (line == 1 && (beat == 3 || beat == 511)),
                    line == 0 && beat == 0, 32'($urandom)});
      end
    end
    @(negedge clk);
    pixel_idle();
    frame_errors_seen += frame_open ? 1 : 0;
    frames_seen++;
    frame_open = 1'b1;
    collect(4, 6000, 600);
    if (collected.size() != 4) begin
      fail($sformatf("line errors frame: %0d records, expected four parameter records", collected.size()));
    end
    check_counters(0, 0, 2, frame_errors_seen, frames_seen, "line errors");
  endtask

  // Line errors saturate: 129 lines with pix_tlast high on every beat, under random rec_tready and no drop
  task automatic test_saturation();
    apb_write(FRAME_LINES_ADDRESS, 32'hFFF);
    commit("frame of 4095 lines");
    comparing = 1'b0;
    collected.delete();
    for (int line = 0; line < 129; line++) begin
      for (int beat = 0; beat < 512; beat++) begin
        @(negedge clk);
        pixel_beat({1'b1, line == 0 && beat == 0, 32'($urandom)});
      end
    end
    @(negedge clk);
    pixel_idle();
    frame_errors_seen += frame_open ? 1 : 0;
    frames_seen++;
    frame_open = 1'b1;
    repeat (3000) @(posedge clk);
    if (collected.size() < 4 + 4 * 64) begin
      fail($sformatf("%0d records from four tile rows, expected at least %0d", collected.size(), 4 + 4 * 64));
    end
    check_counters(0, 0, 16'hFFFF, frame_errors_seen, frames_seen, "saturated line errors");
  endtask

  // Test: rst_n alone in mid-traffic, the first beat after it, and a frame right after it
  task automatic test_core_reset();
    logic [SET_BITS-1:0] sets;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_percent = 5;
    power_up(1);
    if (!load_case("stripes")) begin
      return;
    end

    // Reset in the middle of a tile row, the stream going on until the next frame start
    expected_index = 0;
    comparing = 1'b1;
    disturb_beat = case_beats.size() * 3 / 4;
    stop_before_frame = 1'b0;
    fork
      drive_case();
      begin
        @(disturb_now);
        note($sformatf("rst_n at beat %0d, line %0d of its tile row", disturb_beat, (disturb_beat / 512) % 32));
        stop_before_frame = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        comparing = 1'b0;
        collected.delete();
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    disturb_beat = -1;
    stop_before_frame = 1'b0;
    note($sformatf("%0d records matched before the reset", expected_index));
    repeat (2000) @(posedge clk);
    if (collected.size() != 0) begin
      fail($sformatf("%0d records after rst_n with no frame start, first %s", collected.size(),
                     describe(collected[0])));
    end

    // APB side untouched, counters and sticky bits cleared
    wait_copy_done("after rst_n");
    check_registers("after rst_n");
    frames_seen = 0;
    frame_errors_seen = 0;
    frame_open = 1'b0;
    frame_number = 0;
    check_counters(0, 0, 0, 0, 0, "after rst_n");

    // A set the frame after the reset must carry
    sets = random_sets();
    write_sets(sets);
    commit("set before the reset");
    sets = holding_sets;

    // A beat in the first cycle after rst_n is ignored
    note("frame start in the first cycle after rst_n");
    comparing = 1'b0;
    collected.delete();
    core_reset(CORE_RESET_CYCLES);
    @(negedge clk);
    pixel_beat({2'b01, 32'($urandom)});
    @(negedge clk);
    pixel_idle();
    collect(1, 3000, 0);
    if (collected.size() != 0) begin
      fail($sformatf("a pix_tuser beat in the first cycle after rst_n started a frame: %s", describe(collected[0])));
    end
    wait_copy_done("after the ignored beat");
    check_counters(0, 0, 0, 0, 0, "after the ignored beat");

    // A frame that starts before the core's copy arrives (second review, case 5)
    note("frame start in the third cycle after rst_n");
    core_reset(CORE_RESET_CYCLES);
    repeat (2) begin
      @(negedge clk);
      pixel_idle();
    end
    frame_number = 0;
    frame_open = 1'b0;
    frames_seen = 0;
    frame_errors_seen = 0;
    probe_frame(sets, sets, "frame right after rst_n");
    wait_copy_done("after the early frame");
    check_counters(0, 0, 0, 0, 1, "frame right after rst_n");

    // Restore the reset set, then the whole case again
    note("case again after the resets");
    mirror_reset();
    restore_registers();
    commit("reset set");
    core_reset(CORE_RESET_CYCLES);
    frame_number = 0;
    wait_copy_done("before the replay");
    expected_index = 0;
    comparing = 1'b1;
    drive_case();
    finish_case();
  endtask

  // Test: presetn alone in mid-traffic and an access in the first cycle after it
  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    bit completed;
    longint start;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_percent = 5;
    power_up(2);
    if (!load_case("back_to_back")) begin
      return;
    end
    expected_index = 0;
    comparing = 1'b1;
    disturb_beat = case_beats.size() / 2;
    fork
      drive_case();
      begin
        @(disturb_now);
        apb_take();
        note($sformatf("presetn at beat %0d", disturb_beat));
        apb_reset(APB_RESET_CYCLES);

        // Access in the first cycle after release
        start = apb_cycle;
        apb_transfer(1'b0, ID_ADDRESS, 32'h0, value, error, completed);
        if (!completed || value !== ID_VALUE || error !== 1'b0) begin
          fail($sformatf("read of ID right after presetn: completed %b value %h pslverr %b", completed, value,
                         error));
        end
        if (apb_cycle - start < 3) begin
          fail("an access in the first cycle after presetn completed within two cycles");
        end
        foreach (READ_WRITE_ADDRESSES[index]) begin
          apb_expect(READ_WRITE_ADDRESSES[index], reset_value(READ_WRITE_ADDRESSES[index]), "after presetn");
        end

        // Core state survives: STATUS still shows its copy
        repeat (40) @(posedge pclk);
        apb_read(STATUS_ADDRESS, value);
        if (value[1] !== 1'b1) begin
          fail($sformatf("STATUS %h after presetn: the core's copy is not shown", value));
        end
        restore_registers();
        apb_give();
      end
    join
    disturb_beat = -1;
    finish_case();

    // Write against presetn: it does not complete, and the register takes its reset value
    note("write against presetn");
    fork
      apb_transfer(1'b1, FRAME_LINES_ADDRESS, 32'h123, value, error, completed);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    if (completed) begin
      fail("a write completed although presetn fell in its access phase");
    end
    mirror_reset();
    repeat (3) @(posedge pclk);
    check_registers("after a write against presetn");

    // A write in the first cycle after presetn completes normally
    note("write in the first cycle after presetn");
    apb_reset(APB_RESET_CYCLES);
    start = apb_cycle;
    apb_write(CONTRAST_MIN_ADDRESS, 32'h0000_4321);
    if (apb_cycle - start < 3) begin
      fail("a write in the first cycle after presetn completed within two cycles");
    end
    check_registers("write right after presetn");
  endtask

  // Test: each reset at its minimum length in every cycle of a commit copy, from a random start
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_APB  = 1;
  localparam int SWEEP_BOTH = 2;

  task automatic test_reset_sweep();
    logic [SET_BITS-1:0] old_sets;
    logic [SET_BITS-1:0] new_sets;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit completed;
    int copy_polls;
    int span;
    int steps;
    string where;
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // Random state runs a while before any reset
    repeat (20) @(posedge pclk);
    for (int order = 0; order < 3; order++) begin
      note($sformatf("both resets, order %0d", order));
      power_up(order);
      check_registers("after both resets");
      probe_frame('0, '0, "first frame after both resets");
    end

    // Length of a copy, in STATUS polls of two cycles
    write_sets(random_sets());
    apb_write(COMMIT_ADDRESS, 32'h1);
    holding_sets = mirror_sets();
    copy_polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      copy_polls++;
    end while (status[0] && copy_polls < 100);
    span = 2 * copy_polls + 4;
    note($sformatf("a copy takes about %0d pclk cycles; resets start at %0d offsets", 2 * copy_polls, span + 1));
    $display("FIGURE copy_pclk_cycles %0d", 2 * copy_polls);
    wait_copy_done("copy length");

    for (int kind = SWEEP_CORE; kind <= SWEEP_BOTH; kind++) begin
      steps = kind == SWEEP_CORE ? int'($ceil(real'(span) * apb_period / clock_period)) : span;
      for (int offset = 0; offset <= steps; offset++) begin
        where = $sformatf("%s at offset %0d", kind == SWEEP_CORE ? "rst_n" : kind == SWEEP_APB ? "presetn" : "both resets",
                          offset);
        old_sets = holding_sets;
        write_sets(random_sets());
        new_sets = mirror_sets();

        // Commit, and a reset starting offset cycles after the commit's setup phase
        fork
          apb_transfer(1'b1, COMMIT_ADDRESS, 32'h1, value, error, completed);
          begin
            @(negedge pclk);
            if (kind == SWEEP_CORE) begin
              repeat (offset) @(posedge clk);
              core_reset(CORE_RESET_CYCLES);
            end else if (kind == SWEEP_APB) begin
              repeat (offset) @(posedge pclk);
              apb_reset(APB_RESET_CYCLES);
            end else begin
              repeat (offset) @(posedge pclk);
              both_resets(offset % 3);
            end
          end
        join
        if (completed && error) begin
          fail($sformatf("%s: the commit answered pslverr", where));
        end

        // The set that must arrive: the reset set after both, the commit if it completed, else either whole set
        if (kind != SWEEP_CORE) begin
          mirror_reset();
        end
        if (kind != SWEEP_APB) begin
          frame_open = 1'b0;
          frame_number = 0;
          frames_seen = 0;
          frame_errors_seen = 0;
        end
        wait_copy_done(where);
        if (kind == SWEEP_BOTH) begin
          probe_frame('0, '0, where);
        end else if (completed) begin
          probe_frame(new_sets, new_sets, where);
        end else begin
          probe_frame(new_sets, old_sets, where);
        end
        holding_sets = probed_sets;
        check_counters(0, 0, 0, frame_errors_seen, frames_seen, where);
      end
    end
  endtask

  // Test: window cases, every tile also checked against the window record of its frame
  task automatic test_window_cases(input string names [$]);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + $urandom_range(0, 40);
    gap_percent = 5 + $urandom_range(0, 10);
    window_checking = 1'b1;
    foreach (names[index]) begin
      window_reset();

      // The FIFO case holds rec_tready high outside its windows, as the case fifo_full does
      if (names[index] == "window_fifo") begin
        ready_mode = READY_HIGH;
        gap_percent = 0;
      end
      note($sformatf("case %s: rec_tready %s, pixel gaps %0d%%", names[index],
                     ready_mode == READY_HIGH ? "high" : $sformatf("high %0d%%", ready_percent), gap_percent));
      play_case(names[index], index % 3);
      window_frame_done();
      note($sformatf("case %s: %0d frames, %0d window records, %0d tiles inside, %0d outside, %0d on the line, %0d one below it, %0d frames all outside, %0d excluded tiles while label 0 is live, %0d merge records",
                     names[index], parameter_frames, window_records, inside_tiles, excluded_tiles, on_line_tiles,
                     below_line_tiles, empty_frames, excluded_label_zero_live, merge_records));
      window_case_checks(names[index]);
    end
    window_checking = 1'b0;
  endtask

  // What each window case must have shown, beyond the model's records
  task automatic window_case_checks(input string name);
    if (name != "window_fifo" && window_records != parameter_frames) begin
      fail($sformatf("case %s: %0d window records for %0d frames", name, window_records, parameter_frames));
    end
    case (name)
      "window_rows", "window_columns", "window_angles": begin
        if (frames_not_cut != 0 || excluded_tiles == 0 || inside_tiles == 0) begin
          fail($sformatf("case %s: %0d frames whose window does not cut the frame", name, frames_not_cut));
        end
      end
      "window_line": begin
        if (frames_without_line != 0) begin
          fail($sformatf("case %s: %0d frames without a tile on the line and one below it", name,
                         frames_without_line));
        end
      end
      "window_empty": begin
        if (empty_frames != 2) begin
          fail($sformatf("case %s: %0d frames with every tile outside, expected 2", name, empty_frames));
        end
      end
      "window_labels": begin
        if (merge_records != 0) begin
          fail($sformatf("case %s: %0d merge records, but every join would pass an excluded tile", name,
                         merge_records));
        end
        if (excluded_label_zero_live == 0) begin
          fail($sformatf("case %s: no excluded tile while label 0 is live", name));
        end
      end
      "window_fifo": begin
        if (window_records != parameter_frames - 1) begin
          fail($sformatf("case %s: %0d window records for %0d frames, expected one dropped", name, window_records,
                         parameter_frames));
        end
      end
      default: ;
    endcase
  endtask

  // Frame of flat pixels at full rate
  task automatic drive_flat_frame(input int lines, input logic [7:0] level);
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < 512; beat++) begin
        @(negedge clk);
        pixel_beat({beat == 511, line == 0 && beat == 0, {4{level}}});
      end
    end
    @(negedge clk);
    pixel_idle();
  endtask

  function automatic logic [31:0] window_word(int a, int b, int d);
    return {16'(d), 8'(b), 8'(a)};
  endfunction

  task automatic write_window(input logic [31:0] word);
    apb_write(WINDOW_SLOPE_ADDRESS, {16'h0, word[15:0]});
    apb_write(WINDOW_OFFSET_ADDRESS, {16'h0, word[31:16]});
  endtask

  // Test: A and B at their extremes at tile column 63 and tile row 126, the last of a 4,095-line frame. Choice 0
  // (window_extreme_low) puts the corner tile alone outside (A = B = -128), choice 1 (window_extreme_high) alone
  // inside, on the line (A = B = 127).
  localparam int EXTREME_A [2] = '{-128, 127};
  localparam int EXTREME_B [2] = '{-128, 127};
  localparam int EXTREME_D [2] = '{-24191, 24003};
  localparam int EXTREME_OUTSIDE [2] = '{1, 127 * 64 - 1};

  task automatic test_window_extremes(input int choice);
    longint start;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    power_up(0);
    window_reset();
    window_checking = 1'b1;
    comparing = 1'b0;
    collected.delete();
    apb_write(FRAME_LINES_ADDRESS, 32'hFFF);
    write_window(window_word(EXTREME_A[choice], EXTREME_B[choice], EXTREME_D[choice]));
    commit("extreme window");
    note($sformatf("frame of 4095 lines, A %0d B %0d D %0d", EXTREME_A[choice], EXTREME_B[choice],
                   EXTREME_D[choice]));
    drive_flat_frame(4095, 8'd90);
    start = cycle;
    while (cycle - start < 8192) begin
      @(posedge clk);
    end
    window_frame_done();
    window_checking = 1'b0;

    // One window record, 127 tile rows, and the corner tile alone on its side of the line
    note($sformatf("%0d records, %0d window records, %0d tiles inside, %0d outside", collected.size(),
                   window_records, inside_tiles, excluded_tiles));
    if (window_records != 1 || frame_tile_counts.size() != 1) begin
      fail($sformatf("%0d window records and %0d frames of tiles, expected one", window_records,
                     frame_tile_counts.size()));
      return;
    end
    if (frame_tile_counts[0] != 127 * 64 || frame_excluded_counts[0] != EXTREME_OUTSIDE[choice]) begin
      fail($sformatf("%0d tiles, %0d outside, expected %0d and %0d", frame_tile_counts[0], frame_excluded_counts[0],
                     127 * 64, EXTREME_OUTSIDE[choice]));
    end
    if (frame_windows[0] !== window_word(EXTREME_A[choice], EXTREME_B[choice], EXTREME_D[choice])) begin
      fail($sformatf("the window record carries %h", frame_windows[0]));
    end
    foreach (collected[index]) begin
      if (collected[index][63:62] == TILE_RECORD && collected[index][61:49] == {6'd63, 7'd126}) begin
        note($sformatf("corner tile: %s", describe(collected[index])));
      end
    end
    check_counters(0, 0, 0, 0, 1, "extreme window");
  endtask

  // Test: commits before, during and after late swaps, against STATUS bit 5 and each frame's window
  localparam int SWAP_LINES = 40;
  localparam int SWAP_DURING_FIRST = 4;
  localparam int SWAP_DURING_OFFSETS [15] = '{-150, -135, -120, -105, -90, -75, -60, -45, -30, -15, 0, 15, 30, 45,
                                                60};
  localparam int SWAP_FRAMES = SWAP_DURING_FIRST + 15 + 1;

  longint swap_frame_starts [$];
  longint swap_late_starts [$];
  longint commit_done_cycles [$];
  longint copy_done_cycles [$];
  logic [31:0] commit_windows [$];
  longint status_cycles [$];
  bit     status_waiting [$];
  bit     status_after_commit [$];
  longint commit_due = -1;
  bit     swap_running = 1'b0;
  int     swap_delay = 0;

  // Tile columns alternate flat and noisy, so that every column is a region of its own. A noisy tile ends in four
  // flat pixels, because a step into the flat tile would give it edge energy enough to be logic.
  task automatic drive_swap_frame(input int frame);
    for (int line = 0; line < SWAP_LINES; line++) begin
      if (line == 0) begin
        swap_frame_starts.push_back(cycle + 1);
      end
      if (line == 30) begin
        swap_late_starts.push_back(cycle + 1);
      end

      // Commit before the swap in frame 1, after it in frame 2, before it again (bit 5 still high) in frame 3
      if (line == 8 && (frame == 1 || frame == 3)) begin
        commit_due = cycle;
      end
      if (line == 33 && frame == 2) begin
        commit_due = cycle;
      end

      // Commit around the swap, at an offset from the delay seen in frames 1 to 3
      if (line == 28 && frame >= SWAP_DURING_FIRST && frame < SWAP_DURING_FIRST + 15) begin
        commit_due = cycle + 2 * 512 + swap_delay + SWAP_DURING_OFFSETS[frame - SWAP_DURING_FIRST];
      end

      // Hold rec_tready low from line 34 until line 30 of the next frame, so that the end pass runs to line 30
      if (line == 34 && frame + 1 < SWAP_FRAMES) begin
        ready_held_low = 1'b1;
      end
      for (int beat = 0; beat < 512; beat++) begin
        if (line == 30 && beat == 20) begin
          ready_held_low = 1'b0;
        end
        @(negedge clk);
        pixel_beat({beat == 511, line == 0 && beat == 0,
                    (beat / 8) % 2 == 1 && beat % 8 != 7 ? 32'($urandom) : 32'h5A5A_5A5A});
      end
    end
  endtask

  // Commit when due, and poll STATUS in between
  task automatic swap_software();
    logic [31:0] status;
    longint sample;
    int set_index;
    set_index = 1;
    while (swap_running) begin
      if (commit_due >= 0 && cycle >= commit_due) begin
        commit_due = -1;
        apb_write(COMMIT_ADDRESS, 32'h1);
        commit_done_cycles.push_back(cycle);
        commit_windows.push_back(window_word(1, 0, set_index));
        sample = cycle;
        apb_read(STATUS_ADDRESS, status);
        status_cycles.push_back(sample);
        status_waiting.push_back(status[5]);
        status_after_commit.push_back(1'b1);

        // Wait for the copy, then write the next window
        do begin
          apb_read(STATUS_ADDRESS, status);
        end while (status[0]);
        copy_done_cycles.push_back(cycle);
        set_index++;
        write_window(window_word(1, 0, set_index));
      end else begin
        sample = cycle;
        apb_read(STATUS_ADDRESS, status);
        status_cycles.push_back(sample);
        status_waiting.push_back(status[5]);
        status_after_commit.push_back(1'b0);
      end
    end
  endtask

  // Index of the newest commit done by a cycle, or -1
  function automatic int commits_before(longint when, longint done_cycles [$]);
    int newest;
    newest = -1;
    foreach (done_cycles[index]) begin
      if (done_cycles[index] <= when) begin
        newest = index;
      end
    end
    return newest;
  endfunction

  task automatic test_window_swap();
    int frame_sets [$];
    int set_index;
    int newest;
    int oldest;
    int active;
    int expected;
    int taken_early;
    int taken_late;
    longint lag;
    longint earliest;
    bit settled;
    logic [31:0] status;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    power_up(2);
    window_reset();
    window_checking = 1'b1;
    observing_swaps = 1'b1;
    comparing = 1'b0;
    collected.delete();
    lag = longint'($ceil(40.0 * apb_period / clock_period));

    // Set 0 for frame 0, before any frame
    apb_write(FRAME_LINES_ADDRESS, SWAP_LINES);
    write_window(window_word(1, 0, 0));
    apb_write(COMMIT_ADDRESS, 32'h1);
    commit_done_cycles.push_back(cycle);
    commit_windows.push_back(window_word(1, 0, 0));
    wait_copy_done("set 0");
    copy_done_cycles.push_back(cycle);
    write_window(window_word(1, 0, 1));

    // Frames back to back, software beside them
    swap_running = 1'b1;
    fork
      begin
        for (int frame = 0; frame < SWAP_FRAMES; frame++) begin
          drive_swap_frame(frame);
          if (frame == SWAP_DURING_FIRST - 1) begin
            for (int index = 1; index < SWAP_DURING_FIRST; index++) begin
              if (swap_seen_cycles.size() > index && swap_seen_cycles[index] - swap_late_starts[index] >
                  longint'(swap_delay)) begin
                swap_delay = int'(swap_seen_cycles[index] - swap_late_starts[index]);
              end
            end
            note($sformatf("a late swap's parameter records leave up to %0d cycles after line 30 starts",
                           swap_delay));
          end
        end
        @(negedge clk);
        pixel_idle();
        repeat (8192) @(posedge clk);
        swap_running = 1'b0;
      end
      swap_software();
    join
    window_frame_done();
    window_checking = 1'b0;
    observing_swaps = 1'b0;

    // STATUS bit 5 high in the read right after each commit
    foreach (status_cycles[index]) begin
      if (status_after_commit[index] && status_waiting[index] !== 1'b1) begin
        fail($sformatf("STATUS read at cycle %0d, right after commit %0d: bit 5 is 0", status_cycles[index],
                       commits_before(status_cycles[index], commit_done_cycles)));
      end
    end

    // Every frame's window record names one committed set, never an older one than the frame before
    if (frame_windows.size() != SWAP_FRAMES || swap_seen_cycles.size() != SWAP_FRAMES) begin
      fail($sformatf("%0d window records and %0d class 0 records for %0d frames", frame_windows.size(),
                     swap_seen_cycles.size(), SWAP_FRAMES));
      return;
    end
    taken_early = 0;
    taken_late = 0;
    foreach (frame_windows[frame]) begin
      set_index = -1;
      foreach (commit_windows[index]) begin
        if (commit_windows[index] === frame_windows[frame]) begin
          set_index = index;
        end
      end
      frame_sets.push_back(set_index);

      // The set must be committed before the swap, and every set whose copy arrived before line 30 is taken
      newest = commits_before(swap_seen_cycles[frame], commit_done_cycles);
      earliest = frame == 0 ? swap_frame_starts[0] : swap_late_starts[frame];
      oldest = commits_before(earliest, copy_done_cycles);
      note($sformatf("frame %0d: set %0d (window D %0d), sets %0d to %0d possible; line 30 at cycle %0d, class 0 record at %0d",
                     frame, set_index, $signed(frame_windows[frame][31:16]), oldest, newest,
                     swap_late_starts[frame], swap_seen_cycles[frame]));
      if (set_index < oldest || set_index > newest || (frame > 0 && set_index < frame_sets[frame - 1])) begin
        fail($sformatf("frame %0d ran with set %0d, expected a set from %0d to %0d, not older than the frame before",
                       frame, set_index, oldest, newest));
      end
      // The commit around frame k's swap is set k
      if (frame >= SWAP_DURING_FIRST && frame < SWAP_DURING_FIRST + 15) begin
        if (set_index == frame) begin
          taken_early++;
        end else begin
          taken_late++;
        end
      end
    end
    if (frame_sets[1] != 1 || frame_sets[2] != 1 || frame_sets[3] != 3) begin
      fail($sformatf("frames 1 to 3 ran with sets %0d, %0d, %0d, expected 1 (before the swap), 1 (the next set committed after it) and 3 (set 2 replaced before the swap)",
                     frame_sets[1], frame_sets[2], frame_sets[3]));
    end
    note($sformatf("commits around the swap: %0d reached their own frame, %0d the next", taken_early, taken_late));
    $display("FIGURE swap_commits_own_frame %0d", taken_early);
    $display("FIGURE swap_commits_next_frame %0d", taken_late);

    // STATUS bit 5 in every other read outside a swap's window: high while a committed set is not yet active
    foreach (status_cycles[index]) begin
      settled = 1'b1;
      active = -1;
      for (int frame = 0; frame < SWAP_FRAMES; frame++) begin
        earliest = frame == 0 ? swap_frame_starts[0] : swap_late_starts[frame];
        if (status_cycles[index] + 8 >= earliest && status_cycles[index] < swap_seen_cycles[frame] + lag) begin
          settled = 1'b0;
        end
        if (status_cycles[index] >= swap_seen_cycles[frame] + lag) begin
          active = frame_sets[frame];
        end
      end
      newest = commits_before(status_cycles[index], commit_done_cycles);
      expected = newest > active;
      if (!status_after_commit[index] && settled && status_waiting[index] !== 1'(expected)) begin
        fail($sformatf("STATUS read at cycle %0d: bit 5 is %0d, expected %0d (newest commit %0d, active set %0d)",
                       status_cycles[index], status_waiting[index], expected, newest, active));
      end
    end
    note($sformatf("%0d STATUS reads checked", status_cycles.size()));

    // Region records dropped at line 30 and nothing else, and every set active at the end
    repeat (40) @(posedge pclk);
    apb_expect(TILE_DROPS_ADDRESS, 32'h0, "late swaps, TILE_DROPS");
    apb_read(REGION_DROPS_ADDRESS, status);
    note($sformatf("REGION_DROPS %0d", status));
    if (status == 0) begin
      fail("late swaps: no region record was dropped, so no end pass ran to line 30");
    end
    apb_expect(FRAMES_ADDRESS, 32'(SWAP_FRAMES), "late swaps, FRAMES");
    apb_expect(STATUS_ADDRESS, 32'h6, "late swaps, STATUS");
  endtask

  // Bench state back to its defaults before each test
  // Test: frame starts that wait for their swaps, numbered from rst_n
  // Each frame gets its swap and its four parameter records, in frame order, also when more than three starts
  // wait for the previous frame's end pass, and when frames start and end while presetn holds back the core's
  // first copy after rst_n (design plan, Shadow swap and parameter records).
  task automatic check_parameter_group(input int first, input int number, input logic [SET_BITS-1:0] sets,
                                       input string where);
    for (int class_index = 0; class_index < 3; class_index++) begin
      logic [63:0] expected;
      expected = {PARAMETER_RECORD, 2'(class_index), 4'(number), 8'h00, sets[class_index * 48 +: 48]};
      if (collected[first + class_index] !== expected) begin
        fail($sformatf("%s: record %0d is %s, expected %s", where, first + class_index,
                       describe(collected[first + class_index]), describe(expected)));
      end
    end
    if (collected[first + 3] !== {PARAMETER_RECORD, EXCLUDED_CLASS, 4'(number), 24'h0, sets[144 +: 32]}) begin
      fail($sformatf("%s: record %0d is %s, expected the window record of frame %0d", where, first + 3,
                     describe(collected[first + 3]), number));
    end
  endtask

  task automatic one_beat_frame();
    @(negedge clk);
    pixel_beat({2'b01, 32'($urandom)});
    @(negedge clk);
    pixel_idle();
    if (frame_open) begin
      frame_errors_seen++;
    end
    frames_seen++;
    frame_open = 1'b1;
  endtask

  task automatic test_frame_starts();
    logic [SET_BITS-1:0] sets;
    int held_counts [2];
    ready_mode = READY_HIGH;
    gap_percent = 0;
    power_up(0);
    sets = random_sets();
    write_sets(sets);
    commit("set of the frame starts");
    sets = holding_sets;

    // Five one-beat frames on consecutive beats: four starts wait while the first frame's end is signalled
    note("five one-beat frames on consecutive beats");
    comparing = 1'b0;
    collected.delete();
    @(negedge clk);
    for (int frame = 0; frame < 5; frame++) begin
      pixel_beat({2'b01, 32'($urandom)});
      @(negedge clk);
      if (frame_open) begin
        frame_errors_seen++;
      end
      frames_seen++;
      frame_open = 1'b1;
    end
    pixel_idle();
    collect(20, 6000, 600);
    if (collected.size() != 20) begin
      fail($sformatf("five frame starts on consecutive beats: %0d records, expected four parameter records for each",
                     collected.size()));
    end else begin
      for (int frame = 0; frame < 5; frame++) begin
        check_parameter_group(4 * frame, (frame_number + frame) % 16, sets, "consecutive frame starts");
      end
    end
    frame_number = (frame_number + 5) % 16;
    probe_frame(sets, sets, "frame after the consecutive starts");
    check_counters(0, 0, 0, frame_errors_seen, frames_seen, "after the consecutive starts");

    // Frames that start and end while presetn holds back the core's first copy after rst_n: once the copy
    // arrives, each gets its swap in order, and the next frame its own number
    held_counts = '{2, 5};
    foreach (held_counts[round]) begin
      note($sformatf("%0d frames while presetn holds back the copy after rst_n", held_counts[round]));
      core_reset(CORE_RESET_CYCLES);
      #1;
      presetn = 1'b0;
      comparing = 1'b0;
      collected.delete();
      frame_number = 0;
      frames_seen = 0;
      frame_errors_seen = 0;
      frame_open = 1'b0;
      repeat (20) @(posedge clk);
      for (int frame = 0; frame < held_counts[round]; frame++) begin
        one_beat_frame();
        repeat (300) @(posedge clk);
      end
      if (collected.size() != 0) begin
        fail($sformatf("%0d records before the core's first copy, first %s", collected.size(),
                       describe(collected[0])));
      end
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      mirror_reset();
      repeat (10) @(posedge pclk);
      collect(4 * held_counts[round], 6000, 600);
      if (collected.size() != 4 * held_counts[round]) begin
        fail($sformatf("%0d frames held: %0d records once the copy arrived, expected four parameter records for each",
                       held_counts[round], collected.size()));
      end else begin
        for (int frame = 0; frame < held_counts[round]; frame++) begin
          check_parameter_group(4 * frame, frame, sets, "frames held before the copy");
        end
      end
      frame_number = held_counts[round] % 16;
      probe_frame(sets, sets, "first frame after the copy");
      probe_frame(sets, sets, "second frame after the copy");
      check_counters(0, 0, 0, frame_errors_seen, frames_seen, "after the held frames");
    end
  endtask

  task automatic test_defaults();
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_held_low = 1'b0;
    gap_percent = 0;
    disturb_beat = -1;
    stop_stream = 1'b0;
    stop_before_frame = 1'b0;
    comparing = 1'b0;
    expected_index = 0;
    expected_records.delete();
    collected.delete();
    measuring = 1'b0;
    have_last_tile = 1'b0;
    decision_gap = 0;
    decision_pairs = 0;
    edge_tiles = '{0, 0, 0, 0};
    case_frame = -1;
    later_row_zero = 0;
    window_checking = 1'b0;
    observing_swaps = 1'b0;
    window_reset();
    swap_frame_starts.delete();
    swap_late_starts.delete();
    commit_done_cycles.delete();
    copy_done_cycles.delete();
    commit_windows.delete();
    status_cycles.delete();
    status_waiting.delete();
    status_after_commit.delete();
    commit_due = -1;
    swap_running = 1'b0;
    swap_delay = 0;
    apb_owned = 1'b0;
  endtask

  // One test by name
  task automatic run_test(input string name);
    string names [$];
    case (name)
      "workload": test_workload();
      "traffic": begin
        names = '{"array_pitches", "stripes", "extremes", "period"};
        test_cases(names);
      end
      "regions": begin
        names = '{"merges", "bottom_edge"};
        test_cases(names);
      end
      "labels": begin
        names = '{"label_rewrites", "quick_frames"};
        test_cases(names);
      end
      "frames": begin
        names = '{"frame_edges", "partial_frame", "power_up", "resets"};
        test_cases(names);
      end
      "thresholds": begin
        names = '{"back_to_back", "commit_straddle"};
        test_cases(names);
      end
      "fifo_full": test_fifo_full();
      "search_edges": test_search_edges();
      "window_shapes": begin
        names = '{"window_rows", "window_columns", "window_angles"};
        test_window_cases(names);
      end
      "window_line": begin
        names = '{"window_line"};
        test_window_cases(names);
      end
      "window_empty": begin
        names = '{"window_empty"};
        test_window_cases(names);
      end
      "window_labels": begin
        names = '{"window_labels"};
        test_window_cases(names);
      end
      "window_fifo": begin
        names = '{"window_fifo"};
        test_window_cases(names);
      end
      "window_extreme_low": test_window_extremes(0);
      "window_extreme_high": test_window_extremes(1);
      "window_swap": test_window_swap();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "frame_starts": test_frame_starts();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog, counted from the start of each test
  real test_start_ns = 0.0;
  real test_limit_ns = 1.5e7;

  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #(10000.0);
      if ($realtime - test_start_ns > test_limit_ns) begin
        fail($sformatf("watchdog: test %s did not end within %.0f us", test_name, test_limit_ns / 1000.0));
        $finish;
      end
    end
  end

  // Split a plusarg's comma-separated list
  function automatic void split_list(input string text, output string items [$]);
    int first;
    items.delete();
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        items.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  // Run: the tests of +test in order, test k with value k of +seed and +phase_ns (or their only value)
  initial begin : main
    string text;
    string names [$];
    string seed_texts [$];
    string phase_texts [$];
    real watchdog_us;
    int seed_value;
    real phase_value;
    text = "registers";
    void'($value$plusargs("test=%s", text));
    split_list(text, names);
    text = "1";
    void'($value$plusargs("seed=%s", text));
    split_list(text, seed_texts);
    text = "0.0";
    void'($value$plusargs("phase_ns=%s", text));
    split_list(text, phase_texts);
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("vectors=%s", vector_folder));
    watchdog_us = 15000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($test$plusargs("keep_going")) begin
      failure_limit = 50;
    end
    trace = $test$plusargs("trace");
    settings_ready = 1'b1;
    if (seed_texts.size() != 1 && seed_texts.size() != names.size()) begin
      fail($sformatf("+seed gives %0d values for %0d tests", seed_texts.size(), names.size()));
    end
    if (phase_texts.size() != 1 && phase_texts.size() != names.size()) begin
      fail($sformatf("+phase_ns gives %0d values for %0d tests", phase_texts.size(), names.size()));
    end
    foreach (names[index]) begin
      test_name = names[index];

      // Seed and pclk phase of this test
      if ($sscanf(seed_texts[seed_texts.size() == 1 ? 0 : index], "%d", seed_value) != 1 ||
          $sscanf(phase_texts[phase_texts.size() == 1 ? 0 : index], "%f", phase_value) != 1) begin
        fail($sformatf("test %s: unreadable +seed or +phase_ns", test_name));
        break;
      end
      seed = seed_value;
      apb_phase = phase_value;

      // Clocks from low, the random sequence from the seed, the bench's state from its defaults
      start_clocks();
      void'($urandom(seed));
      mirror_reset();
      test_defaults();
      test_start_ns = $realtime;
      test_limit_ns = watchdog_us * 1000.0;

      // A frame of 4,095 lines alone lasts 15 ms
      if ((test_name == "window_extreme_low" || test_name == "window_extreme_high") && test_limit_ns < 2.0e7) begin
        test_limit_ns = 2.0e7;
      end
      $display("test %s, seed %0d, clk %.3f ns, pclk %.1f ns, pclk phase %.2f ns", test_name, seed, clock_period,
               apb_period, apb_phase);
      run_test(test_name);
      repeat (10) @(posedge clk);
      $display("test %s done at %0t, %0d failures so far", test_name, $time, failures);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
