# Bad input of the placement rules: the grade partition's functional constraints and one exception on cells that do
# not exist
source constraints/hos_lane_1g0.func.sdc
set_false_path -hold -from [get_cells u_buffer.wptr_bin*] -to [get_cells u_buffer.u_wptr_sync.meta*]
