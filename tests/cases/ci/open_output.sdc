# Bad input of the placement rules: the grade partition's functional constraints with st_err left without an
# output delay
source constraints/hos_lane_1g0.func.sdc
unset_output_delay -clock core_clk [get_ports st_err]
