# stepping B, synthesized apart and patched into the base layout

# The patch's route has the machine to itself in make signoff, and its
# router held 40 GB whatever the thread count (run 025, at 4), so it runs at
# the closing step's count.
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

$(FLOW_RESULTS_B)/1_synth.odb: $(STEPPING_B_STAMP)
	mkdir -p $(FLOW_WORK_B)
	$(ORFS_B) do-yosys-canonicalize do-yosys do-1_synth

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

# the router's check over the whole patch route (as make route-check for
# the base), up to three passes of make route-fix-b and the check while it
# has violations, then fill on a route without any
$(FLOW_RESULTS_B)/6_1_fill.odb: | $(FLOW_RESULTS_B)/6_0_route.odb
	$(MAKE) --no-print-directory route-check-b
	for pass in 1 2 3; do \
		$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb) && break; \
		$(MAKE) --no-print-directory route-fix-b || exit 1; \
		$(MAKE) --no-print-directory route-check-b || exit 1; \
	done
	$(call route_clean,$(FLOW_RESULTS_B)/6_0_route.odb)
	$(ORFS_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_fill
	test -f $@

route-check-b:
	@test -f $(FLOW_RESULTS_B)/6_0_route.odb || { echo "route-check-b: no $(FLOW_RESULTS_B)/6_0_route.odb" >&2; exit 1; }
	$(ORFS_B) ROUTE_CHECK_STAGE=6_0_route ROUTE_CHECK_SDC=6_0_route.sdc ROUTE_CHECK_REPORT=6_0_eco_drc.rpt \
		run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl \
		RUN_LOG_NAME_STEM=6_0_route_check_$$(( $$(ls $(FLOW_WORK_B)/logs/6_0_route_check_*.log 2>/dev/null | wc -l) + 1 ))

# the nets named in the patch route's violation report routed again with
# every other net held, one pass a session, as make route-fix does for the
# base
.PHONY: route-fix-b route-check-b
route-fix-b:
	@test -f $(FLOW_RESULTS_B)/6_0_route.odb || { echo "route-fix-b: no $(FLOW_RESULTS_B)/6_0_route.odb" >&2; exit 1; }
	@status=0; stem=6_0_route_fix_$$(( $$(ls $(FLOW_WORK_B)/logs/6_0_route_fix_*.log 2>/dev/null | wc -l) + 1 )); \
	$(ORFS_B) ROUTE_FIX_STAGE=6_0_route ROUTE_FIX_SDC=6_0_route.sdc ROUTE_FIX_REPORT=6_0_eco_drc.rpt \
		run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=$$stem || status=1; \
	python3 flow/route_rounds.py $(FLOW_WORK_B)/logs/$$stem.log $(FLOW_WORK_B)/reports/route_rounds.txt || status=1; \
	exit $$status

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
