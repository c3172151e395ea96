// ============================================================================
// ide_register_gate.sv  clock gate of a datapath register
// ============================================================================

// Scan shift opens the gate, so that the register's flops shift with their
// chain. In capture the register takes its functional enable.

module ide_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ide_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable | scan_en),
    .clk_gated (clk_gated)
  );

endmodule
