# A copy of a routed layout with the output of its first hold cell (by name) left unconnected: ODB in, CASE_ODB out

read_db $::env(ODB)
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { $inst getName } else continue
}]]
if {![llength $names]} {
  puts "open_output: no hold cell in $::env(ODB)"
  exit 1
}
set inst [$block findInst [lindex $names 0]]
set output [$inst getFirstOutput]
puts "open_output: [$inst getName]/[[$output getMTerm] getName] taken off [[$output getNet] getName]"
$output disconnect
write_db $::env(CASE_ODB)
