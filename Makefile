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

# ECO 1 on the routed top: synthesis of the patched RTL with the top's
# script and settings, and the ECO stage on the routed top database. The
# stage was made for the routed top of release 1.0, which make gds-top built
# up to commit cb62874. The mended top's layout has replaced it, so these
# targets are not part of the build, CI or make signoff, and their recorded
# runs are those of cb62874.
ECO_DIR := build/syrk_top_eco
ECO_SYNTH_INPUTS = $(call design_files,syrk_top_eco) designs/syrk_top_eco.json $(syrk_top_SDC) tools/synth.tcl \
                   tools/tools.mk flow/platform.mk $(TILE_VIEWS)

.PHONY: synth-eco do-synth-eco
synth-eco: eco-src abstract-tile
	@mkdir -p $(ECO_DIR)
	@$(STAMP) fresh $(ECO_DIR)/synth.v $(ECO_SYNTH_INPUTS) $(syrk_top_SYNTH_SETTINGS) || $(MAKE) --no-print-directory do-synth-eco

do-synth-eco:
	@echo "synthesis: syrk_top ECO 1 C=$(C)"
	@mkdir -p $(ECO_DIR)
	$(call synthesize,syrk_top,$(ECO_DIR),$(call design_files,syrk_top_eco),C=$(C),constraints/syrk_top.func.sdc,syrk_tile,$(filter %_slow.lib,$(TILE_VIEWS)))
	@$(STAMP) write $(ECO_DIR)/synth.v $(ECO_SYNTH_INPUTS) $(syrk_top_SYNTH_SETTINGS)

# The ECO stage copies the changed register cones of the new netlist into
# the routed top that make gds-top builds
ECO_START := build/syrk_top
ECO_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_SS_,$(lib)),$(lib)))
ECO_LAYOUT_INPUTS = $(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_START)/final.v $(ECO_START)/synth.v $(ECO_DIR)/synth.v \
                    scripts/eco_cones.py flow/lib/eco_function.tcl flow/lib/extract.tcl flow/syrk_top/eco.tcl \
                    flow/syrk_top/eco_1.tcl $(syrk_top_SDC) $(syrk_top_SETUP)

.PHONY: eco-layout do-eco-layout gds-eco do-gds-eco
eco-layout: synth-eco eco-top
	@$(STAMP) fresh $(ECO_DIR)/final.odb $(ECO_LAYOUT_INPUTS) $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-eco-layout

do-eco-layout: export LEVEL = syrk_top
do-eco-layout:
	@echo "eco 1: syrk_top"
	$(PYTHON) scripts/eco_cones.py --old $(ECO_START)/synth.v --new $(ECO_DIR)/synth.v --layout $(ECO_START)/final.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(TILE_VIEWS)) --lib $(ECO_LIBS) \
	  --tcl $(ECO_DIR)/eco_cones.tcl --report $(ECO_DIR)/eco_cones.txt
	$(call layout,flow/lib/eco_function.tcl,$(ECO_DIR)/eco.log,ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START))
	@$(STAMP) write $(ECO_DIR)/final.odb $(ECO_LAYOUT_INPUTS) $(CORNER_SETTINGS)
	@grep -E '^(eco: figures|eco: clock|stage|timing|drc)' $(ECO_DIR)/eco.log || true

# Exceptions of the ECO's frozen check, as the last ECO stage wrote them
.PHONY: eco-except
eco-except: eco-layout
	cp $(ECO_DIR)/frozen_except.toml signoff/syrk_top_eco.except.toml

# Scan shift and equivalence of the ECO's netlist, against the patched RTL
.PHONY: scan-check-eco equiv-eco
scan-check-eco:
	$(PYTHON) scripts/scan_shift.py syrk_top --netlist $(ECO_DIR)/final.v --design designs/syrk_top_eco.json \
	  --block syrk_tile=build/syrk_tile/final.v --work build/scan/syrk_top_eco --simulator '$(SCAN_SIMULATOR)'
# The ECO's netlist is proved against the patched RTL's synthesis, and that
# synthesis against the patched RTL, because the hints of synthesis name
# clock gates that the ECO's netlist keeps from 1.0 with other registers
equiv-eco: eco-layout
	EQUIV_DESIGN=designs/syrk_top_eco.json EQUIV_HINTS=$(ECO_DIR)/hints EQUIV_NAME=syrk_top_eco_synth \
	  bash tools/equiv.sh syrk_top $(ECO_DIR)/synth.v
	EQUIV_DESIGN=designs/syrk_top_eco.json EQUIV_REFERENCE=$(ECO_DIR)/synth.v EQUIV_HINTS=$(ECO_DIR)/no_hints \
	  EQUIV_NAME=syrk_top_eco bash tools/equiv.sh syrk_top $(ECO_DIR)/final.v

# Picture of the ECO's cells on the routed top
.PHONY: eco-picture
eco-picture:
	@mkdir -p build/pictures
	LEVEL=syrk_top PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_CELLS=$(ECO_DIR)/eco_added.txt \
	  PICTURE_PNG=build/pictures/syrk_top_eco.png PICTURE_MARKS=build/pictures/syrk_top_eco.mvg QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -exit flow/lib/eco_picture.tcl > build/pictures/syrk_top_eco.log 2>&1
	$(IMAGE_TOOL) build/pictures/syrk_top_eco.png -draw "$$(cat build/pictures/syrk_top_eco.mvg)" -resize 480x480 -colors 64 \
	  PNG8:doc/images/syrk_top_eco.png

# The GDS merge of the top, on the ECO's DEF
ECO_GDS_INPUTS = $(ECO_DIR)/final.def $(CELL_GDS) build/syrk_tile/final.gds $(FLOW_HOME)/util/def2stream.py $(KLAYOUT_TECH)

gds-eco: eco-layout gds-tile
	@$(STAMP) fresh $(ECO_DIR)/final.gds $(ECO_GDS_INPUTS) || $(MAKE) --no-print-directory do-gds-eco

do-gds-eco:
	@echo "gds merge: syrk_top ECO 1"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(TILE_VIEWS)) --reference-dir $(ECO_DIR) > $(ECO_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=syrk_top -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files='$(CELL_GDS) build/syrk_tile/final.gds' -rd seal_file= -rd out_file=$(ECO_DIR)/final.gds \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(ECO_DIR)/gds.log || true
	@$(STAMP) write $(ECO_DIR)/final.gds $(ECO_GDS_INPUTS)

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

# Engine abstract for the chip, from the routed top with the tile views of
# each corner. The parasitics are the sign-off extraction where the top's
# sign-off run read this layout, and the ECO stage's extraction otherwise.
TOP_ABSTRACT_DIR := build/syrk_top/abstract
TOP_ABSTRACT_INPUTS := build/syrk_top/final.odb flow/lib/abstract_top.tcl $(syrk_top_SDC) $(TILE_VIEWS) \
                       build/syrk_tile/abstract/syrk_tile_typical.lib $(TOP_ABSTRACT_DIR)/parasitics.txt

.PHONY: abstract-top do-abstract-top
abstract-top: eco-top
	@mkdir -p $(TOP_ABSTRACT_DIR)
	@$(PYTHON) scripts/handoff.py parasitics --out $(TOP_ABSTRACT_DIR)/parasitics.txt
	@$(STAMP) fresh $(TOP_ABSTRACT_DIR)/syrk_top.lef $(TOP_ABSTRACT_INPUTS) $$(cut -f2 $(TOP_ABSTRACT_DIR)/parasitics.txt) \
	  $(CORNER_SETTINGS) || $(MAKE) --no-print-directory do-abstract-top

do-abstract-top: export LEVEL = syrk_top
do-abstract-top:
	@echo "abstract: syrk_top"
	$(call layout,flow/lib/abstract_top.tcl,$(TOP_ABSTRACT_DIR)/abstract_slow.log,CORNER=slow)
	$(call layout,flow/lib/abstract_top.tcl,$(TOP_ABSTRACT_DIR)/abstract_typical.log,CORNER=typical)
	$(call layout,flow/lib/abstract_top.tcl,$(TOP_ABSTRACT_DIR)/abstract_fast.log,CORNER=fast)
	@$(STAMP) write $(TOP_ABSTRACT_DIR)/syrk_top.lef $(TOP_ABSTRACT_INPUTS) $$(cut -f2 $(TOP_ABSTRACT_DIR)/parasitics.txt) \
	  $(CORNER_SETTINGS)

# The engine abstract read back against the routed top's DEF, and a wrapper
# with one engine timed through the view at SS and FF against the port
# slacks of the top's sign-off run
ABSTRACT_CHECK_PORTS ?= op_data[222] op_data[164] op_data[0] op_valid op_last res_ready ahb_hwdata[9] \
                        op_ready res_valid res_data[0] res_data[255] ahb_hrdata[9] ahb_hreadyout irq
ABSTRACT_CHECK_DIR ?= build/abstract_check
ABSTRACT_CHECK_SIGNOFF ?= build/signoff/syrk_top
ABSTRACT_CHECK_VIEWS ?= build/syrk_top/abstract
.PHONY: check-abstract-top
check-abstract-top:
	$(PYTHON) scripts/check_abstract.py --tool '$(PNR_TOOL) -threads $(THREADS) -no_splash -exit' \
	  --ports '$(ABSTRACT_CHECK_PORTS)' --signoff $(ABSTRACT_CHECK_SIGNOFF) --views $(ABSTRACT_CHECK_VIEWS) --out $(ABSTRACT_CHECK_DIR) \
	  --driver-libs 'slow:$(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS)) fast:$(filter %INVBUF_RVT_FF_nldm_220122.lib.gz,$(FAST_LIBS))'

# Clock latency and slew of the top by sink group, one corner a session
.PHONY: clock-report-top
CLOCK_STAGE ?= final
clock-report-top:
	$(call layout,flow/lib/clock_report.tcl,build/syrk_top/clock_$(CLOCK_STAGE)_slow.log,LEVEL=syrk_top CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=slow)
	$(call layout,flow/lib/clock_report.tcl,build/syrk_top/clock_$(CLOCK_STAGE)_typical.log,LEVEL=syrk_top CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=typical)
	$(call layout,flow/lib/clock_report.tcl,build/syrk_top/clock_$(CLOCK_STAGE)_fast.log,LEVEL=syrk_top CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=fast)
	@grep -h '^clock' build/syrk_top/clock_$(CLOCK_STAGE)_slow.log build/syrk_top/clock_$(CLOCK_STAGE)_typical.log build/syrk_top/clock_$(CLOCK_STAGE)_fast.log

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
	for config in signoff/syrk_tile.toml signoff/syrk_top.toml signoff/syrk_top_eco.toml; do signoff validate $$config || exit 1; done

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

# Layout pictures of the routed levels, the top's also without the power
# layers above M7, so that its tiles, banks and strip can be seen
ROUTED_PICTURES ?= syrk_tile syrk_top
.PHONY: routed-pictures
routed-pictures:
	@mkdir -p build/pictures
	for level in $(ROUTED_PICTURES); do \
	  LEVEL=$$level PICTURE_DEF=build/$$level/final.def PICTURE_PNG=build/pictures/$${level}_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > build/pictures/$${level}_routed.log 2>&1 || exit 1; \
	  convert build/pictures/$${level}_routed.png -resize 480x480 -colors 64 PNG8:doc/images/$${level}_routed.png || exit 1; \
	done
	if echo '$(ROUTED_PICTURES)' | grep -qw syrk_top; then \
	  LEVEL=syrk_top PICTURE_DEF=build/syrk_top/final.def PICTURE_PNG=build/pictures/syrk_top_routed_signals.png PICTURE_HIDE='M8 V8 M9' \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/lib/picture.tcl > build/pictures/syrk_top_routed_signals.log 2>&1 || exit 1; \
	  convert build/pictures/syrk_top_routed_signals.png -resize 480x480 -colors 64 PNG8:doc/images/syrk_top_routed_signals.png || exit 1; \
	fi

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

# Clock arrivals at the port registers of the routed top, one session for
# each corner. PORT_BUILD names another build folder to read, and PORT_SPEF
# another extraction of its top.
PORT_BUILD ?= build
PORT_SPEF ?=
PORT_CLOCK_DIR ?= build/port_clocks
.PHONY: port-clocks
port-clocks:
	@mkdir -p $(PORT_CLOCK_DIR)
	@for corner in slow typical fast; do \
	  echo "port clocks: $$corner"; \
	  PORT_CORNER=$$corner PORT_BUILD=$(PORT_BUILD) $(if $(PORT_SPEF),PORT_SPEF=$(PORT_SPEF)) PORT_REPORT=$(PORT_CLOCK_DIR)/$$corner.rpt \
	    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/port_clocks.tcl > $(PORT_CLOCK_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(PORT_CLOCK_DIR)/$$corner.log; exit 1; }; \
	done
	@cat $(PORT_CLOCK_DIR)/slow.rpt $(PORT_CLOCK_DIR)/typical.rpt $(PORT_CLOCK_DIR)/fast.rpt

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

# Idle and quarter-load power from a simulation of the routed netlists over
# the bench's windows, with the SRAMs counted by their chip enables
POWER_GATES_DIR ?= build/power_gates
POWER_TOP_NETLIST ?= build/syrk_top/final.v
POWER_TOP_SPEF ?= build/syrk_top/final.spef
POWER_TILE_NETLIST ?= build/syrk_tile/final.v
POWER_TILE_SPEF ?= build/syrk_tile/final.spef
# A netlist run takes about one core and up to 5 GB, and the sessions one more core
POWER_GATES_JOBS ?= 3
# A seed here starts every flop, latch, clock gate and SRAM of the netlist
# runs from a value drawn from it, and fails the check when more netlist
# nets than POWER_GATES_MAX_UNKNOWN stay unknown. Empty, the flops start
# unknown, as in the release figures.
POWER_GATES_START ?=
POWER_GATES_MAX_UNKNOWN ?= 0
.PHONY: power-gates
power-gates:
	$(PYTHON) scripts/power_gates.py --simulator '$(GATE_SIMULATOR)' --tool '$(PNR_TOOL) -threads 1 -no_splash -exit' \
	  --libs '$(TYPICAL_LIBS)' --top-netlist $(POWER_TOP_NETLIST) --top-spef $(POWER_TOP_SPEF) \
	  --tile-netlist $(POWER_TILE_NETLIST) --tile-spef $(POWER_TILE_SPEF) \
	  $(if $(POWER_GATES_START),--known-start $(POWER_GATES_START) --max-unknown $(POWER_GATES_MAX_UNKNOWN)) \
	  --out $(POWER_GATES_DIR) --jobs $(POWER_GATES_JOBS) $(POWER_GATES_ARGS)

# Four-state check of the top's control outputs after each reset
.PHONY: xcheck
xcheck:
	bash tools/xcheck.sh; status=$$?; [ $$status -le 1 ] || exit 1; $(PYTHON) scripts/check_xcheck.py

# Equivalence of the top's surviving mutants with the RTL at their cuts,
# with a changed mutant for each cut that must show a difference.
# MUTANT_PROOF_ARGS passes more options, such as --only.
MUTANT_PROOF_ARGS ?=
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out build/mutant_proofs $(MUTANT_PROOF_ARGS)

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

# The top bench's runs of requests meeting at the ports, on the top's
# netlist with the plusargs that scripts/run_bench.sh gives them. Only the
# default netlist is built first, so that another one (such as
# GATES_NETLIST=build/syrk_top/synth.v) can be run without the layout.
GATES_CASES ?= busy_handover bist_capture_reset hresetn_wait
.PHONY: cases-gates
cases-gates: $(if $(filter build/syrk_top/final.v,$(GATES_NETLIST)),eco-top)
	@set -f; failed=""; \
	for name in $(GATES_CASES); do \
	  set -- $$(bash scripts/run_bench.sh --plusargs $$name); \
	  if [ "$$1" != "+test=$$name" ]; then echo "cases-gates: no bench run $$name"; failed="$$failed $$name"; continue; fi; \
	  shift; \
	  bash tools/bist_gates.sh $(GATES_NETLIST) $$name "$$@" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases-gates: failed:$$failed"; exit 1; fi; \
	echo "cases-gates: $(words $(GATES_CASES)) of $(words $(GATES_CASES)) runs passed on $(GATES_NETLIST)"

# March C- with one SRAM model fault a run, on the RTL and on the top's
# netlist. The netlist target judges the netlist as it is and builds nothing.
# BIST_FAULT_ARGS passes more options, such as --only or --wrong.
BIST_FAULT_JOBS ?= 4
BIST_FAULT_ARGS ?=
.PHONY: bist-faults bist-faults-gates
bist-faults:
	FLOW_HOME=$(FLOW_HOME) BIST_FAULT_JOBS=$(BIST_FAULT_JOBS) $(PYTHON) scripts/bist_faults.py --simulator '$(BIST_FAULT_SIMULATOR)' \
	  --work build/bist_faults/rtl $(BIST_FAULT_ARGS)
bist-faults-gates:
	FLOW_HOME=$(FLOW_HOME) BIST_FAULT_JOBS=$(BIST_FAULT_JOBS) $(PYTHON) scripts/bist_faults.py --simulator '$(BIST_FAULT_SIMULATOR)' \
	  --netlist $(GATES_NETLIST) --work build/bist_faults/gates $(BIST_FAULT_ARGS)

# Whole sign-off runs, each in its own folder. A copy of each finished run's
# report is stamped beside the folder, which sign-off refuses to run into
# while it holds files of others, so that the hand-off can take a finished
# run of the same inputs, whatever its verdict.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=
signoff_inputs = build/$(1)/synth.v build/$(1)/final.def build/$(1)/final.gds designs/$(1).json $(call design_files,$(1)) \
                 signoff/$(1).toml signoff/$(1).limits.toml signoff/pending $(wildcard constraints/$(1).*.sdc) \
                 $(sort $(wildcard tb/*.sv sim/macros/*.v tests/cases/*)) $(2)
# SIGNOFF_ARGS_tile and SIGNOFF_ARGS_top add arguments for one level only,
# such as --record where only one level's figures have moved
SIGNOFF_ARGS_tile ?=
SIGNOFF_ARGS_top ?=
SIGNOFF_SETTINGS = --set 'jobs=$(SIGNOFF_JOBS)' --set 'args=$(SIGNOFF_ARGS)'

define signoff_run
.PHONY: signoff-run-$(2) do-signoff-run-$(2)
signoff-run-$(2):
	@$(STAMP) fresh build/signoff/$(1).report.json $$(call signoff_inputs,$(1),$(3)) $$(SIGNOFF_SETTINGS) --set 'level_args=$$(SIGNOFF_ARGS_$(2))' \
	  && cmp -s build/signoff/$(1).report.json build/signoff/$(1)/report.json \
	  || $(MAKE) --no-print-directory do-signoff-run-$(2)

do-signoff-run-$(2):
	@mkdir -p build/signoff
	@rm -f build/signoff/$(1).report.json build/signoff/$(1).report.json.sha256
	@echo "sign-off: $(1), log build/signoff/$(1).log"
	@touch build/signoff/$(1).start; \
	  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_$(2)) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	  status=$$$$?; tail -1 build/signoff/$(1).log; \
	  if [ $$$$status -le 1 ] && [ build/signoff/$(1)/report.json -nt build/signoff/$(1).start ]; then \
	    cp build/signoff/$(1)/report.json build/signoff/$(1).report.json; \
	    $(STAMP) write build/signoff/$(1).report.json $$(call signoff_inputs,$(1),$(3)) $$(SIGNOFF_SETTINGS) --set 'level_args=$$(SIGNOFF_ARGS_$(2))'; fi; \
	  exit $$$$status
endef

$(eval $(call signoff_run,syrk_tile,tile,))
$(eval $(call signoff_run,syrk_top,top,$(TILE_VIEWS) build/syrk_tile/abstract/syrk_tile_typical.lib build/syrk_tile/final.gds))

# Release hand-off: the top GDS, both final netlists, the tile and engine
# abstracts, SPEF and SDC of each level, and the power and IR reports, with
# a manifest. The engine abstract is made after the top's sign-off run, so
# that it takes the sign-off extraction.
# HANDOFF_POWER_TARGET names the target that writes the routed-netlist power
# by window into HANDOFF_POWER_DIR, whose files that match HANDOFF_POWER_FILES
# join the hand-off.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_POWER_TARGET ?= power-gates
HANDOFF_POWER_DIR ?= build/power_gates
HANDOFF_POWER_FILES ?= *.rpt *.txt *.json *.csv *.tsv *.png
IMAGE_TOOL ?= convert

.PHONY: handoff handoff-views
handoff:
	$(MAKE) --no-print-directory gds-top abstract-tile
	$(MAKE) --no-print-directory signoff-run-tile || test -f build/signoff/syrk_tile.report.json.sha256
	$(MAKE) --no-print-directory signoff-run-top || test -f build/signoff/syrk_top.report.json.sha256
	$(MAKE) --no-print-directory abstract-top
	$(MAKE) --no-print-directory check-abstract-top
	$(if $(HANDOFF_POWER_TARGET),$(MAKE) --no-print-directory $(HANDOFF_POWER_TARGET))
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(HANDOFF_WORK)/reports
	$(PYTHON) scripts/handoff.py sdc --tool '$(PNR_TOOL) -threads $(THREADS) -no_splash -exit' \
	  --libs '$(SLOW_LIBS) $(MACRO_LIBS)' --out $(HANDOFF_WORK)/sdc
	$(PYTHON) scripts/ir_total.py build/signoff/syrk_tile build/signoff/syrk_top --json $(HANDOFF_WORK)/reports/ir_total.json \
	  > $(HANDOFF_WORK)/reports/ir_total.txt; status=$$?; cat $(HANDOFF_WORK)/reports/ir_total.txt; [ $$status -le 1 ]
	$(PYTHON) scripts/handoff.py reports --ir-json $(HANDOFF_WORK)/reports/ir_total.json --annotate '$(IMAGE_TOOL)' \
	  --out $(HANDOFF_WORK)/reports
	$(PYTHON) scripts/handoff.py collect --work $(HANDOFF_WORK) --out $(HANDOFF_DIR) \
	  --power-dir '$(if $(HANDOFF_POWER_TARGET),$(HANDOFF_POWER_DIR))' --power-files '$(HANDOFF_POWER_FILES)' \
	  --power-stage 'power by window on the routed netlists (make $(HANDOFF_POWER_TARGET))'

# Release sign-off: both levels from RTL to GDS, the whole sign-off run of
# the tile and then the top, and the project's own checks on the final
# netlists. The own checks run beside the two sign-off runs, once both levels
# are built (scripts/signoff_all.py --list shows the lanes; --serial runs one
# step at a time). SIGNOFF_STUB names steps to leave out in a dry run, which
# never passes. POWER_RATIO_TARGET names the target of the power ratios.
SIGNOFF_STUB ?=
POWER_RATIO_TARGET ?= power-gates

.PHONY: signoff
signoff:
	$(PYTHON) scripts/signoff_all.py --stub '$(SIGNOFF_STUB)' --power-target $(POWER_RATIO_TARGET)

# ECO 1, panel interrupt coalescing: copies of rtl/, tb/ and sim/ in
# build/eco/src with the ECO's RTL patch and then its bench patch applied.
# The bench patch may be missing or empty, and the copies then keep the
# release bench.
ECO_PATCH_DIR := eco/panel_irq
ECO_SRC := build/eco/src
ECO_SRC_INPUTS = $(shell find rtl tb sim -type f | sort) $(wildcard $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch)

.PHONY: eco-src do-eco-src eco-bench
eco-src:
	@$(STAMP) fresh $(ECO_SRC)/patches.txt $(ECO_SRC_INPUTS) || $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	@echo "eco sources: $(ECO_SRC)"
	@test -s $(ECO_PATCH_DIR)/rtl.patch || { echo "$(ECO_PATCH_DIR)/rtl.patch is missing or empty"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb sim $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -r - < $(ECO_PATCH_DIR)/rtl.patch
	@if [ -s $(ECO_PATCH_DIR)/tb.patch ]; then \
	  patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -r - < $(ECO_PATCH_DIR)/tb.patch || exit 1; \
	else echo "eco sources: no bench patch, the release bench is kept"; fi
	@sha256sum $(wildcard $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch) > $(ECO_SRC)/patches.txt
	@$(STAMP) write $(ECO_SRC)/patches.txt $(ECO_SRC_INPUTS)

# Every run of the top bench on the patched sources, as designs/syrk_top_eco.json lists them
eco-bench: eco-src
	DESIGN=designs/syrk_top_eco.json bash scripts/run_bench.sh
