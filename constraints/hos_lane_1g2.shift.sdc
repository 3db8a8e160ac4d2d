# hos_lane, 1.2 GHz grade, scan shift
set hos_mode shift
set hos_grade 1g2
set hos_rtl head
source [file join [file dirname [info script]] hos_lane.common.sdc]
