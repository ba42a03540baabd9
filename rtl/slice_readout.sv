// Readout of a finished copy: request registers, memory read and output register, four cycles from the pins
module slice_readout (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        rst_n,

  input  logic        rd_req,
  input  logic        rd_copy,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  output logic        hist_request,
  output logic        zone_request,
  output logic        request_copy,
  output logic [7:0]  request_address,
  input  logic [63:0] hist_word,
  input  logic [63:0] zone_word,

  output logic        busy,
  output logic        last_hist_read,
  output logic        last_zone_read
);

  logic       entry_valid;
  logic       request_valid;
  logic       request_zone;
  logic       entry_copy;
  logic [8:0] entry_address;
  logic       data_valid;
  logic       data_zone;

  // Entry register, always on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    entry_copy <= rd_copy;
    entry_address <= rd_addr;
  end

  // Request stage: address into the macros
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    request_zone <= entry_address[8];
    request_copy <= entry_copy;
    request_address <= entry_address[7:0];
  end

  assign hist_request = request_valid && !request_zone;
  assign zone_request = request_valid && request_zone;
  assign last_hist_read = hist_request && (&request_address);
  assign last_zone_read = zone_request && (&request_address);

  // Data stage and output register
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      data_valid <= request_valid;
      rd_valid <= data_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    data_zone <= request_zone;
  end

  always_ff @(posedge clk_gated) begin
    if (data_valid) begin
      rd_data <= data_zone ? zone_word : hist_word;
    end
  end

  assign busy = entry_valid || request_valid || data_valid || rd_valid;

endmodule
