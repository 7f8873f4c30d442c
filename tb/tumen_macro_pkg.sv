package tumen_macro_pkg;

  // setup violations at the threshold macro, collected by the bench
  string violations[$];
  int enabled_edges = 0;

  // functional enable and write both high at the macro pins
  bit write_enabled = 0;

  // The macro model reports through these calls, and takes their result, because Icarus
  // accepts neither a package variable nor a void call into a package as a statement.
  function automatic bit report_violation(input string text);
    violations.push_back(text);
    return 1'b1;
  endfunction

  function automatic bit count_enabled_edge();
    enabled_edges++;
    return 1'b1;
  endfunction

  function automatic bit set_write_enabled(input bit value);
    write_enabled = value;
    return 1'b1;
  endfunction

endpackage
