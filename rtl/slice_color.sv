// Colour and luma term of the centre sample, delayed to the filter energy latency
module slice_color (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] centre_sample,
  input  logic [1:0]  centre_colour,
  input  logic        centre_first,

  input  logic [31:0] cfg_luma_weight,

  output logic [11:0] sample,
  output logic [1:0]  colour,
  output logic [19:0] luma
);

  localparam int DELAY = 6;

  logic [11:0] delay_sample [DELAY];
  logic [1:0]  delay_colour [DELAY];
  logic [DELAY-1:0] delay_first;
  logic [7:0]  weight [4];
  logic [11:0] weigh_sample;
  logic [1:0]  weigh_colour;
  logic [7:0]  weigh_factor;

  // Delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_first <= '0;
    end else begin
      delay_first <= {delay_first[DELAY-2:0], centre_first};
    end
  end

  always_ff @(posedge clk) begin
    delay_sample[0] <= centre_sample;
    delay_colour[0] <= centre_colour;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_sample[stage] <= delay_sample[stage-1];
      delay_colour[stage] <= delay_colour[stage-1];
    end
  end

  // Frame configuration
  // Loaded as the frame's first centre sample leaves the next to last delay
  // stage, so it picks the new weight and every earlier sample the old one.
  always_ff @(posedge clk) begin
    if (delay_first[DELAY-2]) begin
      for (int index = 0; index < 4; index++) begin
        weight[index] <= cfg_luma_weight[8*index +: 8];
      end
    end
  end

  // Weight select
  always_ff @(posedge clk) begin
    weigh_sample <= delay_sample[DELAY-1];
    weigh_colour <= delay_colour[DELAY-1];
    weigh_factor <= weight[delay_colour[DELAY-1]];
  end

  // Luma product
  always_ff @(posedge clk) begin
    sample <= weigh_sample;
    colour <= weigh_colour;
    luma <= weigh_sample * weigh_factor;
  end

endmodule
