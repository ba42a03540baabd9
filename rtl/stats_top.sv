// Statistics and autofocus engine top: four slices, phase detect, streamer, ring, BIST and TAP
module stats_top (
  // Sample bits 15:12 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] pix0_tdata,
  input  logic        pix0_tvalid,
  output logic        pix0_tready,
  input  logic        pix0_tuser,
  input  logic        pix0_tlast,
  input  logic [15:0] pix1_tdata,
  input  logic        pix1_tvalid,
  output logic        pix1_tready,
  input  logic        pix1_tuser,
  input  logic        pix1_tlast,
  input  logic [15:0] pix2_tdata,
  input  logic        pix2_tvalid,
  output logic        pix2_tready,
  input  logic        pix2_tuser,
  input  logic        pix2_tlast,
  input  logic [15:0] pix3_tdata,
  input  logic        pix3_tvalid,
  output logic        pix3_tready,
  input  logic        pix3_tuser,
  input  logic        pix3_tlast,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [31:0] pd_tdata,
  input  logic        pd_tvalid,
  output logic        pd_tready,
  input  logic        pd_tuser,
  // A row pair is counted by beats, so the engine has no use for pd_tlast.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        pd_tlast,
  // verilator lint_on UNUSEDSIGNAL

  output logic [63:0] st_tdata,
  output logic        st_tvalid,
  input  logic        st_tready,
  output logic        st_tuser,
  output logic        st_tlast,

  input  logic        ring_in_valid,
  input  logic        ring_in_last,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_last,
  output logic [31:0] ring_out_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Each chain runs through the four slices and then the top's own flops,
  // which are stitched after placement and drive scan_out.
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // Root clock gates
  // The results store runs on the phase-detect clock, so the streamer's read
  // request opens that gate as well.
  logic pd_clk_gated;
  logic pd_clock_request;
  logic stream_clk_gated;
  logic stream_clock_request;
  logic bist_clk_gated;
  logic bist_clock_request;

  logic result_rd_req;
  logic [7:0] result_rd_addr;
  logic bist_mode;

  // The collars on the phase-detect clock must see bist_mode fall, or they
  // miss its next rise and keep the last run's fail bits, so the gate stays
  // open for one edge after it falls.
  logic bist_mode_delayed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_mode_delayed <= 1'b0;
    end else begin
      bist_mode_delayed <= bist_mode;
    end
  end

  clock_gate u_pd_gate (
    .clk        (clk),
    .enable     (pd_clock_request | result_rd_req | bist_mode | bist_mode_delayed),
    .test_enable(test_mode),
    .clk_gated  (pd_clk_gated)
  );

  clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (stream_clock_request),
    .test_enable(test_mode),
    .clk_gated  (stream_clk_gated)
  );

  clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_clock_request),
    .test_enable(test_mode),
    .clk_gated  (bist_clk_gated)
  );

  // Configuration and status
  logic [8:0]  cfg_zone_width;
  logic [10:0] cfg_zone_height;
  logic [1:0]  cfg_bayer;
  logic [11:0] cfg_hist_offset;
  logic [3:0]  cfg_hist_shift;
  logic [31:0] cfg_luma_weight;
  logic [39:0] cfg_bpf0_coef;
  logic [3:0]  cfg_bpf0_shift;
  logic [39:0] cfg_bpf1_coef;
  logic [3:0]  cfg_bpf1_shift;

  // Shadow values and their broadcast stage
  logic [8:0]  shadow_zone_width;
  logic [10:0] shadow_zone_height;
  logic [1:0]  shadow_bayer;
  logic [11:0] shadow_hist_offset;
  logic [3:0]  shadow_hist_shift;
  logic [31:0] shadow_luma_weight;
  logic [39:0] shadow_bpf0_coef;
  logic [3:0]  shadow_bpf0_shift;
  logic [39:0] shadow_bpf1_coef;
  logic [3:0]  shadow_bpf1_shift;
  logic [8:0]  broadcast_zone_width;
  logic [10:0] broadcast_zone_height;
  logic [1:0]  broadcast_bayer;
  logic [11:0] broadcast_hist_offset;
  logic [3:0]  broadcast_hist_shift;
  logic [31:0] broadcast_luma_weight;
  logic [39:0] broadcast_bpf0_coef;
  logic [3:0]  broadcast_bpf0_shift;
  logic [39:0] broadcast_bpf1_coef;
  logic [3:0]  broadcast_bpf1_shift;

  // The configuration reaches the slices two cycles after the shadow load,
  // in the cycle after the first frame start's tuser reaches its slice. A
  // slice whose stream runs behind then still captures the old frame's
  // values, however close the next frame's start on another stream.
  always_ff @(posedge clk) begin
    broadcast_zone_width <= shadow_zone_width;
    broadcast_zone_height <= shadow_zone_height;
    broadcast_bayer <= shadow_bayer;
    broadcast_hist_offset <= shadow_hist_offset;
    broadcast_hist_shift <= shadow_hist_shift;
    broadcast_luma_weight <= shadow_luma_weight;
    broadcast_bpf0_coef <= shadow_bpf0_coef;
    broadcast_bpf0_shift <= shadow_bpf0_shift;
    broadcast_bpf1_coef <= shadow_bpf1_coef;
    broadcast_bpf1_shift <= shadow_bpf1_shift;
  end

  always_ff @(posedge clk) begin
    cfg_zone_width <= broadcast_zone_width;
    cfg_zone_height <= broadcast_zone_height;
    cfg_bayer <= broadcast_bayer;
    cfg_hist_offset <= broadcast_hist_offset;
    cfg_hist_shift <= broadcast_hist_shift;
    cfg_luma_weight <= broadcast_luma_weight;
    cfg_bpf0_coef <= broadcast_bpf0_coef;
    cfg_bpf0_shift <= broadcast_bpf0_shift;
    cfg_bpf1_coef <= broadcast_bpf1_coef;
    cfg_bpf1_shift <= broadcast_bpf1_shift;
  end

  logic        stats_enable;
  logic        af_enable;
  logic [7:0]  pd_windows;
  logic        frame_start;
  logic [31:0] frame_count;
  logic [15:0] skip_count;
  logic [15:0] abort_count;
  logic [15:0] pd_drop_count;
  logic [31:0] pd_count;
  logic [1:0]  copy_finished;
  logic        stream_busy;
  logic [1:0]  half_finished;

  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_ack;
  logic [1:0]  ring_ack_status;
  logic [31:0] ring_ack_rdata;

  // BIST command bus
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_last;
  logic        bist_start_toggle;
  logic        bist_running;
  logic        bist_done;
  logic [28:0] bist_fail;
  logic [23:0] slice_bist_fail;
  logic [3:0]  slice_bist_done;
  logic [4:0]  pd_bist_fail;
  logic [4:0]  pd_bist_done;

  // Slices
  logic [3:0][11:0] pix_tdata;
  logic [3:0]       pix_tvalid;
  logic [3:0]       pix_tready;
  logic [3:0]       pix_tuser;
  logic [3:0]       pix_tlast;
  logic [3:0]       slice_ready;
  logic [3:0][11:0] slice_pix_tdata;
  logic [3:0]       slice_pix_tvalid;
  logic [3:0]       slice_pix_tuser;
  logic [3:0]       slice_pix_tlast;
  logic [3:0]       slice_pix_record;
  logic [3:0]       slice_pix_copy;
  logic [3:0]       slice_frame_done;
  logic [3:0]       slice_frame_abort;
  logic [3:0]       slice_rd_req;
  logic [3:0]       slice_rd_copy;
  logic [3:0][8:0]  slice_rd_addr;
  logic [3:0]       slice_rd_valid;
  logic [3:0][63:0] slice_rd_data;
  // Slice 3's chain ends join the top's own flops at stitching.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][7:0]  slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign pix_tdata = {pix3_tdata[11:0], pix2_tdata[11:0], pix1_tdata[11:0], pix0_tdata[11:0]};
  assign pix_tvalid = {pix3_tvalid, pix2_tvalid, pix1_tvalid, pix0_tvalid};
  assign pix_tuser = {pix3_tuser, pix2_tuser, pix1_tuser, pix0_tuser};
  assign pix_tlast = {pix3_tlast, pix2_tlast, pix1_tlast, pix0_tlast};
  assign {pix3_tready, pix2_tready, pix1_tready, pix0_tready} = pix_tready;

  stats_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ready          (slice_ready[0]),
    .pix_tdata      ({4'h0, slice_pix_tdata[0]}),
    .pix_tvalid     (slice_pix_tvalid[0]),
    .pix_tuser      (slice_pix_tuser[0]),
    .pix_tlast      (slice_pix_tlast[0]),
    .pix_record     (slice_pix_record[0]),
    .pix_copy       (slice_pix_copy[0]),
    .cfg_zone_width (cfg_zone_width),
    .cfg_zone_height(cfg_zone_height),
    .cfg_bayer      (cfg_bayer),
    .cfg_hist_offset(cfg_hist_offset),
    .cfg_hist_shift (cfg_hist_shift),
    .cfg_luma_weight(cfg_luma_weight),
    .cfg_bpf0_coef  (cfg_bpf0_coef),
    .cfg_bpf0_shift (cfg_bpf0_shift),
    .cfg_bpf1_coef  (cfg_bpf1_coef),
    .cfg_bpf1_shift (cfg_bpf1_shift),
    .frame_done     (slice_frame_done[0]),
    .frame_abort    (slice_frame_abort[0]),
    .rd_req         (slice_rd_req[0]),
    .rd_copy        (slice_rd_copy[0]),
    .rd_addr        (slice_rd_addr[0]),
    .rd_valid       (slice_rd_valid[0]),
    .rd_data        (slice_rd_data[0]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (slice_bist_fail[5:0]),
    .bist_done      (slice_bist_done[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0])
  );

  stats_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ready          (slice_ready[1]),
    .pix_tdata      ({4'h0, slice_pix_tdata[1]}),
    .pix_tvalid     (slice_pix_tvalid[1]),
    .pix_tuser      (slice_pix_tuser[1]),
    .pix_tlast      (slice_pix_tlast[1]),
    .pix_record     (slice_pix_record[1]),
    .pix_copy       (slice_pix_copy[1]),
    .cfg_zone_width (cfg_zone_width),
    .cfg_zone_height(cfg_zone_height),
    .cfg_bayer      (cfg_bayer),
    .cfg_hist_offset(cfg_hist_offset),
    .cfg_hist_shift (cfg_hist_shift),
    .cfg_luma_weight(cfg_luma_weight),
    .cfg_bpf0_coef  (cfg_bpf0_coef),
    .cfg_bpf0_shift (cfg_bpf0_shift),
    .cfg_bpf1_coef  (cfg_bpf1_coef),
    .cfg_bpf1_shift (cfg_bpf1_shift),
    .frame_done     (slice_frame_done[1]),
    .frame_abort    (slice_frame_abort[1]),
    .rd_req         (slice_rd_req[1]),
    .rd_copy        (slice_rd_copy[1]),
    .rd_addr        (slice_rd_addr[1]),
    .rd_valid       (slice_rd_valid[1]),
    .rd_data        (slice_rd_data[1]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (slice_bist_fail[11:6]),
    .bist_done      (slice_bist_done[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[0]),
    .scan_out       (slice_scan_out[1])
  );

  stats_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ready          (slice_ready[2]),
    .pix_tdata      ({4'h0, slice_pix_tdata[2]}),
    .pix_tvalid     (slice_pix_tvalid[2]),
    .pix_tuser      (slice_pix_tuser[2]),
    .pix_tlast      (slice_pix_tlast[2]),
    .pix_record     (slice_pix_record[2]),
    .pix_copy       (slice_pix_copy[2]),
    .cfg_zone_width (cfg_zone_width),
    .cfg_zone_height(cfg_zone_height),
    .cfg_bayer      (cfg_bayer),
    .cfg_hist_offset(cfg_hist_offset),
    .cfg_hist_shift (cfg_hist_shift),
    .cfg_luma_weight(cfg_luma_weight),
    .cfg_bpf0_coef  (cfg_bpf0_coef),
    .cfg_bpf0_shift (cfg_bpf0_shift),
    .cfg_bpf1_coef  (cfg_bpf1_coef),
    .cfg_bpf1_shift (cfg_bpf1_shift),
    .frame_done     (slice_frame_done[2]),
    .frame_abort    (slice_frame_abort[2]),
    .rd_req         (slice_rd_req[2]),
    .rd_copy        (slice_rd_copy[2]),
    .rd_addr        (slice_rd_addr[2]),
    .rd_valid       (slice_rd_valid[2]),
    .rd_data        (slice_rd_data[2]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (slice_bist_fail[17:12]),
    .bist_done      (slice_bist_done[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[2])
  );

  stats_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ready          (slice_ready[3]),
    .pix_tdata      ({4'h0, slice_pix_tdata[3]}),
    .pix_tvalid     (slice_pix_tvalid[3]),
    .pix_tuser      (slice_pix_tuser[3]),
    .pix_tlast      (slice_pix_tlast[3]),
    .pix_record     (slice_pix_record[3]),
    .pix_copy       (slice_pix_copy[3]),
    .cfg_zone_width (cfg_zone_width),
    .cfg_zone_height(cfg_zone_height),
    .cfg_bayer      (cfg_bayer),
    .cfg_hist_offset(cfg_hist_offset),
    .cfg_hist_shift (cfg_hist_shift),
    .cfg_luma_weight(cfg_luma_weight),
    .cfg_bpf0_coef  (cfg_bpf0_coef),
    .cfg_bpf0_shift (cfg_bpf0_shift),
    .cfg_bpf1_coef  (cfg_bpf1_coef),
    .cfg_bpf1_shift (cfg_bpf1_shift),
    .frame_done     (slice_frame_done[3]),
    .frame_abort    (slice_frame_abort[3]),
    .rd_req         (slice_rd_req[3]),
    .rd_copy        (slice_rd_copy[3]),
    .rd_addr        (slice_rd_addr[3]),
    .rd_valid       (slice_rd_valid[3]),
    .rd_data        (slice_rd_data[3]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (slice_bist_fail[23:18]),
    .bist_done      (slice_bist_done[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (slice_scan_out[3])
  );

  assign scan_out = 8'h00;

  // Pixel distribution and frame recording
  logic [1:0]       copy_sweep;
  logic [1:0][15:0] copy_frame_number;
  logic [1:0]       copy_release;

  top_pixel_pipe u_pixel_pipe (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tready       (pix_tready),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .slice_ready      (slice_ready),
    .slice_pix_tdata  (slice_pix_tdata),
    .slice_pix_tvalid (slice_pix_tvalid),
    .slice_pix_tuser  (slice_pix_tuser),
    .slice_pix_tlast  (slice_pix_tlast),
    .slice_pix_record (slice_pix_record),
    .slice_pix_copy   (slice_pix_copy),
    .slice_frame_done (slice_frame_done),
    .slice_frame_abort(slice_frame_abort),
    .stats_enable     (stats_enable),
    .frame_start      (frame_start),
    .copy_finished    (copy_finished),
    .copy_sweep       (copy_sweep),
    .copy_frame_number(copy_frame_number),
    .copy_release     (copy_release),
    .frame_count      (frame_count),
    .skip_count       (skip_count),
    .abort_count      (abort_count)
  );

  // Phase detect
  logic              pd_input_busy;
  logic              pd_corr_busy;
  logic              pd_fit_busy;
  logic              pd_store_busy;
  logic [1:0][7:0]   half_windows;
  logic [1:0][15:0]  half_frame_number;
  logic [1:0]        half_sent;
  logic              result_rd_grant;
  logic              result_rd_valid;
  logic [31:0]       result_rd_data;

  logic [1:0]        pd_buffer_write;
  logic [7:0]        pd_buffer_write_addr;
  logic [63:0]       pd_left_write_data;
  logic [63:0]       pd_right_write_data;
  logic [1:0]        pd_pair_filled;
  logic [1:0][6:0]   pd_pair_window;
  logic [1:0][7:0]   pd_pair_frame_windows;
  logic [1:0]        pd_pair_parity;
  logic [1:0][15:0]  pd_pair_frame_number;
  logic              pd_pair_release;
  logic              pd_read_pair;
  logic [1:0]        pd_left_read;
  logic [7:0]        pd_left_read_addr;
  logic [1:0][63:0]  pd_left_read_data;
  logic [1:0]        pd_right_read;
  logic [7:0]        pd_right_read_addr;
  logic [1:0][63:0]  pd_right_read_data;
  logic              pd_fit_ready;
  logic              pd_sad_valid;
  logic [5:0]        pd_sad_shift;
  logic [21:0]       pd_sad_value;
  logic              pd_result_write;
  logic [7:0]        pd_result_write_addr;
  logic [31:0]       pd_result_write_data;

  assign pd_clock_request = pd_input_busy | pd_corr_busy | pd_fit_busy | pd_store_busy;

  pd_input u_pd_input (
    .clk               (clk),
    .clk_gated         (pd_clk_gated),
    .rst_n             (core_rst_n),
    .pd_tdata          (pd_tdata),
    .pd_tvalid         (pd_tvalid),
    .pd_tready         (pd_tready),
    .pd_tuser          (pd_tuser),
    .af_enable         (af_enable),
    .pd_windows        (pd_windows),
    .pd_count          (pd_count),
    .pd_drop_count     (pd_drop_count),
    .buffer_write      (pd_buffer_write),
    .buffer_write_addr (pd_buffer_write_addr),
    .left_write_data   (pd_left_write_data),
    .right_write_data  (pd_right_write_data),
    .pair_filled       (pd_pair_filled),
    .pair_window       (pd_pair_window),
    .pair_frame_windows(pd_pair_frame_windows),
    .pair_parity       (pd_pair_parity),
    .pair_frame_number (pd_pair_frame_number),
    .pair_release      (pd_pair_release),
    .read_pair         (pd_read_pair),
    .input_busy        (pd_input_busy)
  );

  // Row buffers, left and right of each pair
  mem_row_buffer u_pd_left0 (
    .clk         (pd_clk_gated),
    .rst_n       (core_rst_n),
    .write_enable(pd_buffer_write[0]),
    .write_addr  (pd_buffer_write_addr),
    .write_data  (pd_left_write_data),
    .read_enable (pd_left_read[0]),
    .read_addr   (pd_left_read_addr),
    .read_data   (pd_left_read_data[0]),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_last   (bist_last),
    .bist_fail   (pd_bist_fail[0]),
    .bist_done   (pd_bist_done[0])
  );

  mem_row_buffer u_pd_right0 (
    .clk         (pd_clk_gated),
    .rst_n       (core_rst_n),
    .write_enable(pd_buffer_write[0]),
    .write_addr  (pd_buffer_write_addr),
    .write_data  (pd_right_write_data),
    .read_enable (pd_right_read[0]),
    .read_addr   (pd_right_read_addr),
    .read_data   (pd_right_read_data[0]),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_last   (bist_last),
    .bist_fail   (pd_bist_fail[1]),
    .bist_done   (pd_bist_done[1])
  );

  mem_row_buffer u_pd_left1 (
    .clk         (pd_clk_gated),
    .rst_n       (core_rst_n),
    .write_enable(pd_buffer_write[1]),
    .write_addr  (pd_buffer_write_addr),
    .write_data  (pd_left_write_data),
    .read_enable (pd_left_read[1]),
    .read_addr   (pd_left_read_addr),
    .read_data   (pd_left_read_data[1]),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_last   (bist_last),
    .bist_fail   (pd_bist_fail[2]),
    .bist_done   (pd_bist_done[2])
  );

  mem_row_buffer u_pd_right1 (
    .clk         (pd_clk_gated),
    .rst_n       (core_rst_n),
    .write_enable(pd_buffer_write[1]),
    .write_addr  (pd_buffer_write_addr),
    .write_data  (pd_right_write_data),
    .read_enable (pd_right_read[1]),
    .read_addr   (pd_right_read_addr),
    .read_data   (pd_right_read_data[1]),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_last   (bist_last),
    .bist_fail   (pd_bist_fail[3]),
    .bist_done   (pd_bist_done[3])
  );

  pd_corr u_pd_corr (
    .clk            (pd_clk_gated),
    .rst_n          (core_rst_n),
    .pair_filled    (pd_pair_filled),
    .pair_release   (pd_pair_release),
    .read_pair      (pd_read_pair),
    .left_read      (pd_left_read),
    .left_read_addr (pd_left_read_addr),
    .left_read_data (pd_left_read_data),
    .right_read     (pd_right_read),
    .right_read_addr(pd_right_read_addr),
    .right_read_data(pd_right_read_data),
    .fit_ready      (pd_fit_ready),
    .sad_valid      (pd_sad_valid),
    .sad_shift      (pd_sad_shift),
    .sad_value      (pd_sad_value),
    .corr_busy      (pd_corr_busy)
  );

  pd_fit u_pd_fit (
    .clk               (clk),
    .clk_gated         (pd_clk_gated),
    .rst_n             (core_rst_n),
    .sad_valid         (pd_sad_valid),
    .sad_shift         (pd_sad_shift),
    .sad_value         (pd_sad_value),
    .fit_ready         (pd_fit_ready),
    .read_pair         (pd_read_pair),
    .pair_window       (pd_pair_window),
    .pair_frame_windows(pd_pair_frame_windows),
    .pair_parity       (pd_pair_parity),
    .pair_frame_number (pd_pair_frame_number),
    .result_write      (pd_result_write),
    .result_write_addr (pd_result_write_addr),
    .result_write_data (pd_result_write_data),
    .half_finished     (half_finished),
    .half_windows      (half_windows),
    .half_frame_number (half_frame_number),
    .half_sent         (half_sent),
    .fit_busy          (pd_fit_busy)
  );

  mem_result u_pd_result (
    .clk            (pd_clk_gated),
    .rst_n          (core_rst_n),
    .write_enable   (pd_result_write),
    .write_addr     (pd_result_write_addr),
    .write_data     (pd_result_write_data),
    .result_rd_req  (result_rd_req),
    .result_rd_addr (result_rd_addr),
    .result_rd_grant(result_rd_grant),
    .result_rd_valid(result_rd_valid),
    .result_rd_data (result_rd_data),
    .store_busy     (pd_store_busy),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (pd_bist_fail[4]),
    .bist_done      (pd_bist_done[4])
  );

  // Statistics stream
  stats_stream u_stream (
    .clk                 (stream_clk_gated),
    .rst_n               (core_rst_n),
    .stream_clock_request(stream_clock_request),
    .copy_finished       (copy_finished),
    .copy_sweep          (copy_sweep),
    .copy_frame_number   (copy_frame_number),
    .skip_count          (skip_count),
    .copy_release        (copy_release),
    .stream_busy         (stream_busy),
    .slice_rd_req        (slice_rd_req),
    .slice_rd_copy       (slice_rd_copy),
    .slice_rd_addr       (slice_rd_addr),
    .slice_rd_valid      (slice_rd_valid),
    .slice_rd_data       (slice_rd_data),
    .result_rd_req       (result_rd_req),
    .result_rd_addr      (result_rd_addr),
    .result_rd_grant     (result_rd_grant),
    .result_rd_valid     (result_rd_valid),
    .result_rd_data      (result_rd_data),
    .half_finished       (half_finished),
    .half_windows        (half_windows),
    .half_frame_number   (half_frame_number),
    .pd_drop_count       (pd_drop_count),
    .half_sent           (half_sent),
    .st_tdata            (st_tdata),
    .st_tvalid           (st_tvalid),
    .st_tready           (st_tready),
    .st_tuser            (st_tuser),
    .st_tlast            (st_tlast)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .core_rst_n    (rst_n),
    .test_mode     (test_mode),
    .ring_in_valid (ring_in_valid),
    .ring_in_last  (ring_in_last),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_last (ring_out_last),
    .ring_out_data (ring_out_data),
    .req           (ring_req),
    .req_write     (ring_req_write),
    .req_addr      (ring_req_addr),
    .req_wdata     (ring_req_wdata),
    .ack           (ring_ack),
    .ack_status    (ring_ack_status),
    .ack_rdata     (ring_ack_rdata)
  );

  // Revision of ID and IDCODE
  // Each bit is a tie-high and tie-low pair, so that a metal-only change
  // can give a new revision.
  logic [3:0] revision;

  revision_cells #(
    .VALUE(stats_pkg::REVISION)
  ) u_revision (
    .revision(revision)
  );

  reg_block u_reg_block (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .ack_status     (ring_ack_status),
    .ack_rdata      (ring_ack_rdata),
    .frame_start    (frame_start),
    .cfg_zone_width (shadow_zone_width),
    .cfg_zone_height(shadow_zone_height),
    .cfg_bayer      (shadow_bayer),
    .cfg_hist_offset(shadow_hist_offset),
    .cfg_hist_shift (shadow_hist_shift),
    .cfg_luma_weight(shadow_luma_weight),
    .cfg_bpf0_coef  (shadow_bpf0_coef),
    .cfg_bpf0_shift (shadow_bpf0_shift),
    .cfg_bpf1_coef  (shadow_bpf1_coef),
    .cfg_bpf1_shift (shadow_bpf1_shift),
    .stats_enable   (stats_enable),
    .af_enable      (af_enable),
    .pd_windows     (pd_windows),
    .frame_count    (frame_count),
    .skip_count     (skip_count),
    .abort_count    (abort_count),
    .pd_drop_count  (pd_drop_count),
    .pd_count       (pd_count),
    .copy_finished  (copy_finished),
    .stream_busy    (stream_busy),
    .half_finished  (half_finished),
    .slices_ready   (&slice_ready),
    .revision       (revision)
  );

  // Memory test
  mbist_ctrl u_mbist (
    .clk               (clk),
    .clk_gated         (bist_clk_gated),
    .rst_n             (core_rst_n),
    .bist_start_toggle (bist_start_toggle),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_clock_request(bist_clock_request),
    .bist_mode         (bist_mode),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_last         (bist_last),
    .slice_bist_fail   (slice_bist_fail),
    .slice_bist_done   (slice_bist_done),
    .top_bist_fail     (pd_bist_fail),
    .top_bist_done     (pd_bist_done)
  );

  // trst_n resets the TAP without a synchronizer, so that the controller
  // follows tms from the first tck edge after the release. tms is 1 while
  // trst_n changes (IEEE 1149.1), so an edge near the release leaves the
  // controller in Test-Logic-Reset.
  jtag_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .revision         (revision)
  );

endmodule
