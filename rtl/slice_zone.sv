// Zone locator, frame state and centre window. Each sample finds its zone
// from counters of the column within the zone and the row within the band,
// and counts only while a recorded frame is open. Samples then enter a
// 17-sample window whose centre lags the newest by eight, and the centre's
// tags are delayed by the filter pipeline so that the zone store sees a
// sample, its energies and its zone crossing together. After the last sample
// of a row the window shifts on its own until that row has reached the
// centre, so a row's last zone is written without waiting for later samples.
module slice_zone (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               stage_start,
  input  logic [8:0]         cfg_zone_width,
  input  logic [10:0]        cfg_zone_height,
  input  logic [1:0]         cfg_bayer,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic [11:0]        sample,
  input  logic               sample_record,
  input  logic               sample_copy,
  input  logic               column_odd,
  input  logic               row_odd,
  input  logic               column_wide,

  output logic               hist_valid,
  output logic [11:0]        hist_sample,
  output logic [5:0]         hist_zone,
  output logic               hist_copy,

  output logic [8:0][11:0]   window_taps,
  output logic               window_start,

  output logic [11:0]        centre_sample,
  output logic [1:0]         centre_colour,
  output logic               centre_first,

  output logic               early_zone_last,
  output logic               early_band_first,
  output logic [5:0]         early_zone,
  output logic               early_copy,

  output logic               ahead_count,
  output logic               ahead_first,
  output logic [5:0]         ahead_zone,
  output logic               ahead_zone_last,
  output logic               ahead_band_first,
  output logic               ahead_frame_end,
  output logic               ahead_copy,
  output logic               ahead_energy_valid,

  output logic [1:0][3:0]    zone_columns,

  output logic               frame_start,
  output logic               frame_abort
);

  localparam int DELAY = 7;

  logic [7:0]  width_last;
  logic [9:0]  height_last;
  logic [1:0]  bayer;

  logic [7:0]  next_column_offset;
  logic [3:0]  next_zone_column;
  logic [9:0]  next_row_offset;
  logic [3:0]  next_zone_row;
  logic        frame_open;
  logic        frame_copy;

  logic [7:0]  column_offset;
  logic [3:0]  zone_column;
  logic [9:0]  row_offset;
  logic [3:0]  zone_row;
  logic        column_end;
  logic        band_end;
  logic        in_zone;
  logic        open_now;
  logic        copy_now;
  logic        count;
  logic        frame_end;
  logic        abort;

  logic        z_valid;
  logic        z_first;
  logic        z_last;
  logic        z_count;
  logic        z_zone_last;
  logic        z_frame_end;
  logic [11:0] z_sample;
  logic [5:0]  z_zone;
  logic [1:0]  z_colour;
  logic        z_band_first;
  logic        z_copy;
  logic        z_wide;
  logic        abort_now;
  logic        abort_wait;

  logic [11:0] taps [17];
  logic [8:0]  tag_valid;
  logic [8:0]  tag_first;
  logic [8:0]  tag_count;
  logic [8:0]  tag_zone_last;
  logic [8:0]  tag_frame_end;
  logic [5:0]  tag_zone [9];
  logic [8:0]  tag_band_first;
  logic [8:0]  tag_copy;
  logic [1:0]  tag_colour [9];
  logic [7:0]  line_tail;
  logic        line_shift;
  logic [16:0] tap_shift;
  logic        centre_new;
  logic        centre_energy_valid;

  logic        centre_count;
  logic        centre_zone_last;
  logic        centre_frame_end;
  logic [DELAY-1:0] delay_count;
  logic [DELAY-1:0] delay_first;
  logic [DELAY-1:0] delay_zone_last;
  logic [DELAY-1:0] delay_frame_end;
  logic [5:0]  delay_zone [DELAY];
  logic [DELAY-1:0] delay_band_first;
  logic [DELAY-1:0] delay_copy;
  logic [DELAY-1:0] delay_energy_valid;

  // Frame configuration
  always_ff @(posedge clk) begin
    if (stage_start) begin
      width_last <= 8'(cfg_zone_width - 9'd1);
      height_last <= 10'(cfg_zone_height - 11'd1);
      bayer <= cfg_bayer;
    end
  end

  // Position of this sample
  assign column_offset = sample_first ? 8'd0 : next_column_offset;
  assign zone_column = sample_first ? 4'd0 : next_zone_column;
  assign row_offset = sample_first ? 10'd0 : next_row_offset;
  assign zone_row = sample_first ? 4'd0 : next_zone_row;
  assign column_end = column_offset == width_last;
  assign band_end = row_offset == height_last;
  assign in_zone = !zone_column[3] && !zone_row[3];

  // Frame state
  assign open_now = sample_first ? sample_record : frame_open;
  assign copy_now = sample_first ? sample_copy : frame_copy;
  assign count = sample_valid && in_zone && open_now;
  assign frame_end = sample_valid && open_now && sample_last && band_end && (zone_row == 4'd7);
  assign abort = sample_valid && sample_first && frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (sample_valid) begin
      frame_open <= open_now && !frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      frame_copy <= copy_now;
    end
  end

  // Zone columns reached by the strip
  // Zones to the right of the strip are never written, so the readout needs
  // to know where each copy's frame ended.
  always_ff @(posedge clk) begin
    if (frame_end) begin
      zone_columns[copy_now] <= zone_column[3] ? 4'd8 : zone_column + 4'd1;
    end
  end

  // Position of the next sample
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_last) begin
        next_column_offset <= 8'd0;
        next_zone_column <= 4'd0;
        if (band_end) begin
          next_row_offset <= 10'd0;
          next_zone_row <= zone_row[3] ? zone_row : zone_row + 4'd1;
        end else begin
          next_row_offset <= row_offset + 10'd1;
          next_zone_row <= zone_row;
        end
      end else begin
        next_row_offset <= row_offset;
        next_zone_row <= zone_row;
        if (column_end) begin
          next_column_offset <= 8'd0;
          next_zone_column <= zone_column[3] ? zone_column : zone_column + 4'd1;
        end else begin
          next_column_offset <= column_offset + 8'd1;
          next_zone_column <= zone_column;
        end
      end
    end
  end

  // Zone stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_first <= 1'b0;
      z_last <= 1'b0;
      z_count <= 1'b0;
      z_zone_last <= 1'b0;
      z_frame_end <= 1'b0;
      abort_now <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      z_valid <= sample_valid;
      z_first <= sample_valid && sample_first;
      z_last <= sample_valid && sample_last;
      z_count <= count;
      z_zone_last <= count && (column_end || sample_last);
      z_frame_end <= frame_end;
      abort_now <= abort;
      frame_start <= sample_valid && sample_first && sample_record;
    end
  end

  always_ff @(posedge clk) begin
    z_sample <= sample;
    z_zone <= {zone_row[2:0], zone_column[2:0]};
    z_colour <= {row_odd ^ bayer[1], column_odd ^ bayer[0]};
    z_band_first <= row_offset == 10'd0;
    z_copy <= copy_now;
    z_wide <= column_wide;
  end

  assign hist_valid = z_count;
  assign hist_sample = z_sample;
  assign hist_zone = z_zone;
  assign hist_copy = z_copy;

  // Abort report
  // Raised two cycles after the cut, when the histogram writes of the aborted
  // frame have finished. Its samples still in the window go on writing zone
  // words of the aborted copy, which the next frame in that copy overwrites.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_wait <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      abort_wait <= abort_now;
      frame_abort <= abort_wait;
    end
  end

  // Window line
  // Bit n of line_tail is set while the last sample of the row that ended
  // last is at position n or nearer the input. From that sample on, the line
  // shifts without a sample until it reaches the centre, while samples of
  // the next row hold behind it, so a row's last zone is written whatever
  // the stream sends next. A position that shifts while the one before it
  // holds takes a bubble. Bubbles thus enter only between rows, and every
  // window that the filters count holds 17 adjacent samples.
  assign line_shift = z_valid || line_tail[7];
  assign tap_shift = {{9{line_shift}}, {8{z_valid}} | line_tail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tail <= '0;
    end else if (z_last) begin
      line_tail <= '1;
    end else begin
      line_tail <= {line_tail[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (tap_shift[0]) begin
      taps[0] <= z_sample;
      tag_zone[0] <= z_zone;
      tag_band_first[0] <= z_band_first;
      tag_copy[0] <= z_copy;
      tag_colour[0] <= z_colour;
    end
    for (int index = 1; index < 17; index++) begin
      if (tap_shift[index]) begin
        taps[index] <= taps[index-1];
      end
    end
    for (int index = 1; index < 9; index++) begin
      if (tap_shift[index]) begin
        tag_zone[index] <= tag_zone[index-1];
        tag_band_first[index] <= tag_band_first[index-1];
        tag_copy[index] <= tag_copy[index-1];
        tag_colour[index] <= tag_colour[index-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_count <= '0;
      tag_zone_last <= '0;
      tag_frame_end <= '0;
      centre_new <= 1'b0;
      centre_energy_valid <= 1'b0;
      window_start <= 1'b0;
    end else begin
      centre_new <= line_shift;
      window_start <= z_valid && z_first;
      if (tap_shift[0]) begin
        tag_valid[0] <= z_valid;
        tag_first[0] <= z_first;
        tag_count[0] <= z_count;
        tag_zone_last[0] <= z_zone_last;
        tag_frame_end[0] <= z_frame_end;
      end
      for (int index = 1; index < 9; index++) begin
        if (tap_shift[index]) begin
          tag_valid[index] <= tag_valid[index-1] && tap_shift[index-1];
          tag_first[index] <= tag_first[index-1];
          tag_count[index] <= tag_count[index-1];
          tag_zone_last[index] <= tag_zone_last[index-1];
          tag_frame_end[index] <= tag_frame_end[index-1];
        end
      end
      if (line_shift) begin
        centre_energy_valid <= z_valid && z_wide;
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < 9; tap++) begin
      window_taps[tap] = taps[2*tap];
    end
  end

  // Centre sample
  assign centre_sample = taps[8];
  assign centre_colour = tag_colour[8];
  assign centre_first = centre_new && tag_valid[8] && tag_first[8];
  assign centre_count = centre_new && tag_valid[8] && tag_count[8];
  assign centre_zone_last = centre_new && tag_valid[8] && tag_zone_last[8];
  assign centre_frame_end = centre_new && tag_valid[8] && tag_frame_end[8];

  // Tag delay to the filter latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= '0;
      delay_first <= '0;
      delay_zone_last <= '0;
      delay_frame_end <= '0;
    end else begin
      delay_count <= {delay_count[DELAY-2:0], centre_count};
      delay_first <= {delay_first[DELAY-2:0], centre_first};
      delay_zone_last <= {delay_zone_last[DELAY-2:0], centre_zone_last};
      delay_frame_end <= {delay_frame_end[DELAY-2:0], centre_frame_end};
    end
  end

  always_ff @(posedge clk) begin
    delay_zone[0] <= tag_zone[8];
    delay_band_first[0] <= tag_band_first[8];
    delay_copy[0] <= tag_copy[8];
    delay_energy_valid[0] <= centre_energy_valid;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_zone[stage] <= delay_zone[stage-1];
      delay_band_first[stage] <= delay_band_first[stage-1];
      delay_copy[stage] <= delay_copy[stage-1];
      delay_energy_valid[stage] <= delay_energy_valid[stage-1];
    end
  end

  assign early_zone_last = delay_zone_last[DELAY-2];
  assign early_band_first = delay_band_first[DELAY-2];
  assign early_zone = delay_zone[DELAY-2];
  assign early_copy = delay_copy[DELAY-2];

  assign ahead_count = delay_count[DELAY-1];
  assign ahead_first = delay_first[DELAY-1];
  assign ahead_zone = delay_zone[DELAY-1];
  assign ahead_zone_last = delay_zone_last[DELAY-1];
  assign ahead_band_first = delay_band_first[DELAY-1];
  assign ahead_frame_end = delay_frame_end[DELAY-1];
  assign ahead_copy = delay_copy[DELAY-1];
  assign ahead_energy_valid = delay_energy_valid[DELAY-1];

endmodule
