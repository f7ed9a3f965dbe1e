# Wire RC for power at the placement estimate
# The slow-corner fit of flow/parasitics.tcl, without its corner, since the power runs load
# the typical Liberty alone. Trials are compared with each other at this estimate only.
set_wire_rc -signal -resistance 1.41891e-03 -capacitance 1.88563e-04
set_wire_rc -clock -resistance 1.41891e-03 -capacitance 1.88563e-04
