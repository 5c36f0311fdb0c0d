# -----------------------------------------------------------------------------
# scripts/gate_sim.mk      gate-level scan shift and reset simulations
# -----------------------------------------------------------------------------

GATE_REPO        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VFV_VARIANT      ?= base
GATE_NETLIST     ?= $(GATE_REPO)/build/flow/results/asap7/vfv/$(VFV_VARIANT)/6_final.v
SCAN_CHAINS      ?= $(GATE_REPO)/build/flow/results/asap7/vfv/$(VFV_VARIANT)/scan_chains.txt
SCAN_CHAIN_COUNT ?= 16
SCAN_MAX_LENGTH  ?= 8192
SCAN_BREAK_CHAIN ?= 7
XPROP_BREAK_PORT ?= m_axis_tvalid
GATE_WORK        ?= $(GATE_REPO)/build/gatesim
GATE_TIMEOUT     ?= 600

GATE_RUNS   = $(abspath $(GATE_WORK))
GATE_MODELS = $(GATE_RUNS)/models
GATE_CELLS  = $(GATE_MODELS)/asap7_cells.v \
              $(GATE_MODELS)/asap7_physical.v \
              $(GATE_REPO)/tb/gate/asap7_icg.v \
              $(GATE_REPO)/tb/gate/fakeram_256x64.v \
              $(GATE_REPO)/tb/gate/fakeram7_256x32.v

.PHONY: gate-models scan-sim scan-sim-case xprop-sim xprop-sim-case

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

gate-models: $(GATE_MODELS)/asap7_physical.v

$(GATE_MODELS)/asap7_physical.v: $(GATE_REPO)/scripts/gate_models.tcl
	mkdir -p $(GATE_MODELS)
	cd $(GATE_REPO) && GATE_MODELS_DIR=$(GATE_MODELS) \
	  yosys -q -l $(GATE_MODELS)/gate_models.log -c scripts/gate_models.tcl

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Icarus by default. Verilator runs the scan testbench in two states, in
# about half the time, and serves where Icarus runs too long.
SCAN_SIMULATOR ?= icarus

gate_sources = $(GATE_REPO)/tb/gate/$(1).sv $(GATE_CELLS) $(abspath $(2))

# $(call gate_compile_SIMULATOR,TESTBENCH,NETLIST,RUN_DIR,PARAMETERS)
gate_compile_icarus    = iverilog -g2012 -o $(3)/sim -s $(1) $(addprefix -P$(1).,$(4)) \
                           $(call gate_sources,$(1),$(2))
gate_compile_verilator = verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
                           --Mdir $(3)/obj -o ../sim --top-module $(1) $(addprefix -G,$(4)) \
                           $(call gate_sources,$(1),$(2))
gate_execute_icarus    = vvp -n sim
gate_execute_verilator = ./sim

# $(call gate_run,SIMULATOR,TESTBENCH,NETLIST,RUN_DIR,PARAMETERS,PLUSARGS)
# Leaves the simulator's exit status in RUN_DIR/status and its output in
# RUN_DIR/sim.log, so that the calling target judges both.
define gate_run
	rm -rf $(4) && mkdir -p $(4)
	test -s $(3) || { echo "gate simulation: netlist $(3) missing or empty"; exit 1; }
	timeout $(GATE_TIMEOUT) $(call gate_compile_$(1),$(2),$(3),$(4),$(5)) > $(4)/compile.log 2>&1 \
	  || { tail -40 $(4)/compile.log; echo "gate simulation: $(2) does not build with $(1)"; exit 1; }
	rm -rf $(4)/obj
	cd $(4) && { timeout $(GATE_TIMEOUT) $(gate_execute_$(1)) $(6) > sim.log 2>&1; echo $$? > status; }
	cat $(4)/sim.log
endef

# $(call gate_passed,RUN_DIR,VERDICT)
gate_passed = test "$$(cat $(1)/status)" = 0 && grep -q '^$(2)$$' $(1)/sim.log

# $(call gate_failed,RUN_DIR,VERDICT,LINE)
# Only the check's own verdict counts, never a crash or a time-out.
gate_failed = test "$$(cat $(1)/status)" = 1 && grep -q '$(2)' $(1)/sim.log && grep -q '$(3)' $(1)/sim.log

SCAN_PARAMETERS = CHAINS=$(SCAN_CHAIN_COUNT) MAX_LENGTH=$(SCAN_MAX_LENGTH)

scan-sim: gate-models
	test -s $(SCAN_CHAINS) || { echo "scan-sim: chain file $(SCAN_CHAINS) missing or empty"; exit 1; }
	$(call gate_run,$(SCAN_SIMULATOR),vfv_scan_tb,$(GATE_NETLIST),$(GATE_RUNS)/scan,$(SCAN_PARAMETERS),+chains=$(abspath $(SCAN_CHAINS)))
	$(call gate_passed,$(GATE_RUNS)/scan,SCAN SHIFT PASS)

# The chain file stays as it was, so the broken chain must show one stage
# fewer and the opposite inversion.
scan-sim-case: gate-models
	@echo "Scan shift on a bad input: chain $(SCAN_BREAK_CHAIN) with one link bypassed, must fail"
	test -s $(SCAN_CHAINS) || { echo "scan-sim-case: chain file $(SCAN_CHAINS) missing or empty"; exit 1; }
	mkdir -p $(GATE_RUNS)/scan_case_input
	tclsh $(GATE_REPO)/scripts/break_scan_link.tcl $(GATE_NETLIST) $(SCAN_CHAINS) \
	  $(GATE_RUNS)/scan_case_input/netlist.v $(SCAN_BREAK_CHAIN)
	$(call gate_run,$(SCAN_SIMULATOR),vfv_scan_tb,$(GATE_RUNS)/scan_case_input/netlist.v,$(GATE_RUNS)/scan_case,$(SCAN_PARAMETERS),+chains=$(abspath $(SCAN_CHAINS)))
	$(call gate_failed,$(GATE_RUNS)/scan_case,SCAN SHIFT FAIL,^FAIL chain *$(SCAN_BREAK_CHAIN) .*measured length)
	@echo "scan-sim-case: failed as expected"

xprop-sim: gate-models
	$(call gate_run,icarus,vfv_xprop_tb,$(GATE_NETLIST),$(GATE_RUNS)/xprop)
	$(call gate_passed,$(GATE_RUNS)/xprop,XPROP PASS)

xprop-sim-case: gate-models
	@echo "Reset check on a bad input: register behind $(XPROP_BREAK_PORT) never reset, must fail"
	mkdir -p $(GATE_RUNS)/xprop_case_input
	tclsh $(GATE_REPO)/scripts/break_reset.tcl $(GATE_NETLIST) \
	  $(GATE_RUNS)/xprop_case_input/netlist.v $(XPROP_BREAK_PORT)
	$(call gate_run,icarus,vfv_xprop_tb,$(GATE_RUNS)/xprop_case_input/netlist.v,$(GATE_RUNS)/xprop_case)
	$(call gate_failed,$(GATE_RUNS)/xprop_case,XPROP FAIL,^FAIL $(XPROP_BREAK_PORT) )
	@echo "xprop-sim-case: failed as expected"
