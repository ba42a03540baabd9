// Zone sums. Registers hold the sums of the running zone in the current row,
// and at each zone crossing they are added to the zone's stored word, which
// was read ahead into a holding register. The add is split over the two
// cycles after the crossing, the low part of each field with its carry first
// and the high part as the word is written, so that no adder and no macro
// output lies on a path into the macro. The first row of a zone band writes
// its sums without adding.
module slice_zone_store
  import stats_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            early_zone_last,
  input  logic            early_band_first,
  input  logic [5:0]      early_zone,
  input  logic            early_copy,

  input  logic            ahead_count,
  input  logic            ahead_first,
  input  logic [5:0]      ahead_zone,
  input  logic            ahead_zone_last,
  input  logic            ahead_band_first,
  input  logic            ahead_frame_end,
  input  logic            ahead_copy,
  input  logic            ahead_energy_valid,

  input  logic [11:0]     sample,
  input  logic [1:0]      colour,
  input  logic [19:0]     luma,
  input  logic [23:0]     energy0,
  input  logic [23:0]     energy1,

  input  logic [1:0][3:0] zone_columns,

  input  logic            readout_request,
  input  logic            readout_copy,
  input  logic [7:0]      readout_address,
  output logic [63:0]     readout_word,

  output logic            frame_done,

  input  logic            bist_mode,
  input  logic            bist_valid,
  input  logic            bist_write,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_last,
  output logic [1:0]      bist_fail,
  output logic [1:0]      bist_done
);

  // Field layout of the zone word: four colour sums, luma and two energies.
  // The low part of each field is as wide as its partial sum, and the high
  // part is 12 bits in every field.
  localparam int FIELDS = 7;
  localparam int HIGH_BITS = 12;
  localparam int COLOR_LOW = COLOR_SUM_BITS - HIGH_BITS;
  localparam int LUMA_LOW = LUMA_SUM_BITS - HIGH_BITS;
  localparam int ENERGY_LOW = ENERGY_SUM_BITS - HIGH_BITS;
  localparam int LUMA_BASE = 4 * COLOR_SUM_BITS;
  localparam int ENERGY0_BASE = LUMA_BASE + LUMA_SUM_BITS;
  localparam int ENERGY1_BASE = ENERGY0_BASE + ENERGY_SUM_BITS;

  // Position of a field's high part
  function automatic int high_base(input int field);
    case (field)
      0, 1, 2, 3: high_base = COLOR_SUM_BITS * field + COLOR_LOW;
      4: high_base = LUMA_BASE + LUMA_LOW;
      5: high_base = ENERGY0_BASE + ENERGY_LOW;
      default: high_base = ENERGY1_BASE + ENERGY_LOW;
    endcase
  endfunction

  logic               fetch_early;
  logic               fetch_normal;
  logic               ahead_fetched;
  logic               capture_pending;
  logic               capture_copy;
  logic               zone_access;
  logic [5:0]         zone_address;
  logic               zone_copy;
  logic [1:0]         macro_enable;
  logic [1:0]         macro_write;
  logic [5:0]         macro_address [2];
  logic [255:0]       macro_word [2];
  logic [255:0]       held_word;

  logic               sum_count;
  logic               sum_first;
  logic               sum_zone_last;
  logic               sum_frame_end;
  logic [5:0]         sum_zone;
  logic               sum_band_first;
  logic               sum_copy;
  logic               sum_energy_valid;

  logic               restart_pending;
  logic               restart;
  logic [23:0]        energy0_term;
  logic [23:0]        energy1_term;
  logic [COLOR_LOW-1:0]  partial_color [4];
  logic [LUMA_LOW-1:0]   partial_luma;
  logic [ENERGY_LOW-1:0] partial_energy0;
  logic [ENERGY_LOW-1:0] partial_energy1;

  logic               store_write;
  logic               store_frame_end;
  logic [5:0]         store_zone;
  logic               store_copy;
  logic               store_band_first;

  logic               write_valid;
  logic               write_frame_end;
  logic [5:0]         write_zone;
  logic               write_copy;
  logic [255:0]       write_sum;
  logic [FIELDS-1:0]  write_carry;
  logic [255:0]       write_word;

  logic [1:0]         readout_macro;
  logic [1:0]         readout_take;
  logic [1:0]         readout_beat;
  logic               readout_blank;
  logic [255:0]       readout_line;

  // Stored word fetch
  // A zone's word is read one stage before its last sample reaches the sum
  // stage, or a stage earlier where the write of the previous zone takes that
  // slot. Zone ends are at least four samples apart except for the last zone
  // of a row, so reads never meet each other or a write.
  assign fetch_early = early_zone_last && !early_band_first && store_write;
  assign fetch_normal = ahead_zone_last && !ahead_band_first && !ahead_fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_fetched <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      ahead_fetched <= fetch_early;
      capture_pending <= fetch_early || fetch_normal;
    end
  end

  always_ff @(posedge clk) begin
    capture_copy <= fetch_early ? early_copy : ahead_copy;
    if (capture_pending) begin
      held_word <= macro_word[capture_copy];
    end
  end

  // Port schedule
  assign zone_access = write_valid || fetch_early || fetch_normal;

  always_comb begin
    if (write_valid) begin
      zone_address = write_zone;
      zone_copy = write_copy;
    end else if (fetch_early) begin
      zone_address = early_zone;
      zone_copy = early_copy;
    end else begin
      zone_address = ahead_zone;
      zone_copy = ahead_copy;
    end
  end

  // Sum stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_count <= 1'b0;
      sum_first <= 1'b0;
      sum_zone_last <= 1'b0;
      sum_frame_end <= 1'b0;
    end else begin
      sum_count <= ahead_count;
      sum_first <= ahead_first;
      sum_zone_last <= ahead_zone_last;
      sum_frame_end <= ahead_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    sum_zone <= ahead_zone;
    sum_band_first <= ahead_band_first;
    sum_copy <= ahead_copy;
    sum_energy_valid <= ahead_energy_valid;
  end

  // Partial sums of the zone and row
  assign restart = restart_pending || sum_first;
  assign energy0_term = sum_energy_valid ? energy0 : 24'd0;
  assign energy1_term = sum_energy_valid ? energy1 : 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (sum_count) begin
      restart_pending <= sum_zone_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_count) begin
      for (int index = 0; index < 4; index++) begin
        if (colour == 2'(index)) begin
          partial_color[index] <= (restart ? '0 : partial_color[index]) + COLOR_LOW'(sample);
        end else if (restart) begin
          partial_color[index] <= '0;
        end
      end
      partial_luma <= (restart ? '0 : partial_luma) + LUMA_LOW'(luma);
      partial_energy0 <= (restart ? '0 : partial_energy0) + ENERGY_LOW'(energy0_term);
      partial_energy1 <= (restart ? '0 : partial_energy1) + ENERGY_LOW'(energy1_term);
    end
  end

  // Write pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_frame_end <= 1'b0;
      write_valid <= 1'b0;
      write_frame_end <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      store_write <= sum_count && sum_zone_last;
      store_frame_end <= sum_frame_end;
      write_valid <= store_write;
      write_frame_end <= store_frame_end;
      frame_done <= write_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    store_zone <= sum_zone;
    store_copy <= sum_copy;
    store_band_first <= sum_band_first;
    write_zone <= store_zone;
    write_copy <= store_copy;
  end

  // Low half of the add
  always_ff @(posedge clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      write_sum[high_base(field) +: HIGH_BITS] <= store_band_first ? '0 : held_word[high_base(field) +: HIGH_BITS];
    end
    for (int index = 0; index < 4; index++) begin
      {write_carry[index], write_sum[COLOR_SUM_BITS*index +: COLOR_LOW]} <=
          (store_band_first ? '0 : (COLOR_LOW+1)'(held_word[COLOR_SUM_BITS*index +: COLOR_LOW]))
          + (COLOR_LOW+1)'(partial_color[index]);
    end
    {write_carry[4], write_sum[LUMA_BASE +: LUMA_LOW]} <=
        (store_band_first ? '0 : (LUMA_LOW+1)'(held_word[LUMA_BASE +: LUMA_LOW]))
        + (LUMA_LOW+1)'(partial_luma);
    {write_carry[5], write_sum[ENERGY0_BASE +: ENERGY_LOW]} <=
        (store_band_first ? '0 : (ENERGY_LOW+1)'(held_word[ENERGY0_BASE +: ENERGY_LOW]))
        + (ENERGY_LOW+1)'(partial_energy0);
    {write_carry[6], write_sum[ENERGY1_BASE +: ENERGY_LOW]} <=
        (store_band_first ? '0 : (ENERGY_LOW+1)'(held_word[ENERGY1_BASE +: ENERGY_LOW]))
        + (ENERGY_LOW+1)'(partial_energy1);
  end

  // High half as the word is written
  always_comb begin
    write_word = write_sum;
    for (int field = 0; field < FIELDS; field++) begin
      write_word[high_base(field) +: HIGH_BITS] = write_sum[high_base(field) +: HIGH_BITS] + HIGH_BITS'(write_carry[field]);
    end
  end

  // Readout
  assign readout_macro = readout_request ? 2'b01 << readout_copy : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_take <= '0;
    end else begin
      readout_take <= readout_macro;
    end
  end

  // A zone right of the strip was not written in this frame and reads as zero.
  always_ff @(posedge clk) begin
    readout_beat <= readout_address[1:0];
    readout_blank <= {1'b0, readout_address[4:2]} >= zone_columns[readout_copy];
  end

  assign readout_line = ({256{readout_take[0]}} & macro_word[0])
                      | ({256{readout_take[1]}} & macro_word[1]);
  assign readout_word = readout_blank ? 64'd0 : readout_line[64*readout_beat +: 64];

  // Macro ports
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      if (zone_access && (zone_copy == 1'(copy))) begin
        macro_enable[copy] = 1'b1;
        macro_write[copy] = write_valid;
        macro_address[copy] = zone_address;
      end else begin
        macro_enable[copy] = readout_macro[copy];
        macro_write[copy] = 1'b0;
        macro_address[copy] = readout_address[7:2];
      end
    end
  end

  mem_zone_store u_copy0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .address   (macro_address[0]),
    .write_data(write_word),
    .read_data (macro_word[0]),
    .bist_mode (bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_last (bist_last),
    .bist_fail (bist_fail[0]),
    .bist_done (bist_done[0])
  );

  mem_zone_store u_copy1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .address   (macro_address[1]),
    .write_data(write_word),
    .read_data (macro_word[1]),
    .bist_mode (bist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_last (bist_last),
    .bist_fail (bist_fail[1]),
    .bist_done (bist_done[1])
  );

endmodule
