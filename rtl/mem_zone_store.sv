// One zone-sum store (fakeram7_64x256) with its BIST collar
module mem_zone_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_last,
  output logic         bist_fail,
  output logic         bist_done
);

  logic         bist_in_range;
  logic         bist_read_op;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic         mode_last;
  logic         compare_pending;
  logic         compare_value;
  logic         last_pending;
  logic         mismatch;

  // Collar decode
  assign bist_in_range = bist_addr[7:6] == 2'b00;
  assign bist_read_op = bist_valid && !bist_write && bist_in_range;

  // Port ownership
  assign macro_enable = bist_mode ? (bist_valid && bist_in_range) : enable;
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_address = bist_mode ? bist_addr[5:0] : address;
  assign macro_write_data = bist_mode ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

  // Read compare
  assign mismatch = read_data != {256{compare_value}};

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
