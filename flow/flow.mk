FLOW_WORK ?= $(CURDIR)/build/sf_slice
FLOW_RESULTS := $(FLOW_WORK)/results

# runs repeat exactly only at a fixed thread count
FLOW_THREADS ?= 8
# the detailed router, alone on the machine (42 GB at its peak in run 021),
# takes more: run 021 routed in 1 h 49 min at 14
ROUTE_THREADS ?= 14
# The router of the closing step held 45.7 GB at 14 threads in run 024, on
# a 47 GB machine, so it runs at fewer. It routes only the nets without
# wires, with the others held as fixed shapes, and still runs over the whole
# block: a scratch route of the 952 nets of 300 random cells of run 025's
# route reached 28 GB at 8 threads in its round 0.
ROUTE_ECO_THREADS ?= 8

# the platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ARGS)

.PHONY: synth outline floorplan place cts route final check-floorplan early report-place

# detailed route from a saved database (5_1_grt or 5_2_route) with its log
# stem. Each run appends its rounds to the table, and a log that does not
# read fails the run.
ROUTE_TABLE = $(FLOW_WORK)/reports/route_rounds.txt

define detail_route
	@status=0; stem=$(2); \
	ROUTE_FROM=$(1) $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(3) run RUN_SCRIPT=$(CURDIR)/flow/route_continue.tcl RUN_LOG_NAME_STEM=$$stem || status=1; \
	python3 flow/route_rounds.py $(FLOW_WORK)/logs/$$stem.log $(ROUTE_TABLE) || status=1; \
	exit $$status
endef

# fill, the final report and the GDS start only from a route without
# violations
route_clean = CHECK_ODB=$(1) openroad -exit -no_init -no_splash -threads 1 flow/route_clean.tcl

# each stage starts from the saved database of the stage before, and builds
# that first only where it is missing
$(FLOW_RESULTS)/1_synth.odb: | $(SYNTH_NEEDS)
	mkdir -p $(FLOW_WORK)
	$(call synth_stepping,$(ORFS),$(FLOW_RESULTS),$(FLOW_WORK)/logs)

$(FLOW_RESULTS)/2_floorplan.odb: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# The chain's first detailed route serves only the extraction that the
# closing step's swap and repair read, since the whole route from the
# guides after the repair takes every wire off. It stops after
# CLOSE_FIRST_ROUNDS rounds with its violations left (1: round 0, 32 min of
# run 030's 1 h 54 min to zero in nine rounds); empty routes to the end.
# make detail-route always routes to the end.
CLOSE_FIRST_ROUNDS ?= 1
$(FLOW_RESULTS)/5_2_route.odb: | $(FLOW_RESULTS)/5_1_grt.odb
	$(call detail_route,5_1_grt,5_2_route,$(if $(CLOSE_FIRST_ROUNDS),ROUTE_ROUNDS=$(CLOSE_FIRST_ROUNDS)))

# closing on the detailed route: setup by threshold-voltage swap, which
# changes no wire, for at most ROUTE_VT_MINUTES; then slew, setup and hold
# by the resizer (new buffers and delay cells, a setup target of
# ROUTE_SETUP_MARGIN and a slew target SLEW_MARGIN percent under the
# limit, since the whole route that follows moves wires), the touched nets
# routed globally only; then the whole block routed again in detail from
# its guides (make route-redo), since a route of the touched nets round
# held wires leaves violations that its router does not check (run 028:
# 1,122 at sign-off); then a last swap for setup and hold on the new
# wires, and the timing on a last extraction for the record. Each step
# reads parasitics extracted from the route as it then stands. The stamp
# holds the last timing report's figures.
# The whole route's own count stands: in run 029 the router ended at 0,
# sign-off's routing check read 0 and DRC and LVS passed, while the
# router's checker in a session of its own (make route-check) read 994
# markers on the same route, so that check does not gate the chain.
ROUTE_CLOSED = $(FLOW_RESULTS)/5_2_route.closed
ROUTE_SETUP_MARGIN ?= 10
ROUTE_SLEW_MARGIN ?= 15

# The repair, whole route and last swap run again, up to CLOSE_PASSES
# passes, while setup on the last extraction is negative. In run 031 one
# pass from a round-0 route ended at -8.95 ps: the repair on that route's
# extraction stopped at +0.65 ps, short of its target, and the whole route
# then lost 15 ps.
CLOSE_PASSES ?= 2

$(ROUTE_CLOSED): | $(FLOW_RESULTS)/5_2_route.odb
	$(if $(CLOSE_FIRST_ROUNDS),,$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb))
	$(MAKE) --no-print-directory route-vt ROUTE_VT_CHECKS=setup
	@pass=1; while :; do \
		$(MAKE) --no-print-directory route-eco ROUTE_ECO_REPAIRS='design setup hold' ROUTE_ECO_DETAIL=none \
			ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) && \
		$(MAKE) --no-print-directory route-redo && \
		$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb) && \
		$(MAKE) --no-print-directory route-vt ROUTE_VT_CHECKS='setup hold' && \
		$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb) && \
		$(call route_timing,5_2_route,5_2_route_closed_$$pass) || exit 1; \
		slack=$$(awk '/^worst slack max/ {print $$4}' $(FLOW_WORK)/logs/5_2_route_closed_$$pass.log); \
		test -n "$$slack" || { echo "route-close: no setup slack in 5_2_route_closed_$$pass.log" >&2; exit 1; }; \
		echo "route-close: pass $$pass ends at setup $$slack ps"; \
		if awk "BEGIN { exit !($$slack >= 0) }" || test $$pass -ge $(CLOSE_PASSES); then \
			grep -h "^worst slack\|^tns" $(FLOW_WORK)/logs/5_2_route_closed_$$pass.log > $@.next || exit 1; \
			break; \
		fi; \
		pass=$$((pass + 1)); \
	done
	mv $@.next $@

# The closed route's last misses, on its extraction with the committed SDC
# read as the sign-off reads it (route_save.tcl): load pins over the slew
# limit are split off to a new buffer (slew_split.tcl; run 031 left the
# same 22 pins on four nets after each closing pass), a register whose
# input is under ROUTE_TOUCHUP_MARGIN ps is clocked later through a delay
# cell where its other sides allow it (route_skew.tcl), and hold is
# repaired to its margin. The changed nets get a global route only, and the
# whole block is then routed again in detail from its guides (make
# route-redo), as in the closing step; then the threshold-voltage swap for
# setup and hold, and the timing on a last extraction for the stamp.
# On run 031's second-pass route (run 032), with the changed nets routed
# round the held wires of the others: without a setup repair two endpoints
# stayed at -1.18 ps, where the swap kept nothing; with the resizer's setup
# repair the route left -34.18 ps, and with the long wires split
# (wiresplit) -15.04 ps; with the skew repair at a 5 ps margin +6.39 ps,
# the sign-off's figure too, but that held route left 413 routing and 167
# DRC markers at sign-off, which its router does not count. The margin is
# 15 ps, since the whole route moves slack by some picoseconds either way.
ROUTE_TOUCHED = $(FLOW_RESULTS)/5_2_route.touched
ROUTE_TOUCHUP_MARGIN ?= 15
$(ROUTE_TOUCHED): | $(ROUTE_CLOSED)
	$(MAKE) --no-print-directory route-eco ROUTE_ECO_REPAIRS='split skew hold' ROUTE_ECO_DETAIL=none \
		ROUTE_SETUP_MARGIN=$(ROUTE_TOUCHUP_MARGIN)
	$(MAKE) --no-print-directory route-redo
	$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb)
	$(MAKE) --no-print-directory route-vt ROUTE_VT_CHECKS='setup hold'
	$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb)
	$(call route_timing,5_2_route,5_2_route_touched)
	grep -h "^worst slack\|^tns" $(FLOW_WORK)/logs/5_2_route_touched.log > $@.next
	mv $@.next $@

.PHONY: route-touchup
route-touchup: | $(ROUTE_TOUCHED)

$(FLOW_RESULTS)/5_route.odb: | $(ROUTE_TOUCHED)
	$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/5_route.odb
	$(call route_clean,$(FLOW_RESULTS)/5_route.odb)
	$(ORFS) do-finish

# the stock final step stops at the database and DEF, so the GDS is streamed
# apart
$(FLOW_RESULTS)/6_final.gds: | $(FLOW_RESULTS)/6_final.odb
	$(call route_clean,$(FLOW_RESULTS)/6_final.odb)
	$(ORFS) do-gds

synth: | $(SYNTH_NEEDS)
	mkdir -p $(FLOW_WORK)
	$(call synth_stepping,$(ORFS),$(FLOW_RESULTS),$(FLOW_WORK)/logs)

outline: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl

floorplan: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

route: | $(FLOW_RESULTS)/5_route.odb

final: | $(FLOW_RESULTS)/5_route.odb
	$(call route_clean,$(FLOW_RESULTS)/5_route.odb)
	$(ORFS) do-finish

# global and detailed routing as separate steps, so that the global route
# can be judged before the detailed router starts. detail-route and
# route-continue stop at 5_2_route.odb, with or without violations, and fill
# builds on it once it has none.
.PHONY: global-route detail-route route-continue fill
global-route: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

detail-route: | $(FLOW_RESULTS)/5_1_grt.odb
	$(call detail_route,5_1_grt,5_2_route)

# Each continuation has its own log, numbered from 1, and the database is
# replaced only when the router ends. The one before stays as
# 5_2_route.previous.odb.
route-continue:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-continue: no $(FLOW_RESULTS)/5_2_route.odb, run make detail-route first" >&2; exit 1; }
	$(call detail_route,5_2_route,5_2_route_continue_$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_continue_*.log 2>/dev/null | wc -l) + 1 )))

# timing of a detailed route on extracted parasitics (5_2_route unless
# ROUTE_EXTRACT names another stage's database)
ROUTE_EXTRACT ?= 5_2_route
route_timing = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl ROUTE_EXTRACT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: route-timing route-eco route-vt
route-timing:
	$(call route_timing,$(ROUTE_EXTRACT),$(ROUTE_EXTRACT)_timing)

# timing repair on the detailed routes, from parasitics extracted first;
# the repaired nets are routed again, the database replaced and timed again
route-eco:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-eco: no $(FLOW_RESULTS)/5_2_route.odb, run make detail-route first" >&2; exit 1; }
	@status=0; round=$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_eco_*_repair.log 2>/dev/null | wc -l) + 1 )); \
	stem=5_2_route_eco_$$round; \
	$(call route_timing,5_2_route,$${stem}_before) || exit 1; \
	$(ORFS) NUM_CORES=$(ROUTE_ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$${stem}_repair || status=1; \
	test "$(ROUTE_ECO_DETAIL)" = none || grep -q "^route-eco: no net changed" $(FLOW_WORK)/logs/$${stem}_repair.log || \
		python3 flow/route_rounds.py $(FLOW_WORK)/logs/$${stem}_repair.log $(ROUTE_TABLE) || status=1; \
	test $$status = 0 || exit 1; \
	test "$(ROUTE_ECO_DETAIL)" = none || $(call route_timing,5_2_route,$${stem}_after)

# the whole block routed again in detail from the guides that the route
# keeps, after a repair on it (flow/route_redo.tcl)
.PHONY: route-redo
route-redo:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-redo: no $(FLOW_RESULTS)/5_2_route.odb" >&2; exit 1; }
	@status=0; stem=5_2_route_redo_$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_redo_*.log 2>/dev/null | wc -l) + 1 )); \
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/route_redo.tcl RUN_LOG_NAME_STEM=$$stem || status=1; \
	python3 flow/route_rounds.py $(FLOW_WORK)/logs/$$stem.log $(ROUTE_TABLE) || status=1; \
	exit $$status

# the router's rule check over the whole written route, in a session of
# its own; its count replaces the held route's own, which misses the rules
# whose edge lies on a held wire (flow/route_check.tcl)
ROUTE_CHECK_REPORT ?= 5_route_check_drc.rpt
.PHONY: route-check
route-check:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-check: no $(FLOW_RESULTS)/5_2_route.odb" >&2; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_ECO_THREADS) ROUTE_CHECK_REPORT=$(ROUTE_CHECK_REPORT) \
		run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl \
		RUN_LOG_NAME_STEM=5_2_route_check_$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_check_*.log 2>/dev/null | wc -l) + 1 ))

# the nets named in a violation report of the detailed router routed
# again with every other net held, one pass a session (the whole-route
# check's report unless ROUTE_FIX_REPORT names another)
ROUTE_FIX_REPORT ?= $(ROUTE_CHECK_REPORT)
.PHONY: route-fix
route-fix:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-fix: no $(FLOW_RESULTS)/5_2_route.odb" >&2; exit 1; }
	@status=0; stem=5_2_route_fix_$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_fix_*.log 2>/dev/null | wc -l) + 1 )); \
	$(ORFS) NUM_CORES=$(ROUTE_ECO_THREADS) ROUTE_FIX_REPORT=$(ROUTE_FIX_REPORT) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=$$stem || status=1; \
	python3 flow/route_rounds.py $(FLOW_WORK)/logs/$$stem.log $(ROUTE_TABLE) || status=1; \
	exit $$status

# setup repair on the detailed routes by threshold-voltage swap, which
# changes no wire
route-vt:
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route-vt: no $(FLOW_RESULTS)/5_2_route.odb, run make detail-route first" >&2; exit 1; }
	@round=$$(( $$(ls $(FLOW_WORK)/logs/5_2_route_vt_*_swap.log 2>/dev/null | wc -l) + 1 )); \
	stem=5_2_route_vt_$$round; \
	$(call route_timing,5_2_route,$${stem}_before) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl RUN_LOG_NAME_STEM=$${stem}_swap && \
	$(call route_timing,5_2_route,$${stem}_after)

# fill on the route as it stands, closed or not (make route-close first
# for the flow's own order)
fill: | $(FLOW_RESULTS)/5_2_route.odb
	$(call route_clean,$(FLOW_RESULTS)/5_2_route.odb)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route-close
route-close: | $(ROUTE_CLOSED)

.PHONY: gds
gds: | $(FLOW_RESULTS)/6_final.odb
	$(call route_clean,$(FLOW_RESULTS)/6_final.odb)
	$(ORFS) do-gds

CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	$(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
		print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y > $(FLOW_WORK)/flow_settings.txt
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_SETTINGS=$(FLOW_WORK)/flow_settings.txt \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: scan-shift slvt-share
scan-shift:
	bash scripts/scan_shift.sh $(CHECK_ODB)

slvt-share:
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init -no_splash -threads 4 scripts/slvt_share.tcl

# insertion delay and skew by clock group, at the slow and the fast corner
.PHONY: clock-groups
clock-groups:
	@status=0; \
	for corner in slow fast; do \
		CHECK_ODB=$(abspath $(CHECK_ODB)) CLOCK_CORNER=$$corner $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl \
			RUN_LOG_NAME_STEM=clock_groups_$$corner OPENROAD_CMD='openroad -exit -no_init -threads 2' || status=1; \
	done; \
	exit $$status

# clock offsets by leaf group: the worst setup slack between the tree's
# leaf groups on a database with a tree (the global route's unless
# CLOCK_PAIRS_ODB names another), then flow/clock_offsets.tcl from it, added to
# the offsets that built that database. The limit keeps every offset within
# 30 ps, and paths of up to 70 ps are read, so that no path left out can
# fall below 10 ps.
CLOCK_PAIRS = $(FLOW_WORK)/reports/clock_pairs.txt
CLOCK_PAIRS_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
CLOCK_OFFSETS_SOURCE ?= make clock-offsets on $(notdir $(CLOCK_PAIRS_ODB))
.PHONY: clock-pairs clock-offsets
clock-pairs:
	CHECK_ODB=$(abspath $(CLOCK_PAIRS_ODB)) \
	CLOCK_PAIRS_OUT=$(CLOCK_PAIRS) CLOCK_PAIRS_SLACK=70 \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_pairs.tcl RUN_LOG_NAME_STEM=clock_pairs \
		OPENROAD_CMD='openroad -exit -no_init -threads 2'

clock-offsets: clock-pairs
	python3 scripts/clock_offsets.py $(CLOCK_PAIRS) $(CLOCK_PAIRS).groups flow/clock_offsets.tcl.next \
		--base flow/clock_offsets.tcl --limit 30 --slack-max 70 \
		--source "$(CLOCK_OFFSETS_SOURCE)"
	mv flow/clock_offsets.tcl.next flow/clock_offsets.tcl

.PHONY: bump-sources
bump-sources:
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init -no_splash -threads 2 scripts/bump_sources.tcl

early: | $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/sf_slice.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# the layout without the M8 and M9 grid, as in the run records; the final
# one unless LAYOUT_STAGE names another (5_1_grt, say)
LAYOUT_STAGE ?= 6_final
.PHONY: layout-picture
layout-picture: | $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=$(LAYOUT_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
		RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_layout_picture OPENROAD_CMD='openroad -gui -exit -no_init -threads 2'

report-place: | $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report_place OPENROAD_CMD='openroad -gui -exit -no_init -threads 8'

# supply shapes on the signal layers and the tracks that they take
.PHONY: grid-tracks
grid-tracks:
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init -no_splash -threads 2 scripts/grid_tracks.tcl
