# Lane partition, 1.0 GHz grade on the head's RTL: release 2.2's power settings with release 1.0's outline

source flow/hos_lane.cfg.tcl

set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

source flow/hos_lane.power.tcl

# Clock tree: scan chains stitched again leaf by leaf once the trees stand, so that a shift path crosses no gated
# branch, and HB1 delay cells for hold, which give a BUFx2's delay in 80% of its area
set cts_scan_restitch 1
set cts_hold_cells {HB1xp67_ASAP7_75t_R}

# Hold repair pads only the ends that miss the 10 ps margin. Left to itself it also padded ends that met the margin
# by a few ps, at the top up to 40 ps past it, which put about 1,270 hold cells on the partitions' outputs and the
# SRAMs' inputs in the routing stage
set cts_hold_missed_only 1

# Floorplan: the chip keeps release 1.0's partition outline, and its pins stay where release 1.0 has them
set floorplan_die {49.248 82.620}
set floorplan_pins_def build/base_1.0/build/hos_lane/final/hos_lane.def
set floorplan_inputs [list $floorplan_pins_def]
