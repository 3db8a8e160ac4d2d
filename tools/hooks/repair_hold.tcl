# Hold repair of the level's settings: with cts_hold_missed_only, laypnr keeps nothing in hand at ends that already
# meet the hold margin
if {$::cts_hold_missed_only} { lappend ::hold_repair_options -hold_missed_only }
