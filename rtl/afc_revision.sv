// Revision field of the ID register, each bit taken from one of a pair of tie cells.
module afc_revision #(
  parameter logic [7:0] REVISION = 8'h05
) (
  output logic [7:0] revision
);

  // A later revision changes only the metal that joins each bit to its pair, so both cells of a
  // pair are instantiated and kept, and each is named so that the flow can find and place it.
  for (genvar b = 0; b < 8; b++) begin : gen_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_tie_low  (.L (low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
