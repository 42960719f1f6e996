# Surcova-SYRK build

THREADS ?= 8
C ?= 6
PYTHON ?= python3

include flow/platform.mk
include tools/tools.mk

STAMP := $(PYTHON) scripts/stamp.py
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: all lint place-tile place-top route-tile route-top gds-tile gds-top early-tile early-top check-floorplan cells-tile

all: place-tile

# Stage inputs shared by every level
FLOW_LIB := flow/lib/common.tcl
KIT_SETTINGS := --set 'threads=$(THREADS)' --set 'tools=$(TOOL_VERSIONS)' \
                --set 'libs=$(SLOW_LIBS) $(MACRO_LIBS)' --set 'lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)'
CORNER_SETTINGS := $(KIT_SETTINGS) --set 'fast=$(FAST_LIBS)' --set 'dont_use=$(LAYOUT_DONT_USE)'

# Stages of one level: $(1) level, $(2) short name, $(3) target that builds
# the views of its hardened blocks, $(4) those views, $(5) the blocks,
# $(6) their layouts
define level_rules
$(1)_DIR := build/$(1)
$(1)_SDC := $$(sort $$(wildcard constraints/$(1).*.sdc) $$(wildcard constraints/syrk_common.*.sdc))
$(1)_SETUP := flow/$(1)/setup.tcl $(FLOW_LIB) flow/platform.mk $(4)
$(1)_SYNTH_INPUTS = $$(call design_files,$(1)) designs/$(1).json $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk $(4)
$(1)_SYNTH_SETTINGS = $(KIT_SETTINGS) --set 'C=$(C)' --set 'effort=$(SYNTH_EFFORT)' \
                      --set 'leak=$(SYNTH_LEAK_PRICE)' --set 'dont_use=$(DONT_USE)' --set 'gate=$(CLOCK_GATE)'

.PHONY: synth-$(2) scan-$(2) floorplan-$(2) pdn-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) eco-$(2) gds-$(2)
.PHONY: do-synth-$(2) do-scan-$(2) do-floorplan-$(2) do-pdn-$(2) do-place-$(2) do-cts-$(2) do-grt-$(2) do-route-$(2) do-eco-$(2) do-gds-$(2)

synth-$(2): $(3)
	@mkdir -p $$($(1)_DIR)
	@$(STAMP) fresh $$($(1)_DIR)/synth.v $$($(1)_SYNTH_INPUTS) $$($(1)_SYNTH_SETTINGS) || $(MAKE) --no-print-directory do-synth-$(2)

do-synth-$(2):
	@echo "synthesis: $(1) C=$(C)"
	$$(call synthesize,$(1),$$($(1)_DIR),$$(call design_files,$(1)),C=$(C),constraints/$(1).func.sdc,$(5),$(filter %_slow.lib,$(4)))
	@$(STAMP) write $$($(1)_DIR)/synth.v $$($(1)_SYNTH_INPUTS) $$($(1)_SYNTH_SETTINGS)

scan-$(2): synth-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/scan.odb $$($(1)_DIR)/synth.v flow/lib/scan.tcl $$($(1)_SETUP) $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-scan-$(2)

do-scan-$(2):
	@echo "scan swap: $(1)"
	$$(call layout,flow/lib/scan.tcl,$$($(1)_DIR)/scan.log)
	@$(STAMP) write $$($(1)_DIR)/scan.odb $$($(1)_DIR)/synth.v flow/lib/scan.tcl $$($(1)_SETUP) $(KIT_SETTINGS)

floorplan-$(2): scan-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/floorplan.odb $$($(1)_DIR)/scan.odb flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SETUP) $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-floorplan-$(2)

do-floorplan-$(2):
	@echo "floorplan: $(1)"
	$$(call layout,flow/lib/floorplan.tcl,$$($(1)_DIR)/floorplan.log)
	@$(STAMP) write $$($(1)_DIR)/floorplan.odb $$($(1)_DIR)/scan.odb flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SETUP) $(KIT_SETTINGS)

pdn-$(2): floorplan-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/pdn.odb $$($(1)_DIR)/floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP) $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-pdn-$(2)

do-pdn-$(2):
	@echo "power grid: $(1)"
	$$(call layout,flow/lib/pdn.tcl,$$($(1)_DIR)/pdn.log)
	@$(STAMP) write $$($(1)_DIR)/pdn.odb $$($(1)_DIR)/floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_SETUP) $(KIT_SETTINGS)

place-$(2): pdn-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/place.odb $$($(1)_DIR)/pdn.odb flow/lib/place.tcl flow/lib/stitch.tcl $$($(1)_SDC) $$($(1)_SETUP) $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-place-$(2)

do-place-$(2):
	@echo "placement: $(1)"
	$$(call layout,flow/lib/place.tcl,$$($(1)_DIR)/place.log)
	@$(STAMP) write $$($(1)_DIR)/place.odb $$($(1)_DIR)/pdn.odb flow/lib/place.tcl flow/lib/stitch.tcl $$($(1)_SDC) $$($(1)_SETUP) $(KIT_SETTINGS)
	@grep -E '^(stage|timing|area)' $$($(1)_DIR)/place.log || true

cts-$(2): place-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/cts.odb $$($(1)_DIR)/place.odb flow/lib/cts.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-cts-$(2)

do-cts-$(2):
	@echo "clock tree: $(1)"
	$$(call layout,flow/lib/cts.tcl,$$($(1)_DIR)/cts.log)
	@$(STAMP) write $$($(1)_DIR)/cts.odb $$($(1)_DIR)/place.odb flow/lib/cts.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS)
	@grep -E '^(stage|timing|area|clock)' $$($(1)_DIR)/cts.log || true

grt-$(2): cts-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/grt.odb $$($(1)_DIR)/cts.odb flow/lib/grt.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-grt-$(2)

do-grt-$(2):
	@echo "global route: $(1)"
	$$(call layout,flow/lib/grt.tcl,$$($(1)_DIR)/grt.log)
	@$(STAMP) write $$($(1)_DIR)/grt.odb $$($(1)_DIR)/cts.odb flow/lib/grt.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS)
	@grep -E '^(stage|timing|area|overflow)' $$($(1)_DIR)/grt.log || true

route-$(2): grt-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/route.odb $$($(1)_DIR)/grt.odb flow/lib/route.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-route-$(2)

do-route-$(2):
	@echo "detailed route: $(1)"
	$$(call layout,flow/lib/route.tcl,$$($(1)_DIR)/route.log)
	@$(STAMP) write $$($(1)_DIR)/route.odb $$($(1)_DIR)/grt.odb flow/lib/route.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS)
	@grep -E '^(stage|timing|area|drc|antenna)' $$($(1)_DIR)/route.log || true

eco-$(2): route-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/final.odb $$($(1)_DIR)/route.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/$(1)/eco.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-eco-$(2)

do-eco-$(2):
	@echo "eco: $(1)"
	$$(call layout,flow/lib/eco.tcl,$$($(1)_DIR)/eco.log)
	@$(STAMP) write $$($(1)_DIR)/final.odb $$($(1)_DIR)/route.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/$(1)/eco.tcl $$($(1)_SDC) $$($(1)_SETUP) $(CORNER_SETTINGS)
	@grep -E '^(stage|timing|area|drc)' $$($(1)_DIR)/eco.log || true

# The GDS merge of the stock flow, with a technology file whose LEF paths
# count from the DEF's folder, because KLayout drops the vias otherwise.
# The SRAMs have no layout.
$(1)_GDS_INPUTS = $$($(1)_DIR)/final.def $(CELL_GDS) $(6) $(FLOW_HOME)/util/def2stream.py $(KLAYOUT_TECH)

gds-$(2): eco-$(2)
	@$(STAMP) fresh $$($(1)_DIR)/final.gds $$($(1)_GDS_INPUTS) || $(MAKE) --no-print-directory do-gds-$(2)

do-gds-$(2):
	@echo "gds merge: $(1)"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $$($(1)_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(4)) --reference-dir $$($(1)_DIR) > $$($(1)_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/final.def \
	  -rd in_files='$(CELL_GDS) $(6)' -rd seal_file= -rd out_file=$$($(1)_DIR)/final.gds \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $$($(1)_DIR)/gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $$($(1)_DIR)/gds.log || true
	@$(STAMP) write $$($(1)_DIR)/final.gds $$($(1)_GDS_INPUTS)

early-$(2): place-$(2)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place.def --out build/signoff/$(1).early
endef

# The top places the routed tile's abstract and merges its layout
TILE_VIEWS := build/syrk_tile/abstract/syrk_tile.lef build/syrk_tile/abstract/syrk_tile_slow.lib \
              build/syrk_tile/abstract/syrk_tile_fast.lib

$(eval $(call level_rules,syrk_tile,tile,,,,))
$(eval $(call level_rules,syrk_top,top,abstract-tile,$(TILE_VIEWS),syrk_tile,build/syrk_tile/final.gds))
gds-top: gds-tile

export LEVEL_DIR_syrk_tile = build/syrk_tile
export THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS PLATFORM_DIR DONT_USE LAYOUT_DONT_USE FILL_CELLS

# Pass the level to the stage scripts
do-%-tile: export LEVEL = syrk_tile
do-%-top: export LEVEL = syrk_top

# Tile abstract for the top, from the routed tile
TILE_ABSTRACT_INPUTS := build/syrk_tile/final.odb flow/lib/abstract.tcl constraints/syrk_tile.clock.sdc \
                        constraints/syrk_tile.ports.sdc constraints/syrk_tile.func.sdc

.PHONY: abstract-tile do-abstract-tile
abstract-tile: eco-tile
	@$(STAMP) fresh build/syrk_tile/abstract/syrk_tile.lef $(TILE_ABSTRACT_INPUTS) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-abstract-tile

do-abstract-tile: export LEVEL = syrk_tile
do-abstract-tile:
	@echo "abstract: syrk_tile"
	@mkdir -p build/syrk_tile/abstract
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_slow.log,CORNER=slow)
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_typical.log,CORNER=typical)
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_fast.log,CORNER=fast)
	@$(STAMP) write build/syrk_tile/abstract/syrk_tile.lef $(TILE_ABSTRACT_INPUTS) $(CORNER_SETTINGS)

# Floorplan and scan targets on the placed designs
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py syrk_tile
	@if [ -f build/syrk_top/place.def ]; then $(PYTHON) scripts/check_floorplan.py syrk_top; \
	 else echo "check-floorplan: syrk_top is not placed yet"; exit 1; fi

# Scan shift simulation of the placed levels. The top takes the tiles as
# scan pass-throughs, because each tile chain is checked in the tile.
.PHONY: scan-check-tile scan-check-top
SCAN_STAGE ?= final
scan-check-tile:
	$(PYTHON) scripts/scan_shift.py syrk_tile --netlist build/syrk_tile/$(SCAN_STAGE).v --simulator '$(SCAN_SIMULATOR)'
scan-check-top:
	$(PYTHON) scripts/scan_shift.py syrk_top --netlist build/syrk_top/$(SCAN_STAGE).v \
	  --block syrk_tile=build/syrk_tile/$(SCAN_STAGE).v --simulator '$(SCAN_SIMULATOR)'

# Raw resets of the top, with test_mode and scan_en held as in the
# functional and BIST modes. They may reach only the clears of the reset
# synchronizers.
RESET_NETLIST ?= build/syrk_top/final.v
.PHONY: check-reset-paths
check-reset-paths:
	$(PYTHON) scripts/reset_paths.py $(RESET_NETLIST) --libs '$(SLOW_LIBS)' \
	  --reset rst_n --reset hresetn --reset trst_n --hold test_mode=0 --hold scan_en=0

# Cell counts of the first tile synthesis for each lane count
cells-tile:
	for lanes in 3 4 6; do \
	  mkdir -p build/syrk_tile/cells_c$$lanes; \
	  $(MAKE) --no-print-directory count-tile C=$$lanes || exit 1; \
	done

.PHONY: count-tile
count-tile:
	$(call synthesize,syrk_tile,build/syrk_tile/cells_c$(C),$(call design_files,syrk_tile),C=$(C),constraints/syrk_tile.func.sdc)

# Sources parse and the scripts compile
lint:
	$(PYTHON) -m py_compile scripts/*.py
	$(PYTHON) -c 'import json, glob; [json.load(open(name)) for name in glob.glob("designs/*.json")]'
	for config in signoff/syrk_tile.toml signoff/syrk_top.toml; do signoff validate $$config || exit 1; done

# Some sign-off checks while working, each level in its own folder
ONLY ?= timing
.PHONY: only-tile only-top
only-tile:
	signoff run signoff/syrk_tile.toml --only $(ONLY) --out build/signoff/syrk_tile.only
only-top:
	signoff run signoff/syrk_top.toml --only $(ONLY) --out build/signoff/syrk_top.only

# Regression that CI runs: model, unit benches, partial sign-off and the flow
.PHONY: test
test:
	$(PYTHON) scripts/regress.py

# Layout pictures of the placed levels, shrunk for the README
PICTURE_TOOL ?= openroad
.PHONY: pictures
pictures:
	@mkdir -p build/pictures
	for level in syrk_tile syrk_top; do \
	  LEVEL=$$level PICTURE_DEF=build/$$level/place.def PICTURE_PNG=build/pictures/$$level.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > build/pictures/$$level.log 2>&1 || exit 1; \
	  convert build/pictures/$$level.png -resize 480x480 -colors 64 PNG8:doc/images/$$level.png || exit 1; \
	done

# Layout pictures of the routed levels
ROUTED_PICTURES ?= syrk_tile syrk_top
.PHONY: routed-pictures
routed-pictures:
	@mkdir -p build/pictures
	for level in $(ROUTED_PICTURES); do \
	  LEVEL=$$level PICTURE_DEF=build/$$level/final.def PICTURE_PNG=build/pictures/$${level}_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > build/pictures/$${level}_routed.log 2>&1 || exit 1; \
	  convert build/pictures/$${level}_routed.png -resize 480x480 -colors 64 PNG8:doc/images/$${level}_routed.png || exit 1; \
	done

# Line and branch coverage of the RTL from the top bench and the unit benches
.PHONY: coverage
coverage:
	$(PYTHON) scripts/coverage.py --threads $(THREADS)

# Flat timing of the top with the tile's routed netlist in every copy, one
# session for each view, mode and corner. The tile alone has no BIST mode.
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow typical fast
FLAT_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/syrk_top/final.v
FLAT_TOP_SPEF ?= build/syrk_top/final.spef
FLAT_TILE_NETLIST ?= build/syrk_tile/final.v
FLAT_TILE_SPEF ?= build/syrk_tile/final.spef
FLAT_TILE_VIEWS ?= build/syrk_tile/abstract
FLAT_RECORD ?= runs/flat_timing.rst
FLAT_LABEL ?= routed top
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TILE_VIEWS

define flat_session
.PHONY: flat-$(1)-$(2)-$(3)
flat-$(1)-$(2)-$(3):
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $(1) $(2) $(3)"
	@rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).rpt
	$$(call layout,flow/lib/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2)_$(3).log,FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2)_$(3).rpt)
endef

FLAT_SESSIONS :=
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach view,flat abstract,\
  $(eval $(call flat_session,$(view),$(mode),$(corner)))$(eval FLAT_SESSIONS += flat-$(view)-$(mode)-$(corner)))))
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(filter func shift,$(FLAT_MODES)),\
  $(eval $(call flat_session,tile,$(mode),$(corner)))$(eval FLAT_SESSIONS += flat-tile-$(mode)-$(corner))))

.PHONY: flat-timing
flat-timing: $(FLAT_SESSIONS)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR) --modes '$(FLAT_MODES)' --corners '$(FLAT_CORNERS)' \
	  --label '$(FLAT_LABEL)' --record $(FLAT_RECORD)

# Port path slacks of the top as the ECO stage times them, against the
# sign-off run's own slacks at SS and FF
PORT_DIR ?= build/ports
PORT_LIST ?= op_data[222] op_data[20] op_data[0] op_data[137] op_data[150] op_valid op_last res_ready \
             op_ready res_valid res_data[0] ahb_hrdata[9]
PORT_SIGNOFF ?= build/signoff/syrk_top
PORT_DB ?= build/syrk_top/final.odb
PORT_HOOKS ?= 1
.PHONY: ports-top
ports-top:
	@mkdir -p $(PORT_DIR)
	$(call layout,flow/lib/port_timing.tcl,$(PORT_DIR)/flow.log,LEVEL=syrk_top PORT_VIEW=flow PORT_HOOKS=$(PORT_HOOKS) PORT_DB=$(PORT_DB) PORT_REPORT_DIR=$(PORT_DIR)/flow PORT_LIST='$(PORT_LIST)')
	$(PYTHON) scripts/port_table.py --signoff-slow $(PORT_SIGNOFF)/timing/func/SS/sta.tsv \
	  --signoff-fast $(PORT_SIGNOFF)/timing/func/FF/sta.tsv --view flow $(PORT_DIR)/flow/ports.txt $(PORT_LIST)

# Netlist and estimated SPEF of an unrouted top stage, for flat timing and
# power before the top is routed
ESTIMATE_STAGE ?= grt
.PHONY: estimate-top
estimate-top:
	$(call layout,flow/lib/estimate_spef.tcl,build/syrk_top/estimate_$(ESTIMATE_STAGE).log,LEVEL=syrk_top ESTIMATE_STAGE=$(ESTIMATE_STAGE))

# Idle and quarter-load power against full load, standard cells only, from
# the testbench's windows on the routed netlists
POWER_TOP_STAGE ?= final
POWER_DIR ?= build/power
.PHONY: power-ratio
power-ratio:
	$(PYTHON) scripts/power_ratio.py --tool '$(PNR_TOOL) -threads $(THREADS) -no_splash -exit' --simulator '$(SIM_BUILD)' \
	  --top-netlist build/syrk_top/$(POWER_TOP_STAGE).v --top-spef build/syrk_top/$(POWER_TOP_STAGE).spef \
	  --out $(POWER_DIR) --jobs $(THREADS) $(POWER_ARGS)

# Four-state check of the top's control outputs after each reset
.PHONY: xcheck
xcheck:
	bash tools/xcheck.sh; status=$$?; [ $$status -le 1 ] || exit 1; $(PYTHON) scripts/check_xcheck.py

# Equivalence of the last netlist of each level with its RTL
EQUIV_NETLIST_TILE ?= build/syrk_tile/final.v
EQUIV_NETLIST_TOP ?= build/syrk_top/final.v
.PHONY: equiv-tile equiv-top
equiv-tile: eco-tile
	bash tools/equiv.sh syrk_tile $(EQUIV_NETLIST_TILE)
equiv-top: eco-top
	bash tools/equiv.sh syrk_top $(EQUIV_NETLIST_TOP)

# The top bench's BIST run and the four-state check on the top's netlist,
# with the tiles as RTL
GATES_NETLIST ?= build/syrk_top/final.v
.PHONY: bist-gates xcheck-gates
bist-gates: eco-top
	bash tools/bist_gates.sh $(GATES_NETLIST) bist
xcheck-gates: eco-top
	XCHECK_NETLIST=$(GATES_NETLIST) XCHECK_DIR=build/xcheck_gates bash tools/xcheck.sh; status=$$?; [ $$status -le 1 ] || exit 1; \
	  $(PYTHON) scripts/check_xcheck.py build/xcheck_gates/xcheck.log --key xcheck_gates
