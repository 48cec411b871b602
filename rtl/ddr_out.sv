// ============================================================================
// ddr_out.sv
// Clock-selected output mux for DDR launch
// ============================================================================

module ddr_out (
  input  logic clk,
  input  logic scan_en,
  input  logic rise_data,
  input  logic fall_data,
  output logic out
);

  // The mux is a kit cell so that synthesis keeps it, including the copy with
  // constant inputs that forwards the clock. S = clk passes A1 (rise_data)
  // while clk is high and A0 (fall_data) while it is low, so each input must
  // be launched on the edge that deselects it: rise_data on the falling edge
  // and fall_data on the rising edge.
  //
  // During scan shift the select is held low, so the pad shows fall_data
  // alone, launched on the rising edge. A falling-edge launch would reach the
  // pad past the tester's strobe.
  logic select;

  (* keep *)
  sg13g2_nor2b_1 u_select (
    .A   (scan_en),
    .B_N (clk),
    .Y   (select)
  );

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0 (fall_data),
    .A1 (rise_data),
    .S  (select),
    .X  (out)
  );

endmodule
