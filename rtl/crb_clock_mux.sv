// Static clock select between the functional clock and the scan clock.
module crb_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~scan_mode;

  // The kit has no clock mux, and one AO22 instance keeps a single non-inverting cell on each clock path, with
  // the inverter on the static select only.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
