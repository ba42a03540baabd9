// Phase-detect input: writes row pairs from pd_* into the two row-buffer pairs.
// The west-edge register, the frame's autofocus state and the frame and drop counts run on the
// free clock, so beats of a frame with autofocus off are discarded without waking the gated
// logic. Kept beats are counted into windows of 1,024 and packed four samples to a word into the
// pair that the window has claimed, where the pair and its tag stay until the correlator
// releases them.
module pd_input
  import stats_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_gated,
  input  logic                  rst_n,

  // Phase-detect stream, bits 31:28 and 15:12 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           pd_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pd_tvalid,
  output logic                  pd_tready,
  input  logic                  pd_tuser,

  // Registers and status
  input  logic                  af_enable,
  input  logic [7:0]            pd_windows,
  output logic [31:0]           pd_count,
  output logic [15:0]           pd_drop_count,

  // Row buffers, left and right of a pair written together
  output logic [1:0]            buffer_write,
  output logic [7:0]            buffer_write_addr,
  output logic [63:0]           left_write_data,
  output logic [63:0]           right_write_data,

  // Pairs and their window tags
  output logic [1:0]            pair_filled,
  output logic [1:0][6:0]       pair_window,
  output logic [1:0][7:0]       pair_frame_windows,
  output logic [1:0]            pair_parity,
  output logic [1:0][15:0]      pair_frame_number,
  input  logic                  pair_release,
  input  logic                  read_pair,

  output logic                  input_busy
);

  localparam logic [9:0] LAST_BEAT = 10'(PD_SAMPLES - 1);

  // West-edge register
  // The autofocus enable and the window count are taken with the beat that carries pd_tuser.
  logic        accept;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_on;
  logic        frame_on;
  logic [7:0]  beat_windows;
  logic [11:0] beat_left;
  logic [11:0] beat_right;
  logic        beat_kept;

  assign accept = pd_tvalid & pd_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_on <= 1'b0;
      frame_on <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_first <= pd_tuser;
        beat_on <= pd_tuser ? af_enable : frame_on;
        if (pd_tuser) begin
          frame_on <= af_enable;
        end
      end
    end
  end

  // Values above 128 are taken as 128, the size of a results half.
  always_ff @(posedge clk) begin
    if (accept & pd_tuser) begin
      beat_windows <= (pd_windows > 8'd128) ? 8'd128 : pd_windows;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_left <= pd_tdata[11:0];
      beat_right <= pd_tdata[27:16];
    end
  end

  // A kept beat requests the gated clock, so the gated logic below takes it on the next edge.
  assign beat_kept = beat_valid & beat_on;

  // Frame and window state
  logic        keeping;
  logic        parity;
  logic [7:0]  frame_windows;
  logic [7:0]  window_count;
  logic [9:0]  beat_count;
  logic [9:0]  beat_count_next;
  logic [15:0] frame_number;
  logic        write_pair;
  logic [1:0]  claimed;

  logic        start_frame;
  logic        store;
  logic [9:0]  store_beat;
  logic        new_window;
  logic        window_done;
  logic        partial;
  logic        abandon;

  assign start_frame = beat_kept & beat_first;
  assign store = (start_frame & (beat_windows != 8'd0)) | (beat_kept & ~beat_first & keeping);
  assign store_beat = beat_first ? 10'd0 : beat_count;
  assign new_window = store & (store_beat == 10'd0);
  assign window_done = store & (store_beat == LAST_BEAT);
  assign partial = beat_count != 10'd0;
  assign abandon = start_frame & (beat_windows == 8'd0) & partial;

  // Frame and drop counts
  // Every pd_tuser ends the frame before it, with autofocus on or off, so keeping is on the free
  // clock too. A frame still keeping windows at the next pd_tuser is dropped and counted there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_count <= '0;
      keeping <= 1'b0;
      pd_drop_count <= '0;
    end else if (beat_valid & beat_first) begin
      pd_count <= pd_count + 32'd1;
      keeping <= beat_on & (beat_windows != 8'd0);
      if (keeping & (pd_drop_count != 16'hFFFF)) begin
        pd_drop_count <= pd_drop_count + 16'd1;
      end
    end else if (window_done) begin
      keeping <= (window_count + 8'd1) < frame_windows;
    end
  end

  // A frame that starts with no windows gives up a partly written pair.
  always_comb begin
    beat_count_next = beat_count;
    if (store) begin
      beat_count_next = store_beat + 10'd1;
    end else if (abandon) begin
      beat_count_next = 10'd0;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b1;
      frame_windows <= 8'd0;
      window_count <= 8'd0;
      beat_count <= 10'd0;
      write_pair <= 1'b0;
    end else begin
      if (start_frame) begin
        parity <= ~parity;
        frame_windows <= beat_windows;
        window_count <= 8'd0;
      end else if (window_done) begin
        window_count <= window_count + 8'd1;
      end

      beat_count <= beat_count_next;

      if (window_done) begin
        write_pair <= ~write_pair;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (start_frame) begin
      frame_number <= pd_count[15:0];
    end
  end

  // Window tags, taken when a window claims its pair
  always_ff @(posedge clk_gated) begin
    if (new_window) begin
      pair_window[write_pair] <= beat_first ? 7'd0 : window_count[6:0];
      pair_frame_windows[write_pair] <= beat_first ? beat_windows : frame_windows;
      pair_parity[write_pair] <= beat_first ? ~parity : parity;
      pair_frame_number[write_pair] <= beat_first ? pd_count[15:0] : frame_number;
    end
  end

  // Word packing
  logic [47:0] left_word;
  logic [47:0] right_word;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic        write_pair_held;

  always_ff @(posedge clk_gated) begin
    if (store) begin
      left_word <= {beat_left, left_word[47:12]};
      right_word <= {beat_right, right_word[47:12]};
      write_addr <= store_beat[9:2];
      write_pair_held <= write_pair;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store & (store_beat[1:0] == 2'd3);
    end
  end

  assign buffer_write[0] = write_valid & ~write_pair_held;
  assign buffer_write[1] = write_valid & write_pair_held;
  assign buffer_write_addr = write_addr;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign left_write_data[16*field +: 16] = {4'd0, left_word[12*field +: 12]};
    assign right_write_data[16*field +: 16] = {4'd0, right_word[12*field +: 12]};
  end

  // Pair ownership
  logic [1:0] claimed_next;
  logic [1:0] filled_next;
  logic       last_word_written;

  assign last_word_written = write_valid & (write_addr == 8'd255);

  always_comb begin
    claimed_next = claimed;
    filled_next = pair_filled;
    if (pair_release) begin
      claimed_next[read_pair] = 1'b0;
      filled_next[read_pair] = 1'b0;
    end
    if (new_window) begin
      claimed_next[write_pair] = 1'b1;
    end
    if (abandon) begin
      claimed_next[write_pair] = 1'b0;
    end
    if (last_word_written) begin
      filled_next[write_pair_held] = 1'b1;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 2'b00;
      pair_filled <= 2'b00;
    end else begin
      claimed <= claimed_next;
      pair_filled <= filled_next;
    end
  end

  // Ready
  // The flag is computed from the gated logic's next state, which equals its present state
  // whenever the gated clock is stopped. A beat accepted now may take the last slot of the
  // window being filled, so the slot after it needs a free pair.
  logic ready_next;

  assign ready_next = ~(claimed_next[0] & claimed_next[1])
                    | ((beat_count_next != 10'd0) & ((beat_count_next != LAST_BEAT) | ~accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_tready <= 1'b0;
    end else begin
      pd_tready <= ready_next;
    end
  end

  assign input_busy = beat_kept | write_valid | (|pair_filled);

endmodule
