// Phase-detect correlator: sums of absolute differences of a row pair over 64 shifts.
// Each pass streams the left samples 32 to 991 past a window of LANES right samples that moves
// on by one a cycle, so lane k adds |L[i] - R[i + s - 32]| for its own shift s. The left sample
// reaches the lanes through two levels of registered copies. At the end of a pass the sums shift
// out of lane 0 to the fit while the next pass preloads, and its first term replaces the sum.
module pd_corr
  import stats_pkg::*;
#(
  parameter int LANES = PD_LANES  // 16 or 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Row-buffer pairs, bits 15:12 of each field unused
  input  logic [1:0]              pair_filled,
  output logic                    pair_release,
  output logic                    read_pair,
  output logic [1:0]              left_read,
  output logic [7:0]              left_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0]        left_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              right_read,
  output logic [7:0]              right_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0]        right_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fit
  input  logic                    fit_ready,
  output logic                    sad_valid,
  output logic [5:0]              sad_shift,
  output logic [SAD_BITS-1:0]     sad_value,

  output logic                    corr_busy
);

  localparam int PASSES = PD_SHIFTS / LANES;
  localparam int PASS_BITS = (PASSES > 2) ? 2 : 1;
  localparam int LANE_BITS = 6 - PASS_BITS;
  localparam int TERMS = PD_LAST - PD_FIRST + 1;
  localparam int COPIES = 4;
  localparam int LEAVES = LANES / 4;

  // Pass timing, in cycles from the start of a pass. A right word read at t enters the window
  // at t + 3 and a left word read at t reaches the lanes at t + 4, so the left word reads run
  // two cycles behind the right ones and left sample i meets its window in cycle i + LANES - 30.
  // The next pass starts right after PASS_CYCLES, which puts its first term in the cycle that
  // takes this pass's last sum out of the lanes.
  localparam int PASS_CYCLES = TERMS - 1 + LANES;
  localparam int RIGHT_LAST = PASS_CYCLES - 3;
  localparam int LEFT_FIRST = LANES - 2;
  localparam int LEFT_LAST = LEFT_FIRST + TERMS - 4;
  localparam int LEFT_BASE = PD_FIRST / 4 - LEFT_FIRST / 4;
  localparam int STEP_FIRST = LANES - 1;

  // Pass sequencer
  logic                 sequence_active;
  logic [9:0]           sequence_time;
  logic [PASS_BITS-1:0] sequence_pass;
  logic [1:0]           passes_held;
  logic                 sequence_end;
  logic                 last_pass;
  logic                 next_pass_zero;
  logic                 next_pair;
  logic                 start_allowed;
  logic                 start;
  logic                 unload_run;
  logic                 unload_end;

  assign sequence_end = sequence_active & (sequence_time == 10'(PASS_CYCLES - 1));
  assign last_pass = sequence_pass == PASS_BITS'(PASSES - 1);
  assign pair_release = sequence_end & last_pass;

  // A pass may start only if the lanes will be empty by its first term: no pass is held, or
  // the one held is unloading, or the fit is ready and takes its sums as soon as they are done.
  assign next_pass_zero = sequence_active ? last_pass : (sequence_pass == '0);
  assign next_pair = pair_release ? ~read_pair : read_pair;
  assign start_allowed = (passes_held == 2'd0) | ((passes_held == 2'd1) & (unload_run | fit_ready));
  assign start = (~sequence_active | sequence_end)
               & (~next_pass_zero | pair_filled[next_pair])
               & start_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_time <= 10'd0;
      sequence_pass <= '0;
      read_pair <= 1'b0;
      passes_held <= 2'd0;
    end else begin
      if (start) begin
        sequence_active <= 1'b1;
        sequence_time <= 10'd0;
      end else if (sequence_end) begin
        sequence_active <= 1'b0;
      end else if (sequence_active) begin
        sequence_time <= sequence_time + 10'd1;
      end

      if (sequence_end) begin
        sequence_pass <= sequence_pass + PASS_BITS'(1);
      end
      if (pair_release) begin
        read_pair <= ~read_pair;
      end

      passes_held <= passes_held + {1'b0, start} - {1'b0, unload_end};
    end
  end

  assign corr_busy = passes_held != 2'd0;

  // Word reads
  logic right_fire;
  logic left_fire;

  assign right_fire = sequence_active
                    & (sequence_time[1:0] == 2'd0)
                    & (sequence_time <= 10'(RIGHT_LAST));
  assign left_fire = sequence_active
                   & (sequence_time[1:0] == 2'd2)
                   & (sequence_time >= 10'(LEFT_FIRST))
                   & (sequence_time <= 10'(LEFT_LAST));

  assign right_read_addr = (8'(sequence_pass) * 8'(LANES / 4)) + sequence_time[9:2];
  assign left_read_addr = sequence_time[9:2] + 8'(LEFT_BASE);
  assign right_read[0] = right_fire & ~read_pair;
  assign right_read[1] = right_fire & read_pair;
  assign left_read[0] = left_fire & ~read_pair;
  assign left_read[1] = left_fire & read_pair;

  // Word return
  logic        right_loading;
  logic        left_loading;
  logic        right_source;
  logic        left_source;
  logic [47:0] right_word;
  logic [47:0] left_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_loading <= 1'b0;
      left_loading <= 1'b0;
    end else begin
      right_loading <= right_fire;
      left_loading <= left_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (right_fire) begin
      right_source <= read_pair;
    end
    if (left_fire) begin
      left_source <= read_pair;
    end
  end

  logic [47:0] right_fields;
  logic [47:0] left_fields;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign right_fields[12*field +: 12] = right_source ? right_read_data[1][16*field +: 12]
                                                       : right_read_data[0][16*field +: 12];
    assign left_fields[12*field +: 12] = left_source ? left_read_data[1][16*field +: 12]
                                                     : left_read_data[0][16*field +: 12];
  end

  always_ff @(posedge clk) begin
    if (right_loading) begin
      right_word <= right_fields;
    end else begin
      right_word <= right_word >> 12;
    end
    if (left_loading) begin
      left_word <= left_fields;
    end else begin
      left_word <= left_word >> 12;
    end
  end

  // Right window
  logic [LANES-1:0][11:0] window;

  always_ff @(posedge clk) begin
    window <= {right_word[11:0], window[LANES-1:1]};
  end

  // Left broadcast
  // Every copy is its own kept register, so synthesis cannot merge the tree back into one
  // register that drives all lanes.
  logic [COPIES-1:0][11:0] left_copy;
  logic [LEAVES-1:0][11:0] left_leaf;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      left_copy[copy] <= left_word[11:0];
    end
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      left_leaf[leaf] <= left_copy[leaf * COPIES / LEAVES];
    end
  end

  // Term control, generated three cycles ahead of the difference stage
  logic       step_now;
  logic       step_first_now;
  logic [2:0] step_valid;
  logic [2:0] step_first;
  logic [3:0] step_last;
  logic       term_valid;
  logic       term_last;
  logic       unload_run_next;

  assign step_now = sequence_active & (sequence_time >= 10'(STEP_FIRST));
  assign step_first_now = sequence_active & (sequence_time == 10'(STEP_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 3'd0;
      step_first <= 3'd0;
      step_last <= 4'd0;
      term_valid <= 1'b0;
    end else begin
      step_valid <= {step_valid[1:0], step_now};
      step_first <= {step_first[1:0], step_first_now};
      step_last <= {step_last[2:0], sequence_end};
      term_valid <= step_valid[2];
    end
  end

  assign term_last = step_last[3];

  // The last stage of the term control and the unload flag are copied once per leaf, beside the
  // left sample copy, because each of them selects every accumulator bit.
  logic [LEAVES-1:0] group_valid;
  logic [LEAVES-1:0] group_first;
  logic [LEAVES-1:0] group_unload;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[leaf] <= 1'b0;
        group_first[leaf] <= 1'b0;
        group_unload[leaf] <= 1'b0;
      end else begin
        group_valid[leaf] <= step_valid[2];
        group_first[leaf] <= step_first[2];
        group_unload[leaf] <= unload_run_next;
      end
    end
  end

  // Lanes
  // The stored term is |L - R| - 1 for a negative difference, and the missing one goes in as
  // the carry of the accumulate.
  logic [LANES-1:0][11:0]         term_magnitude;
  logic [LANES-1:0]               term_negative;
  logic [LANES-1:0][SAD_BITS-1:0] sums;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [12:0]         difference;
    logic [SAD_BITS-1:0] base;
    logic [SAD_BITS-1:0] shifted;

    assign difference = {1'b0, left_leaf[lane / 4]} - {1'b0, window[lane]};

    always_ff @(posedge clk) begin
      term_magnitude[lane] <= difference[11:0] ^ {12{difference[12]}};
      term_negative[lane] <= difference[12];
    end

    assign base = group_first[lane / 4] ? '0 : sums[lane];

    if (lane == LANES - 1) begin : g_end
      assign shifted = sums[lane];
    end else begin : g_inner
      assign shifted = sums[lane + 1];
    end

    always_ff @(posedge clk) begin
      if (group_valid[lane / 4]) begin
        sums[lane] <= base + SAD_BITS'(term_magnitude[lane]) + SAD_BITS'(term_negative[lane]);
      end else if (group_unload[lane / 4]) begin
        sums[lane] <= shifted;
      end
    end
  end

  // Unload to the fit
  logic                 unload_pending;
  logic                 unload_start;
  logic [LANE_BITS-1:0] unload_count;
  logic [PASS_BITS-1:0] unload_pass;

  assign unload_start = ((term_valid & term_last) | unload_pending) & fit_ready & ~unload_run;
  assign unload_end = unload_run & (unload_count == LANE_BITS'(LANES - 1));
  assign unload_run_next = unload_start | (unload_run & ~unload_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pending <= 1'b0;
      unload_run <= 1'b0;
      unload_count <= '0;
      unload_pass <= '0;
    end else begin
      unload_pending <= ((term_valid & term_last) | unload_pending) & ~unload_start;
      unload_run <= unload_run_next;
      if (unload_start) begin
        unload_count <= '0;
      end else if (unload_end) begin
        unload_pass <= unload_pass + PASS_BITS'(1);
      end else if (unload_run) begin
        unload_count <= unload_count + LANE_BITS'(1);
      end
    end
  end

  assign sad_valid = unload_run;
  assign sad_shift = {unload_pass, unload_count};
  assign sad_value = sums[0];

endmodule
