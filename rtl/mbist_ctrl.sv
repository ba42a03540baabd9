// March C- test of all 29 macros through the collars' command bus.
// A start request from the TAP opens the controller's clock gate, and the run
// raises bist_mode, waits two cycles and then sends one March operation a
// cycle to every collar at once. Commands reach the slices through pipeline
// registers, so the run ends on the collars' done bits rather than on a count.
module mbist_ctrl
  import stats_pkg::MACROS;
(
  input  logic              clk,
  input  logic              clk_gated,
  input  logic              rst_n,
  input  logic              bist_start_toggle,
  output logic              bist_running,
  output logic              bist_done,
  output logic [MACROS-1:0] bist_fail,
  output logic              bist_clock_request,
  output logic              bist_mode,
  output logic              bist_valid,
  output logic              bist_write,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_last,
  input  logic [23:0]       slice_bist_fail,
  input  logic [3:0]        slice_bist_done,
  input  logic [4:0]        top_bist_fail,
  input  logic [4:0]        top_bist_done
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  logic       start_level;
  logic       start_level_last;
  logic       start_rise;
  logic       start_pending;
  logic       bist_mode_reg;
  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       single;
  logic       down;
  logic       inverted;
  logic       turn;
  logic       address_end;
  logic       element_end;
  logic       run_end;
  logic       all_done;

  // Start request on the free-running clock
  // The TAP raises its request for one TCK period and we start on the rising
  // edge alone, so a TAP reset never starts a run. The synchronizer and the
  // edge register reset to 1, so a request that is still high when the core
  // reset ends is ignored.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start_toggle),
    .q    (start_level)
  );

  assign start_rise = start_level && !start_level_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level_last <= 1'b1;
      start_pending <= 1'b0;
      bist_clock_request <= 1'b0;
    end else begin
      start_level_last <= start_level;
      if (bist_running) begin
        start_pending <= 1'b0;
      end else if (start_rise) begin
        start_pending <= 1'b1;
      end
      bist_clock_request <= start_pending || bist_running;
    end
  end

  // March elements 0 to 5: up (w0), up (r0, w1), up (r1, w0),
  // down (r0, w1), down (r1, w0), up (r0)
  assign single = element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign inverted = element == 3'd2 || element == 3'd4;
  assign address_end = address == (down ? 8'd0 : 8'd255);
  assign element_end = (single || phase) && address_end;
  assign run_end = element == 3'd5 && address_end;

  // The next element runs the other way and starts where this one ended
  assign turn = element == 3'd2 || element == 3'd4;

  assign all_done = &{top_bist_done, slice_bist_done};

  // Run control
  // bist_fail keeps the last result until the next run ends. The TAP reads
  // it only together with done, so a new run's fail bits read 0 from its start.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_mode_reg <= 1'b0;
      bist_valid <= 1'b0;
      bist_last <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= SETTLE;
            bist_mode_reg <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          bist_valid <= 1'b1;
          bist_last <= run_end;
          if (run_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          bist_valid <= 1'b0;
          bist_last <= 1'b0;
          if (all_done) begin
            state <= IDLE;
            bist_mode_reg <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= {top_bist_fail, slice_bist_fail};
          end
        end
      endcase
    end
  end

  // March position and command
  always_ff @(posedge clk_gated) begin
    if (state == IDLE) begin
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (state == MARCH) begin
      bist_write <= element == 3'd0 || phase;
      bist_data <= phase ^ inverted;
      bist_addr <= address;
      if (!single && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!(element_end && turn)) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
        if (element_end) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // The bist mode's constraints set case analysis on bist_mode_reg, so the
  // collar select must stay a plain register output
  assign bist_mode = bist_mode_reg;
  assign bist_running = bist_mode_reg;

endmodule
