# -----------------------------------------------------------------------------
# scripts/views.mk     hand-off views for chip integration
# -----------------------------------------------------------------------------

# Included after flow/flow.mk, whose VFV_ORFS runs each script in OpenROAD
# with the platform's settings.

VFV_VIEWS_DIR        ?= $(VFV_REPO)/build/views
VFV_VIEWS_STEM       ?= 6_final
VFV_VIEWS_PARASITICS ?= extract
VFV_VIEWS_JOBS       ?= 2
VFV_VIEWS_CORES      ?= 2
VFV_VIEWS_IR         ?= $(VFV_REPO)/build/checks/ir

VFV_VIEWS_SOURCE = $(VFV_RESULTS)/$(VFV_VIEWS_STEM)
VFV_VIEWS_OUT    = $(abspath $(VFV_VIEWS_DIR))

VFV_VIEW_FILES = vfv.gds vfv.v vfv.lef vfv.bumps \
                 vfv_ss.lib vfv_ff.lib vfv_ss.spef vfv_ff.spef \
                 vfv_func.sdc vfv_shift.sdc vfv_func_ss.sdc vfv_func_ff.sdc \
                 vfv_shift_ss.sdc vfv_shift_ff.sdc ir/

VFV_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(VFV_REPO)/flow/flow.mk -f $(VFV_REPO)/scripts/views.mk

.PHONY: views views-files views-ir views-case

# -----------------------------------------------------------------------------
# All views, then the check and the manifest
# -----------------------------------------------------------------------------

# Every view is attempted before the check, so that one run lists all that
# are missing. The views of an earlier run are removed first, because a view
# left from another database must never pass.
views:
	mkdir -p $(VFV_VIEWS_OUT)
	rm -rf $(VFV_VIEWS_OUT)/ir
	rm -f $(addprefix $(VFV_VIEWS_OUT)/,$(filter-out ir/,$(VFV_VIEW_FILES)) MANIFEST.txt)
	$(VFV_VIEWS_MAKE) -k -j $(VFV_VIEWS_JOBS) views-files NUM_CORES=$(VFV_VIEWS_CORES); written=$$?; \
	tclsh $(VFV_REPO)/scripts/views_manifest.tcl $(VFV_VIEWS_OUT) $(VFV_VIEWS_SOURCE).odb $(VFV_VIEW_FILES); checked=$$?; \
	if [ $$written -ne 0 ] || [ $$checked -ne 0 ]; then \
	    rm -f $(VFV_VIEWS_OUT)/MANIFEST.txt; echo "views: FAIL"; exit 1; \
	fi

views-files: $(addprefix $(VFV_VIEWS_OUT)/,$(filter-out ir/,$(VFV_VIEW_FILES))) views-ir

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------

# 6_final.v is written without the physical-only cells (taps, fillers,
# decaps), which the GDS holds.
$(VFV_VIEWS_OUT)/vfv.gds: $(VFV_VIEWS_SOURCE).gds
	cp $< $@

$(VFV_VIEWS_OUT)/vfv.v: $(VFV_VIEWS_SOURCE).v
	cp $< $@

# -----------------------------------------------------------------------------
# Abstract and bump map
# -----------------------------------------------------------------------------

$(VFV_VIEWS_OUT)/vfv.lef $(VFV_VIEWS_OUT)/vfv.bumps &: $(VFV_VIEWS_SOURCE).odb
	$(VFV_ORFS) run RUN_SCRIPT=$(VFV_REPO)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	    VFV_VIEWS_DB=$< VFV_VIEWS_DIR=$(VFV_VIEWS_OUT)

# -----------------------------------------------------------------------------
# Timing views, one corner a session
# -----------------------------------------------------------------------------

VFV_VIEWS_RUN = $(VFV_ORFS) run RUN_SCRIPT=$(VFV_REPO)/scripts/write_timing_views.tcl \
                VFV_VIEWS_DB=$(VFV_VIEWS_SOURCE).odb VFV_VIEWS_DIR=$(VFV_VIEWS_OUT) \
                VFV_VIEWS_PARASITICS=$(VFV_VIEWS_PARASITICS)

$(VFV_VIEWS_OUT)/vfv_%.lib $(VFV_VIEWS_OUT)/vfv_%.spef $(VFV_VIEWS_OUT)/vfv_func_%.sdc: $(VFV_VIEWS_SOURCE).odb
	$(VFV_VIEWS_RUN) CORNERS=$* VFV_VIEWS_MODE=func RUN_LOG_NAME_STEM=views_func_$*

$(VFV_VIEWS_OUT)/vfv_shift_%.sdc: $(VFV_VIEWS_OUT)/vfv_%.spef
	$(VFV_VIEWS_RUN) CORNERS=$* VFV_VIEWS_MODE=shift RUN_LOG_NAME_STEM=views_shift_$*

# -----------------------------------------------------------------------------
# Constraints and IR map
# -----------------------------------------------------------------------------

$(VFV_VIEWS_OUT)/vfv_func.sdc: $(VFV_REPO)/constraints/vfv_func.sdc
	cp $< $@

$(VFV_VIEWS_OUT)/vfv_shift.sdc: $(VFV_REPO)/constraints/vfv_shift.sdc
	cp $< $@

views-ir:
	@if [ -z "$$(ls -A $(VFV_VIEWS_IR) 2>/dev/null)" ]; then \
	    echo "views: no IR map in $(VFV_VIEWS_IR)"; exit 1; \
	fi
	cp -r $(VFV_VIEWS_IR) $(VFV_VIEWS_OUT)/ir

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# The target must fail, name the views of the absent database and write no
# manifest, for a variant whose final database is absent.
VFV_VIEWS_CASE_DIR = $(VFV_REPO)/build/views-dev/case

views-case:
	@echo "Views on a bad input: variant views_case_absent has no final database, must fail"
	mkdir -p $(VFV_VIEWS_CASE_DIR)
	$(VFV_VIEWS_MAKE) views VFV_VARIANT=views_case_absent VFV_VIEWS_DIR=$(VFV_VIEWS_CASE_DIR) \
	    > $(VFV_VIEWS_CASE_DIR).log 2>&1; test $$? -ne 0
	grep "missing or empty: .*/vfv_ss.lib" $(VFV_VIEWS_CASE_DIR).log
	grep "missing or empty: .*/vfv.gds" $(VFV_VIEWS_CASE_DIR).log
	test ! -e $(VFV_VIEWS_CASE_DIR)/MANIFEST.txt
