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

  # A box left to the chip is cut from the abstract, once the routed DEF shows nothing of the block in it
  if {[info exists views_lef_cutout] && [llength $views_lef_cutout]} {
    set layout_lefs [concat [cell_lefs {RVT LVT SLVT}] [lmap name $macro_names { macro_lef $name }] $block_lefs]
    exec python3 flow/abstract_cutout.py --def $final.def --tech-lef $tech_lef --lefs {*}$layout_lefs \
      --cutout {*}$views_lef_cutout $final.lef >@ stdout 2>@ stderr
  }
}
