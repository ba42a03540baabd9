// One histogram register file (fakeregfile_128x64) with its BIST collar
module mem_hist_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_increment,
  input  logic [63:0] write_old,
  input  logic [3:0]  take_increment,
  input  logic [3:0]  take_old,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_last,
  output logic        bist_fail,
  output logic        bist_done
);

  logic        bist_in_range;
  logic        bist_read_op;
  logic        bist_write_op;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [3:0]  lane_increment;
  logic [3:0]  lane_old;
  logic        bist_fill;
  logic [63:0] write_data;
  logic        mode_last;
  logic        compare_pending;
  logic        compare_value;
  logic        last_pending;
  logic        mismatch;

  // Collar decode
  assign bist_in_range = !bist_addr[7];
  assign bist_read_op = bist_valid && !bist_write && bist_in_range;
  assign bist_write_op = bist_valid && bist_write && bist_in_range;

  // Port ownership
  assign macro_read_enable = bist_mode ? bist_read_op : read_enable;
  assign macro_read_address = bist_mode ? bist_addr[6:0] : read_address;
  assign macro_write_enable = bist_mode ? bist_write_op : write_enable;
  assign macro_write_address = bist_mode ? bist_addr[6:0] : write_address;

  // Write merge
  // The collar's fill enters as a third term of the lane merge rather than
  // through a mux after it, so the update loop crosses one level here. All
  // terms off gives the zero word used by the clears.
  assign lane_increment = take_increment & {4{!bist_mode}};
  assign lane_old = take_old & {4{!bist_mode}};
  assign bist_fill = bist_mode && bist_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_data[16*lane +: 16] = ({16{lane_increment[lane]}} & write_increment[16*lane +: 16])
                                | ({16{lane_old[lane]}} & write_old[16*lane +: 16])
                                | {16{bist_fill}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_read_enable),
    .raddr_in (macro_read_address),
    .rdata_out(read_data),
    .wen_in   (macro_write_enable),
    .waddr_in (macro_write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  // Read compare
  assign mismatch = read_data != {64{compare_value}};

  always_ff @(posedge clk) begin
    compare_value <= bist_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_last <= 1'b0;
      compare_pending <= 1'b0;
      last_pending <= 1'b0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      mode_last <= bist_mode;
      compare_pending <= bist_mode && bist_read_op;
      last_pending <= bist_mode && bist_valid && bist_last;
      if (bist_mode && !mode_last) begin
        bist_fail <= 1'b0;
        bist_done <= 1'b0;
      end else begin
        if (compare_pending && mismatch) begin
          bist_fail <= 1'b1;
        end
        if (last_pending) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

endmodule
