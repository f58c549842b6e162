# Register data pins and clock-gate enables whose logic release 1.1 changes
# Names are those of the resynthesized netlist, which keeps the frozen register names.

# A clear now restarts the counts from the events of its own cycle, which reach only the
# three low bits of SAT_COUNT
u_result/saturation_count[0]$_DFF_PN0_ D
u_result/saturation_count[1]$_DFF_PN0_ D
u_result/saturation_count[2]$_DFF_PN0_ D
u_result/pair_count[0]$_DFFE_PN0P_ D
u_result/saturated_flag$_DFFE_PN0P_ D

# The framing events reach the counter unmasked, so its adder and flag take new inputs
u_result/frame_count[*]$_DFF_PN0_ D
u_result/framing_flag$_DFFE_PN0P_ D

# The result unit's clock gate is enabled by the unmasked framing events too
u_gate_result/u_cell GATE
