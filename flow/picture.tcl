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
# Width in pixels, 1,000 unless PICTURE_WIDTH says otherwise
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[$die dx] / double($width) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $image
puts "wrote $image"
