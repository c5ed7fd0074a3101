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
  localparam logic [31:0] ID_VALUE             = 32'h5347_0101;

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
  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    wait (settings_ready);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      pclk = ~pclk;
    end
  end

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
        return $sformatf("%016h parameter class %0d frame %0d set %012h", word, word[61:60], word[59:56], word[47:0]);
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

  // Check one record as it leaves
  function automatic void take_record(logic [63:0] word);
    record_count++;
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
                           PERIOD_RISE_ADDRESS, SET0_LOW_ADDRESS, SET0_HIGH_ADDRESS, SET1_LOW_ADDRESS,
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

  localparam logic [11:0] READ_WRITE_ADDRESSES [11] = '{
    FRAME_LINES_ADDRESS, CONTRAST_MIN_ADDRESS, EDGE_MIN_ADDRESS, PERIOD_MATCH_ADDRESS, PERIOD_RISE_ADDRESS,
    SET0_LOW_ADDRESS, SET0_HIGH_ADDRESS, SET1_LOW_ADDRESS, SET1_HIGH_ADDRESS, SET2_LOW_ADDRESS, SET2_HIGH_ADDRESS
  };

  localparam logic [11:0] READ_ONLY_ADDRESSES [7] = '{
    ID_ADDRESS, STATUS_ADDRESS, TILE_DROPS_ADDRESS, REGION_DROPS_ADDRESS, LINE_ERRORS_ADDRESS,
    FRAME_ERRORS_ADDRESS, FRAMES_ADDRESS
  };

  // Software view of the registers
  logic [31:0]  mirror [16];
  logic [143:0] holding_sets = '0;

  function automatic void mirror_reset();
    for (int index = 0; index < 16; index++) begin
      mirror[index] = reset_value(12'(index * 4));
    end
  endfunction

  function automatic logic [143:0] mirror_sets();
    logic [143:0] sets;
    for (int class_index = 0; class_index < 3; class_index++) begin
      sets[class_index * 48 +: 32] = mirror[8 + 2 * class_index];
      sets[class_index * 48 + 32 +: 16] = mirror[9 + 2 * class_index][15:0];
    end
    return sets;
  endfunction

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

  // Probe: one beat with pix_tuser starts a frame, whose three parameter records show the active sets
  logic [143:0] probed_sets = '0;

  task automatic probe_frame(input logic [143:0] sets, input logic [143:0] other_sets, input string where);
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
    collect(3, 6000, 600);
    if (collected.size() != 3) begin
      fail($sformatf("%s: %0d records after a frame start, expected three parameter records", where,
                     collected.size()));
      return;
    end

    // All three records from one set, never a mix
    probed_sets = {collected[2][47:0], collected[1][47:0], collected[0][47:0]};
    if (probed_sets !== sets && probed_sets !== other_sets) begin
      fail($sformatf("%s: parameter records carry %036h, expected %036h%s", where, probed_sets, sets,
                     other_sets !== sets ? $sformatf(" or %036h", other_sets) : ""));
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
    frame_number = (first_number + 1) % 16;
  endtask

  // Counters and STATUS against what the run has done
  task automatic check_counters(input int tile_drops, input int region_drops, input int line_errors,
                                input int frame_errors, input int frames, input string where);
    logic [31:0] status;
    repeat (40) @(posedge pclk);
    apb_expect(TILE_DROPS_ADDRESS, 32'(tile_drops), {where, ", TILE_DROPS"});
    apb_expect(REGION_DROPS_ADDRESS, 32'(region_drops), {where, ", REGION_DROPS"});
    apb_expect(LINE_ERRORS_ADDRESS, 32'(line_errors), {where, ", LINE_ERRORS"});
    apb_expect(FRAME_ERRORS_ADDRESS, 32'(frame_errors), {where, ", FRAME_ERRORS"});
    apb_expect(FRAMES_ADDRESS, 32'(frames), {where, ", FRAMES"});
    status = {27'h0, frame_errors != 0, line_errors != 0, tile_drops + region_drops != 0, 1'b1, 1'b0};
    apb_expect(STATUS_ADDRESS, status, {where, ", STATUS"});
  endtask

  // Vector cases
  logic [33:0]  case_beats [$];
  logic [31:0]  action_beats [$];
  logic [11:0]  action_addresses [$];
  logic [31:0]  action_data [$];
  int           case_counts [5];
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
    if (lines.size() != 5) begin
      fail($sformatf("%s.counts holds %0d lines, not 5", name, lines.size()));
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
                   {"case ", case_name});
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
  task automatic write_sets(input logic [143:0] sets);
    for (int class_index = 0; class_index < 3; class_index++) begin
      apb_write(12'(SET0_LOW_ADDRESS + 8 * class_index), sets[class_index * 48 +: 32]);
      apb_write(12'(SET0_HIGH_ADDRESS + 8 * class_index), {16'h0, sets[class_index * 48 + 32 +: 16]});
    end
  endtask

  function automatic logic [143:0] random_sets();
    return 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  // Test: registers, commit and status
  localparam logic [11:0] UNMAPPED_ADDRESSES [13] = '{
    12'h018, 12'h01C, 12'h038, 12'h03C, 12'h05C, 12'h060, 12'h080, 12'h100, 12'h204, 12'h404, 12'h804, 12'h844,
    12'hFFC
  };

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [143:0] first_sets;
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
    collect(3, 6000, 600);
    if (collected.size() != 3) begin
      fail($sformatf("line errors frame: %0d records, expected three parameter records", collected.size()));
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
    if (collected.size() < 3 + 4 * 64) begin
      fail($sformatf("%0d records from four tile rows, expected at least %0d", collected.size(), 3 + 4 * 64));
    end
    check_counters(0, 0, 16'hFFFF, frame_errors_seen, frames_seen, "saturated line errors");
  endtask

  // Test: rst_n alone in mid-traffic, the first beat after it, and a frame right after it
  task automatic test_core_reset();
    logic [143:0] sets;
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
    logic [143:0] old_sets;
    logic [143:0] new_sets;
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

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    wait (settings_ready);
    limit_ns = 1.5e7;
    if ($value$plusargs("watchdog_us=%f", limit_ns)) begin
      limit_ns = limit_ns * 1000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %.0f us", limit_ns / 1000.0));
    $finish;
  end

  // Run
  initial begin : main
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("phase_ns=%f", apb_phase));
    void'($value$plusargs("vectors=%s", vector_folder));
    if ($test$plusargs("keep_going")) begin
      failure_limit = 50;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    mirror_reset();
    $display("test %s, seed %0d, clk %.3f ns, pclk %.1f ns, pclk phase %.2f ns", test_name, seed, clock_period,
             apb_period, apb_phase);
    settings_ready = 1'b1;
    case (test_name)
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
      "registers": test_registers();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
