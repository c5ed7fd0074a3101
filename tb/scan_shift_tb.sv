// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int TAIL_BITS = 24;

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

  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  bit seen [CHAINS][];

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

  // Bit k of the stream into chain n: a marker that names the chain, then 0011 repeated
  function automatic bit stream(int chain, int k);
    bit [MARKER_BITS-1:0] marker;

    marker = {5'b11100, 3'(chain)};
    if (k < 0) begin
      return 1'b0;
    end
    if (k < MARKER_BITS) begin
      return marker[MARKER_BITS-1-k];
    end
    return ((k - MARKER_BITS) % 4) >= 2;
  endfunction

  // Cycles after which the stream into one chain came out of another, or -1
  function automatic int arrival(int source, int chain);
    for (int delay = 1; delay + MARKER_BITS + TAIL_BITS <= cycles; delay++) begin
      bit match;

      match = 1'b1;
      for (int k = 0; k < MARKER_BITS + TAIL_BITS && match; k++) begin
        match = (seen[chain][delay + k] ^ inverted[chain]) == stream(source, k);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Drive both tester clocks in phase
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk  = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk  = 1'b0;
      pclk = 1'b0;
    end
  end

  initial begin
    int longest;
    int failures;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = $test$plusargs($sformatf("inverted%0d", chain));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + MARKER_BITS + TAIL_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = new[cycles + 1];
    end

    // Hold shift mode with both resets high
    {pix_tdata, pix_tvalid, pix_tuser, pix_tlast} = '0;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = '0;
    rec_tready = 1'b1;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    scan_en    = 1'b1;
    scan_mode  = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream(chain, 0);
    end
    $display("shifting %0d cycles of %0.0f ns", cycles, SHIFT_PERIOD);

    // Sample the output after edge m and drive bit m before edge m + 1
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_count] = scan_out[chain];
        scan_in[chain] = stream(chain, edge_count);
      end
      if (edge_count % 500 == 0) begin
        $display("  %0d cycles shifted", edge_count);
      end
    end

    // Compare every bit that left each chain after its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int compared;
      int found;

      wrong = 0;
      compared = 0;
      for (int edge_count = length[chain]; edge_count <= cycles; edge_count++) begin
        compared++;
        if ((seen[chain][edge_count] ^ inverted[chain]) != stream(chain, edge_count - length[chain])) begin
          wrong++;
        end
      end
      found = arrival(chain, chain);
      if (wrong == 0 && found == length[chain]) begin
        $display("chain %0d: length %0d, pattern out after %0d cycles, %0d bits compared", chain,
                 length[chain], found, compared);
      end else begin
        failures++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], wrong, compared);

        // Tell which stream came out instead
        for (int source = 0; source < CHAINS; source++) begin
          found = arrival(source, chain);
          if (found >= 0) begin
            $display("  the stream into scan_in[%0d] came out after %0d cycles", source, found);
          end
        end
      end
    end

    // Report
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
