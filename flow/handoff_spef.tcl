# Parasitics of a hand-off set: one level's routed DEF extracted by OpenROAD with the kit's extraction rules.
# Run in openroad, the tool that the sign-off command extracts with, so that the set's SPEF has the wire
# capacitance that sign-off reads of the same layout. The flow's own extraction, in the layout tool, holds about 10% more
# (flow/spef_compare.py on the 1.2 GHz grade's layouts). Via resistance is the technology LEF's, as in the flow.
# LEVEL names the settings, FINAL the folder of the level's final views, HANDOFF the set, which already holds the
# partition's LEF that the top reads.

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
source flow/platform.tcl
source flow/$level.cfg.tcl

set final $::env(FINAL)/$design_top
set spef $handoff/$design_top.spef
if {[file exists $spef]} {
  puts "handoff_spef $level: FAIL ($spef is there already)"
  exit 1
}

read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach name $block_names { read_lef $handoff/$name.lef }
read_def $final.def

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $spef

# The set's SPEF must hold a net for every net of the flow's own
proc spef_nets {file} {
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr count }
  }
  close $stream
  return $count
}
set written [spef_nets $spef]
set flow [spef_nets $final.spef]
if {!$written || $written != $flow} {
  puts "handoff_spef $level: FAIL ($written nets in $spef, $flow in the flow's $final.spef)"
  exit 1
}
puts "handoff_spef $level: wrote $spef, $written nets as in the flow's SPEF, from $final.def with [file tail $rules]"
