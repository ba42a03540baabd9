// IEEE 1149.1 test access port that starts and reads the memory BIST.
// Besides IDCODE and BYPASS it has BIST_CTRL, whose Update-DR with a 1 sends
// a start request to the BIST controller, and BIST_STATUS, which captures the
// controller's running and done flags and its fail bits. The IR and the DR
// shift on the rising edge of TCK and tdo changes on the falling edge.
module jtag_tap
  import stats_pkg::MACROS, stats_pkg::IR_IDCODE, stats_pkg::IR_BIST_CTRL, stats_pkg::IR_BIST_STATUS, stats_pkg::IDCODE;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              bist_start_toggle,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic [3:0]        revision
);

  // State codes as in the example encoding of IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] status;
  logic        one_bit_dr;
  logic        running_sync;
  logic        done_sync;

  // TAP state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status from the core domain
  // Fail bits are taken only while the synchronized done is 1, because the
  // controller holds them stable only then.
  sync_bit u_running_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_running),
    .q    (running_sync)
  );

  sync_bit u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_done),
    .q    (done_sync)
  );

  assign status = {1'b0, running_sync, done_sync, done_sync ? bist_fail : MACROS'(0)};

  // Data registers
  // BYPASS and BIST_CTRL use bit 0 of the shared shift register alone.
  assign one_bit_dr = instruction != IR_IDCODE && instruction != IR_BIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {revision, IDCODE};
        IR_BIST_STATUS: dr_shift <= status;
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR && one_bit_dr) begin
      dr_shift[0] <= tdi;
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[31:1]};
    end
  end

  // BIST start request
  // The request is high for one TCK period after Update-DR and the controller
  // starts on its rising edge. A plain toggle would start a run whenever a TAP
  // reset returned it to 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else begin
      bist_start_toggle <= state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0];
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
