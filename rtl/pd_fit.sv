// Phase-detect fit: turns the 64 sums of a window into its result word.
// It keeps a running minimum with its two neighbours as the sums stream in, then fits a
// parabola through them, dividing for the fraction one quotient bit a cycle. The first result of
// a frame waits until its half of the results store has been streamed. The half flags run on the
// free clock because the streamer's sent pulse may come while the gated clock is stopped.
module pd_fit
  import stats_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_gated,
  input  logic                    rst_n,

  // Sums from the correlator, in shift order
  input  logic                    sad_valid,
  input  logic [5:0]              sad_shift,
  input  logic [SAD_BITS-1:0]     sad_value,
  output logic                    fit_ready,

  // Window tags of the pair being read
  input  logic                    read_pair,
  input  logic [1:0][6:0]         pair_window,
  input  logic [1:0][7:0]         pair_frame_windows,
  input  logic [1:0]              pair_parity,
  input  logic [1:0][15:0]        pair_frame_number,

  // Results store
  output logic                    result_write,
  output logic [7:0]              result_write_addr,
  output logic [31:0]             result_write_data,

  // Streamer
  output logic [1:0]              half_finished,
  output logic [1:0][7:0]         half_windows,
  output logic [1:0][15:0]        half_frame_number,
  input  logic [1:0]              half_sent,

  output logic                    fit_busy
);

  typedef enum logic [1:0] {
    COLLECT,
    CALCULATE,
    DIVIDE,
    STORE
  } state_t;

  state_t state;

  // Input register
  logic                in_valid;
  logic [5:0]          in_shift;
  logic [SAD_BITS-1:0] in_value;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sad_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (sad_valid) begin
      in_shift <= sad_shift;
      in_value <= sad_value;
    end
  end

  // The last sum of a window may still sit in the input register, so the fit is not ready then.
  assign fit_ready = (state == COLLECT) & ~(in_valid & (in_shift == 6'd63));

  // Running minimum
  // The lowest shift wins a tie, so a sum replaces the minimum only when strictly smaller.
  logic [SAD_BITS-1:0] previous;
  logic [SAD_BITS-1:0] sad_before;
  logic [SAD_BITS-1:0] sad_minimum;
  logic [SAD_BITS-1:0] sad_after;
  logic [5:0]          minimum_shift;
  logic                need_after;
  logic [SAD_BITS:0]   outer_sum;

  always_ff @(posedge clk_gated) begin
    if (in_valid) begin
      previous <= in_value;
      if ((in_shift == 6'd0) | (in_value < sad_minimum)) begin
        sad_minimum <= in_value;
        sad_before <= previous;
        minimum_shift <= in_shift;
        need_after <= 1'b1;
      end else if (need_after) begin
        sad_after <= in_value;
        outer_sum <= {1'b0, sad_before} + {1'b0, in_value};
        need_after <= 1'b0;
      end
    end
  end

  // Window tag
  logic [6:0]  tag_window;
  logic [7:0]  tag_frame_windows;
  logic        tag_parity;
  logic [15:0] tag_frame_number;

  always_ff @(posedge clk_gated) begin
    if (in_valid & (in_shift == 6'd0)) begin
      tag_window <= pair_window[read_pair];
      tag_frame_windows <= pair_frame_windows[read_pair];
      tag_parity <= pair_parity[read_pair];
      tag_frame_number <= pair_frame_number[read_pair];
    end
  end

  // Parabola terms
  // With a > b and c >= b around an inner minimum, |a - c| <= (a + c - 2b), so the quotient
  // below never exceeds 128 and eight bits are enough.
  logic [SAD_BITS:0]   curvature;
  logic                numerator_negative;
  logic [SAD_BITS+1:0] denominator;
  logic                flag;
  logic [SAD_BITS+2:0] partial;
  logic [7:0]          quotient;
  logic [2:0]          divide_count;

  // a + c is formed as c arrives, which leaves one subtraction here.
  assign curvature = outer_sum - {sad_minimum, 1'b0};

  // Divider step
  // Non-restoring: the partial remainder adds or subtracts the denominator by its own sign and
  // is never restored. Its quotient bits equal those of restoring division, and the sign that
  // picks the operation comes straight from a register.
  logic                partial_negative;
  logic [SAD_BITS+3:0] partial_next;
  logic                quotient_bit;

  assign partial_negative = partial[SAD_BITS+2];
  assign partial_next = {partial, 1'b0}
                      + ({2'b00, denominator} ^ {(SAD_BITS+4){~partial_negative}})
                      + {{(SAD_BITS+3){1'b0}}, ~partial_negative};
  assign quotient_bit = ~partial_next[SAD_BITS+3];

  // Result word
  logic [15:0] fraction;
  logic [15:0] displacement;
  logic        first_window;
  logic        last_window;
  logic        store_blocked;
  logic        store_fire;

  assign flag = (minimum_shift == 6'd0) | (minimum_shift == 6'd63) | (denominator == '0);
  assign fraction = numerator_negative ? -{8'd0, quotient} : {8'd0, quotient};
  assign displacement = {{3{~minimum_shift[5]}}, minimum_shift[4:0], 8'd0} + (flag ? 16'd0 : fraction);
  assign first_window = tag_window == 7'd0;
  assign last_window = ({1'b0, tag_window} + 8'd1) == tag_frame_windows;
  assign store_blocked = first_window & half_finished[tag_parity];
  assign store_fire = (state == STORE) & ~store_blocked;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      divide_count <= 3'd0;
    end else begin
      case (state)
        COLLECT: begin
          if (in_valid & (in_shift == 6'd63)) begin
            state <= CALCULATE;
          end
        end
        // A flagged window runs the divide too and drops the quotient, so that every window
        // takes the same number of cycles.
        CALCULATE: begin
          divide_count <= 3'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd7) begin
            state <= STORE;
          end
        end
        STORE: begin
          if (~store_blocked) begin
            state <= COLLECT;
          end
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk_gated) begin
    if (state == CALCULATE) begin
      numerator_negative <= sad_after > sad_before;
      if (sad_after > sad_before) begin
        partial <= {3'b000, sad_after - sad_before};
      end else begin
        partial <= {3'b000, sad_before - sad_after};
      end
      denominator <= {curvature, 1'b0};
      quotient <= 8'd0;
    end
    if (state == DIVIDE) begin
      partial <= partial_next[SAD_BITS+2:0];
      quotient <= {quotient[6:0], quotient_bit};
    end
  end

  // Results store write
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
    end else begin
      result_write <= store_fire;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (store_fire) begin
      result_write_addr <= {tag_parity, tag_window};
      result_write_data <= {sad_minimum[SAD_BITS-1:8], 1'b0, flag, displacement};
    end
  end

  // Finished halves
  logic [1:0] finish_pulse;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      finish_pulse <= 2'b00;
    end else begin
      finish_pulse[0] <= store_fire & last_window & ~tag_parity;
      finish_pulse[1] <= store_fire & last_window & tag_parity;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (store_fire & last_window) begin
      half_windows[tag_parity] <= tag_frame_windows;
      half_frame_number[tag_parity] <= tag_frame_number;
    end
  end

  // The pulse is high for exactly one cycle of clk, because the gated clock runs while it is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_finished <= 2'b00;
    end else begin
      half_finished <= (half_finished & ~half_sent) | finish_pulse;
    end
  end

  // A first result waiting for its half needs no clock until the half has been sent.
  assign fit_busy = ((state != COLLECT) & ~(state == STORE & store_blocked))
                  | in_valid
                  | result_write
                  | (|finish_pulse);

endmodule
