# hos_lane, 1.0 GHz grade on the head's RTL, scan shift
set hos_mode shift
set hos_grade 1g0
set hos_rtl head
source [file join [file dirname [info script]] hos_lane.common.sdc]
