// Revision bits, each chosen from a tie-high and a tie-low cell placed side by side
module revision_cells #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] revision
);

  for (genvar n = 0; n < 4; n++) begin : gen_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[n] = VALUE[n] ? high : low;
  end

endmodule
