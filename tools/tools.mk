# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy

# Build a model from Verilator's options and a C++ harness
SIM_BUILD := $(SIM_TOOL) verilate

SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

# Synthesize one level: $(1) top, $(2) output folder, $(3) RTL files,
# $(4) parameters, $(5) SDC, $(6) hardened blocks, $(7) their slow views
define synthesize
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_PARAMS='$(4)' \
	SYNTH_SDC='$(5)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_BLOCKS='$(6)' SYNTH_BLOCK_LIBS='$(7)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	TECH_LEF='$(TECH_LEF)' THREADS='$(THREADS)' \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(2)/synth.log || true
endef

# Run one layout stage script: $(1) script, $(2) log, $(3) environment
define layout
	@$(3) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Netlist simulator of the scan shift check
SCAN_SIMULATOR := tools/scan_sim.sh

# Simulator of the BIST fault runs, on the RTL or a netlist
BIST_FAULT_SIMULATOR := bash tools/bist_faults.sh

# Settings that every stamp includes
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)|$(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# Top bench on the routed netlists with an activity dump, for power
GATE_SIMULATOR := tools/power_sim.sh
