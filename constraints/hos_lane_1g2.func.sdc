# hos_lane, 1.2 GHz grade, functional mode
set hos_mode func
set hos_grade 1g2
set hos_rtl head
source [file join [file dirname [info script]] hos_lane.common.sdc]
