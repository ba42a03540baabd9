// Contrast filter: symmetric 9-tap FIR on same-colour samples two apart,
// shifted, taken as a magnitude, clamped to 4,095 and squared. The pipeline
// is pre-add, multiply, three adder levels, shift and clamp, and a square
// split into three 6 x 6 products and their sum, so the energy of a window
// leaves eight cycles after the window.
module slice_bpf (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0][11:0] window_taps,
  input  logic             window_start,

  input  logic [39:0]      cfg_coef,
  input  logic [3:0]       cfg_shift,

  output logic [23:0]      energy
);

  logic [3:0]         start_delay;
  logic signed [7:0]  coef [5];
  logic [3:0]         shift;

  logic [12:0]        pair [5];
  logic [16:0]        product_low [5];
  logic signed [17:0] product_high [5];
  logic [17:0]        pair_low [3];
  logic signed [18:0] pair_high [3];
  logic [19:0]        sum_low;
  logic signed [19:0] sum_high;
  logic signed [23:0] response;
  logic signed [23:0] scaled;
  logic [23:0]        magnitude;
  logic [11:0]        clamped;
  logic [11:0]        square_high;
  logic [11:0]        square_cross;
  logic [11:0]        square_low;

  // Frame configuration
  // Loaded four cycles after the frame's first sample enters the window, when
  // every counted window of the previous frame has passed the shift stage
  // and no window of the new frame counts yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], window_start};
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[3]) begin
      for (int tap = 0; tap < 5; tap++) begin
        coef[tap] <= cfg_coef[8*tap +: 8];
      end
      shift <= cfg_shift;
    end
  end

  // Pre-add
  always_ff @(posedge clk) begin
    pair[0] <= {1'b0, window_taps[4]};
    for (int tap = 1; tap < 5; tap++) begin
      pair[tap] <= {1'b0, window_taps[4-tap]} + {1'b0, window_taps[4+tap]};
    end
  end

  // Multiply
  // Each coefficient is taken as an unsigned low nibble and a signed high
  // nibble, so the stage holds ten 4 x 13 products instead of five 8 x 13.
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 5; tap++) begin
      product_low[tap] <= 17'(coef[tap][3:0]) * 17'(pair[tap]);
      product_high[tap] <= $signed(coef[tap][7:4]) * $signed({1'b0, pair[tap]});
    end
  end

  // Adder tree
  always_ff @(posedge clk) begin
    pair_low[0] <= 18'(product_low[0]) + 18'(product_low[1]);
    pair_low[1] <= 18'(product_low[2]) + 18'(product_low[3]);
    pair_low[2] <= 18'(product_low[4]);
    pair_high[0] <= 19'(product_high[0]) + 19'(product_high[1]);
    pair_high[1] <= 19'(product_high[2]) + 19'(product_high[3]);
    pair_high[2] <= 19'(product_high[4]);
  end

  always_ff @(posedge clk) begin
    sum_low <= 20'(pair_low[0]) + 20'(pair_low[1]) + 20'(pair_low[2]);
    sum_high <= 20'(pair_high[0]) + 20'(pair_high[1]) + 20'(pair_high[2]);
  end

  always_ff @(posedge clk) begin
    response <= $signed({4'd0, sum_low}) + ($signed(24'(sum_high)) <<< 4);
  end

  // Shift, magnitude and clamp
  always_comb begin
    scaled = response >>> shift;
    magnitude = scaled[23] ? 24'(-scaled) : scaled;
  end

  always_ff @(posedge clk) begin
    clamped <= |magnitude[23:12] ? 12'd4095 : magnitude[11:0];
  end

  // Square
  always_ff @(posedge clk) begin
    square_high <= clamped[11:6] * clamped[11:6];
    square_cross <= clamped[11:6] * clamped[5:0];
    square_low <= clamped[5:0] * clamped[5:0];
  end

  always_ff @(posedge clk) begin
    energy <= {square_high, 12'd0} + {5'd0, square_cross, 7'd0} + {12'd0, square_low};
  end

endmodule
