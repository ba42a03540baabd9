// Zone histograms in two banks of two frame copies. Every counted sample adds
// one to a 16-bit bin by read-modify-write of the 64-bit word that holds four
// bins: the word address goes to the read port from a register, and in the
// next cycle the read data passes one select, four saturating incrementers and
// the lane merge into the write port. A sample that hits the word written in
// the cycle before takes the forward register, because its own read met that
// write on the same edge. The block also zeroes the register files after reset
// and every word behind the readout.
module slice_hist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic [11:0] cfg_hist_offset,
  input  logic [3:0]  cfg_hist_shift,

  input  logic        sample_valid,
  input  logic [11:0] sample,
  input  logic [5:0]  sample_zone,
  input  logic        sample_copy,

  input  logic        readout_request,
  input  logic        readout_copy,
  input  logic [7:0]  readout_address,
  output logic [63:0] readout_word,

  output logic        clearing,
  output logic        ready,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_last,
  output logic [3:0]  bist_fail,
  output logic [3:0]  bist_done
);

  // Macro m is bank m[1], copy m[0].
  logic [11:0] offset;
  logic [3:0]  shift;
  logic [12:0] difference;
  logic [11:0] scaled;
  logic [3:0]  bin;

  logic [3:0]  lookup_macro;
  logic [6:0]  lookup_address;
  logic [1:0]  lookup_lane;
  logic [1:0]  hit;

  logic [3:0]  update_macro;
  logic [6:0]  update_address;
  logic [1:0]  forward_select;
  logic [3:0]  memory_select;
  logic [3:0]  take_increment [4];
  logic [3:0]  take_old [4];
  logic [3:0]  forward_increment [2];

  logic [63:0] memory_word [4];
  logic [63:0] old_word [2];
  logic [63:0] increment_word [2];
  logic [63:0] forward_word [2];

  logic [3:0]  readout_macro;
  logic [6:0]  readout_row;
  logic [3:0]  wipe_macro;
  logic [6:0]  wipe_address;
  logic [6:0]  clear_address;

  logic [3:0]  read_enable;
  logic [6:0]  read_address [4];
  logic [3:0]  write_enable;
  logic [6:0]  write_address [4];

  // Each carry is its own AND of the lower bits, and a full bin keeps its
  // value. Written out rather than as an add so that synthesis keeps the
  // carries in parallel instead of mapping a ripple chain into the loop.
  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    logic full;
    full = &value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      saturating_increment[bit_index] = value[bit_index] ^ (&(value | ~((16'd1 << bit_index) - 16'd1)) && !full);
    end
  endfunction

  // Frame configuration
  always_ff @(posedge clk) begin
    if (frame_start) begin
      offset <= cfg_hist_offset;
      shift <= cfg_hist_shift;
    end
  end

  // Bin index
  always_comb begin
    difference = {1'b0, sample} - {1'b0, offset};
    scaled = difference[11:0] >> shift;
    if (difference[12]) begin
      bin = 4'd0;
    end else if (|scaled[11:4]) begin
      bin = 4'd15;
    end else begin
      bin = scaled[3:0];
    end
  end

  // Lookup stage: word address into the read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_macro <= '0;
    end else begin
      lookup_macro <= sample_valid ? 4'b0001 << {bin[3], sample_copy} : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    lookup_address <= {sample_zone, bin[2]};
    lookup_lane <= bin[1:0];
  end

  // Hit on the word being written, one cycle ahead of its use
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      hit[bank] = (lookup_address == update_address)
                && |(lookup_macro[2*bank +: 2] & update_macro[2*bank +: 2]);
    end
  end

  // Update stage selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_macro <= '0;
      forward_select <= '0;
      memory_select <= '0;
      for (int macro = 0; macro < 4; macro++) begin
        take_increment[macro] <= '0;
        take_old[macro] <= '0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        forward_increment[bank] <= '0;
      end
    end else begin
      update_macro <= lookup_macro;
      forward_select <= hit;
      for (int macro = 0; macro < 4; macro++) begin
        memory_select[macro] <= lookup_macro[macro] && !hit[macro/2];
        for (int lane = 0; lane < 4; lane++) begin
          take_increment[macro][lane] <= lookup_macro[macro] && (lookup_lane == 2'(lane));
          take_old[macro][lane] <= lookup_macro[macro] && (lookup_lane != 2'(lane));
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          forward_increment[bank][lane] <= |lookup_macro[2*bank +: 2] && (lookup_lane == 2'(lane));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    update_address <= lookup_address;
  end

  // Update loop: select, increment, forward register
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      old_word[bank] = ({64{forward_select[bank]}} & forward_word[bank])
                     | ({64{memory_select[2*bank]}} & memory_word[2*bank])
                     | ({64{memory_select[2*bank+1]}} & memory_word[2*bank+1]);
      for (int lane = 0; lane < 4; lane++) begin
        increment_word[bank][16*lane +: 16] = saturating_increment(old_word[bank][16*lane +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (forward_increment[bank][lane]) begin
          forward_word[bank][16*lane +: 16] <= increment_word[bank][16*lane +: 16];
        end else begin
          forward_word[bank][16*lane +: 16] <= old_word[bank][16*lane +: 16];
        end
      end
    end
  end

  // Readout read and the wipe behind it
  assign readout_macro = readout_request ? 4'b0001 << {readout_address[1], readout_copy} : 4'b0000;
  assign readout_row = {readout_address[7:2], readout_address[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_macro <= '0;
    end else begin
      wipe_macro <= readout_macro;
    end
  end

  always_ff @(posedge clk) begin
    wipe_address <= readout_row;
  end

  always_comb begin
    readout_word = '0;
    for (int macro = 0; macro < 4; macro++) begin
      readout_word = readout_word | ({64{wipe_macro[macro]}} & memory_word[macro]);
    end
  end

  // Clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      ready <= 1'b0;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (&clear_address) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Port selection
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      read_enable[macro] = lookup_macro[macro] || readout_macro[macro];
      read_address[macro] = lookup_macro[macro] ? lookup_address : readout_row;
      write_enable[macro] = clearing || update_macro[macro] || wipe_macro[macro];
      if (clearing) begin
        write_address[macro] = clear_address;
      end else if (update_macro[macro]) begin
        write_address[macro] = update_address;
      end else begin
        write_address[macro] = wipe_address;
      end
    end
  end

  // Register files
  mem_hist_bank u_bank0_copy0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (read_enable[0]),
    .read_address   (read_address[0]),
    .read_data      (memory_word[0]),
    .write_enable   (write_enable[0]),
    .write_address  (write_address[0]),
    .write_increment(increment_word[0]),
    .write_old      (old_word[0]),
    .take_increment (take_increment[0]),
    .take_old       (take_old[0]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (bist_fail[0]),
    .bist_done      (bist_done[0])
  );

  mem_hist_bank u_bank0_copy1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (read_enable[1]),
    .read_address   (read_address[1]),
    .read_data      (memory_word[1]),
    .write_enable   (write_enable[1]),
    .write_address  (write_address[1]),
    .write_increment(increment_word[0]),
    .write_old      (old_word[0]),
    .take_increment (take_increment[1]),
    .take_old       (take_old[1]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (bist_fail[1]),
    .bist_done      (bist_done[1])
  );

  mem_hist_bank u_bank1_copy0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (read_enable[2]),
    .read_address   (read_address[2]),
    .read_data      (memory_word[2]),
    .write_enable   (write_enable[2]),
    .write_address  (write_address[2]),
    .write_increment(increment_word[1]),
    .write_old      (old_word[1]),
    .take_increment (take_increment[2]),
    .take_old       (take_old[2]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (bist_fail[2]),
    .bist_done      (bist_done[2])
  );

  mem_hist_bank u_bank1_copy1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (read_enable[3]),
    .read_address   (read_address[3]),
    .read_data      (memory_word[3]),
    .write_enable   (write_enable[3]),
    .write_address  (write_address[3]),
    .write_increment(increment_word[1]),
    .write_old      (old_word[1]),
    .take_increment (take_increment[3]),
    .take_old       (take_old[3]),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_last      (bist_last),
    .bist_fail      (bist_fail[3]),
    .bist_done      (bist_done[3])
  );

endmodule
