# The block's synthesis with the SEC-DED coders as black boxes, filled with
# the coders' own netlists and flattened (flow/coders.mk). Run by the flow's
# do-yosys with SYNTH_SCRIPT set to this file; reads
# $RESULTS_DIR/1_2_yosys_top.v and CODER_NETLISTS, writes
# $RESULTS_DIR/1_2_yosys.v.
yosys -import

foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
foreach netlist $::env(CODER_NETLISTS) {
  read_verilog $netlist
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys_top.v

# The block's synthesis leaves two parameters of the RTL's functions on each
# black-box instance; the coders' netlists have none.
set coders [tee -q -s result.string select -list t:sf_secded_dec t:sf_secded_enc]
if {[llength $coders] == 0} {
  error "coders_merge: no coder instance in the block's netlist"
}
setparam -unset b -unset i t:sf_secded_dec t:sf_secded_enc
puts "coders_merge: [llength $coders] coder instances"

hierarchy -check -top $::env(DESIGN_NAME)
flatten
opt_clean -purge
# every cell a library cell or a macro, as the flow's own synthesis checks
check -assert -mapped

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_stat_merged.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
