# hos_top, 1.0 GHz grade on the head's RTL, scan shift
set hos_mode shift
set hos_grade 1g0
source [file join [file dirname [info script]] hos_top.common.sdc]
