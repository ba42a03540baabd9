// Phase-detect results store: one fakeram7_256x32, the fit's writes ahead of the streamer's reads
module mem_result (
  input  logic        clk,
  input  logic        rst_n,

  // Fit
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // Streamer, data two cycles after the grant
  input  logic        result_rd_req,
  input  logic [7:0]  result_rd_addr,
  output logic        result_rd_grant,
  output logic        result_rd_valid,
  output logic [31:0] result_rd_data,

  output logic        store_busy,

  // BIST collar
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_last,
  output logic        bist_fail,
  output logic        bist_done
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_data;
  logic [31:0] macro_read_data;

  assign result_rd_grant = result_rd_req & ~write_enable & ~bist_mode;

  // Port select
  always_comb begin
    if (bist_mode) begin
      macro_enable = bist_valid;
      macro_write = bist_write;
      macro_addr = bist_addr;
      macro_data = {32{bist_data}};
    end else begin
      macro_enable = write_enable | result_rd_req;
      macro_write = write_enable;
      macro_addr = write_enable ? write_addr : result_rd_addr;
      macro_data = write_data;
    end
  end

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_addr),
    .wd_in  (macro_data),
    .rd_out (macro_read_data)
  );

  // Read return
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      result_rd_valid <= 1'b0;
    end else begin
      read_pending <= result_rd_grant;
      result_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      result_rd_data <= macro_read_data;
    end
  end

  // The clock must run until the data register has taken the word and the valid has dropped.
  assign store_busy = read_pending | result_rd_valid;

  // March compare
  logic bist_mode_previous;
  logic bist_check;
  logic bist_check_last;
  logic bist_expect;
  logic bist_mismatch;

  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  assign bist_mismatch = |(macro_read_data ^ {32{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_previous <= 1'b0;
      bist_check <= 1'b0;
      bist_check_last <= 1'b0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_mode_previous <= bist_mode;
      bist_check <= bist_mode & bist_valid & ~bist_write;
      bist_check_last <= bist_mode & bist_valid & bist_last;
      if (bist_mode & ~bist_mode_previous) begin
        bist_fail <= 1'b0;
        bist_done <= 1'b0;
      end else begin
        if (bist_check & bist_mismatch) begin
          bist_fail <= 1'b1;
        end
        if (bist_check_last) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

endmodule
