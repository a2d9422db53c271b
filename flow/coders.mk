# The SEC-DED coders synthesized apart (CODERS_APART=1)
#
# Each bank decodes its eight ways read and encodes its eight ways written
# with sf_secded_dec and sf_secded_enc, XOR trees over 64 and 57 bits.
# Synthesized within the whole block, the trees come out associated
# differently from one run to the next, and from one way to the next: the
# mapping depends on the rest of the design mapped with them. The
# sign-off's equivalence proof of stepping B's layout (the base's netlist
# with the ECO's patch) against B's own synthesis cannot decide two XOR
# trees of different association at its conflict limit, and run 035 left 58
# registers of those cones undecided.
#
# With CODERS_APART=1 each coder is synthesized alone from its own RTL file,
# which neither stepping changes, and the same netlist goes into both
# steppings: the block's synthesis takes the coders as black boxes, and a
# flatten step fills them (flow/coders_merge.tcl). The default, 0, is the
# synthesis that runs 033 and 035 were laid out from.
CODERS_APART ?= 0
CODERS := sf_secded_dec sf_secded_enc
CODERS_WORK := $(CURDIR)/build/coders
CODER_NETLISTS := $(foreach m,$(CODERS),$(CODERS_WORK)/$(m)/results/1_2_yosys.v)

# the flow's synthesis of one coder, at the block's clock period
# (flow/coders.sdc); a port wired straight through stays a wire
$(CODERS_WORK)/%/results/1_2_yosys.v: rtl/%.sv flow/coders.sdc flow/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		DESIGN_NAME=$* \
		VERILOG_FILES=$(CURDIR)/rtl/$*.sv \
		SDC_FILE=$(CURDIR)/flow/coders.sdc \
		SYNTH_INSBUF=0 \
		WORK_HOME=$(CODERS_WORK)/$* \
		RESULTS_DIR=$(CODERS_WORK)/$*/results \
		LOG_DIR=$(CODERS_WORK)/$*/logs \
		REPORTS_DIR=$(CODERS_WORK)/$*/reports \
		OBJECTS_DIR=$(CODERS_WORK)/$*/objects \
		NUM_CORES=1 \
		DONT_USE_CELLS='$(FLOW_DONT_USE)' \
		do-yosys-canonicalize do-yosys

.PHONY: coders
coders: $(CODER_NETLISTS)

# A stepping's synthesis up to its 1_synth.odb: $(1) is the flow command of
# the stepping, $(2) its results folder, $(3) its log folder. With the
# coders apart, the block's own synthesis (log 1_2_yosys_top.log, netlist
# 1_2_yosys_top.v) is followed by the merge (log 1_2_yosys.log).
ifeq ($(CODERS_APART),1)
define synth_stepping
	$(1) SYNTH_BLACKBOXES='$(CODERS)' do-yosys-canonicalize do-yosys
	mv $(2)/1_2_yosys.v $(2)/1_2_yosys_top.v
	mv $(3)/1_2_yosys.log $(3)/1_2_yosys_top.log
	$(1) SYNTH_SCRIPT=$(CURDIR)/flow/coders_merge.tcl CODER_NETLISTS='$(CODER_NETLISTS)' do-yosys
	$(1) do-1_synth
endef
SYNTH_NEEDS := $(CODER_NETLISTS)
else
define synth_stepping
	$(1) do-yosys-canonicalize do-yosys do-1_synth
endef
SYNTH_NEEDS :=
endif
