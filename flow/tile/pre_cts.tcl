# CLOCK WIRES
# The tree runs on M4 to M6, so its wires are estimated as M5 rather than as
# the platform's mix of layers (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# SPARE FLOPS
# They leave the clock net until the tree is built, and then join a leaf net
# behind a clock gate (flow/spares/spare_clocks.tcl).
source [file join [file dirname [info script]] .. spares spare_clocks.tcl]
spare_clocks_detach spare_ $::env(SPARE_CLOCK)
