set ::clock_tree_built 1
source $::env(SF_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# balance the tree
# The tree builder balances each region tree on its own, and a gated tree
# has a gate tap and a gate above it that a free tree lacks.
# Every register is brought to the latest leaf net's mean arrival, and every
# macro to 50 ps ahead of it, its hold time, at both corners, by delay cells
# at the highest net whose whole subtree is early. The first round counts
# 20 ps a cell at the slow corner and 10 ps at the fast one, later rounds
# the measured median.
# Each leaf group's target is moved by its offset (clock_skew.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] clock_offsets.tcl]
puts [format "cts_post: %d region taps taken out" [balance_trim_taps $block]]
set macro_lead 50
set delay_cell BUFx2_ASAP7_75t_L
balance_clock $block $macro_lead [skew_leads $block $clock_offsets] {20 10} $delay_cell 6
detailed_placement

# the port budgets count from the registers' mean arrival, which the
# balance has moved
source $::env(SF_SDC)
estimate_parasitics -placement

# scan chains follow the tree
# Chains stitched by placement joined flops on leaves up to 190 ps apart,
# and about 4,500 scan inputs missed hold at the fast corner. The chains are
# stitched again along the tree, so that consecutive flops share a leaf.
source [file join [file dirname [info script]] scan_restitch.tcl]

# repair on the tree
# Setup repair is bounded by iterations, since unbounded it had not ended
# after 35 minutes. At 15 it left run 015 at -63 ps before its last sizing
# pass, still gaining; at global route, 200 took run 018 from -128 ps to
# -43 ps in about 35 minutes.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 200 -repair_tns 0 -skip_last_gasp

source [file join [file dirname [info script]] hold_repair.tcl]
set hold_cells [repair_hold_bounded $block cts_post]
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} {
    incr delay_cells
  }
}
puts [format "cts_post: %d delay cells in the tree, %d cells from hold repair" $delay_cells $hold_cells]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
