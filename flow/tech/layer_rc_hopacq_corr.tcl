# per um of minimum-width wire, in kohm and pF. Capacitance on Metal2 to Metal5 is fitted by
# scripts/rc_fit.py (make rc-correlation) to the OpenRCX extraction of this level's routed
# database of run R16, since the values derived from the rules for an isolated wire missed it by
# up to 44% on Metal5. Unrouted nets take Metal3 horizontally and Metal2 vertically.
# resistance and the rest are those of flow/tech/layer_rc.tcl

set_layer_rc -layer Metal1    -resistance 6.94444e-04 -capacitance 1.07152e-04
set_layer_rc -layer Metal2    -resistance 4.44444e-04 -capacitance 1.58093e-04
set_layer_rc -layer Metal3    -resistance 4.44444e-04 -capacitance 1.72563e-04
set_layer_rc -layer Metal4    -resistance 4.44444e-04 -capacitance 1.62902e-04
set_layer_rc -layer Metal5    -resistance 4.44444e-04 -capacitance 1.50251e-04
set_layer_rc -layer TopMetal1 -resistance 1.10865e-05 -capacitance 1.94713e-04
set_layer_rc -layer TopMetal2 -resistance 5.55556e-06 -capacitance 1.16364e-04

set_layer_rc -via TopVia1 -resistance 2.2000e-03
set_layer_rc -via TopVia2 -resistance 1.1000e-03
set_layer_rc -via Via1    -resistance 9.0000e-03
set_layer_rc -via Via2    -resistance 9.0000e-03
set_layer_rc -via Via3    -resistance 9.0000e-03
set_layer_rc -via Via4    -resistance 9.0000e-03

set_wire_rc -signal -h_resistance 4.44444e-04 -h_capacitance 1.72563e-04 -v_resistance 4.44444e-04 -v_capacitance 1.58093e-04
set_wire_rc -clock -h_resistance 4.44444e-04 -h_capacitance 1.72563e-04 -v_resistance 4.44444e-04 -v_capacitance 1.58093e-04
