# Bad input of the placement rules: the lane's functional constraints with st_err left without an output delay
source constraints/hos_lane.func.sdc
unset_output_delay -clock core_clk [get_ports st_err]
