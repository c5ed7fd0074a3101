// Reset unknown-value check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 7.3;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime DRIVE_DELAY = 1.5;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] IDENTITY = 32'h5347_0200;

  logic        clk;
  logic        rst_n;
  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tuser;
  logic        pix_tlast;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tready;
  logic        pclk;
  logic        presetn;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  realtime apb_phase;
  bit      checking;
  bit      core_released;
  bit      apb_released;
  int      core_quiet;
  int      apb_quiet;
  int      core_samples;
  int      apb_samples;
  int      record_samples;
  int      read_samples;
  int      failures;
  int      reads_passed;
  int      ready_count;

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

  // Report a failed sample, the first few in full
  function automatic void fail(string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%0t: fault: %s", $realtime, what);
    end
  endfunction

  // Start both clocks from an unknown level
  initial begin
    clk = 1'bx;
    #(CORE_PERIOD);
    forever begin
      clk = 1'b0;
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    apb_phase = 3.1;
    void'($value$plusargs("phase_ns=%f", apb_phase));
    pclk = 1'bx;
    #(CORE_PERIOD + apb_phase);
    forever begin
      pclk = 1'b0;
      #(APB_PERIOD / 2);
      pclk = 1'b1;
      #(APB_PERIOD / 2);
    end
  end

  // Check the record port in the middle of every clk cycle
  // rec_tdata is checked only while rec_tvalid is high, because a record
  // word is defined only then.
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(rec_tvalid)) begin
        fail($sformatf("rec_tvalid is %b", rec_tvalid));
      end else if (rec_tvalid && $isunknown(rec_tdata)) begin
        fail($sformatf("rec_tdata is %h with rec_tvalid high", rec_tdata));
      end
      if (rec_tvalid === 1'b1) begin
        record_samples++;
      end
      if (core_quiet > 0 && rec_tvalid !== 1'b0) begin
        fail("rec_tvalid is not low in core reset");
      end
    end
  end

  // Check the APB response in the middle of every pclk cycle
  // apb_prdata is checked only in the access phase of a read with
  // apb_pready high, the one place where it is defined.
  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      end
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1) begin
        read_samples++;
        if ($isunknown(apb_prdata)) begin
          fail($sformatf("apb_prdata is %h in a completed read", apb_prdata));
        end
      end
      if (apb_quiet > 0 && apb_pready !== 1'b0) begin
        fail("apb_pready is not low in APB reset");
      end
    end
  end

  // Count the cycles of each reset and the two after its release
  always @(posedge clk) begin
    if (!core_released) begin
      core_quiet = 3;
    end else if (core_quiet > 0) begin
      core_quiet--;
    end
  end

  always @(posedge pclk) begin
    if (!apb_released) begin
      apb_quiet = 3;
    end else if (apb_quiet > 0) begin
      apb_quiet--;
    end
  end

  // Read one register and check its answer
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error,
                          input bit compare);
    int waited;

    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;

    waited = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < 20) begin
      waited++;
      @(negedge pclk);
    end

    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of 0x%03h got no apb_pready in 20 cycles", address));
    end else if (compare && (apb_prdata !== expected || apb_pslverr !== expected_error)) begin
      fail($sformatf("read of 0x%03h gave %h, error %b; expected %h, error %b", address, apb_prdata,
                     apb_pslverr, expected, expected_error));
    end else begin
      reads_passed++;
      $display("%0t: read 0x%03h = %h, error %b, after %0d wait cycles", $realtime, address, apb_prdata,
               apb_pslverr, waited);
    end

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
    apb_pwrite  = 1'bx;
  endtask

  // Drive a burst of pixel beats, the first with pix_tuser
  task automatic pixel_burst(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      pix_tvalid = 1'b1;
      pix_tuser  = beat == 0;
      pix_tlast  = 1'b0;
      pix_tdata  = {8'(4 * beat + 3), 8'(4 * beat + 2), 8'(4 * beat + 1), 8'(4 * beat)};
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    pix_tvalid = 1'b0;
    pix_tuser  = 1'b0;
    pix_tdata  = 'x;
  endtask

  // Hold rec_tready low one cycle in four
  always @(posedge clk) begin
    if (checking) begin
      ready_count++;
      #(DRIVE_DELAY);
      rec_tready = ready_count % 4 != 3;
    end
  end

  // Run the reset and the traffic
  initial begin
    $timeformat(-9, 2, " ns", 0);
    {rst_n, presetn, pix_tdata, pix_tvalid, pix_tuser, pix_tlast, rec_tready} = 'x;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = 'x;
    {scan_en, scan_mode, scan_in} = 'x;

    // Let the clocks run with every input unknown
    repeat (3) @(posedge clk);
    #(2.0);

    // Assert both resets together and hold the controls idle
    $display("%0t: both resets asserted, pclk phase %0.1f ns", $realtime, apb_phase);
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    pix_tvalid  = 1'b0;
    pix_tuser   = 1'b0;
    pix_tlast   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    rec_tready  = 1'b1;
    checking    = 1'b1;

    // Release each reset after its minimum length
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("%0t: rst_n released", $realtime);
      end
      begin
        #(RESET_CYCLES * APB_PERIOD);
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("%0t: presetn released", $realtime);
      end
    join_none

    // Read the identity from the first cycle after release, then a status and a missing register
    fork
      begin
        wait (apb_released);
        apb_read(12'h000, IDENTITY, 1'b0, 1'b1);
        repeat (10) @(posedge pclk);
        #(DRIVE_DELAY);
        apb_read(12'h044, 32'd0, 1'b0, 1'b0);
        repeat (5) @(posedge pclk);
        #(DRIVE_DELAY);
        apb_read(12'h0FC, 32'd0, 1'b1, 1'b1);
      end

      // Send beats from the first cycle after release, which are ignored, then a frame start
      begin
        wait (core_released);
        pixel_burst(8);
        repeat (20) @(posedge clk);
        #(DRIVE_DELAY);
        pixel_burst(24);
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Report
    $display("samples: %0d clk, %0d pclk, %0d with rec_tvalid high, %0d completed reads", core_samples,
             apb_samples, record_samples, read_samples);
    if (reads_passed != 3) begin
      fail("the APB reads did not all complete");
    end
    if (record_samples == 0) begin
      fail("no record left the block, so rec_tdata was never checked");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d failed samples", failures);
    end
    $finish;
  end

endmodule
