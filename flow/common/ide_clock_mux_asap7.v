// ============================================================================
// ide_clock_mux_asap7.v  stagger-group clock mux on kit cells
// ============================================================================

// Stands in for rtl/common/ide_clock_mux.sv in synthesis only. The kit has
// no clock mux, so an AO22 takes the selected clock. The module is kept
// because groups 1 to 3 have no flops until the flow assigns them after
// placement.

(* keep *)
module ide_clock_mux (
  input  wire clk_functional,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  wire select_functional;

  (* keep *)
  INVx2_ASAP7_75t_R u_select (
    .A (select_test),
    .Y (select_functional)
  );

  (* keep *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
