// Root clock gate of the slice and the activity that holds it open
module slice_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic pixel_entry,
  input  logic pixel_stage,
  input  logic read_busy,
  input  logic bist_mode,
  input  logic clearing,
  input  logic frame_start,
  input  logic frame_done,
  input  logic frame_abort,
  input  logic last_hist_read,
  input  logic last_zone_read,

  output logic clk_gated
);

  // A sample leaving the stage register reaches its zone write within 21
  // cycles, counting the eight window shifts after the end of a row. The
  // count keeps a few cycles more as margin.
  localparam logic [4:0] DRAIN_CYCLES = 5'd24;

  logic [4:0] drain_count;
  logic       bist_seen;
  logic       frame_active;
  logic       readout_pending;
  logic       pending_sweep;
  logic       enable;

  // Pipeline drain
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (pixel_stage) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // BIST
  // The collars see bist_mode fall only if the clock runs one more edge.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_mode;
    end
  end

  // Frame and readout
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      readout_pending <= 1'b0;
      pending_sweep <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (frame_done || frame_abort) begin
        frame_active <= 1'b0;
      end
      if (frame_done || frame_abort) begin
        readout_pending <= 1'b1;
        pending_sweep <= frame_abort;
      end else if (last_zone_read || (last_hist_read && pending_sweep)) begin
        readout_pending <= 1'b0;
      end
    end
  end

  // Gate
  assign enable = pixel_entry
               || pixel_stage
               || (drain_count != 5'd0)
               || read_busy
               || bist_mode
               || bist_seen
               || clearing
               || frame_active
               || readout_pending;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_mode),
    .clk_gated  (clk_gated)
  );

endmodule
