// Statistics slice: zones, contrast filters, colour sums and histograms of one vertical strip
module stats_slice (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_record,
  input  logic        pix_copy,

  input  logic [8:0]  cfg_zone_width,
  input  logic [10:0] cfg_zone_height,
  input  logic [1:0]  cfg_bayer,
  input  logic [11:0] cfg_hist_offset,
  input  logic [3:0]  cfg_hist_shift,
  input  logic [31:0] cfg_luma_weight,
  input  logic [39:0] cfg_bpf0_coef,
  input  logic [3:0]  cfg_bpf0_shift,
  input  logic [39:0] cfg_bpf1_coef,
  input  logic [3:0]  cfg_bpf1_shift,

  output logic        frame_done,
  output logic        frame_abort,

  input  logic        rd_req,
  input  logic        rd_copy,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_last,
  output logic [5:0]  bist_fail,
  output logic        bist_done,

  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic             rst_n_sync;
  logic             clk_gated;

  logic             bist_mode_q;
  logic             bist_valid_q;
  logic             bist_write_q;
  logic [7:0]       bist_addr_q;
  logic             bist_data_q;
  logic             bist_last_q;
  logic [3:0]       hist_bist_fail;
  logic [3:0]       hist_bist_done;
  logic [1:0]       zone_bist_fail;
  logic [1:0]       zone_bist_done;

  logic [8:0]       frame_zone_width;
  logic [10:0]      frame_zone_height;
  logic [1:0]       frame_bayer;
  logic [11:0]      frame_hist_offset;
  logic [3:0]       frame_hist_shift;
  logic [31:0]      frame_luma_weight;
  logic [39:0]      frame_bpf0_coef;
  logic [3:0]       frame_bpf0_shift;
  logic [39:0]      frame_bpf1_coef;
  logic [3:0]       frame_bpf1_shift;

  logic             pixel_entry;
  logic             pixel_stage;
  logic             stage_start;
  logic             sample_valid;
  logic             sample_start;
  logic             sample_first;
  logic             sample_last;
  logic [11:0]      sample;
  logic             sample_record;
  logic             sample_copy;
  logic             column_odd;
  logic             row_odd;
  logic             column_wide;

  logic             hist_valid;
  logic [11:0]      hist_sample;
  logic [5:0]       hist_zone;
  logic             hist_copy;
  logic [8:0][11:0] window_taps;
  logic             window_start;
  logic [11:0]      centre_sample;
  logic [1:0]       centre_colour;
  logic             centre_first;
  logic             early_zone_last;
  logic             early_band_first;
  logic [5:0]       early_zone;
  logic             early_copy;
  logic             ahead_count;
  logic             ahead_first;
  logic [5:0]       ahead_zone;
  logic             ahead_zone_last;
  logic             ahead_band_first;
  logic             ahead_frame_end;
  logic             ahead_copy;
  logic             ahead_energy_valid;
  logic [1:0][3:0]  zone_columns;
  logic             frame_start;

  logic [23:0]      energy0;
  logic [23:0]      energy1;
  logic [11:0]      color_sample;
  logic [1:0]       color_code;
  logic [19:0]      luma;

  logic             hist_request;
  logic             zone_request;
  logic             request_copy;
  logic [7:0]       request_address;
  logic [63:0]      hist_word;
  logic [63:0]      zone_word;
  logic             read_busy;
  logic             last_hist_read;
  logic             last_zone_read;
  logic             clearing;

  assign scan_out = 8'd0;

  // Reset and clock
  reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  slice_clock u_clock (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .pixel_entry   (pixel_entry),
    .pixel_stage   (pixel_stage),
    .read_busy     (read_busy),
    .bist_mode     (bist_mode_q),
    .clearing      (clearing),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .frame_abort   (frame_abort),
    .last_hist_read(last_hist_read),
    .last_zone_read(last_zone_read),
    .clk_gated     (clk_gated)
  );

  // BIST command registers, always on
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_last_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_last_q <= bist_last;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  assign bist_fail = {zone_bist_fail, hist_bist_fail};

  always_ff @(posedge clk_gated or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= &{zone_bist_done, hist_bist_done};
    end
  end

  // Pixel path
  slice_input u_input (
    .clk              (clk),
    .clk_gated        (clk_gated),
    .rst_n            (rst_n_sync),
    .ready            (ready),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .pix_record       (pix_record),
    .pix_copy         (pix_copy),
    .cfg_zone_width   (cfg_zone_width),
    .cfg_zone_height  (cfg_zone_height),
    .cfg_bayer        (cfg_bayer),
    .cfg_hist_offset  (cfg_hist_offset),
    .cfg_hist_shift   (cfg_hist_shift),
    .cfg_luma_weight  (cfg_luma_weight),
    .cfg_bpf0_coef    (cfg_bpf0_coef),
    .cfg_bpf0_shift   (cfg_bpf0_shift),
    .cfg_bpf1_coef    (cfg_bpf1_coef),
    .cfg_bpf1_shift   (cfg_bpf1_shift),
    .frame_zone_width (frame_zone_width),
    .frame_zone_height(frame_zone_height),
    .frame_bayer      (frame_bayer),
    .frame_hist_offset(frame_hist_offset),
    .frame_hist_shift (frame_hist_shift),
    .frame_luma_weight(frame_luma_weight),
    .frame_bpf0_coef  (frame_bpf0_coef),
    .frame_bpf0_shift (frame_bpf0_shift),
    .frame_bpf1_coef  (frame_bpf1_coef),
    .frame_bpf1_shift (frame_bpf1_shift),
    .entry_valid      (pixel_entry),
    .stage_valid      (pixel_stage),
    .stage_start      (stage_start),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample           (sample),
    .sample_record    (sample_record),
    .sample_copy      (sample_copy),
    .column_odd       (column_odd),
    .row_odd          (row_odd),
    .column_wide      (column_wide)
  );

  assign sample_start = sample_valid && sample_first;

  slice_zone u_zone (
    .clk               (clk_gated),
    .rst_n             (rst_n_sync),
    .stage_start       (stage_start),
    .cfg_zone_width    (frame_zone_width),
    .cfg_zone_height   (frame_zone_height),
    .cfg_bayer         (frame_bayer),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .sample            (sample),
    .sample_record     (sample_record),
    .sample_copy       (sample_copy),
    .column_odd        (column_odd),
    .row_odd           (row_odd),
    .column_wide       (column_wide),
    .hist_valid        (hist_valid),
    .hist_sample       (hist_sample),
    .hist_zone         (hist_zone),
    .hist_copy         (hist_copy),
    .window_taps       (window_taps),
    .window_start      (window_start),
    .centre_sample     (centre_sample),
    .centre_colour     (centre_colour),
    .centre_first      (centre_first),
    .early_zone_last   (early_zone_last),
    .early_band_first  (early_band_first),
    .early_zone        (early_zone),
    .early_copy        (early_copy),
    .ahead_count       (ahead_count),
    .ahead_first       (ahead_first),
    .ahead_zone        (ahead_zone),
    .ahead_zone_last   (ahead_zone_last),
    .ahead_band_first  (ahead_band_first),
    .ahead_frame_end   (ahead_frame_end),
    .ahead_copy        (ahead_copy),
    .ahead_energy_valid(ahead_energy_valid),
    .zone_columns      (zone_columns),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort)
  );

  slice_bpf u_bpf0 (
    .clk         (clk_gated),
    .rst_n       (rst_n_sync),
    .window_taps (window_taps),
    .window_start(window_start),
    .cfg_coef    (frame_bpf0_coef),
    .cfg_shift   (frame_bpf0_shift),
    .energy      (energy0)
  );

  slice_bpf u_bpf1 (
    .clk         (clk_gated),
    .rst_n       (rst_n_sync),
    .window_taps (window_taps),
    .window_start(window_start),
    .cfg_coef    (frame_bpf1_coef),
    .cfg_shift   (frame_bpf1_shift),
    .energy      (energy1)
  );

  slice_color u_color (
    .clk            (clk_gated),
    .rst_n          (rst_n_sync),
    .centre_sample  (centre_sample),
    .centre_colour  (centre_colour),
    .centre_first   (centre_first),
    .cfg_luma_weight(frame_luma_weight),
    .sample         (color_sample),
    .colour         (color_code),
    .luma           (luma)
  );

  // Histogram and zone store
  slice_hist u_hist (
    .clk            (clk_gated),
    .rst_n          (rst_n_sync),
    .frame_start    (sample_start),
    .cfg_hist_offset(frame_hist_offset),
    .cfg_hist_shift (frame_hist_shift),
    .sample_valid   (hist_valid),
    .sample         (hist_sample),
    .sample_zone    (hist_zone),
    .sample_copy    (hist_copy),
    .readout_request(hist_request),
    .readout_copy   (request_copy),
    .readout_address(request_address),
    .readout_word   (hist_word),
    .clearing       (clearing),
    .ready          (ready),
    .bist_mode      (bist_mode_q),
    .bist_valid     (bist_valid_q),
    .bist_write     (bist_write_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_last      (bist_last_q),
    .bist_fail      (hist_bist_fail),
    .bist_done      (hist_bist_done)
  );

  slice_zone_store u_zone_store (
    .clk               (clk_gated),
    .rst_n             (rst_n_sync),
    .early_zone_last   (early_zone_last),
    .early_band_first  (early_band_first),
    .early_zone        (early_zone),
    .early_copy        (early_copy),
    .ahead_count       (ahead_count),
    .ahead_first       (ahead_first),
    .ahead_zone        (ahead_zone),
    .ahead_zone_last   (ahead_zone_last),
    .ahead_band_first  (ahead_band_first),
    .ahead_frame_end   (ahead_frame_end),
    .ahead_copy        (ahead_copy),
    .ahead_energy_valid(ahead_energy_valid),
    .sample            (color_sample),
    .colour            (color_code),
    .luma              (luma),
    .energy0           (energy0),
    .energy1           (energy1),
    .zone_columns      (zone_columns),
    .readout_request   (zone_request),
    .readout_copy      (request_copy),
    .readout_address   (request_address),
    .readout_word      (zone_word),
    .frame_done        (frame_done),
    .bist_mode         (bist_mode_q),
    .bist_valid        (bist_valid_q),
    .bist_write        (bist_write_q),
    .bist_addr         (bist_addr_q),
    .bist_data         (bist_data_q),
    .bist_last         (bist_last_q),
    .bist_fail         (zone_bist_fail),
    .bist_done         (zone_bist_done)
  );

  // Readout
  slice_readout u_readout (
    .clk            (clk),
    .clk_gated      (clk_gated),
    .rst_n          (rst_n_sync),
    .rd_req         (rd_req),
    .rd_copy        (rd_copy),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .hist_request   (hist_request),
    .zone_request   (zone_request),
    .request_copy   (request_copy),
    .request_address(request_address),
    .hist_word      (hist_word),
    .zone_word      (zone_word),
    .busy           (read_busy),
    .last_hist_read (last_hist_read),
    .last_zone_read (last_zone_read)
  );

endmodule
