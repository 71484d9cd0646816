# per um of minimum-width wire, in kohm and pF. Capacitance on the signal layers is fitted by
# scripts/rc_fit.py to the OpenRCX extraction of this level's routed database (the trial layout of
# run R8, whose configuration nets moved from the channels into the column east of the partitions;
# Metal4 takes the mean of the fits to R8 and to the first layout of R9, which differed by 7%),
# since the values derived from the rules for an isolated wire missed it by up to 53% on TopMetal1.
# TopMetal1 is fitted to trial K2, the first layout on tracks of its own pitch, where its wires run
# side by side at the least spacing; it held within 4% on the next layout (trial S).
# resistance and the rest are those of flow/tech/layer_rc.tcl

set_layer_rc -layer Metal1    -resistance 6.94444e-04 -capacitance 1.07152e-04
set_layer_rc -layer Metal2    -resistance 4.44444e-04 -capacitance 1.52356e-04
set_layer_rc -layer Metal3    -resistance 4.44444e-04 -capacitance 1.87916e-04
set_layer_rc -layer Metal4    -resistance 4.44444e-04 -capacitance 1.65299e-04
set_layer_rc -layer Metal5    -resistance 4.44444e-04 -capacitance 1.65365e-04
set_layer_rc -layer TopMetal1 -resistance 1.10865e-05 -capacitance 1.23638e-04
set_layer_rc -layer TopMetal2 -resistance 5.55556e-06 -capacitance 1.16364e-04

set_layer_rc -via TopVia1 -resistance 2.2000e-03
set_layer_rc -via TopVia2 -resistance 1.1000e-03
set_layer_rc -via Via1    -resistance 9.0000e-03
set_layer_rc -via Via2    -resistance 9.0000e-03
set_layer_rc -via Via3    -resistance 9.0000e-03
set_layer_rc -via Via4    -resistance 9.0000e-03

set_wire_rc -signal -h_resistance 4.44444e-04 -h_capacitance 1.87916e-04 -v_resistance 4.44444e-04 -v_capacitance 1.52356e-04
set_wire_rc -clock -h_resistance 4.44444e-04 -h_capacitance 1.87916e-04 -v_resistance 4.44444e-04 -v_capacitance 1.52356e-04
