# stepping B, synthesized apart and patched into the base layout

# The patch and its global route run at the closing step's repair thread
# count; the whole route after it (make route-redo-b) at ROUTE_THREADS.
ECO_THREADS ?= $(ROUTE_ECO_THREADS)
FLOW_WORK_B := $(CURDIR)/build/sf_slice_b
FLOW_RESULTS_B := $(FLOW_WORK_B)/results

# a copy of the tree's rtl/ with the stepping B patch applied
STEPPING_B_DIR ?= $(CURDIR)/build/stepping_b
STEPPING_B_FILES = $(addprefix $(STEPPING_B_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/design.json))

# the routed base that the ECO starts from
ECO_BASE ?= $(FLOW_RESULTS)/6_final.odb

ORFS_B = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK_B) \
	RESULTS_DIR=$(FLOW_RESULTS_B) \
	LOG_DIR=$(FLOW_WORK_B)/logs \
	REPORTS_DIR=$(FLOW_WORK_B)/reports \
	OBJECTS_DIR=$(FLOW_WORK_B)/objects \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(STEPPING_B_FILES)' \
	$(FLOW_ARGS)

.PHONY: synth-b eco-b eco-b-patch eco-cells

# The copy is made again whenever a patch or a frozen source is newer than
# it. Without this an edited patch kept the copy, and B's synthesis, of the
# patch before it.
STEPPING_B_STAMP = $(STEPPING_B_DIR)/.patched
$(STEPPING_B_STAMP): $(wildcard $(CURDIR)/eco/*.patch $(CURDIR)/rtl/* $(CURDIR)/tb/* $(CURDIR)/model/*)
	$(MAKE) --no-print-directory stepping-b-rtl
	touch $@

# With the coders apart (flow/coders.mk), B takes the netlists made from the
# tree's rtl/, which B's patches leave as they are.
$(FLOW_RESULTS_B)/1_synth.odb: $(STEPPING_B_STAMP) | $(SYNTH_NEEDS)
	mkdir -p $(FLOW_WORK_B)
	$(if $(SYNTH_NEEDS),for m in $(CODERS); do cmp rtl/$$m.sv $(STEPPING_B_DIR)/rtl/$$m.sv || exit 1; done)
	$(call synth_stepping,$(ORFS_B),$(FLOW_RESULTS_B),$(FLOW_WORK_B)/logs)

synth-b: $(FLOW_RESULTS_B)/1_synth.odb

# Patch, placement and routing run in one session, since the incremental
# global route must see every edit. A base without routes stops at
# 6_0_eco.odb.
ECO_SCRIPTS = $(addprefix $(CURDIR)/flow/,eco_b.tcl eco_cones.py eco_netlist.tcl route_save.tcl grt_pre.tcl)
$(FLOW_RESULTS_B)/6_0_eco.odb: $(ECO_BASE) $(FLOW_RESULTS_B)/1_synth.odb $(ECO_SCRIPTS)
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_b.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(ECO_BASE) ECO_NEW=$(FLOW_RESULTS_B)/1_synth.odb
	test -f $@

eco-b-patch: $(FLOW_RESULTS_B)/6_0_eco.odb

$(FLOW_RESULTS_B)/6_0_route.odb: | $(FLOW_RESULTS_B)/6_0_eco.odb
	test -f $@ || { echo "eco: no routed result; the base $(ECO_BASE) has no routes"; exit 1; }

# The patch route is closed as the base's closing step closes its route:
# the whole block routed again in detail from its guides (make
# route-redo-b), since the patch left its touched nets with a global route
# only; then setup and hold by threshold-voltage swap on the new wires
# (make route-vt-b), the base's touch-up (make route-touchup-b) and the
# swap again, each step gated on the router's own count, and the timing on
# a last extraction for the stamp. Fill follows.
ROUTE_B = ROUTE_STAGE=6_0_route ROUTE_SDC=6_0_route.sdc ROUTE_REDO_KEEP=CLOCK
ROUTE_CLOSED_B = $(FLOW_RESULTS_B)/6_0_route.closed
route_timing_b = $(ORFS_B) $(ROUTE_B) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl ROUTE_EXTRACT=6_0_route RUN_LOG_NAME_STEM=$(1)

$(ROUTE_CLOSED_B): | $(FLOW_RESULTS_B)/6_0_route.odb
	$(MAKE) --no-print-directory route-redo-b
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(MAKE) --no-print-directory route-vt-b
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(MAKE) --no-print-directory route-touchup-b
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(MAKE) --no-print-directory route-vt-b
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(call route_timing_b,6_0_route_closed)
	grep -h "^worst slack\|^tns" $(FLOW_WORK_B)/logs/6_0_route_closed.log > $@.next
	mv $@.next $@

$(FLOW_RESULTS_B)/6_1_fill.odb: | $(ROUTE_CLOSED_B)
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_fill
	test -f $@

# the whole patch route from its guides, at the base's router thread count
.PHONY: route-redo-b route-vt-b
route-redo-b:
	@test -f $(FLOW_RESULTS_B)/6_0_route.odb || { echo "route-redo-b: no $(FLOW_RESULTS_B)/6_0_route.odb" >&2; exit 1; }
	@status=0; stem=6_0_route_redo_$$(( $$(ls $(FLOW_WORK_B)/logs/6_0_route_redo_*.log 2>/dev/null | wc -l) + 1 )); \
	$(ORFS_B) $(ROUTE_B) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/route_redo.tcl RUN_LOG_NAME_STEM=$$stem || status=1; \
	python3 flow/route_rounds.py $(FLOW_WORK_B)/logs/$$stem.log $(FLOW_WORK_B)/reports/route_rounds.txt || status=1; \
	exit $$status

# the base's touch-up (route-touchup, flow.mk) on the patch route, without
# its skew repair, since B keeps the base's clock tree: loads over the slew
# limit split off to new buffers and hold under ROUTE_TOUCHUP_HOLD_MARGIN_B
# ps repaired with new cells, on the extraction with the committed SDC; the
# changed nets get a global route only, and where any net was left without
# wires the whole block is routed again from its guides (make
# route-redo-b), since a route round held wires leaves violations that its
# router does not count (run 032). The hold target is 0, not the flow's
# HOLD_SLACK_MARGIN: in run 034 the patch route read hold +7.15 ps after
# its swap, and a repair of 20 endpoints to the 10 ps margin would have
# cost a whole route (about an hour) for no miss; the flow's extraction
# read the sign-off's hold to the hundredth in runs 032 and 033.
ROUTE_TOUCHUP_HOLD_MARGIN_B ?= 0
.PHONY: route-touchup-b
route-touchup-b:
	@test -f $(FLOW_RESULTS_B)/6_0_route.odb || { echo "route-touchup-b: no $(FLOW_RESULTS_B)/6_0_route.odb" >&2; exit 1; }
	@stem=6_0_route_eco_$$(( $$(ls $(FLOW_WORK_B)/logs/6_0_route_eco_*_repair.log 2>/dev/null | wc -l) + 1 )); \
	$(call route_timing_b,$${stem}_before) || exit 1; \
	$(ORFS_B) $(ROUTE_B) NUM_CORES=$(ROUTE_ECO_THREADS) ROUTE_ECO_REPAIRS='split hold' ROUTE_ECO_DETAIL=none \
		HOLD_SLACK_MARGIN=$(ROUTE_TOUCHUP_HOLD_MARGIN_B) \
		run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$${stem}_repair || exit 1; \
	open=$$(sed -n 's/^route-eco: no detailed route, \([0-9]*\) nets without wires.*/\1/p' $(FLOW_WORK_B)/logs/$${stem}_repair.log); \
	test -n "$$open" || { echo "route-touchup-b: no count of nets without wires in $${stem}_repair.log" >&2; exit 1; }; \
	test "$$open" = 0 || $(MAKE) --no-print-directory route-redo-b

# setup and hold by threshold-voltage swap on the patch route, from its
# extraction (make route-vt for the base)
route-vt-b:
	@test -f $(FLOW_RESULTS_B)/6_0_route.odb || { echo "route-vt-b: no $(FLOW_RESULTS_B)/6_0_route.odb" >&2; exit 1; }
	@round=$$(( $$(ls $(FLOW_WORK_B)/logs/6_0_route_vt_*_swap.log 2>/dev/null | wc -l) + 1 )); \
	stem=6_0_route_vt_$$round; \
	$(call route_timing_b,$${stem}_before) && \
	$(ORFS_B) $(ROUTE_B) ROUTE_VT_CHECKS='setup hold' run RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl RUN_LOG_NAME_STEM=$${stem}_swap && \
	$(call route_timing_b,$${stem}_after)

$(FLOW_RESULTS_B)/6_final.odb: | $(FLOW_RESULTS_B)/6_1_fill.odb
	$(call route_clean,$(FLOW_RESULTS_B)/6_1_fill.odb)
	$(ORFS_B) do-6_report

$(FLOW_RESULTS_B)/6_final.gds: | $(FLOW_RESULTS_B)/6_final.odb
	$(ORFS_B) do-gds

eco-b: $(FLOW_RESULTS_B)/6_final.gds
	$(MAKE) --no-print-directory eco-cells

ECO_CELLS_BASE ?= $(ECO_BASE)
ECO_CELLS_NEW ?= $(FLOW_RESULTS_B)/6_final.odb

eco-cells:
	ECO_CELLS_BASE=$(ECO_CELLS_BASE) ECO_CELLS_NEW=$(ECO_CELLS_NEW) \
	ECO_CELLS_REPORT=$(FLOW_WORK_B)/reports/eco_cells.txt \
		openroad -exit -no_init -no_splash -threads 1 scripts/eco_cells.tcl

# Stand-in for the sign-off's equivalence check where it leaves the banks'
# SEC-DED cones undecided: a proof of those registers' next states, B's final
# netlist against B's synthesis, with scan_en held low (scripts/prove_registers.py).
PROVE_B_PATTERNS ?= g_bank[*].u_bank.checked_word[*]* g_bank[*].u_bank.merged_word[*]* \
	g_bank[*].u_bank.checked_corrected[*]* g_bank[*].u_bank.checked_uncorrectable[*]*
PROVE_B_GATE ?= $(FLOW_RESULTS_B)/6_final.v
PROVE_B_WORK ?= $(FLOW_WORK_B)/prove_registers
.PHONY: prove-b-registers
prove-b-registers:
	python3 scripts/prove_registers.py --gold $(FLOW_RESULTS_B)/1_2_yosys.v --gate $(PROVE_B_GATE) \
		$(foreach pattern,$(PROVE_B_PATTERNS),--pattern '$(pattern)') --hold scan_en=0 \
		--work $(PROVE_B_WORK)

# the picture of stepping B's final layout, as layout-picture draws the
# base's; it builds nothing, so that B's stages are not made again through
# the base's rules
.PHONY: layout-picture-b
layout-picture-b:
	@test -f $(FLOW_RESULTS_B)/6_final.odb || { echo "layout-picture-b: no $(FLOW_RESULTS_B)/6_final.odb"; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=6_final LAYOUT_SDC=6_0_route.sdc $(ORFS_B) run \
		RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
		RUN_LOG_NAME_STEM=6_final_layout_picture OPENROAD_CMD='openroad -gui -exit -no_init -threads 2'

# hand-off views of a revision: REV=a is the base, REV=b stepping B
REV ?= a
VIEW_RESULTS = $(if $(filter b,$(REV)),$(FLOW_RESULTS_B),$(FLOW_RESULTS))
VIEW_ODB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_GDS ?= $(VIEW_RESULTS)/6_final.gds
VIEW_DIR := $(CURDIR)/build/views/$(REV)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

ORFS_VIEWS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(VIEW_DIR)/work \
	RESULTS_DIR=$(VIEW_DIR)/work \
	LOG_DIR=$(VIEW_DIR)/logs \
	REPORTS_DIR=$(VIEW_DIR)/work \
	OBJECTS_DIR=$(VIEW_DIR)/work \
	NUM_CORES=$(ECO_THREADS) \
	VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR)

.PHONY: views
views:
	test -f $(VIEW_ODB)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/work $(VIEW_DIR)/logs
	$(if $(VIEW_GDS),cp $(VIEW_GDS) $(VIEW_DIR)/sf_slice.gds,@echo "views: no GDS asked for")
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_layout
	for corner in $(VIEW_CORNERS); do \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
			VIEW_MODE=$$mode || exit 1; \
	done
	cd $(VIEW_DIR) && for view in sf_slice.lef sf_slice.v $(foreach c,$(VIEW_CORNERS),sf_slice_$(c).lib sf_slice_$(c).spef) \
		$(foreach m,$(VIEW_MODES),sf_slice_$(m).sdc) $(if $(VIEW_GDS),sf_slice.gds); do \
		test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	rm -rf $(VIEW_DIR)/work
	cd $(VIEW_DIR) && ls -l
