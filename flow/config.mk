SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SF_FLOW := $(SF_ROOT)/flow

export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(SF_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SF_ROOT)/design.json))
export SDC_FILE = $(SF_FLOW)/sf_slice.sdc
export SF_SDC = $(SF_FLOW)/sf_slice.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the project's own placement report gives the figures, and the stock
# metrics take three to four minutes a stage at this size
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
# the stock full and half adder map makes slow ripple chains at this clock
export ADDER_MAP_FILE :=

# floorplan
# from make outline on the first synthesis: 13,975 um2 of cells with the
# flops counted as their scan twins and 22,472 um2 of macros, at 52% and 4:1,
# on a 2.16 um grid that keeps rows and the macros' M4 pins on track
export DIE_AREA ?= 0 0 531.36 136.08
export CORE_AREA ?= 2.16 2.16 529.20 133.92
export MACRO_PLACEMENT_TCL = $(SF_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SF_FLOW)/pdn_thin.tcl
export IO_CONSTRAINTS = $(SF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SF_FLOW)/scan_replace.tcl

# placement
# Standard cells take about 29% of the core outside the macros. At a target
# density of 0.60 run 010 packed the band's logic against the macro row and
# over the centre (band columns up to 52% full) and left the north half of
# the band empty; at 0.42 run 012 filled the band to its top, kept each
# bank's registers over their own bank and held every band column at 42%
# or less.
export PLACE_DENSITY = 0.42
# spare groups for the stepping B ECO, then the scan chains through them
export POST_GLOBAL_PLACE_TCL = $(SF_FLOW)/spares.tcl
export POST_RESIZE_TCL = $(SF_FLOW)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(SF_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SF_FLOW)/cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# repair at global route is the project's own, bounded like the tree's
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(SF_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SF_FLOW)/grt_post.tcl
# The sign-off route runs the detailed router to its own end, so no round
# cap is set. Its rounds took 74 to 93 minutes and up to 41 GB on 8 threads
# in runs 008 and 009, so a route to zero violations can outlast a working
# session. ROUTE_ROUNDS stops the router after that many rounds (make
# detail-route ROUTE_ROUNDS=2) and the database is saved with what is left,
# for make route-continue to route on from. The stock scripts see the same
# cap.
ROUTE_ROUNDS ?=
export ROUTE_ROUNDS
ifneq ($(ROUTE_ROUNDS),)
export DETAILED_ROUTE_END_ITERATION = $(shell expr $(ROUTE_ROUNDS) - 1)
endif
# Antenna repair after routing would rerun the router for each round of
# diodes, so it waits for a routable floorplan too. The global route's
# antenna repair still runs.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export HOLD_SLACK_MARGIN = 10
# Hold at global route keeps a wider margin. Run 021 left the worst hold
# endpoint at +9.6 ps on the global routes with a 10 ps margin, and the
# sign-off on its detailed route read -3.2 ps at FF on the same scan-input
# paths: the extracted route took 12.8 ps from them. 15 ps covers that drop.
export GRT_HOLD_SLACK_MARGIN = 15

# final
export PRE_FINAL_REPORT_TCL = $(SF_FLOW)/final_pre.tcl
