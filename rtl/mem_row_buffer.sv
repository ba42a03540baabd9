// Phase-detect row buffer: one fakeram_256x64 with its BIST collar
module mem_row_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port, the writer and the reader are never active together
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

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
  logic [63:0] macro_data;

  // Port select
  always_comb begin
    if (bist_mode) begin
      macro_enable = bist_valid;
      macro_write = bist_write;
      macro_addr = bist_addr;
      macro_data = {64{bist_data}};
    end else begin
      macro_enable = write_enable | read_enable;
      macro_write = write_enable;
      macro_addr = write_enable ? write_addr : read_addr;
      macro_data = write_data;
    end
  end

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_addr),
    .wd_in  (macro_data),
    .rd_out (read_data)
  );

  // March compare
  logic bist_mode_previous;
  logic bist_check;
  logic bist_check_last;
  logic bist_expect;
  logic bist_mismatch;

  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  assign bist_mismatch = |(read_data ^ {64{bist_expect}});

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
