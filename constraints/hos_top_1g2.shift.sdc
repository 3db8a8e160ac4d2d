# hos_top, 1.2 GHz grade, scan shift
set hos_mode shift
set hos_grade 1g2
source [file join [file dirname [info script]] hos_top.common.sdc]
