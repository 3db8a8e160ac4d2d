# hos_top, functional mode
set hos_mode func
source [file join [file dirname [info script]] hos_top.common.sdc]
