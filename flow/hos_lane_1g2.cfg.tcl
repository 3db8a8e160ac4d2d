# Lane partition, 1.2 GHz grade: the 1.0 GHz grade's settings with release 1.0's outline

source flow/hos_lane.cfg.tcl

# Floorplan: the chip keeps release 1.0's partition outline
set floorplan_die {49.248 82.620}
