# The handover cancel with its inverter taken from a functional cell of the base, which the change must refuse
source flow/hos_top.cancel.tcl
lset eco_gates 1 [list keep INVx2 {A cancel} {} _35406_]
