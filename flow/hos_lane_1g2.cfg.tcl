# Lane partition, 1.2 GHz grade: the 1.0 GHz grade's settings with release 1.0's outline

source flow/hos_lane.cfg.tcl

# The head's partition RTL: the core-run crossing starts at its own flop, and the operand registers load with
# their qualifiers
set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

source flow/hos_lane.power.tcl

# Floorplan: the chip keeps release 1.0's partition outline, and its pins stay where release 1.0 has them
set floorplan_die {49.248 82.620}
set floorplan_pins_def build/base_1.0/build/hos_lane/final/hos_lane.def
set floorplan_inputs [list $floorplan_pins_def]

# The falling-edge capture flops are clocked late by a BUFx4 and an HB4 delay cell, about 120 ps at SS and 63 ps at
# FF. At 300 MHz their edge comes 67 ps after the PHY's 1.6 ns, and at FF, where the tree is fastest, the port paths
# missed by 31 ps without it.
set cts_delayed_sinks {u_input.capture_* BUFx4_ASAP7_75t_R {HB4xp67_ASAP7_75t_R}}
