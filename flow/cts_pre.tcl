source [file join [file dirname [info script]] clock_wires.tcl]

# trunk and taps
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set split_least 16
# A gate whose registers lie in several regions (a split gate) drives a tap
# in each, up to 150 um apart, and is the latest branch of the tree: in run
# 025 bank 0's split gates reached their registers 440 ps down the tree at
# SS before any delay cell, through the node, a gate buffer, an ICGx5 of 84
# ps and 76 ps to the taps, and the balance brought every other branch up to
# them. Run 026 hung split gates on their node directly with ICGx8DC
# (split_gate ICGx8DC_ASAP7_75t_R, split_on_node 1), together with clock
# offsets: the tree's target fell from 495.5 to 438.1 ps at SS, and the
# global route's figures are in runs/025_chain_and_tree.rst. The flow keeps
# the tree as it was until a detailed route shows what the change gives.
set split_gate ICGx5_ASAP7_75t_R
set split_on_node 0
set gate_group 12
set gate_buffer BUFx12f_ASAP7_75t_L
source [file join [file dirname [info script]] clock_trunk.tcl]

# region trees
# The flow's own call of the tree builder takes its arguments from CTS_ARGS,
# which is set here because the tap nets exist only once the trunk is built.
# Given the nets, the builder leaves the trunk above them alone.
set cluster_size 20
set cluster_diameter 20
set ::env(CTS_ARGS) [list -clk_nets [join $::clock_leaf_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx8_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets]
