# hos_lane, functional mode
set hos_mode func
source [file join [file dirname [info script]] hos_lane.common.sdc]
