# Surcova-SYRK build

THREADS ?= 8
C ?= 6
PYTHON ?= python3

include flow/platform.mk
include tools/tools.mk

STAMP := $(PYTHON) scripts/stamp.py
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: all lint place-tile place-top early-tile early-top check-floorplan cells-tile

all: place-tile

# Stage inputs shared by every level
FLOW_LIB := flow/lib/common.tcl
KIT_SETTINGS := --set 'threads=$(THREADS)' --set 'tools=$(TOOL_VERSIONS)' \
                --set 'libs=$(SLOW_LIBS) $(MACRO_LIBS)' --set 'lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)'

# Stages of one level: $(1) level, $(2) short name, $(3) target that builds
# the views of its hardened blocks, $(4) those views, $(5) the blocks
define level_rules
$(1)_DIR := build/$(1)
$(1)_SDC := $$(sort $$(wildcard constraints/$(1).*.sdc) $$(wildcard constraints/syrk_common.*.sdc))
$(1)_SETUP := flow/$(1)/setup.tcl $(FLOW_LIB) flow/platform.mk $(4)
$(1)_SYNTH_INPUTS = $$(call design_files,$(1)) designs/$(1).json $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/platform.mk $(4)
$(1)_SYNTH_SETTINGS = $(KIT_SETTINGS) --set 'C=$(C)' --set 'effort=$(SYNTH_EFFORT)' \
                      --set 'leak=$(SYNTH_LEAK_PRICE)' --set 'dont_use=$(DONT_USE)' --set 'gate=$(CLOCK_GATE)'

.PHONY: synth-$(2) scan-$(2) floorplan-$(2) pdn-$(2) place-$(2)
.PHONY: do-synth-$(2) do-scan-$(2) do-floorplan-$(2) do-pdn-$(2) do-place-$(2)

synth-$(2): $(3)
	@mkdir -p $$($(1)_DIR)
	@$(STAMP) fresh $$($(1)_DIR)/synth.v $$($(1)_SYNTH_INPUTS) $$($(1)_SYNTH_SETTINGS) || $(MAKE) --no-print-directory do-synth-$(2)

do-synth-$(2):
	@echo "synthesis: $(1) C=$(C)"
	$$(call synthesize,$(1),$$($(1)_DIR),$$(call design_files,$(1)),C=$(C),constraints/$(1).func.sdc,$(5),$(filter %.lib,$(4)))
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
	@$(STAMP) fresh $$($(1)_DIR)/place.odb $$($(1)_DIR)/pdn.odb flow/lib/place.tcl $$($(1)_SDC) $$($(1)_SETUP) $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-place-$(2)

do-place-$(2):
	@echo "placement: $(1)"
	$$(call layout,flow/lib/place.tcl,$$($(1)_DIR)/place.log)
	@$(STAMP) write $$($(1)_DIR)/place.odb $$($(1)_DIR)/pdn.odb flow/lib/place.tcl $$($(1)_SDC) $$($(1)_SETUP) $(KIT_SETTINGS)
	@grep -E '^(stage|timing|area)' $$($(1)_DIR)/place.log || true

early-$(2): place-$(2)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place.def --out build/signoff/$(1).early
endef

# The top places the tile's abstract
TILE_VIEWS := build/syrk_tile/abstract/syrk_tile.lef build/syrk_tile/abstract/syrk_tile_slow.lib

$(eval $(call level_rules,syrk_tile,tile,,))
$(eval $(call level_rules,syrk_top,top,abstract-tile,$(TILE_VIEWS),syrk_tile))

export LEVEL_DIR_syrk_tile = build/syrk_tile
export THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS PLATFORM_DIR DONT_USE LAYOUT_DONT_USE

# Pass the level to the stage scripts
do-%-tile: export LEVEL = syrk_tile
do-%-top: export LEVEL = syrk_top

# Tile abstract for the top
.PHONY: abstract-tile do-abstract-tile
abstract-tile: place-tile
	@$(STAMP) fresh build/syrk_tile/abstract/syrk_tile.lef build/syrk_tile/place.odb flow/lib/abstract.tcl constraints/syrk_tile.clock.sdc constraints/syrk_tile.ports.sdc constraints/syrk_tile.func.sdc $(KIT_SETTINGS) || $(MAKE) --no-print-directory do-abstract-tile

do-abstract-tile: export LEVEL = syrk_tile
do-abstract-tile:
	@echo "abstract: syrk_tile"
	@mkdir -p build/syrk_tile/abstract
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_slow.log,CORNER=slow)
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_typical.log,CORNER=typical)
	$(call layout,flow/lib/abstract.tcl,build/syrk_tile/abstract/abstract_fast.log,CORNER=fast)
	@$(STAMP) write build/syrk_tile/abstract/syrk_tile.lef build/syrk_tile/place.odb flow/lib/abstract.tcl constraints/syrk_tile.clock.sdc constraints/syrk_tile.ports.sdc constraints/syrk_tile.func.sdc $(KIT_SETTINGS)

# Floorplan and scan targets on the placed designs
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py syrk_tile
	@if [ -f build/syrk_top/place.def ]; then $(PYTHON) scripts/check_floorplan.py syrk_top; \
	 else echo "check-floorplan: syrk_top is not placed yet"; exit 1; fi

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
	  convert build/pictures/$$level.png -resize 480x480 doc/images/$$level.png || exit 1; \
	done
