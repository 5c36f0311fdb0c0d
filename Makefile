# -----------------------------------------------------------------------------
# Makefile             build, tests and sign-off of the VFV slice
# -----------------------------------------------------------------------------

SIGNOFF ?= signoff
CONFIG  := signoff/vfv.toml
JOBS    ?= 8

.DEFAULT_GOAL := all

include flow/flow.mk
-include scripts/gate_sim.mk scripts/checks.mk scripts/views.mk

.PHONY: all bench mutants coverage ci early model picture layout-picture signoff cases check-final clean

all: bench

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------

model:
	$(MAKE) -f model/Makefile

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: mutants ci-place early

early:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(VFV_RESULTS)/3_place.odb --out build/signoff/early

# -----------------------------------------------------------------------------
# Placement picture for the run records
# -----------------------------------------------------------------------------

PICTURE_DB ?= $(VFV_RESULTS)/3_place.odb

picture:
	VFV_PICTURE_DB=$(PICTURE_DB) VFV_PICTURE_BOXES=build/picture_boxes.txt \
	  openroad -no_splash -exit scripts/placement_picture.tcl
	python3 scripts/placement_picture.py build/picture_boxes.txt runs/placed.png 166.4 88

# routed layout, M2 to M7, from the final GDS
layout-picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(VFV_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=runs/routed.png

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every stage from the committed files, the whole sign-off run, then the
# project's own checks on the final database. The checks that need nothing
# from the sign-off run go beside it; the IR map reads its activity, and the
# views take the IR map. Each check runs even when another fails, and the
# target fails when any did.
SIGNOFF_ARGS    ?=
SIGNOFF_VARIANT ?= $(VFV_VARIANT)
SIGNOFF_LOG      = build/signoff/vfv.log
OWN_BESIDE       = check-final scan-sim xprop-sim slvt-share clock-arrival clock-slew
OWN_AFTER        = ir-map views

signoff: final
	@mkdir -p build/signoff; failed=""; \
	( $(SIGNOFF) run $(CONFIG) -j $(JOBS) -D variant=$(SIGNOFF_VARIANT) $(SIGNOFF_ARGS) --out build/signoff/vfv \
	    > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).status ) & \
	for check in $(OWN_BESIDE); do \
	    $(MAKE) --no-print-directory $$check VFV_VARIANT=$(SIGNOFF_VARIANT) || failed="$$failed $$check"; \
	done; \
	wait; cat $(SIGNOFF_LOG); \
	[ "$$(cat $(SIGNOFF_LOG).status)" = 0 ] || failed="$$failed signoff"; \
	for check in $(OWN_AFTER); do \
	    $(MAKE) --no-print-directory $$check VFV_VARIANT=$(SIGNOFF_VARIANT) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# bad inputs that each own check must fail on
cases: check-floorplan-case scan-sim-case xprop-sim-case slvt-share-case clock-arrival-case clock-slew-case \
       ir-map-case views-case

check-final:
	$(MAKE) --no-print-directory check-floorplan VFV_CHECK_DB=$(VFV_RESULTS)/6_final.odb

clean:
	rm -rf build/flow build/signoff build/gatesim build/checks build/views
