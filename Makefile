SIGNOFF_CONFIG := signoff/sf_slice.toml

.PHONY: all ci function model bench mutants coverage signoff

all: bench

# protocol and pipeline models, run outside CI
model:
	bash murphi/run.sh

# the test command of the README
ci:
	bash scripts/ci.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# stepping B: the frozen sources copied to build/stepping_b with the patches of eco
STEPPING_B := build/stepping_b
SIGNOFF_CONFIG_B := signoff/sf_slice_b.toml

.PHONY: stepping-b-rtl bench-b bench-b-on-a mutants-b

stepping-b-rtl:
	rm -rf $(STEPPING_B)
	mkdir -p $(STEPPING_B)
	cp -r rtl tb model $(STEPPING_B)/
	for patch in eco/*.patch; do patch -d $(STEPPING_B) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || exit 1; done

bench-b: stepping-b-rtl
	signoff run $(SIGNOFF_CONFIG_B) --only lock,design,bench --out build/signoff/b_bench

# the same testbench on the frozen RTL, which must show no scrub
bench-b-on-a: stepping-b-rtl
	signoff run $(SIGNOFF_CONFIG_B) -D rtl=a --only lock,design,bench --out build/signoff/b_bench_on_a

mutants-b: stepping-b-rtl
	signoff run $(SIGNOFF_CONFIG_B) --only mutants --out build/signoff/b_mutants

include flow/coders.mk
include flow/flow.mk
include flow/eco.mk

# the whole sign-off from a clean checkout: the flow to GDS, the command,
# the project's own scripts on the final database, then stepping B's ECO on
# that database, its sign-off and the stand-in proof of what that sign-off
# leaves undecided (make prove-b-registers), and the hand-off views of both
# revisions.
# Each step runs even when one before it failed (B's ECO only where the base
# has its GDS), and the target fails if any did.
signoff: | $(FLOW_RESULTS)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory slvt-share CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	bash scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory views REV=a || status=1; \
	if $(MAKE) --no-print-directory eco-b ECO_BASE=$(FLOW_RESULTS)/6_final.odb; then \
		signoff run $(SIGNOFF_CONFIG_B) --out build/signoff/full_b || status=1; \
		$(MAKE) --no-print-directory prove-b-registers || status=1; \
		$(MAKE) --no-print-directory views REV=b || status=1; \
	else status=1; fi; \
	exit $$status
