// ============================================================================
// ide_check_pkg.sv  reset flag read by the RTL assertions
// ============================================================================

package ide_check_pkg;

  // Gate-level runs start every flop at random and scan fills the flops with
  // arbitrary data, so the assertions hold only after a clock edge in reset
  // outside test mode. One flag serves every block, because all resets come
  // from the core reset. Check processes set it from an assertion's action at
  // an edge that samples their own reset low, on several clocks, and the
  // lanes clear it at every edge in test mode. A bit starts at 0, and
  // synthesis reads neither the flag nor the assertions, so the netlists do
  // not change.
  /* verilator lint_off MULTIDRIVEN */
  bit reset_seen;
  /* verilator lint_on MULTIDRIVEN */

endpackage
