// ============================================================================
// ide_bank_census_pkg.sv  count of register-file words holding data
// ============================================================================

// Every register-file model adds its own words, so the count covers every
// instance whatever the netlist calls them. A word counts until its first
// write and then whenever it holds a nonzero or unknown value.

package ide_bank_census_pkg;

  int occupied_words = 0;

  function automatic void adjust_occupied(input int change);
    occupied_words = occupied_words + change;
  endfunction

endpackage
