// Statistics streamer.
// Finished statistics copies and finished result halves are sent as whole
// packets on st_*, one at a time, in the order in which they became ready.
// Reads to the slices and to the results store are issued only against free
// room in the output FIFO, so the fixed slice latency never overruns it while
// st_tready is low. Aborted copies are swept in the read slots that packets
// leave unused, with the data dropped.
module stats_stream (
  input  logic             clk,
  input  logic             rst_n,
  output logic             stream_clock_request,

  input  logic [1:0]       copy_finished,
  input  logic [1:0]       copy_sweep,
  input  logic [1:0][15:0] copy_frame_number,
  input  logic [15:0]      skip_count,
  output logic [1:0]       copy_release,
  output logic             stream_busy,

  output logic [3:0]       slice_rd_req,
  output logic [3:0]       slice_rd_copy,
  output logic [3:0][8:0]  slice_rd_addr,
  input  logic [3:0]       slice_rd_valid,
  input  logic [3:0][63:0] slice_rd_data,

  output logic             result_rd_req,
  output logic [7:0]       result_rd_addr,
  input  logic             result_rd_grant,
  input  logic             result_rd_valid,
  input  logic [31:0]      result_rd_data,

  input  logic [1:0]       half_finished,
  input  logic [1:0][7:0]  half_windows,
  input  logic [1:0][15:0] half_frame_number,
  input  logic [15:0]      pd_drop_count,
  output logic [1:0]       half_sent,

  output logic [63:0]      st_tdata,
  output logic             st_tvalid,
  input  logic             st_tready,
  output logic             st_tuser,
  output logic             st_tlast
);

  import stats_pkg::*;

  localparam int FIFO_DEPTH = 16;
  localparam int TAG_STAGES = READ_LATENCY + 3;
  localparam int ENTRY_BITS = 67;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    READ_SLICES,
    READ_RESULTS,
    FINISH
  } engine_state_t;

  engine_state_t      state;
  logic [3:0]         source_level;
  logic [3:0]         source_seen;
  logic [3:0]         source_rise;
  logic [3:0]         pending;
  logic [3:0]         ahead [4];
  logic [3:0]         eligible;
  logic [1:0]         chosen;
  logic [1:0]         sweep_seen;
  logic [1:0]         sweep_rise;

  logic [1:0]         packet_source;
  logic [7:0]         packet_windows;
  logic [10:0]        read_index;
  logic [6:0]         issue_word;
  logic [6:0]         return_word;
  logic [31:0]        low_word;
  logic [4:0]         used;
  logic [4:0]         in_flight;
  logic               room;
  logic               header_push;
  logic               packet_issue;
  logic               reserve;
  logic               last_issue;
  logic               last_word;
  logic [63:0]        header_data;

  logic [1:0]         sweep_pending;
  logic               sweep_active;
  logic               sweep_copy;
  logic [7:0]         sweep_addr;
  logic               sweep_issued;
  logic               sweep_issue;
  logic               sweep_end;

  logic [3:0]         request_req;
  logic [3:0]         request_copy;
  logic [3:0][8:0]    request_addr;
  logic [3:0][63:0]   return_data;
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_last;
  logic [TAG_STAGES-1:0] tag_sweep_last;
  logic [1:0]         tag_slice [TAG_STAGES];

  logic               result_return;
  logic               slice_return;
  logic               fifo_write;
  logic [ENTRY_BITS-1:0] fifo_write_entry;
  logic [ENTRY_BITS-1:0] fifo_entry [FIFO_DEPTH];
  logic [4:0]         fifo_write_pointer;
  logic [4:0]         fifo_read_pointer;
  logic               fifo_pop;
  logic               st_statistics;
  logic [1:0]         open_statistics;
  logic               statistics_header;
  logic               statistics_end;
  logic               packet_done;

  // Readiness edges
  // The clock request below stays high until every level has been seen, so
  // a change that arrives while the gate is closed is caught on the first
  // edge after it opens.
  assign source_level = {half_finished, copy_finished};
  assign source_rise = source_level & ~source_seen;
  assign sweep_rise = copy_sweep & ~sweep_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_seen <= '0;
      sweep_seen <= '0;
    end else begin
      source_seen <= source_level;
      sweep_seen <= copy_sweep;
    end
  end

  // Packet order
  // ahead[s] lists the pending sources that became ready before s. Sources
  // 0 and 1 are the statistics copies, so they win a tie with a half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        ahead[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (source_rise[s]) begin
          ahead[s] <= pending | (source_rise & ((4'd1 << s) - 4'd1));
        end else begin
          ahead[s] <= ahead[s] & ~source_rise;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = pending[s] & ~|(ahead[s] & pending);
    end
  end

  always_comb begin
    chosen = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (eligible[s]) begin
        chosen = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (source_rise[s]) begin
          pending[s] <= 1'b1;
        end else if (state == IDLE && |eligible && chosen == 2'(s)) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // Output room
  // used counts FIFO entries plus beats whose reads are in flight, and
  // in_flight the reads alone, so a header waits for the previous packet's
  // data to land.
  assign room = used != 5'(FIFO_DEPTH);
  assign header_push = (state == HEADER) & room & (in_flight == '0);
  assign packet_issue = (state == READ_SLICES) & room;
  assign last_issue = read_index == 11'h7FF;
  assign result_rd_req = (state == READ_RESULTS) & (issue_word[0] | room);
  assign result_rd_addr = {packet_source[0], issue_word};
  assign last_word = {1'b0, issue_word} == packet_windows - 8'd1;
  assign reserve = packet_issue | (result_rd_req & result_rd_grant & ~issue_word[0]);

  // Packet engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      packet_source <= '0;
      read_index <= '0;
      issue_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (|eligible) begin
            packet_source <= chosen;
            state <= HEADER;
          end
        end
        HEADER: begin
          read_index <= '0;
          issue_word <= '0;
          if (header_push && packet_source[1]) begin
            state <= READ_RESULTS;
          end else if (header_push) begin
            state <= READ_SLICES;
          end
        end
        READ_SLICES: begin
          if (packet_issue) begin
            read_index <= read_index + 11'd1;
            if (last_issue) begin
              state <= FINISH;
            end
          end
        end
        READ_RESULTS: begin
          if (result_rd_req && result_rd_grant) begin
            issue_word <= issue_word + 7'd1;
            if (last_word) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (in_flight == '0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign packet_done = (state == FINISH) & (in_flight == '0);

  always_ff @(posedge clk) begin
    if (state == IDLE && |eligible) begin
      packet_windows <= half_windows[chosen[0]];
    end
  end

  always_comb begin
    if (packet_source[1]) begin
      header_data = {HEADER_AUTOFOCUS, half_frame_number[packet_source[0]], 8'h00, pd_drop_count, 8'h00, packet_windows};
    end else begin
      header_data = {HEADER_STATISTICS, copy_frame_number[packet_source[0]], 8'h00, skip_count, 16'h0000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      in_flight <= '0;
    end else begin
      used <= used + {4'd0, header_push | reserve} - {4'd0, fifo_pop};
      in_flight <= in_flight + {4'd0, reserve} - {4'd0, slice_return | (result_return & fifo_write)};
    end
  end

  // Sweep of aborted copies
  assign sweep_issue = sweep_active & ~sweep_issued & ~packet_issue;
  assign sweep_end = tag_sweep_last[TAG_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= '0;
      sweep_active <= 1'b0;
      sweep_copy <= 1'b0;
      sweep_addr <= '0;
      sweep_issued <= 1'b0;
    end else begin
      if (!sweep_active && |sweep_pending) begin
        sweep_active <= 1'b1;
        sweep_copy <= ~sweep_pending[0];
        sweep_addr <= '0;
        sweep_issued <= 1'b0;
        sweep_pending <= (sweep_pending & {sweep_pending[0], ~sweep_pending[0]}) | sweep_rise;
      end else begin
        sweep_pending <= sweep_pending | sweep_rise;
      end
      if (sweep_issue) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'hFF) begin
          sweep_issued <= 1'b1;
        end
      end
      if (sweep_end) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Slice requests
  // One register at the issue point and one on the way north, so the slice
  // pins see a request two edges after the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_req <= '0;
      slice_rd_req <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        request_req[k] <= (packet_issue & (read_index[10:9] == 2'(k))) | sweep_issue;
      end
      slice_rd_req <= request_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (packet_issue && read_index[10:9] == 2'(k)) begin
        request_copy[k] <= packet_source[0];
        request_addr[k] <= read_index[8:0];
      end else begin
        request_copy[k] <= sweep_copy;
        request_addr[k] <= {1'b0, sweep_addr};
      end
    end
    slice_rd_copy <= request_copy;
    slice_rd_addr <= request_addr;
  end

  // Read tags, matched to the slice latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
      tag_sweep_last <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], packet_issue};
      tag_last <= {tag_last[TAG_STAGES-2:0], packet_issue & last_issue};
      tag_sweep_last <= {tag_sweep_last[TAG_STAGES-2:0], sweep_issue & (sweep_addr == 8'hFF)};
    end
  end

  always_ff @(posedge clk) begin
    tag_slice[0] <= read_index[10:9];
    for (int j = 1; j < TAG_STAGES; j++) begin
      tag_slice[j] <= tag_slice[j-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slice_rd_valid[k]) begin
        return_data[k] <= slice_rd_data[k];
      end
    end
  end

  // Result words, two to a beat
  assign slice_return = tag_valid[TAG_STAGES-1];
  assign result_return = result_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_word <= '0;
    end else if (header_push) begin
      return_word <= '0;
    end else if (result_return) begin
      return_word <= return_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_return && !return_word[0]) begin
      low_word <= result_rd_data;
    end
  end

  // FIFO write
  // Entry layout: statistics flag, tuser, tlast, data.
  always_comb begin
    fifo_write = 1'b0;
    fifo_write_entry = {1'b0, 1'b1, 1'b0, header_data};
    if (header_push) begin
      fifo_write = 1'b1;
      fifo_write_entry = {~packet_source[1], 1'b1, 1'b0, header_data};
    end else if (slice_return) begin
      fifo_write = 1'b1;
      fifo_write_entry = {1'b1, 1'b0, tag_last[TAG_STAGES-1], return_data[tag_slice[TAG_STAGES-1]]};
    end else if (result_return) begin
      if (return_word[0]) begin
        fifo_write = 1'b1;
        fifo_write_entry = {1'b0, 1'b0, {1'b0, return_word} == packet_windows - 8'd1, result_rd_data, low_word};
      end else if ({1'b0, return_word} == packet_windows - 8'd1) begin
        fifo_write = 1'b1;
        fifo_write_entry = {1'b0, 1'b0, 1'b1, 32'h0000_0000, result_rd_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_entry[fifo_write_pointer[3:0]] <= fifo_write_entry;
    end
  end

  assign fifo_pop = (fifo_write_pointer != fifo_read_pointer) & (~st_tvalid | st_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 5'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 5'd1;
      end
    end
  end

  // East edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_tvalid <= 1'b0;
    end else if (fifo_pop) begin
      st_tvalid <= 1'b1;
    end else if (st_tready) begin
      st_tvalid <= 1'b0;
    end
  end

  // The packet marks are reset with st_tvalid, so that no control output is
  // unknown after reset. The data is not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_statistics <= 1'b0;
      st_tuser <= 1'b0;
      st_tlast <= 1'b0;
    end else if (fifo_pop) begin
      {st_statistics, st_tuser, st_tlast} <= fifo_entry[fifo_read_pointer[3:0]][66:64];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      st_tdata <= fifo_entry[fifo_read_pointer[3:0]][63:0];
    end
  end

  // Statistics packet in progress
  assign statistics_header = header_push & ~packet_source[1];
  assign statistics_end = st_tvalid & st_tready & st_tlast & st_statistics;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_statistics <= '0;
    end else begin
      open_statistics <= open_statistics + {1'b0, statistics_header} - {1'b0, statistics_end};
    end
  end

  assign stream_busy = open_statistics != '0;

  // Releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_release <= '0;
      half_sent <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        copy_release[c] <= (packet_done & (packet_source == 2'(c))) | (sweep_end & (sweep_copy == 1'(c)));
        half_sent[c] <= packet_done & (packet_source == 2'(c + 2));
      end
    end
  end

  // Clock request
  assign stream_clock_request = (|(source_level ^ source_seen))
                              | (|(copy_sweep ^ sweep_seen))
                              | (|pending)
                              | (state != IDLE)
                              | (|sweep_pending)
                              | sweep_active
                              | (used != '0)
                              | st_tvalid
                              | (|copy_release)
                              | (|half_sent);

endmodule
