// Region labeler

module region_labeler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         class_valid,
  input  logic [5:0]   class_column,
  input  logic [6:0]   class_row,
  input  logic         class_first_row,
  input  logic         class_last_row,
  input  logic [1:0]   class_code,
  input  logic [5:0]   class_period,
  input  logic [15:0]  class_contrast,
  input  logic [15:0]  class_edge,
  input  logic         class_excluded,
  input  logic         frame_start,
  input  logic         frame_cut_short,
  input  logic         frame_streaming,
  input  logic         frame_ending,
  input  logic         frame_end_event,
  input  logic         late_in_row,
  input  logic         copy_valid,
  input  logic [191:0] threshold_sets,
  output logic         swap,
  output logic         record_write,
  output logic [63:0]  record_word,
  input  logic         fifo_full,
  output logic         tile_drop,
  output logic         region_drop,
  output logic         group_drop
);

  // Region record as kept in REC, bits 53:7 of the record word
  typedef struct packed {
    logic [1:0]  region_class;
    logic [5:0]  first_column;
    logic [5:0]  last_column;
    logic [6:0]  first_row;
    logic [6:0]  last_row;
    logic [12:0] area;
    logic [5:0]  period;
  } region_t;

  // Tile of the running slot
  logic [5:0]  tile_column;
  logic [6:0]  tile_row;
  logic        tile_first_row;
  logic        tile_last_row;
  logic [1:0]  tile_class;
  logic [5:0]  tile_period;
  logic [15:0] tile_contrast;
  logic [15:0] tile_edge;
  logic        tile_excluded;

  // Label rows
  // An entry keeps its region's class inverted, and 0 when it is empty. Class 3 is the excluded
  // class, whose tiles never write their entry, so no region in a row has it and no valid bit is needed.
  logic [63:0] north_row_valid;
  logic [1:0]  north_row_code [64];
  logic [6:0]  north_row_label [64];
  logic [63:0] current_row_valid;
  logic [1:0]  current_row_code [64];
  logic [6:0]  current_row_label [64];

  // Slot sequence
  logic        slot_active;
  logic [2:0]  slot_step;
  logic        step_lookup;
  logic        step_decide;
  logic        step_tile;
  logic        step_link;
  logic        step_combine;
  logic        step_store;

  // Neighbours and decision
  logic        west_hit_next;
  logic        north_hit_next;
  logic        west_hit;
  logic        north_hit;
  logic [6:0]  west_label;
  logic [6:0]  north_label;
  logic        new_case;
  logic        merge_case;
  logic [6:0]  decide_label;
  logic [6:0]  slot_label;
  logic        slot_new;
  logic        slot_merge;
  region_t     combined_region;
  region_t     store_region;

  // Free list and initialisation
  logic [6:0]  free_head;
  logic        init_active;
  logic [6:0]  init_label;

  // Memory ports
  logic        par_enable;
  logic        par_write;
  logic [7:0]  par_address;
  logic [15:0] par_write_data;
  logic        rec_enable;
  logic        rec_write;
  logic [7:0]  rec_address;
  logic [63:0] rec_write_data;
  logic        par_read_issued;
  logic        rec_read_issued;
  logic        rec_read_second;
  logic        par_read_now;
  logic        rec_read_now;
  logic        rec_read_second_now;

  // Memory outputs and their registers; the loser's class and period are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] par_read_data;
  logic [63:0] rec_read_data;
  logic [15:0] par_data;
  region_t     rec_second;
  /* verilator lint_on UNUSEDSIGNAL */
  region_t     rec_first;

  // Closing pass
  logic        normal_queued;
  logic        end_waiting;
  logic        pass_start;
  logic        pass_start_end;
  logic        labels_live;
  logic        pass_active;
  logic        pass_end;
  logic        pass_phase;
  logic [7:0]  pass_read_label;
  logic        pass_read_now;
  logic        pass_decide_now;
  logic        pass_done;
  logic        pass_stall;
  logic [6:0]  capture_label;
  logic        decide_valid;
  logic [6:0]  decide_pass_label;
  logic        decide_held;
  logic        held_now;
  logic        label_allocated;
  logic        label_root;
  logic        close_needed;
  logic        free_now;

  // Waiting records
  logic        pending_valid;
  logic [6:0]  pending_label;
  region_t     pending_region;
  logic        pending_free_next;
  logic        pending_issue;

  // Frame control and parameter records
  logic [2:0]  start_count;
  logic        start_skip;
  logic        open_at_swap;
  logic        frame_open;
  logic        swap_ready;
  logic [3:0]  frame_count;
  logic [3:0]  parameter_frame;
  logic        parameter_pending;
  logic [1:0]  parameter_class;
  logic        parameter_due;
  logic        parameter_last;
  logic [47:0] parameter_set;

  // Record issue
  logic        slot_record_due;
  logic [63:0] slot_record_word;
  logic        wait_due;
  logic        wait_issue;
  logic [63:0] wait_record_word;

  // Clock gates
  logic        tile_clock;
  logic        current_clock;
  logic        north_clock;
  logic        capture_clock;
  logic        current_row_write;
  logic        north_row_write;

  // Decode the slot steps
  assign step_lookup  = slot_active && slot_step == 3'd0;
  assign step_decide  = slot_active && slot_step == 3'd1;
  assign step_tile    = slot_active && slot_step == 3'd2;
  assign step_link    = slot_active && slot_step == 3'd3;
  assign step_combine = slot_active && slot_step == 3'd4;
  assign step_store   = slot_active && slot_step == 3'd5;

  // Capture the tile
  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (class_valid),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_column    <= '0;
      tile_row       <= '0;
      tile_first_row <= 1'b0;
      tile_last_row  <= 1'b0;
      tile_class     <= '0;
      tile_period    <= '0;
      tile_contrast  <= '0;
      tile_edge      <= '0;
    end else begin
      tile_column    <= class_column;
      tile_row       <= class_row;
      tile_first_row <= class_first_row;
      tile_last_row  <= class_last_row;
      tile_class     <= class_excluded ? 2'd3 : class_code;
      tile_period    <= class_excluded ? 6'd0 : class_period;
      tile_contrast  <= class_contrast;
      tile_edge      <= class_edge;
    end
  end

  // Mark an excluded tile
  // An excluded tile still runs its slot, so that its record and the closing pass keep
  // their cycles. Its class 3 matches no row entry, so the slot decides a new label, but
  // the label is not taken from the free list and the row entry is not written. The
  // slot's PAR read and REC write then fall on the free head, which holds no region.
  always_ff @(posedge tile_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_excluded <= 1'b0;
    end else begin
      tile_excluded <= class_excluded;
    end
  end

  // Count slot steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_step   <= '0;
    end else if (class_valid) begin
      slot_active <= 1'b1;
      slot_step   <= '0;
    end else if (slot_active) begin
      slot_active <= !step_store;
      slot_step   <= slot_step + 3'd1;
    end
  end

  // Look up west and north entries
  always_comb begin
    west_hit_next  = 1'b0;
    north_hit_next = !tile_first_row
                     && north_row_valid[tile_column]
                     && north_row_code[tile_column] == ~tile_class;
    if (tile_column != 6'd0) begin
      west_hit_next = current_row_valid[tile_column - 6'd1]
                      && current_row_code[tile_column - 6'd1] == ~tile_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_hit    <= 1'b0;
      north_hit   <= 1'b0;
      west_label  <= '0;
      north_label <= '0;
    end else if (step_lookup) begin
      west_hit    <= west_hit_next;
      north_hit   <= north_hit_next;
      west_label  <= current_row_label[tile_column - 6'd1];
      north_label <= north_row_label[tile_column];
    end
  end

  // Decide new, join or merge
  assign new_case   = !west_hit && !north_hit;
  assign merge_case = west_hit && north_hit && west_label != north_label;

  always_comb begin
    if (new_case) begin
      decide_label = free_head;
    end else if (north_hit) begin
      decide_label = north_label;
    end else begin
      decide_label = west_label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_label <= '0;
      slot_new   <= 1'b0;
      slot_merge <= 1'b0;
    end else if (step_decide) begin
      slot_label <= decide_label;
      slot_new   <= new_case && !tile_excluded;
      slot_merge <= merge_case;
    end
  end

  // Write the current row
  assign current_row_write = (step_decide && !tile_excluded) || pass_start;
  assign north_row_write   = (step_decide && merge_case) || pass_start;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_row_write),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        current_row_code[entry]  <= '0;
        current_row_label[entry] <= '0;
      end
    end else if (pass_start) begin
      for (int entry = 0; entry < 64; entry++) begin
        current_row_code[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (entry == int'(tile_column)) begin
          current_row_code[entry]  <= ~tile_class;
          current_row_label[entry] <= decide_label;
        end else if (merge_case && current_row_valid[entry] && current_row_label[entry] == west_label) begin
          current_row_label[entry] <= north_label;
        end
      end
    end
  end

  // Write the north row
  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_row_write),
    .test_enable (scan_en),
    .gated_clk   (north_clock)
  );

  always_ff @(posedge north_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        north_row_code[entry]  <= '0;
        north_row_label[entry] <= '0;
      end
    end else if (pass_start && pass_start_end) begin
      for (int entry = 0; entry < 64; entry++) begin
        north_row_code[entry] <= '0;
      end
    end else if (pass_start) begin
      for (int entry = 0; entry < 64; entry++) begin
        north_row_code[entry]  <= current_row_code[entry];
        north_row_label[entry] <= current_row_label[entry];
      end
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (north_row_valid[entry] && north_row_label[entry] == west_label) begin
          north_row_label[entry] <= north_label;
        end
      end
    end
  end

  // Tell the held entries
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      current_row_valid[entry] = current_row_code[entry] != 2'd0;
      north_row_valid[entry]   = north_row_code[entry] != 2'd0;
    end
  end

  // Merge the region records with the tile
  always_comb begin
    combined_region.region_class = tile_class;
    combined_region.first_column = tile_column;
    combined_region.last_column  = tile_column;
    combined_region.first_row    = tile_row;
    combined_region.last_row     = tile_row;
    combined_region.area         = 13'd1;
    combined_region.period       = tile_period;
    if (!slot_new) begin
      combined_region.period = rec_first.period;
      combined_region.area   = rec_first.area + 13'd1;
      if (rec_first.first_column < combined_region.first_column) begin
        combined_region.first_column = rec_first.first_column;
      end
      if (rec_first.last_column > combined_region.last_column) begin
        combined_region.last_column = rec_first.last_column;
      end
      if (rec_first.first_row < combined_region.first_row) begin
        combined_region.first_row = rec_first.first_row;
      end
      if (rec_first.last_row > combined_region.last_row) begin
        combined_region.last_row = rec_first.last_row;
      end
    end
    if (slot_merge) begin
      combined_region.area = rec_first.area + rec_second.area + 13'd1;
      if (rec_second.first_column < combined_region.first_column) begin
        combined_region.first_column = rec_second.first_column;
      end
      if (rec_second.last_column > combined_region.last_column) begin
        combined_region.last_column = rec_second.last_column;
      end
      if (rec_second.first_row < combined_region.first_row) begin
        combined_region.first_row = rec_second.first_row;
      end
      if (rec_second.last_row > combined_region.last_row) begin
        combined_region.last_row = rec_second.last_row;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_region <= '0;
    end else if (step_combine) begin
      store_region <= combined_region;
    end
  end

  // Initialise the free list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_label  <= '0;
    end else if (init_active) begin
      init_active <= init_label != 7'd127;
      init_label  <= init_label + 7'd1;
    end
  end

  // Pop and push the free list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
    end else if (free_now) begin
      free_head <= decide_pass_label;
    end else if (step_link && slot_new) begin
      free_head <= par_data[14:8];
    end
  end

  // Drive PAR
  always_comb begin
    par_enable     = 1'b0;
    par_write      = 1'b0;
    par_address    = '0;
    par_write_data = '0;
    par_read_now   = 1'b0;
    if (init_active) begin
      par_enable     = 1'b1;
      par_write      = 1'b1;
      par_address    = {1'b0, init_label};
      par_write_data = {1'b0, init_label + 7'd1, 1'b0, init_label};
    end else if (step_decide && new_case) begin
      par_enable   = 1'b1;
      par_address  = {1'b0, free_head};
      par_read_now = 1'b1;
    end else if (step_decide && merge_case) begin
      par_enable     = 1'b1;
      par_write      = 1'b1;
      par_address    = {1'b0, west_label};
      par_write_data = {1'b0, 7'd0, 1'b1, north_label};
    end else if (step_link && slot_new) begin
      par_enable     = 1'b1;
      par_write      = 1'b1;
      par_address    = {1'b0, slot_label};
      par_write_data = {1'b0, 7'd0, 1'b1, slot_label};
    end else if (pass_read_now) begin
      par_enable   = 1'b1;
      par_address  = pass_read_label;
      par_read_now = 1'b1;
    end else if (free_now) begin
      par_enable     = 1'b1;
      par_write      = 1'b1;
      par_address    = {1'b0, decide_pass_label};
      par_write_data = {1'b0, free_head, 1'b0, decide_pass_label};
    end
  end

  sram_256x16 u_par (
    .clk        (clk),
    .enable     (par_enable),
    .write      (par_write),
    .address    (par_address),
    .write_data (par_write_data),
    .read_data  (par_read_data)
  );

  // Drive REC
  always_comb begin
    rec_enable          = 1'b0;
    rec_write           = 1'b0;
    rec_address         = '0;
    rec_write_data      = '0;
    rec_read_now        = 1'b0;
    rec_read_second_now = 1'b0;
    if (step_decide && !new_case) begin
      rec_enable   = 1'b1;
      rec_address  = {1'b0, decide_label};
      rec_read_now = 1'b1;
    end else if (step_tile && slot_merge) begin
      rec_enable          = 1'b1;
      rec_address         = {1'b0, west_label};
      rec_read_now        = 1'b1;
      rec_read_second_now = 1'b1;
    end else if (step_store) begin
      rec_enable     = 1'b1;
      rec_write      = 1'b1;
      rec_address    = {1'b0, slot_label};
      rec_write_data = {10'd0, store_region, 7'd0};
    end else if (pass_read_now) begin
      rec_enable   = 1'b1;
      rec_address  = pass_read_label;
      rec_read_now = 1'b1;
    end
  end

  sram_256x64 u_rec (
    .clk        (clk),
    .enable     (rec_enable),
    .write      (rec_write),
    .address    (rec_address),
    .write_data (rec_write_data),
    .read_data  (rec_read_data)
  );

  // Register the memory outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_read_issued <= 1'b0;
      rec_read_issued <= 1'b0;
      rec_read_second <= 1'b0;
    end else begin
      par_read_issued <= par_read_now;
      rec_read_issued <= rec_read_now;
      rec_read_second <= rec_read_second_now;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (par_read_issued || rec_read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      par_data   <= '0;
      rec_first  <= '0;
      rec_second <= '0;
    end else begin
      if (par_read_issued) begin
        par_data <= par_read_data;
      end
      if (rec_read_issued && !rec_read_second) begin
        rec_first <= rec_read_data[53:7];
      end
      if (rec_read_issued && rec_read_second) begin
        rec_second <= rec_read_data[53:7];
      end
    end
  end

  // Queue the closing passes
  // Only frames that reached a decision line have an end pass, and their ends are at least 31 lines apart,
  // while each end pass is over before the next frame's first decision slot, so one end waits at most.
  assign pass_start_end = !normal_queued;
  assign pass_start     = (normal_queued || end_waiting)
                          && !pass_active
                          && !slot_active
                          && !init_active
                          && !parameter_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_queued <= 1'b0;
      end_waiting   <= 1'b0;
    end else begin
      if (step_store && tile_column == 6'd63 && !tile_last_row) begin
        normal_queued <= 1'b1;
      end else if (pass_start && !pass_start_end) begin
        normal_queued <= 1'b0;
      end
      if (frame_end_event || (step_store && tile_column == 6'd63 && tile_last_row)) begin
        end_waiting <= 1'b1;
      end else if (pass_start && pass_start_end) begin
        end_waiting <= 1'b0;
      end
    end
  end

  // Note labels allocated since the last end pass
  // An end pass leaves every label free, so the next end pass has nothing to visit until a slot allocates
  // again. It then ends in the cycle after its start. Passes queued behind frames cut before their first
  // decision line would otherwise take 256 cycles each and run into the next frame's decision line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labels_live <= 1'b0;
    end else if (step_link && slot_new) begin
      labels_live <= 1'b1;
    end else if (pass_start && pass_start_end) begin
      labels_live <= 1'b0;
    end
  end

  // Check whether the finished row holds the label
  always_comb begin
    held_now = 1'b0;
    for (int entry = 0; entry < 64; entry++) begin
      if (north_row_valid[entry] && north_row_label[entry] == capture_label) begin
        held_now = 1'b1;
      end
    end
  end

  // Decide each label of the pass
  // A read stalls while the label now in the registers must close and the waiting record cannot leave,
  // because the next read would otherwise overwrite the captured PAR and REC words.
  assign label_allocated   = par_data[7];
  assign label_root        = par_data[6:0] == decide_pass_label;
  assign close_needed      = decide_valid && label_allocated && label_root && !decide_held;
  assign pending_free_next = !pending_valid || pending_issue;
  assign pass_stall        = close_needed && !pending_free_next;
  assign pass_read_now     = pass_active && !pass_phase && !pass_stall && !pass_read_label[7];
  assign pass_decide_now   = pass_active && pass_phase && decide_valid;
  assign free_now          = pass_decide_now && label_allocated && (!label_root || !decide_held);
  assign pass_done         = pass_active && !pass_phase && pass_read_label[7] && !decide_valid && !pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active       <= 1'b0;
      pass_end          <= 1'b0;
      pass_phase        <= 1'b0;
      pass_read_label   <= '0;
      capture_label     <= '0;
      decide_valid      <= 1'b0;
      decide_pass_label <= '0;
      decide_held       <= 1'b0;
    end else if (pass_start) begin
      pass_active     <= 1'b1;
      pass_end        <= pass_start_end;
      pass_phase      <= 1'b0;
      pass_read_label <= {pass_start_end && !labels_live, 7'd0};
      decide_valid    <= 1'b0;
    end else if (pass_done) begin
      pass_active <= 1'b0;
    end else if (pass_active && !pass_phase) begin
      if (!pass_stall && (!pass_read_label[7] || decide_valid)) begin
        pass_phase <= 1'b1;
      end
      if (pass_read_now) begin
        pass_read_label <= pass_read_label + 8'd1;
        capture_label   <= pass_read_label[6:0];
      end
    end else if (pass_active) begin
      pass_phase        <= 1'b0;
      decide_valid      <= par_read_issued;
      decide_pass_label <= capture_label;
      decide_held       <= held_now;
    end
  end

  // Hold one region record for the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_label  <= '0;
      pending_region <= '0;
    end else if (pass_decide_now && close_needed) begin
      pending_valid  <= 1'b1;
      pending_label  <= decide_pass_label;
      pending_region <= rec_first;
    end else if (pending_issue) begin
      pending_valid <= 1'b0;
    end
  end

  // Open and close frames
  // A swap waits for the previous frame's end pass and for every frame end on its way, so that an end pass
  // always belongs to the open frame or to a frame that ended before its swap. Only the newest frame, still
  // streaming, is opened; the older waiting frames have ended before their first decision line.
  assign swap_ready = start_count != 3'd0
                      && copy_valid
                      && !frame_open
                      && !pass_active
                      && !normal_queued
                      && !end_waiting
                      && !frame_ending
                      && (!parameter_pending || parameter_last);

  assign open_at_swap = start_count == 3'd1 && !frame_start && frame_streaming;

  // Pass over the oldest waiting frame when a sixth would wait; its parameter records count as drops
  assign start_skip = frame_start && !swap_ready && start_count == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      frame_open  <= 1'b0;
      swap        <= 1'b0;
      frame_count <= '0;
      group_drop  <= 1'b0;
    end else begin
      swap       <= swap_ready;
      group_drop <= start_skip;
      if (frame_start && !swap_ready && !start_skip) begin
        start_count <= start_count + 3'd1;
      end else if (swap_ready && !frame_start) begin
        start_count <= start_count - 3'd1;
      end
      if (swap_ready || start_skip) begin
        frame_count <= frame_count + 4'd1;
      end
      if (swap_ready) begin
        frame_open <= open_at_swap;
      end else if ((pass_done && pass_end) || (frame_start && frame_cut_short && start_count == 3'd0)) begin
        frame_open <= 1'b0;
      end
    end
  end

  // Queue the parameter records
  // The active set changes at the end of the swap cycle, so the records start in the cycle after it.
  assign parameter_due  = parameter_pending && !swap;
  assign parameter_last = parameter_due && wait_issue && parameter_class == 2'd3;
  assign parameter_set = threshold_sets[48 * parameter_class +: 48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parameter_pending <= 1'b0;
      parameter_class   <= '0;
      parameter_frame   <= '0;
    end else if (swap_ready) begin
      parameter_pending <= 1'b1;
      parameter_class   <= '0;
      parameter_frame   <= frame_count;
    end else if (wait_issue && parameter_due) begin
      parameter_pending <= parameter_class != 2'd3;
      parameter_class   <= parameter_class + 2'd1;
    end
  end

  // Select the next record
  // A waiting record is issued only when no write is in flight, so the FIFO cannot fill between the check
  // and the write. From line 30 on it is issued at once and counted if the FIFO drops it.
  assign slot_record_due = (step_decide && merge_case) || step_tile;
  assign wait_due        = parameter_due || pending_valid;
  assign wait_issue      = wait_due && !slot_record_due && (late_in_row || (!fifo_full && !record_write));
  assign pending_issue   = wait_issue && !parameter_due;

  always_comb begin
    if (step_tile) begin
      slot_record_word = {2'd0, tile_column, tile_row, tile_class, 1'b0, slot_label,
                          tile_period, tile_contrast, tile_edge, 1'b0};
      if (tile_excluded) begin
        slot_record_word[46:39] = 8'h80;
      end
    end else begin
      slot_record_word = {2'd2, 1'b0, west_label, 1'b0, north_label, tile_column, tile_row, 33'd0};
    end
  end

  always_comb begin
    if (parameter_due) begin
      wait_record_word = {2'd3, parameter_class, parameter_frame, 8'd0, parameter_set};
    end else begin
      wait_record_word = {2'd1, 1'b0, pending_label, pending_region, 7'd0};
    end
  end

  // Write the record and count drops
  // Bit 62 of the type tells the kinds apart: tile (0) and merge (2) records are counted as tile drops,
  // region (1) and parameter (3) records as region drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_word  <= '0;
      tile_drop    <= 1'b0;
      region_drop  <= 1'b0;
    end else begin
      record_write <= slot_record_due || wait_issue;
      tile_drop    <= record_write && fifo_full && !record_word[62];
      region_drop  <= record_write && fifo_full && record_word[62];
      if (slot_record_due) begin
        record_word <= slot_record_word;
      end else if (wait_issue) begin
        record_word <= wait_record_word;
      end
    end
  end

endmodule
