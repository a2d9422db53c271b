# Clock offsets by leaf group (clock_skew.tcl), ps at the slow corner, later
# where positive. make clock-offsets rewrites this file with
# scripts/clock_offsets.py; this version was written by hand with no offset,
# so every leaf group keeps the tree's target (run 026's offsets are in
# runs/025_chain_and_tree.rst).
set clock_offsets [dict create \
]
