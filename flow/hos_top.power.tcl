# Top: the power settings of release 2.2, read by both grades' settings on the head's RTL

# Synthesis. Clock gates as in the partition, at least 8 bits a gate, none on the reset synchronizers or the
# register port's handshake synchronizers.
set synth_clock_gate_cell ICGx1_ASAP7_75t_R
set synth_clock_gate_min_bits 8
set synth_clock_gate_max_bits 32
set synth_clock_gate_except {u_core_rst_sync.* u_reg_rst_sync.* u_reg_front.u_done_sync.* u_regfile.u_req_sync.*}

# Clock tree cells. The tree builder sizes every tree cell from all the libraries read unless barred, and took SLVT
# BUFx12f cells for the trees behind the clock gates. The gated trees are built from BUFx6f cells towards a 60 ps
# slew, and held while the tap's tree is built, because that call sizes them again.
set cts_tree_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set cts_gated_buffers {BUFx6f_ASAP7_75t_L}
set cts_gated_dont_use {BUFx8* BUFx10* BUFx12* BUFx16* BUFx24* INV*}
set cts_gated_options {-max_slew 60}

# RVT wherever setup allows
set cts_rvt_first 1
