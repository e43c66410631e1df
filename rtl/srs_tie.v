module srs_tie #(
  parameter VALUE = 1
) (
  output wire value
);

  // a cell instance, so that synthesis keeps the net it drives for a later metal change
  generate
    if (VALUE != 0) begin : high
      TIEHIx1_ASAP7_75t_R tie_cell (
        .H (value)
      );
    end else begin : low
      TIELOx1_ASAP7_75t_R tie_cell (
        .L (value)
      );
    end
  endgenerate

endmodule
