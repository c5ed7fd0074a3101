// Closing-pass queue testbench

`timescale 1ns/1ps
module overlap_tb;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  always #3.125 clk = ~clk;
  always #10 pclk = ~pclk;

  segmenter dut (
    .clk(clk), .rst_n(rst_n), .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast), .rec_tdata(rec_tdata), .rec_tvalid(rec_tvalid), .rec_tready(rec_tready),
    .pclk(pclk), .presetn(presetn), .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out));

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", text);
    end
  endtask

  // Read vector files, skipping comment lines
  function automatic void read_lines(input string path, output string lines [$]);
    int handle;
    string line;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot read %s", path);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() > 0 && line[0] != "/") begin
        lines.push_back(line);
      end
    end
    $fclose(handle);
  endfunction

  // Check the pass against the slot in every cycle
  longint cycle = 0;
  int     overlap_cycles = 0;
  longint first_overlap = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.u_labeler.pass_active && dut.u_labeler.slot_active) begin
      overlap_cycles++;
      if (first_overlap < 0) begin
        first_overlap = cycle;
      end
    end
  end

  // Measure the spare cycles from the last pass or swap to the next tile slot
  longint last_event = -1;
  longint least_spare = -1;
  always @(posedge clk) begin
    if (rst_n && (dut.u_labeler.pass_done || dut.u_labeler.swap)) begin
      last_event = cycle;
    end
    if (rst_n && dut.u_labeler.class_valid && last_event >= 0) begin
      if (least_spare < 0 || cycle - last_event < least_spare) begin
        least_spare = cycle - last_event;
      end
      last_event = -1;
    end
  end

  // Measure the spare cycles from the end of the labeler's queue to the next tile slot
  // The queue holds passes, swaps and the records that wait for the FIFO, parameter records included,
  // since a parameter record still waiting at a slot would leave after the slot's tile record.
  longint queue_end = -1;
  longint least_queue_spare = -1;
  longint least_queue_slot = -1;
  always @(posedge clk) begin
    if (rst_n && (dut.u_labeler.pass_active || dut.u_labeler.swap || dut.u_labeler.parameter_pending
                  || dut.u_labeler.pending_valid)) begin
      queue_end = cycle;
    end
    if (rst_n && dut.u_labeler.class_valid && queue_end >= 0) begin
      if (least_queue_spare < 0 || cycle - queue_end < least_queue_spare) begin
        least_queue_spare = cycle - queue_end;
        least_queue_slot = cycle;
      end
      queue_end = -1;
    end
  end

  // Compare every record that leaves
  logic [63:0] expected [$];
  int          expected_index = 0;
  always @(posedge clk) begin
    if (rst_n && rec_tvalid && rec_tready) begin
      if (expected_index >= expected.size()) begin
        fail($sformatf("extra record %016h", rec_tdata));
      end else if (rec_tdata !== expected[expected_index]) begin
        fail($sformatf("record %0d is %016h, expected %016h", expected_index, rec_tdata, expected[expected_index]));
      end
      expected_index++;
    end
  end

  // APB read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    string case_path;
    string lines [$];
    logic [33:0] beats [$];
    int action_beats [$];
    int action_addresses [$];
    int counts [6];
    logic [63:0] value;
    int beat_index;
    int address;
    int data;
    int action;
    logic [31:0] register_value;
    logic [31:0] status;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL no +case given");
      $finish;
    end

    // Load the case
    read_lines({case_path, ".beats"}, lines);
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h", value) != 1) fail($sformatf("beats line %0d unreadable", index));
      beats.push_back(value[33:0]);
    end
    read_lines({case_path, ".apb"}, lines);
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h %h %h", beat_index, address, data) != 3) begin
        fail($sformatf("apb line %0d unreadable", index));
      end else if (address != 'hF00 && address != 'hF01) begin
        fail($sformatf("apb line %0d: action %h is not a rec_tready window", index, address));
      end
      action_beats.push_back(beat_index);
      action_addresses.push_back(address);
    end
    read_lines({case_path, ".records"}, lines);
    foreach (lines[index]) begin
      if ($sscanf(lines[index], "%h", value) != 1) fail($sformatf("records line %0d unreadable", index));
      expected.push_back(value);
    end
    read_lines({case_path, ".counts"}, lines);
    if (lines.size() != 6) fail($sformatf("counts holds %0d lines, not 6", lines.size()));
    foreach (lines[index]) begin
      if (index < 6 && $sscanf(lines[index], "%h", counts[index]) != 1) fail("counts unreadable");
    end
    if (beats.size() == 0 || expected.size() == 0) fail("empty case");
    $display("case %s: %0d beats, %0d actions, %0d records", case_path, beats.size(), action_beats.size(),
             expected.size());

    // Release both resets and wait for the core's copy
    repeat (8) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    do apb_read(12'h044, status); while (status != 32'h2);
    $display("copy in the core at cycle %0d", cycle);

    // Play the beats at full rate
    action = 0;
    foreach (beats[index]) begin
      while (action < action_beats.size() && action_beats[action] <= index) begin
        rec_tready = action_addresses[action] == 'hF01;
        action++;
      end
      @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tuser = beats[index][32];
      pix_tlast = beats[index][33];
      pix_tdata = beats[index][31:0];
      if (index % 20000 == 0) $display("beat %0d at cycle %0d", index, cycle);
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
    rec_tready = 1'b1;

    // Drain, then read the counters
    repeat (10000) @(posedge clk);
    if (expected_index != expected.size()) begin
      fail($sformatf("%0d of %0d records arrived", expected_index, expected.size()));
    end
    foreach (counts[index]) begin
      if (index < 5) begin
        apb_read(12'(32'h048 + 4 * index), register_value);
        if (register_value != counts[index]) begin
          fail($sformatf("counter at %h reads %0d, expected %0d", 32'h048 + 4 * index, register_value, counts[index]));
        end
      end
    end
    apb_read(12'h044, status);
    if (status[5] != counts[5][0]) fail($sformatf("STATUS bit 5 reads %0d", status[5]));
    if (overlap_cycles != 0) begin
      failures++;
      $display("FAIL a closing pass ran during a tile slot in %0d cycles, first at cycle %0d", overlap_cycles,
               first_overlap);
    end
    $display("%0d records checked, %0d overlap cycles, %0d cycles at least from a pass end or swap to the next slot",
             expected_index, overlap_cycles, least_spare);
    $display("queue ends %0d cycles before the tile slot at cycle %0d, the least in the case",
             least_queue_spare, least_queue_slot);
    if (failures == 0) $display("OVERLAP PASS");
    else $display("OVERLAP FAIL %0d failures", failures);
    $finish;
  end
endmodule
