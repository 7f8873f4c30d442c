# A patch for trying the metal-only ECO stage (flow/spare_eco.tcl) that keeps the
# design's function, so that sign-off's equivalence check still holds on the result.
# Before the output buffer of cfg_err: a spare inverter, then a spare NAND with both
# inputs on the inverted signal. Before that of cfg_rdata[0]: two spare inverters. After
# the cfg_err register, on all its loads: a spare buffer.
splice_port cfg_err {inv nand}
splice_port {cfg_rdata[0]} {inv inv}
splice {cfg_err$_DFFE_PN0P_/Q} {buf}
