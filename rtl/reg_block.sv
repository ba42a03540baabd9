// Register block in the core domain.
// A ring request is seen through a two-flop synchronizer, its address is
// decoded into a one-hot select in the next cycle, and the read or write is
// done in the cycle after that, with ack raised together with the status and
// read data. Ack is held until the request falls. Shadowed configuration is
// copied to the cfg outputs at the first frame start after a COMMIT write.
module reg_block
  import stats_pkg::REG_ID, stats_pkg::REG_CONTROL, stats_pkg::REG_COMMIT, stats_pkg::REG_STATUS;
  import stats_pkg::REG_ZONE, stats_pkg::REG_BAYER, stats_pkg::REG_HIST, stats_pkg::REG_LUMA;
  import stats_pkg::REG_BPF0_COEF, stats_pkg::REG_BPF0_CTRL, stats_pkg::REG_BPF1_COEF, stats_pkg::REG_BPF1_CTRL;
  import stats_pkg::REG_PD_WINDOWS, stats_pkg::REG_FRAME_COUNT, stats_pkg::REG_SKIP_COUNT;
  import stats_pkg::REG_ABORT_COUNT, stats_pkg::REG_PD_DROP_COUNT, stats_pkg::REG_PD_COUNT;
  import stats_pkg::ENGINE_ID, stats_pkg::STATUS_DONE, stats_pkg::STATUS_BAD_ADDRESS;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_rdata,

  input  logic        frame_start,

  output logic [8:0]  cfg_zone_width,
  output logic [10:0] cfg_zone_height,
  output logic [1:0]  cfg_bayer,
  output logic [11:0] cfg_hist_offset,
  output logic [3:0]  cfg_hist_shift,
  output logic [31:0] cfg_luma_weight,
  output logic [39:0] cfg_bpf0_coef,
  output logic [3:0]  cfg_bpf0_shift,
  output logic [39:0] cfg_bpf1_coef,
  output logic [3:0]  cfg_bpf1_shift,
  output logic        stats_enable,
  output logic        af_enable,
  output logic [7:0]  pd_windows,

  input  logic [31:0] frame_count,
  input  logic [15:0] skip_count,
  input  logic [15:0] abort_count,
  input  logic [15:0] pd_drop_count,
  input  logic [31:0] pd_count,
  input  logic [1:0]  copy_finished,
  input  logic        stream_busy,
  input  logic [1:0]  half_finished,
  input  logic        slices_ready,

  input  logic [3:0]  revision
);

  // Register indices
  localparam int INDEX_ID = 0;
  localparam int INDEX_CONTROL = 1;
  localparam int INDEX_COMMIT = 2;
  localparam int INDEX_STATUS = 3;
  localparam int INDEX_ZONE = 4;
  localparam int INDEX_BAYER = 5;
  localparam int INDEX_HIST = 6;
  localparam int INDEX_LUMA = 7;
  localparam int INDEX_BPF0_COEF = 8;
  localparam int INDEX_BPF0_CTRL = 9;
  localparam int INDEX_BPF1_COEF = 10;
  localparam int INDEX_BPF1_CTRL = 11;
  localparam int INDEX_PD_WINDOWS = 12;
  localparam int INDEX_FRAME_COUNT = 13;
  localparam int INDEX_SKIP_COUNT = 14;
  localparam int INDEX_ABORT_COUNT = 15;
  localparam int INDEX_PD_DROP_COUNT = 16;
  localparam int INDEX_PD_COUNT = 17;
  localparam int REGISTERS = 18;

  // Reset values
  localparam logic [8:0] ZONE_WIDTH_RESET = 9'd8;
  localparam logic [10:0] ZONE_HEIGHT_RESET = 11'd8;
  localparam logic [3:0] HIST_SHIFT_RESET = 4'd8;
  localparam logic [31:0] LUMA_RESET = 32'h1D4B_4B4D;
  localparam logic [7:0] PD_WINDOWS_RESET = 8'd1;

  // Request handshake
  logic req_seen;
  logic access;

  sync_bit u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_seen)
  );

  logic start;

  assign start = req_seen && !access && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Address decode
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] select_q;
  logic                 write_q;

  always_comb begin
    select = '0;
    case (req_addr)
      REG_ID: select[INDEX_ID] = 1'b1;
      REG_CONTROL: select[INDEX_CONTROL] = 1'b1;
      REG_COMMIT: select[INDEX_COMMIT] = 1'b1;
      REG_STATUS: select[INDEX_STATUS] = 1'b1;
      REG_ZONE: select[INDEX_ZONE] = 1'b1;
      REG_BAYER: select[INDEX_BAYER] = 1'b1;
      REG_HIST: select[INDEX_HIST] = 1'b1;
      REG_LUMA: select[INDEX_LUMA] = 1'b1;
      REG_BPF0_COEF: select[INDEX_BPF0_COEF] = 1'b1;
      REG_BPF0_CTRL: select[INDEX_BPF0_CTRL] = 1'b1;
      REG_BPF1_COEF: select[INDEX_BPF1_COEF] = 1'b1;
      REG_BPF1_CTRL: select[INDEX_BPF1_CTRL] = 1'b1;
      REG_PD_WINDOWS: select[INDEX_PD_WINDOWS] = 1'b1;
      REG_FRAME_COUNT: select[INDEX_FRAME_COUNT] = 1'b1;
      REG_SKIP_COUNT: select[INDEX_SKIP_COUNT] = 1'b1;
      REG_ABORT_COUNT: select[INDEX_ABORT_COUNT] = 1'b1;
      REG_PD_DROP_COUNT: select[INDEX_PD_DROP_COUNT] = 1'b1;
      REG_PD_COUNT: select[INDEX_PD_COUNT] = 1'b1;
      default: select = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      select_q <= select;
      write_q <= req_write;
    end
  end

  // Configuration as written
  logic [REGISTERS-1:0] write_select;
  logic                 load_pending;
  logic [8:0]           zone_width;
  logic [10:0]          zone_height;
  logic [1:0]           bayer;
  logic [11:0]          hist_offset;
  logic [3:0]           hist_shift;
  logic [31:0]          luma_weight;
  logic [31:0]          bpf0_coef;
  logic [7:0]           bpf0_k4;
  logic [3:0]           bpf0_shift;
  logic [31:0]          bpf1_coef;
  logic [7:0]           bpf1_k4;
  logic [3:0]           bpf1_shift;

  assign write_select = select_q & {REGISTERS{access && write_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_enable <= 1'b0;
      af_enable <= 1'b0;
      zone_width <= ZONE_WIDTH_RESET;
      zone_height <= ZONE_HEIGHT_RESET;
      bayer <= '0;
      hist_offset <= '0;
      hist_shift <= HIST_SHIFT_RESET;
      luma_weight <= LUMA_RESET;
      bpf0_coef <= '0;
      bpf0_k4 <= '0;
      bpf0_shift <= '0;
      bpf1_coef <= '0;
      bpf1_k4 <= '0;
      bpf1_shift <= '0;
      pd_windows <= PD_WINDOWS_RESET;
    end else begin
      if (write_select[INDEX_CONTROL]) begin
        stats_enable <= req_wdata[0];
        af_enable <= req_wdata[1];
      end
      if (write_select[INDEX_ZONE]) begin
        zone_width <= req_wdata[8:0];
        zone_height <= req_wdata[26:16];
      end
      if (write_select[INDEX_BAYER]) begin
        bayer <= req_wdata[1:0];
      end
      if (write_select[INDEX_HIST]) begin
        hist_offset <= req_wdata[11:0];
        hist_shift <= req_wdata[19:16];
      end
      if (write_select[INDEX_LUMA]) begin
        luma_weight <= req_wdata;
      end
      if (write_select[INDEX_BPF0_COEF]) begin
        bpf0_coef <= req_wdata;
      end
      if (write_select[INDEX_BPF0_CTRL]) begin
        bpf0_k4 <= req_wdata[7:0];
        bpf0_shift <= req_wdata[19:16];
      end
      if (write_select[INDEX_BPF1_COEF]) begin
        bpf1_coef <= req_wdata;
      end
      if (write_select[INDEX_BPF1_CTRL]) begin
        bpf1_k4 <= req_wdata[7:0];
        bpf1_shift <= req_wdata[19:16];
      end
      if (write_select[INDEX_PD_WINDOWS]) begin
        pd_windows <= req_wdata[7:0];
      end
    end
  end

  // Commit and shadow load
  // A COMMIT write in the cycle of a frame start keeps the load pending for
  // the next frame start, because that frame start does not follow the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (write_select[INDEX_COMMIT]) begin
      load_pending <= 1'b1;
    end else if (frame_start) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_zone_width <= ZONE_WIDTH_RESET;
      cfg_zone_height <= ZONE_HEIGHT_RESET;
      cfg_bayer <= '0;
      cfg_hist_offset <= '0;
      cfg_hist_shift <= HIST_SHIFT_RESET;
      cfg_luma_weight <= LUMA_RESET;
      cfg_bpf0_coef <= '0;
      cfg_bpf0_shift <= '0;
      cfg_bpf1_coef <= '0;
      cfg_bpf1_shift <= '0;
    end else if (frame_start && load_pending) begin
      cfg_zone_width <= zone_width;
      cfg_zone_height <= zone_height;
      cfg_bayer <= bayer;
      cfg_hist_offset <= hist_offset;
      cfg_hist_shift <= hist_shift;
      cfg_luma_weight <= luma_weight;
      cfg_bpf0_coef <= {bpf0_k4, bpf0_coef};
      cfg_bpf0_shift <= bpf0_shift;
      cfg_bpf1_coef <= {bpf1_k4, bpf1_coef};
      cfg_bpf1_shift <= bpf1_shift;
    end
  end

  // Read data
  logic [31:0] read_value [REGISTERS];
  logic [31:0] read_data;

  assign read_value[INDEX_ID] = {ENGINE_ID, revision};
  assign read_value[INDEX_CONTROL] = {30'd0, af_enable, stats_enable};
  assign read_value[INDEX_COMMIT] = {31'd0, load_pending};
  assign read_value[INDEX_STATUS] = {25'd0, slices_ready, half_finished, stream_busy, copy_finished, load_pending};
  assign read_value[INDEX_ZONE] = {5'd0, zone_height, 7'd0, zone_width};
  assign read_value[INDEX_BAYER] = {30'd0, bayer};
  assign read_value[INDEX_HIST] = {12'd0, hist_shift, 4'd0, hist_offset};
  assign read_value[INDEX_LUMA] = luma_weight;
  assign read_value[INDEX_BPF0_COEF] = bpf0_coef;
  assign read_value[INDEX_BPF0_CTRL] = {12'd0, bpf0_shift, 8'd0, bpf0_k4};
  assign read_value[INDEX_BPF1_COEF] = bpf1_coef;
  assign read_value[INDEX_BPF1_CTRL] = {12'd0, bpf1_shift, 8'd0, bpf1_k4};
  assign read_value[INDEX_PD_WINDOWS] = {24'd0, pd_windows};
  assign read_value[INDEX_FRAME_COUNT] = frame_count;
  assign read_value[INDEX_SKIP_COUNT] = {16'd0, skip_count};
  assign read_value[INDEX_ABORT_COUNT] = {16'd0, abort_count};
  assign read_value[INDEX_PD_DROP_COUNT] = {16'd0, pd_drop_count};
  assign read_value[INDEX_PD_COUNT] = pd_count;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      read_data = read_data | (read_value[index] & {32{select_q[index]}});
    end
  end

  // Reply held with ack
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
      ack_status <= |select_q ? STATUS_DONE : STATUS_BAD_ADDRESS;
    end
  end

endmodule
