// Revision field: base layer set in the upper four bits, metal revision in the lower four

module revision (
  output logic [7:0] value
);

  localparam logic [7:0] REVISION = 8'h30;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (value[bit_index])
    );
  end

endmodule
