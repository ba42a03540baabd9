// Pixel input: two always-on stages, frame configuration capture and the
// column and row parity. The first stage's valid opens the root clock gate,
// so the sample it holds meets a running clock when it leaves the second
// stage. Configuration is captured with the tuser sample at the pins and held
// until the next one; each unit copies the fields it needs when the frame's
// first sample reaches it.
module slice_input (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,
  input  logic        ready,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] pix_tdata,
  // verilator lint_on UNUSEDSIGNAL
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

  output logic [8:0]  frame_zone_width,
  output logic [10:0] frame_zone_height,
  output logic [1:0]  frame_bayer,
  output logic [11:0] frame_hist_offset,
  output logic [3:0]  frame_hist_shift,
  output logic [31:0] frame_luma_weight,
  output logic [39:0] frame_bpf0_coef,
  output logic [3:0]  frame_bpf0_shift,
  output logic [39:0] frame_bpf1_coef,
  output logic [3:0]  frame_bpf1_shift,

  output logic        entry_valid,
  output logic        stage_valid,
  output logic        stage_start,

  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_last,
  output logic [11:0] sample,
  output logic        sample_record,
  output logic        sample_copy,
  output logic        column_odd,
  output logic        row_odd,
  output logic        column_wide
);

  logic        accept;
  logic        entry_first;
  logic        entry_last;
  logic        entry_record;
  logic        entry_copy;
  logic [11:0] entry_sample;
  logic        stage_first;
  logic        stage_last;
  logic        stage_record;
  logic        stage_copy;
  logic [11:0] stage_sample;
  logic [4:0]  column_count;
  logic        column_odd_next;
  logic        row_odd_next;
  logic [4:0]  column;
  logic        column_odd_now;
  logic        row_odd_now;

  assign accept = pix_tvalid && ready;

  // Configuration capture
  // The enable comes from the entry register, so that no port drives the
  // 158 capture enables. The configuration is stable from a cycle before the
  // frame's first sample until the next frame start.
  always_ff @(posedge clk) begin
    if (entry_valid && entry_first) begin
      frame_zone_width <= cfg_zone_width;
      frame_zone_height <= cfg_zone_height;
      frame_bayer <= cfg_bayer;
      frame_hist_offset <= cfg_hist_offset;
      frame_hist_shift <= cfg_hist_shift;
      frame_luma_weight <= cfg_luma_weight;
      frame_bpf0_coef <= cfg_bpf0_coef;
      frame_bpf0_shift <= cfg_bpf0_shift;
      frame_bpf1_coef <= cfg_bpf1_coef;
      frame_bpf1_shift <= cfg_bpf1_shift;
    end
  end

  // Entry and stage registers, always on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      entry_valid <= accept;
      entry_first <= accept && pix_tuser;
      stage_valid <= entry_valid;
      stage_first <= entry_first;
    end
  end

  always_ff @(posedge clk) begin
    entry_sample <= pix_tdata[11:0];
    entry_last <= pix_tlast;
    entry_record <= pix_record;
    entry_copy <= pix_copy;
    stage_sample <= entry_sample;
    stage_last <= entry_last;
    stage_record <= entry_record;
    stage_copy <= entry_copy;
  end

  assign stage_start = stage_valid && stage_first;

  // Column and row position
  // The column count stops at 16, which is all the filters need to know.
  assign column = stage_first ? 5'd0 : column_count;
  assign column_odd_now = stage_first ? 1'b0 : column_odd_next;
  assign row_odd_now = stage_first ? 1'b0 : row_odd_next;

  always_ff @(posedge clk_gated) begin
    if (stage_valid) begin
      if (stage_last) begin
        column_count <= 5'd0;
        column_odd_next <= 1'b0;
        row_odd_next <= !row_odd_now;
      end else begin
        column_count <= column[4] ? column : column + 5'd1;
        column_odd_next <= !column_odd_now;
        row_odd_next <= row_odd_now;
      end
    end
  end

  // Position stage
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= stage_valid;
      sample_first <= stage_first;
    end
  end

  always_ff @(posedge clk_gated) begin
    sample_last <= stage_last;
    sample <= stage_sample;
    sample_record <= stage_record;
    sample_copy <= stage_copy;
    column_odd <= column_odd_now;
    row_odd <= row_odd_now;
    column_wide <= column[4];
  end

endmodule
