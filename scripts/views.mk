# -----------------------------------------------------------------------------
# scripts/views.mk     hand-off views for chip integration
# -----------------------------------------------------------------------------

# Included after flow/flow.mk, whose VFV_ORFS runs each script in OpenROAD
# with the platform's settings.

VFV_VIEWS_DIR        ?= $(VFV_REPO)/build/views
VFV_VIEWS_STEM       ?= 6_final
VFV_VIEWS_PARASITICS ?= extract
VFV_VIEWS_JOBS       ?= 3
VFV_VIEWS_CORES      ?= 1
VFV_VIEWS_IR         ?= $(VFV_REPO)/build/checks/ir
VFV_VIEWS_REPORT     ?= $(VFV_REPO)/build/signoff/vfv/report.json
VFV_VIEWS_RUN_NAME   ?=

VFV_VIEWS_SOURCE = $(VFV_RESULTS)/$(VFV_VIEWS_STEM)
VFV_VIEWS_OUT    = $(abspath $(VFV_VIEWS_DIR))
VFV_VIEWS_CORNERS = ss tt ff

VFV_VIEW_FILES = vfv.gds vfv.v vfv_lvs.v vfv.lef vfv.bumps \
                 $(foreach corner,$(VFV_VIEWS_CORNERS),vfv_$(corner).lib vfv_$(corner).spef \
                     vfv_func_$(corner).sdc vfv_shift_$(corner).sdc) \
                 ir/

VFV_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(VFV_REPO)/flow/flow.mk -f $(VFV_REPO)/scripts/views.mk

.PHONY: views views-files views-ir views-case views-bump-case integrator-check integrator-check-case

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
	tclsh $(VFV_REPO)/scripts/views_manifest.tcl $(VFV_VIEWS_OUT) $(VFV_VIEWS_SOURCE).odb \
	    $(VFV_VIEWS_REPORT) "$(VFV_VIEWS_RUN_NAME)" $(VFV_VIEW_FILES); checked=$$?; \
	if [ $$written -ne 0 ] || [ $$checked -ne 0 ]; then \
	    rm -f $(VFV_VIEWS_OUT)/MANIFEST.txt; echo "views: FAIL"; exit 1; \
	fi

views-files: $(addprefix $(VFV_VIEWS_OUT)/,$(filter-out ir/,$(VFV_VIEW_FILES))) views-ir

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stock flow has merged the standard cells into the final GDS. The kit
# has no layout for the fakeram macros, which stay references.
$(VFV_VIEWS_OUT)/vfv.gds: $(VFV_VIEWS_SOURCE).gds
	cp $< $@

# -----------------------------------------------------------------------------
# Abstract, bump map and netlists
# -----------------------------------------------------------------------------

$(VFV_VIEWS_OUT)/vfv.lef $(VFV_VIEWS_OUT)/vfv.bumps $(VFV_VIEWS_OUT)/vfv.v $(VFV_VIEWS_OUT)/vfv_lvs.v &: $(VFV_VIEWS_SOURCE).odb
	$(VFV_ORFS) run RUN_SCRIPT=$(VFV_REPO)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	    VFV_VIEWS_DB=$< VFV_VIEWS_DIR=$(VFV_VIEWS_OUT) VFV_VIEWS_BUMPS=$(VFV_RESULTS)/vfv.bumps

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
# IR map
# -----------------------------------------------------------------------------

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

# a bump of the flow's map given the other rail, so that its footprint holds
# only strips of the wrong net
VFV_VIEWS_BUMP_CASE_DIR = $(VFV_VIEWS_OUT)-bump-case

views-bump-case:
	rm -rf $(VFV_VIEWS_BUMP_CASE_DIR) && mkdir -p $(VFV_VIEWS_BUMP_CASE_DIR)
	sed 's/^\( *VSS_0_1 *\)VSS/\1VDD/' $(VFV_RESULTS)/vfv.bumps > $(VFV_VIEWS_BUMP_CASE_DIR)/vfv.bumps
	grep -q '^ *VSS_0_1 *VDD' $(VFV_VIEWS_BUMP_CASE_DIR)/vfv.bumps
	$(VFV_ORFS) run RUN_SCRIPT=$(VFV_REPO)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_bump_case \
	    VFV_VIEWS_DB=$(VFV_VIEWS_SOURCE).odb VFV_VIEWS_DIR=$(VFV_VIEWS_BUMP_CASE_DIR) \
	    VFV_VIEWS_BUMPS=$(VFV_VIEWS_BUMP_CASE_DIR)/vfv.bumps > $(VFV_VIEWS_BUMP_CASE_DIR).log 2>&1; test $$? -ne 0
	grep -q 'views: bump VSS_0_1 (VDD at 25.000 75.000) has [0-9]* pad strips in its footprint (VSS)' $(VFV_VIEWS_BUMP_CASE_DIR).log
	@echo "views-bump-case: a bump given the other rail stops the views, as it must"

# -----------------------------------------------------------------------------
# Integrator's check
# -----------------------------------------------------------------------------

# The views as the chip reads them: the abstract and the timing model of one
# corner in a small top level, a session for each corner, then the constraints
# and the layout against the netlists. Every part runs, and the target fails
# when any did.
VFV_CHECK_VIEWS ?= $(VFV_VIEWS_OUT)
VFV_CHECK_WORK   = $(VFV_REPO)/build/views-dev/integrator/work
VFV_CHECK_LOGS   = $(VFV_REPO)/build/views-dev/integrator/logs
VFV_CHECK_RUN    = $(VFV_ORFS) run RUN_SCRIPT=$(VFV_REPO)/scripts/integrator_check.tcl NUM_CORES=1 \
                   VFV_CHECK_CONFIG=$(VFV_REPO)/signoff/vfv.toml VFV_CHECK_WORK=$(VFV_CHECK_WORK)
VFV_CHECK_PARTS ?= top_ss top_tt top_ff netlist

integrator-check:
	@mkdir -p $(VFV_CHECK_WORK) $(VFV_CHECK_LOGS); failed=""; \
	for part in $(VFV_CHECK_PARTS); do \
	    $(VFV_CHECK_RUN) VFV_CHECK_VIEWS=$(abspath $(VFV_CHECK_VIEWS)) VFV_CHECK_PART=$$part \
	        RUN_LOG_NAME_STEM=integrator_$$part > $(VFV_CHECK_LOGS)/$(notdir $(VFV_CHECK_VIEWS))_$$part.log 2>&1 \
	        || failed="$$failed $$part"; \
	    grep "^integrator:" $(VFV_CHECK_LOGS)/$(notdir $(VFV_CHECK_VIEWS))_$$part.log \
	        || tail -5 $(VFV_CHECK_LOGS)/$(notdir $(VFV_CHECK_VIEWS))_$$part.log; \
	done; \
	if [ -n "$$failed" ]; then echo "integrator-check: FAIL in$$failed ($(VFV_CHECK_VIEWS))"; exit 1; fi; \
	echo "integrator-check: PASS ($(VFV_CHECK_VIEWS))"

# Each bad input is a copy of the good views with one file spoiled by its
# script in tests/cases, and the check must fail on it with the fault named.
VFV_CASES     = $(VFV_REPO)/tests/cases
VFV_CASE_ROOT = $(VFV_REPO)/build/views-dev/integrator

define vfv_integrator_case
	@echo "Integrator's check on a bad input: $(2), must fail"
	rm -rf $(VFV_CASE_ROOT)/$(1) && mkdir -p $(VFV_CASE_ROOT)/$(1)
	for view in $(VFV_VIEWS_OUT)/*; do ln -s $$view $(VFV_CASE_ROOT)/$(1)/; done
	$(3)
	! $(VFV_VIEWS_MAKE) integrator-check VFV_CHECK_VIEWS=$(VFV_CASE_ROOT)/$(1) VFV_CHECK_PARTS="$(strip $(4))" \
	    > $(VFV_CASE_ROOT)/$(1).log 2>&1
	grep -F "$(strip $(5))" $(VFV_CASE_ROOT)/$(1).log
endef

integrator-check-case:
	$(call vfv_integrator_case,lef_pin_renamed,LEF pin irq renamed irq_alarm,\
	    tclsh $(VFV_CASES)/integrator_lef_pin_renamed.tcl $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/lef_pin_renamed,\
	    top_ss,integrator: FAIL (a) LEF pin irq_alarm is not in vfv_ss.lib)
	$(call vfv_integrator_case,clock_pin_layer,clock pin clk moved from M7 to M5,\
	    tclsh $(VFV_CASES)/integrator_clock_pin_layer.tcl $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/clock_pin_layer,\
	    top_ss,integrator: FAIL (a) clock pin clk is on M5)
	$(call vfv_integrator_case,bump_moved,bump VSS_1_0 moved 10 um east,\
	    tclsh $(VFV_CASES)/integrator_bump_moved.tcl $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/bump_moved,\
	    top_ss,integrator: FAIL (a) bump VSS_1_0)
	$(call vfv_integrator_case,arc_over_budget,clock-to-output of irq 1 ns longer at SS,\
	    tclsh $(VFV_CASES)/integrator_arc_over_budget.tcl $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/arc_over_budget,\
	    top_ss,integrator: FAIL (b) port irq misses its budget)
	$(call vfv_integrator_case,sdc_missing_object,SDC naming port m_axis_tspare,\
	    tclsh $(VFV_CASES)/integrator_sdc_missing_object.tcl $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/sdc_missing_object,\
	    netlist,integrator: FAIL (c) get_ports m_axis_tspare of vfv_func_ss.sdc matches nothing)
	$(call vfv_integrator_case,gds_instance_missing,one instance of a standard cell left out of the GDS,\
	    $(PYTHON_EXE) $(VFV_CASES)/integrator_gds_instance_missing.py $(VFV_VIEWS_OUT) $(VFV_CASE_ROOT)/gds_instance_missing,\
	    netlist,instances in the GDS)
