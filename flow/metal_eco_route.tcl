# Metal-only change, second session: the router draws the change's nets on a DEF in which every other net is held
# as special wiring, so no wire outside the change moves

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out $::env(OUT)
read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
read_def $out/metal_eco_held.def
{*}$floorplan_routing

set eco_nets [split [string trim [read [open $out/eco_nets.txt]]] \n]
set metal_eco_route_args {}
if {[file exists $::env(STAGE_HOOKS)/metal_eco_route.tcl]} { source $::env(STAGE_HOOKS)/metal_eco_route.tcl }
global_route -verbose
detailed_route -output_drc $out/reports/metal_eco_route_drc.rpt -verbose 1 {*}$metal_eco_route_args
write_def $out/metal_eco_routed.def
