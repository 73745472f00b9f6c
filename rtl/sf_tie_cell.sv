// Constant bit from a kit tie cell. The cell stays in the netlist, so that a
// metal change can move the bit to a tie of the other polarity beside it.
module sf_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_L u_tie (
      .H (value)
    );
  end else begin : g_tie
    TIELOx1_ASAP7_75t_L u_tie (
      .L (value)
    );
  end

endmodule
