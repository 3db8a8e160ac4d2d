# Partition views at one corner: Liberty from the routed layout, and the LEF abstract once

source flow/common.tcl

# Without the port drivers, which write_timing_model would count into every arc
set ::hos_timing_view 1
set ::clock_tree_built 1
load_stage 7_eco
set final $out/final/$design_top
# A grade's views read the parasitics that sign-off's extractor gives of the same layout, the flow's own otherwise
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  read_spef $final.spef
}

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top ${final}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final.lef
}
