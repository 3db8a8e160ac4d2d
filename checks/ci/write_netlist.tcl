# Netlist of a saved layout stage, for checks that read Verilog, and its DEF where DEF is set

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
read_db $::env(DB)
write_verilog $::env(NETLIST)
if {[info exists ::env(DEF)]} { write_def $::env(DEF) }
