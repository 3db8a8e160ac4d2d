# A small picture of a level's latest layout, from its DEF

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl

read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
read_def $::env(DEF)

set image $::env(OUT)/[file rootname [file tail $::env(DEF)]].png
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[$die dx] / 1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}] $image
puts "wrote $image"
