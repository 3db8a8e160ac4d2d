# hos_top, scan shift
set hos_mode shift
source [file join [file dirname [info script]] hos_top.common.sdc]
