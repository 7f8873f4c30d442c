package tumen_macro_pkg;

  // setup violations at the threshold macro, collected by the bench
  string violations[$];
  int enabled_edges = 0;

  // functional enable and write both high at the macro pins
  bit write_enabled = 0;

endpackage
