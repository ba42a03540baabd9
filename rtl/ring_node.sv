// Register ring node on ring_clk.
// Every word passes an input register and an output register, so traffic
// leaves two ring cycles after it arrived. A request for us is answered in
// place when it finds the core in reset or another access running, and is
// otherwise handed to the register block over a four-phase req/ack handshake.
// The response to a handed-over access takes the first free output slot, and
// a word that arrives while it goes out waits one cycle in a holding register.
module ring_node
  import stats_pkg::RING_WRITE, stats_pkg::RING_READ, stats_pkg::RING_RESPONSE;
  import stats_pkg::STATUS_BUSY, stats_pkg::STATUS_RESET;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_last,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_last,
  output logic [31:0] ring_out_data,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    REPLY,
    SEND
  } access_state_e;

  access_state_e state;

  // Core reset in the ring domain
  logic core_rst_ring_n;
  logic core_down;

  reset_sync u_core_reset (
    .clk      (ring_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_ring_n)
  );

  // The synchronized core reset asserts asynchronously. One flop samples it,
  // so that every decision below sees the same value in a cycle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_rst_ring_n;
    end
  end

  // Acknowledge from the core
  logic ack_seen;

  // After a ring reset, ack counts as high until two edges have shown it low,
  // so that no request is raised before the core has closed an abandoned one.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  // Input register
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_last <= ring_in_last;
    in_data <= ring_in_data;
  end

  // Message decode
  logic [7:0] in_hops;
  logic [1:0] in_kind;
  logic       first_word;
  logic       second_word;
  logic       in_request;
  logic       for_us;
  logic       busy;
  logic       answer_here;
  logic       take;
  logic       take_data;
  logic       second_forward;
  logic       second_take;

  assign in_hops = in_data[31:24];
  assign in_kind = in_data[23:22];
  assign first_word = in_valid && !in_last;
  assign second_word = in_valid && in_last;
  assign in_request = in_kind == RING_WRITE || in_kind == RING_READ;
  assign for_us = in_request && in_hops == 8'd0;
  assign busy = state != IDLE;
  assign answer_here = first_word && for_us && (core_down || busy);
  assign take = first_word && for_us && !core_down && !busy;
  assign take_data = second_word && second_take;

  // A second word follows the fate of its first. One that has no first (cut
  // by a ring reset upstream) is dropped.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      second_forward <= 1'b0;
      second_take <= 1'b0;
    end else if (first_word) begin
      second_forward <= !take;
      second_take <= take;
    end else if (second_word) begin
      second_forward <= 1'b0;
      second_take <= 1'b0;
    end
  end

  // Words passed on
  logic        emit_valid;
  logic        emit_last;
  logic [31:0] emit_data;

  assign emit_valid = (first_word && !take) || (second_word && second_forward);
  assign emit_last = in_last;

  always_comb begin
    emit_data = in_data;
    if (answer_here) begin
      emit_data[23:22] = RING_RESPONSE;
      emit_data[21:20] = core_down ? STATUS_RESET : STATUS_BUSY;
    end else if (first_word && in_request) begin
      emit_data[31:24] = in_hops - 8'd1;
    end
  end

  // Access sequence
  logic        held_valid;
  logic        held_last;
  logic [31:0] held_data;
  logic        send_start;

  assign send_start = state == REPLY && !held_valid && !emit_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_data) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_down) begin
            state <= REPLY;
          end else if (!ack_seen) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_down || ack_seen) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (send_start) begin
            state <= SEND;
          end
        end
        SEND: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The core reset clears req at once, so that the register block never
  // leaves its own reset to find a request from before it.
  logic access_rst_n;

  assign access_rst_n = ring_rst_n && core_rst_ring_n;

  always_ff @(posedge ring_clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= (state == WAIT || state == REQUEST) && !core_down && !ack_seen;
    end
  end

  // Access fields and reply
  logic [3:0]  reply_tag;
  logic [1:0]  reply_status;
  logic [31:0] access_data;
  logic        ack_taken;

  assign ack_taken = state == REQUEST && !core_down && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_write <= in_kind == RING_WRITE;
      req_addr <= in_data[15:0];
      reply_tag <= in_data[19:16];
    end
  end

  // The write data stays in place for the reply. A read overwrites it with
  // the read data in the cycle that req falls.
  always_ff @(posedge ring_clk) begin
    if (take_data) begin
      access_data <= in_data;
    end else if (ack_taken && !req_write) begin
      access_data <= ack_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == WAIT || state == REQUEST) && core_down) begin
      reply_status <= STATUS_RESET;
    end else if (ack_taken) begin
      reply_status <= ack_status;
    end
  end

  assign req_wdata = access_data;

  // Output arbitration
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      held_valid <= 1'b0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_last <= 1'b1;
      held_valid <= emit_valid;
    end else if (held_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_last <= held_last;
      held_valid <= emit_valid;
    end else if (send_start) begin
      ring_out_valid <= 1'b1;
      ring_out_last <= 1'b0;
    end else begin
      ring_out_valid <= emit_valid;
      ring_out_last <= emit_valid && emit_last;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SEND || held_valid) begin
      held_last <= emit_last;
      held_data <= emit_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SEND) begin
      ring_out_data <= access_data;
    end else if (held_valid) begin
      ring_out_data <= held_data;
    end else if (send_start) begin
      ring_out_data <= {8'd0, RING_RESPONSE, reply_status, reply_tag, req_addr};
    end else begin
      ring_out_data <= emit_data;
    end
  end

endmodule
