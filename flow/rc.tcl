# fitted by flow/rc_compare.tcl on the sign-off extraction of the routed database in run r09
# Metal1 carries no routed wire there, so the platform's figure stands for it.
foreach corner {slow fast} {
  set_layer_rc -corner $corner -via Via1 -resistance 2.0098E-02
  set_layer_rc -corner $corner -via Via2 -resistance 2.0064E-02
  set_layer_rc -corner $corner -via Via3 -resistance 2.0052E-02
  set_layer_rc -corner $corner -via Via4 -resistance 2.0039E-02
}

# slow corner
set_layer_rc -corner slow -layer Metal2 -resistance 4.3641E-04 -capacitance 1.6091E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.4074E-04 -capacitance 1.8408E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.3421E-04 -capacitance 1.6923E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.4025E-04 -capacitance 2.0735E-04
set_wire_rc -corner slow -signal -resistance 4.7168E-04 -capacitance 2.0073E-04
set_wire_rc -corner slow -clock -resistance 4.3332E-04 -capacitance 1.6568E-04

# fast corner
set_layer_rc -corner fast -layer Metal2 -resistance 4.3641E-04 -capacitance 1.2643E-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.4074E-04 -capacitance 1.4463E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.3421E-04 -capacitance 1.3297E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.4025E-04 -capacitance 1.6292E-04
set_wire_rc -corner fast -signal -resistance 4.7168E-04 -capacitance 1.5771E-04
set_wire_rc -corner fast -clock -resistance 4.3332E-04 -capacitance 1.3018E-04
