// Pixel distribution and frame recording.
// Each pixel stream is registered at the west edge and passes two more
// registers on its way to its slice. The first tuser of a frame on any stream
// decides whether all slices record the frame and into which copy, and the
// other streams' tuser of that frame take the same decision from a short
// history. Copy states follow frame_done and frame_abort from all four slices
// and the streamer's release of a streamed or swept copy.
module top_pixel_pipe (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][11:0] pix_tdata,
  input  logic [3:0]       pix_tvalid,
  output logic [3:0]       pix_tready,
  input  logic [3:0]       pix_tuser,
  input  logic [3:0]       pix_tlast,

  input  logic [3:0]       slice_ready,
  output logic [3:0][11:0] slice_pix_tdata,
  output logic [3:0]       slice_pix_tvalid,
  output logic [3:0]       slice_pix_tuser,
  output logic [3:0]       slice_pix_tlast,
  output logic [3:0]       slice_pix_record,
  output logic [3:0]       slice_pix_copy,
  input  logic [3:0]       slice_frame_done,
  input  logic [3:0]       slice_frame_abort,

  input  logic             stats_enable,
  output logic             frame_start,

  output logic [1:0]       copy_finished,
  output logic [1:0]       copy_sweep,
  output logic [1:0][15:0] copy_frame_number,
  input  logic [1:0]       copy_release,

  output logic [31:0]      frame_count,
  output logic [15:0]      skip_count,
  output logic [15:0]      abort_count
);

  typedef enum logic [1:0] {
    COPY_FREE,
    COPY_WRITING,
    COPY_FINISHED,
    COPY_SWEEP
  } copy_state_t;

  logic [3:0]       ready_copy;
  logic [3:0]       edge_valid;
  logic [3:0][11:0] edge_data;
  logic [3:0]       edge_user;
  logic [3:0]       edge_last;
  logic [3:0]       mid_valid;
  logic [3:0][11:0] mid_data;
  logic [3:0]       mid_user;
  logic [3:0]       mid_last;
  logic [3:0]       mid_record;
  logic [3:0]       mid_copy;

  logic [3:0][1:0]  stream_frame;
  logic [1:0]       decided_frame;
  logic [3:0]       decision_record;
  logic [3:0]       decision_copy;
  logic [3:0]       frame_begin;
  logic [3:0]       frame_new;

  copy_state_t      copy_state [2];
  logic             writing_copy;
  logic [3:0]       slice_ended;
  logic             slice_aborted;
  logic [3:0]       done_seen;
  logic [3:0]       abort_seen;
  logic [3:0]       ended_now;
  logic             copy_writing;
  logic             record_now;
  logic             copy_now;
  logic             all_ended;
  logic             any_aborted;

  // Ready to the front end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_copy <= '0;
    end else begin
      ready_copy <= slice_ready;
    end
  end

  assign pix_tready = ready_copy;

  // West edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= pix_tvalid & ready_copy;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (pix_tvalid[n]) begin
        edge_data[n] <= pix_tdata[n];
        edge_user[n] <= pix_tuser[n];
        edge_last[n] <= pix_tlast[n];
      end
    end
  end

  // Frame numbering per stream
  // A stream whose count equals the number of decisions made so far brings
  // the first tuser of a new frame. The front end keeps the streams within
  // two frames of each other, so two-bit counts compare without ambiguity.
  // frame_start leaves straight from the edge registers, so the register
  // block's shadow copy reaches the slices a cycle ahead of this tuser.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      frame_begin[n] = edge_valid[n] & edge_user[n];
      frame_new[n] = frame_begin[n] & (stream_frame[n] == decided_frame);
    end
  end

  assign frame_start = |frame_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_frame <= '0;
      decided_frame <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (frame_begin[n]) begin
          stream_frame[n] <= stream_frame[n] + 2'd1;
        end
      end
      if (frame_start) begin
        decided_frame <= decided_frame + 2'd1;
      end
    end
  end

  // Record decision
  assign copy_writing = (copy_state[0] == COPY_WRITING) | (copy_state[1] == COPY_WRITING);
  assign record_now = stats_enable & ~copy_writing & ((copy_state[0] == COPY_FREE) | (copy_state[1] == COPY_FREE));
  assign copy_now = copy_state[0] != COPY_FREE;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      decision_record[decided_frame] <= record_now;
      decision_copy[decided_frame] <= copy_now;
    end
  end

  // Second stage, decision attached to tuser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (edge_valid[n]) begin
        mid_data[n] <= edge_data[n];
        mid_user[n] <= edge_user[n];
        mid_last[n] <= edge_last[n];
      end
      if (frame_new[n]) begin
        mid_record[n] <= record_now;
        mid_copy[n] <= copy_now;
      end else if (frame_begin[n]) begin
        mid_record[n] <= decision_record[stream_frame[n]];
        mid_copy[n] <= decision_copy[stream_frame[n]];
      end
    end
  end

  // Third stage, at the slice pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_pix_tvalid <= '0;
    end else begin
      slice_pix_tvalid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (mid_valid[n]) begin
        slice_pix_tdata[n] <= mid_data[n];
        slice_pix_tuser[n] <= mid_user[n];
        slice_pix_tlast[n] <= mid_last[n];
        slice_pix_record[n] <= mid_record[n];
        slice_pix_copy[n] <= mid_copy[n];
      end
    end
  end

  // Frame end from the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= '0;
      abort_seen <= '0;
    end else begin
      done_seen <= slice_frame_done;
      abort_seen <= slice_frame_abort;
    end
  end

  assign ended_now = slice_ended | done_seen | abort_seen;
  assign all_ended = &ended_now;
  assign any_aborted = slice_aborted | (|abort_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ended <= '0;
      slice_aborted <= 1'b0;
    end else if (!copy_writing || all_ended) begin
      slice_ended <= '0;
      slice_aborted <= 1'b0;
    end else begin
      slice_ended <= ended_now;
      slice_aborted <= any_aborted;
    end
  end

  // Copy states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state[0] <= COPY_FREE;
      copy_state[1] <= COPY_FREE;
      writing_copy <= 1'b0;
    end else begin
      if (frame_start && record_now) begin
        copy_state[copy_now] <= COPY_WRITING;
        writing_copy <= copy_now;
      end
      if (copy_writing && all_ended && any_aborted) begin
        copy_state[writing_copy] <= COPY_SWEEP;
      end else if (copy_writing && all_ended) begin
        copy_state[writing_copy] <= COPY_FINISHED;
      end
      for (int c = 0; c < 2; c++) begin
        if (copy_release[c] && (copy_state[c] == COPY_FINISHED || copy_state[c] == COPY_SWEEP)) begin
          copy_state[c] <= COPY_FREE;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      copy_finished[c] = copy_state[c] == COPY_FINISHED;
      copy_sweep[c] = copy_state[c] == COPY_SWEEP;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start && record_now) begin
      copy_frame_number[copy_now] <= frame_count[15:0];
    end
  end

  // Frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      skip_count <= '0;
      abort_count <= '0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 32'd1;
      end
      if (frame_start && !record_now && skip_count != 16'hFFFF) begin
        skip_count <= skip_count + 16'd1;
      end
      if (copy_writing && all_ended && any_aborted && abort_count != 16'hFFFF) begin
        abort_count <= abort_count + 16'd1;
      end
    end
  end

endmodule
