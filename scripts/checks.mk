# -----------------------------------------------------------------------------
# scripts/checks.mk    own physical checks on a layout database
# -----------------------------------------------------------------------------

# Included after flow/flow.mk, whose VFV_ORFS runs each script in OpenROAD
# with the platform's settings, at NUM_CORES threads.

CHECK_DB     ?= build/flow/results/asap7/vfv/$(VFV_VARIANT)/6_final.odb
CHECK_ROOT   ?= $(VFV_REPO)/build/checks
CHECK_TARGET  = $(abspath $(CHECK_DB))

CHECK_RUN  = $(VFV_ORFS) run
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: slvt-share slvt-share-case clock-arrival clock-arrival-case clock-slew clock-slew-case ir-map ir-map-case ir-map-case-arm ir-map-case-pad

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

SLVT_MAX_PCT = 28

slvt-share:
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=check_slvt_share \
	    VFV_CHECK_DB=$(CHECK_TARGET) VFV_SLVT_MAX_PCT=$(SLVT_MAX_PCT)

SLVT_CASE_DB = $(CHECK_ROOT)/slvt/case_slvt_swap.odb

slvt-share-case:
	@echo "SLVT share on a bad input: 40% of the logic swapped to SLVT, must fail"
	@mkdir -p $(dir $(SLVT_CASE_DB))
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/tests/cases/slvt_swap.tcl RUN_LOG_NAME_STEM=case_slvt_swap \
	    VFV_CASE_SOURCE=$(CHECK_TARGET) VFV_CHECK_DB=$(SLVT_CASE_DB)
	! $(CHECK_MAKE) slvt-share CHECK_DB=$(SLVT_CASE_DB)

# -----------------------------------------------------------------------------
# Clock arrival at the registers
# -----------------------------------------------------------------------------

# A database before detailed routing is read with the global-route SPEF
# that flow/post_global_route.tcl writes, where GRT_SPEF names it, and
# otherwise with placement estimates.
GRT_SPEF ?=

CLOCK_DIR              = $(CHECK_ROOT)/clock/$(notdir $(basename $(CHECK_DB)))
CLOCK_INSERTION_MAX_PS = 300
CLOCK_MATCHING_MAX_PS  = 30

clock-arrival-%:
	@mkdir -p $(CLOCK_DIR)
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/scripts/clock_arrival.tcl RUN_LOG_NAME_STEM=check_clock_arrival_$* \
	    VFV_CHECK_DB=$(CHECK_TARGET) VFV_CORNER=$* VFV_CLOCK_DIR=$(CLOCK_DIR)/$* \
	    VFV_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) VFV_MATCHING_MAX_PS=$(CLOCK_MATCHING_MAX_PS) \
	    VFV_GRT_SPEF=$(GRT_SPEF)

# Both corners run, so that each has its report even when the first fails.
clock-arrival:
	@status=0; \
	for corner in ss ff; do $(CHECK_MAKE) clock-arrival-$$corner || status=1; done; \
	exit $$status

CLOCK_CASE_DB = $(CHECK_ROOT)/clock/case_axil_clk_late.odb

clock-arrival-case:
	@echo "Clock arrival on a bad input: axil_clk delayed at its root, must fail"
	@mkdir -p $(dir $(CLOCK_CASE_DB))
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/tests/cases/clock_axil_late.tcl RUN_LOG_NAME_STEM=case_axil_clk_late \
	    VFV_CASE_SOURCE=$(CHECK_TARGET) VFV_CHECK_DB=$(CLOCK_CASE_DB)
	! $(CHECK_MAKE) clock-arrival-ss CHECK_DB=$(CLOCK_CASE_DB)
	grep -q "^FAIL  *axil_clk_matching" $(CHECK_ROOT)/clock/$(notdir $(basename $(CLOCK_CASE_DB)))/ss/clock_arrival.rpt

# -----------------------------------------------------------------------------
# Clock tree slew
# -----------------------------------------------------------------------------

# A routed database is read with its SPEF, the flow's one extraction for
# every corner unless CLOCK_SPEF_DIR holds one per corner (SS.spef, TT.spef,
# FF.spef). A placed database is read with estimated parasitics.
CLOCK_SLEW_MAX_PS = 60
CLOCK_SPEF       ?= $(abspath $(basename $(CHECK_DB)).spef)
CLOCK_SPEF_DIR   ?=
CLOCK_SLEW_DIR    = $(CHECK_ROOT)/clock_slew/$(notdir $(basename $(CHECK_DB)))

clock_spef = $(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))/$(call upper,$(1)).spef,$(CLOCK_SPEF))
upper      = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

clock-slew-%:
	@mkdir -p $(CLOCK_SLEW_DIR)
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=check_clock_slew_$* \
	    VFV_CHECK_DB=$(CHECK_TARGET) VFV_CORNER=$(word 1,$(subst -, ,$*)) VFV_MODE=$(word 2,$(subst -, ,$*)) \
	    VFV_SPEF=$(call clock_spef,$(word 1,$(subst -, ,$*))) \
	    VFV_CLOCK_DIR=$(CLOCK_SLEW_DIR)/$* VFV_SLEW_MAX_PS=$(CLOCK_SLEW_MAX_PS) VFV_GRT_SPEF=$(GRT_SPEF)

# Every corner and mode runs, so that each has its report even when one fails.
clock-slew:
	@status=0; \
	for corner in ss tt ff; do for mode in func shift; do \
	    $(CHECK_MAKE) clock-slew-$$corner-$$mode || status=1; \
	done; done; \
	exit $$status

CLOCK_SLEW_CASE_DB = $(CHECK_ROOT)/clock_slew/case_weak_buffer.odb

clock-slew-case:
	@echo "Clock slew on a bad input: the clock buffer with the most sinks downsized to BUFx2, must fail"
	@mkdir -p $(dir $(CLOCK_SLEW_CASE_DB))
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/tests/cases/clock_weak_buffer.tcl RUN_LOG_NAME_STEM=case_clock_weak_buffer \
	    VFV_CASE_SOURCE=$(CHECK_TARGET) VFV_CHECK_DB=$(CLOCK_SLEW_CASE_DB)
	! $(CHECK_MAKE) clock-slew-ss-func CHECK_DB=$(CLOCK_SLEW_CASE_DB) \
	    CLOCK_SPEF=$(call clock_spef,ss) CLOCK_SPEF_DIR=
	grep -q "^FAIL  *clock_slew" $(CHECK_ROOT)/clock_slew/$(notdir $(basename $(CLOCK_SLEW_CASE_DB)))/ss-func/clock_slew.rpt
	grep -q " $$(cat $(CLOCK_SLEW_CASE_DB).buffer) (" \
	    $(CHECK_ROOT)/clock_slew/$(notdir $(basename $(CLOCK_SLEW_CASE_DB)))/ss-func/clock_slew.rpt

# -----------------------------------------------------------------------------
# Static IR map
# -----------------------------------------------------------------------------

IR_DIR       = $(CHECK_ROOT)/ir
IR_WORK      = $(CHECK_ROOT)/ir_work/$(notdir $(basename $(CHECK_DB)))
IR_SCALE     = 1.25
IR_LIMIT_PCT = 3
IR_ACTIVITY ?= $(VFV_REPO)/build/signoff/vfv/activity/activity.tcl

# The pictures are drawn whatever the verdict, so that a failing map can be
# read.
ir-map:
	rm -rf $(IR_DIR) $(IR_WORK)
	@mkdir -p $(IR_DIR) $(IR_WORK)
	@status=0; \
	for step in power solve; do \
	    $(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/scripts/ir_map.tcl RUN_LOG_NAME_STEM=check_ir_map_$$step \
	        VFV_CHECK_DB=$(CHECK_TARGET) VFV_IR_DIR=$(abspath $(IR_DIR)) VFV_IR_WORK=$(abspath $(IR_WORK)) \
	        VFV_IR_STEP=$$step VFV_IR_SCALE=$(IR_SCALE) VFV_IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	        VFV_IR_ACTIVITY=$(IR_ACTIVITY) || { status=1; break; }; \
	done; \
	python3 $(VFV_REPO)/scripts/ir_map.py $(IR_DIR) $(IR_WORK) || status=1; \
	exit $$status

IR_CASE_DB  = $(CHECK_ROOT)/ir_case/case_thin_arm.odb
IR_CASE_DIR = $(CHECK_ROOT)/ir_case/map

ir-map-case: ir-map-case-arm ir-map-case-pad

ir-map-case-arm:
	@echo "IR map on a bad input: VDD straps on M6 and M7 removed from the arm below the notch, must fail"
	@mkdir -p $(dir $(IR_CASE_DB))
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/tests/cases/ir_thin_arm.tcl RUN_LOG_NAME_STEM=case_ir_thin_arm \
	    VFV_CASE_SOURCE=$(CHECK_TARGET) VFV_CHECK_DB=$(IR_CASE_DB)
	! $(CHECK_MAKE) ir-map CHECK_DB=$(IR_CASE_DB) IR_DIR=$(IR_CASE_DIR)
	grep -q "^VDD .* FAIL " $(IR_CASE_DIR)/summary.txt

IR_PAD_DB  = $(CHECK_ROOT)/ir_case/case_wide_pad.odb
IR_PAD_DIR = $(CHECK_ROOT)/ir_case/pad

ir-map-case-pad:
	@echo "IR map on a bad input: one VDD bump drawn as a 20 um M9 pad, must fail"
	@mkdir -p $(dir $(IR_PAD_DB))
	$(CHECK_RUN) RUN_SCRIPT=$(VFV_REPO)/tests/cases/ir_wide_pad.tcl RUN_LOG_NAME_STEM=case_ir_wide_pad \
	    VFV_CASE_SOURCE=$(CHECK_TARGET) VFV_CHECK_DB=$(IR_PAD_DB)
	! $(CHECK_MAKE) ir-map CHECK_DB=$(IR_PAD_DB) IR_DIR=$(IR_PAD_DIR) IR_WORK=$(CHECK_ROOT)/ir_case/pad_work
	grep -q "^FAIL .* not an M9 strip" $(VFV_WORK)/logs/asap7/vfv/$(VFV_VARIANT)/check_ir_map_power.log

