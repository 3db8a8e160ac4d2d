# hos_lane, scan shift
set hos_mode shift
source [file join [file dirname [info script]] hos_lane.common.sdc]
