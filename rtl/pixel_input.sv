// Pixel input

module pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic [11:0] frame_lines,
  output logic [7:0]  lb_enable,
  output logic [7:0]  lb_write,
  output logic [7:0]  lb_address,
  output logic [63:0] lb_write_data,
  output logic [31:0] pixel_data,
  output logic        pixel_valid,
  output logic [8:0]  pixel_beat,
  output logic [7:0]  site_counted,
  output logic [7:0]  site_lag_one,
  output logic        site_clock_enable,
  output logic [5:0]  tag_column,
  output logic [4:0]  tag_line,
  output logic [6:0]  tag_row,
  output logic        tag_first_row,
  output logic        tag_last_row,
  output logic        late_in_row,
  output logic        frame_start,
  output logic        frame_cut_short,
  output logic        frame_streaming,
  output logic        frame_ending,
  output logic        frame_end_event,
  output logic        line_error,
  output logic        frame_error,
  output logic        frame_started
);

  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [6:0] END_DELAY = 7'd64;

  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_user;
  logic        pin_last;

  logic        in_frame;
  logic [8:0]  beat_count;
  logic [11:0] line_count;
  logic        line_is_last;

  logic        accept;
  logic        begin_frame;
  logic        early_start;
  logic [8:0]  beat_index;
  logic [11:0] beat_line;
  logic        beat_last_line;
  logic        line_done;
  logic        frame_done;
  logic        reached_decision;
  logic        long_end;
  logic        end_trigger;
  logic        next_in_frame;
  logic [11:0] next_line;
  logic        read_word;
  logic        write_word;
  logic [7:0]  read_site;

  logic [31:0] stage_data;
  logic        stage_valid;
  logic [8:0]  stage_beat;
  logic [11:0] stage_line;
  logic        stage_last_line;

  logic [6:0]  end_timer;
  logic        end_signalled;
  logic [2:0]  drain_count;
  logic        start_pulse;
  logic        cut_short;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data  <= '0;
      pin_valid <= 1'b0;
      pin_user  <= 1'b0;
      pin_last  <= 1'b0;
    end else begin
      pin_data  <= pix_tdata;
      pin_valid <= pix_tvalid;
      pin_user  <= pix_tuser;
      pin_last  <= pix_tlast;
    end
  end

  // Place the beat in its frame
  assign begin_frame = pin_valid & pin_user;
  assign accept      = pin_valid & (in_frame | pin_user);
  assign early_start = begin_frame & in_frame;
  assign beat_index  = begin_frame ? 9'd0 : beat_count;
  assign beat_line   = begin_frame ? 12'd0 : line_count;

  // Decide at each line start whether it is the frame's last line
  always_comb begin
    if (beat_index == 9'd0) begin
      beat_last_line = ({1'b0, beat_line} + 13'd1) >= {1'b0, frame_lines};
    end else begin
      beat_last_line = line_is_last;
    end
  end

  assign line_done        = accept & (beat_index == LAST_BEAT);
  assign frame_done       = line_done & beat_last_line;
  assign reached_decision = line_count >= 12'd31;
  assign long_end         = (early_start & reached_decision) | frame_done;
  assign end_trigger      = (early_start & reached_decision) | (frame_done & (beat_line[4:0] != 5'd31));
  assign next_in_frame = accept ? ~frame_done : in_frame;
  assign next_line     = line_done ? beat_line + 12'd1 : beat_line;

  // Count beats and lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      beat_count   <= '0;
      line_count   <= '0;
      line_is_last <= 1'b0;
    end else if (accept) begin
      in_frame     <= ~frame_done;
      beat_count   <= beat_index + 9'd1;
      line_count   <= next_line;
      line_is_last <= beat_last_line;
    end
  end

  // Drive the line buffers
  // Reads leave from the pin registers, two stages ahead of the pixel bus, so that each site's captured word
  // meets its pixels. A write takes the odd beat from the pins and the even beat from the stage register.
  assign read_word     = accept & ~beat_index[0];
  assign write_word    = accept & beat_index[0];
  assign lb_address    = beat_index[8:1];
  assign lb_write_data = {pin_data, stage_data};

  // A site is read only where its word belongs to this frame: in the frame's first
  // eight lines, line L reads the sites below L, which hold lines 0 to L-1; the
  // others still hold the previous frame, and their differences are neither
  // counted nor passed on (site_counted, site_lag_one), so their reads are left out
  // (doc/plan.rst, Speed grade, release 1.4: power).
  always_comb begin
    for (int site = 0; site < 8; site++) begin
      read_site[site] = read_word & ((beat_line >= 12'd8) | (beat_line[2:0] > site[2:0]));
      lb_write[site]  = write_word & (beat_line[2:0] == site[2:0]);
      lb_enable[site] = read_site[site] | lb_write[site];
    end
  end

  // Stage the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_data      <= '0;
      stage_beat      <= '0;
      stage_line      <= '0;
      stage_last_line <= 1'b0;
    end else begin
      stage_valid <= accept;
      if (accept) begin
        stage_data      <= pin_data;
        stage_beat      <= beat_index;
        stage_line      <= beat_line;
        stage_last_line <= beat_last_line;
      end
    end
  end

  // Send the beat to the sites and lag units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      pixel_data   <= '0;
      pixel_beat   <= '0;
      site_counted <= '0;
      site_lag_one <= '0;
    end else begin
      pixel_valid <= stage_valid;
      if (stage_valid) begin
        pixel_data <= stage_data;
        pixel_beat <= stage_beat;
        if (stage_line >= 12'd8) begin
          site_counted <= 8'hff;
        end else begin
          site_counted <= 8'((9'd1 << stage_line[2:0]) - 9'd1);
        end
        if (stage_line == 12'd0) begin
          site_lag_one <= 8'd0;
        end else begin
          site_lag_one <= 8'd1 << (stage_line[2:0] - 3'd1);
        end
      end
    end
  end

  // Tag each finished tile line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_column    <= '0;
      tag_line      <= '0;
      tag_row       <= '0;
      tag_first_row <= 1'b0;
      tag_last_row  <= 1'b0;
    end else if (stage_valid && stage_beat[2:0] == 3'd7) begin
      tag_column    <= stage_beat[8:3];
      tag_line      <= stage_line[4:0];
      tag_row       <= stage_line[11:5];
      tag_first_row <= stage_line[11:5] == 7'd0;
      tag_last_row  <= stage_last_line & (stage_line[4:0] == 5'd31);
    end
  end

  // Signal frame events and errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      cut_short   <= 1'b0;
      frame_error <= 1'b0;
      line_error  <= 1'b0;
      late_in_row <= 1'b0;
    end else begin
      start_pulse <= begin_frame;
      cut_short   <= early_start & ~reached_decision;
      frame_error <= early_start;
      line_error  <= accept & ((beat_index == LAST_BEAT) != pin_last);
      late_in_row <= next_in_frame & (next_line[4:0] >= 5'd30);
    end
  end

  assign frame_start     = start_pulse;
  assign frame_started   = start_pulse;
  assign frame_cut_short = cut_short;
  assign frame_streaming = in_frame;

  // Delay each frame end for the labeler
  // Only a frame that reached line 31 has tiles in flight, and two such ends are at least 31 lines apart,
  // so the timer is always free when an end comes. A frame that ends on its decision line gets its end pass
  // from the labeler's last slot, but still runs the timer, which tells the labeler that an end is on its way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_timer       <= '0;
      end_signalled   <= 1'b0;
      frame_end_event <= 1'b0;
    end else begin
      frame_end_event <= end_timer == 7'd1 && end_signalled;
      if (long_end) begin
        end_timer     <= END_DELAY;
        end_signalled <= end_trigger;
      end else if (end_timer != 7'd0) begin
        end_timer <= end_timer - 7'd1;
      end
    end
  end

  assign frame_ending = end_timer != 7'd0 || frame_end_event;

  // Keep the site clocks running until the pipeline drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count       <= '0;
      site_clock_enable <= 1'b0;
    end else begin
      site_clock_enable <= next_in_frame | (drain_count != 3'd0);
      if (next_in_frame) begin
        drain_count <= 3'd7;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

endmodule
