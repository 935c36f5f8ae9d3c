include tools/tools.mk

# PDK
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS ?= LVT RVT SLVT
asap7_corner = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_SS_LIBS = $(call asap7_corner,SS)
ASAP7_FF_LIBS = $(call asap7_corner,FF)
ASAP7_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout flow.
ASAP7_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD ?= openroad
SIGNOFF ?= signoff

# TILE SOURCES AND SETTINGS
TILE_BUILD = build/mxu_tile
PYTHON ?= python3
ifndef TILE_SOURCES
TILE_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mxu_tile.json'))['files']))")
endif
TILE_FUNC_SDC = constraints/mxu_tile_func.sdc
TILE_SHIFT_SDC = constraints/mxu_tile_shift.sdc
TILE_SIDE ?=
TILE_UTILIZATION ?= 0.58
TILE_GROWTH ?= 1.05
TILE_SEED ?= 1

TILE_SCRIPTS_FLOORPLAN = flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power.tcl \
  flow/common/read_libraries.tcl flow/common/scan_swap.tcl
TILE_SCRIPTS_PLACE = flow/tile/place.tcl flow/common/read_libraries.tcl flow/common/scan_stitch.tcl \
  flow/common/checks.tcl

TILE_ENV = PNR_LEF="$(ASAP7_LEFS)" PNR_LIBERTY="$(ASAP7_SS_LIBS)" PNR_DONT_USE="$(ASAP7_DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_FUNC_SDC) TILE_SIDE=$(TILE_SIDE) \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_GROWTH=$(TILE_GROWTH) TILE_SEED=$(TILE_SEED)

# A stage that fails after writing its database must not leave it to pass as up to date.
.DELETE_ON_ERROR:

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-ci tile-clean

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.png
tile-abstract: $(TILE_BUILD)/mxu_tile.lef

# SYNTHESIS
$(TILE_BUILD)/stamps/synth: $(TILE_SOURCES) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT) $(TOOL_VERSIONS) FORCE
	@flow/stamp.sh $@ -v "$(ASAP7_SS_LIBS) $(ASAP7_DONT_USE)" $(filter-out FORCE,$^)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "synthesis: $@"
	@SYNTH_TOP=mxu_tile SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_INCLUDES=rtl \
	SYNTH_LIBERTY="$(ASAP7_SS_LIBS)" SYNTH_LEF="$(ASAP7_LEFS)" SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_BUILD)/reports \
	$(SYNTH) $(SYNTH_SCRIPT) > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }

# FLOORPLAN
$(TILE_BUILD)/stamps/floorplan: $(TILE_BUILD)/1_synth.v $(TILE_FUNC_SDC) $(TILE_SCRIPTS_FLOORPLAN) FORCE
	@flow/stamp.sh $@ -v "$(TILE_SIDE) $(TILE_UTILIZATION) $(TILE_GROWTH)" $(filter-out FORCE,$^)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	@echo "floorplan: $@"
	@$(TILE_ENV) $(PNR) flow/tile/floorplan.tcl > $(TILE_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/2_floorplan.log; exit 1; }

# PLACEMENT
$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/2_floorplan.odb $(TILE_FUNC_SDC) $(TILE_SCRIPTS_PLACE) FORCE
	@flow/stamp.sh $@ -v "$(TILE_SEED)" $(filter-out FORCE,$^)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	@echo "placement: $@"
	@$(TILE_ENV) $(PNR) flow/tile/place.tcl > $(TILE_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/3_place.log; exit 1; }

$(TILE_BUILD)/3_place.png: $(TILE_BUILD)/3_place.odb flow/common/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PNR_LEF="$(ASAP7_LEFS)" PICTURE_DEF=$(TILE_BUILD)/3_place.def PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/common/picture.tcl \
	  > $(TILE_BUILD)/logs/3_place_picture.log 2>&1

# CONTINUOUS INTEGRATION
# Global placement with the chains stitched and the cells legalized, then the early sign-off of the constraints and taps.
$(TILE_BUILD)/3_global.def: $(TILE_BUILD)/stamps/place
	@echo "global placement: $@"
	@$(TILE_ENV) TILE_PLACE_MODE=global $(PNR) flow/tile/place.tcl > $(TILE_BUILD)/logs/3_global.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/3_global.log; exit 1; }

tile-ci: $(TILE_BUILD)/3_global.def
	$(SIGNOFF) run signoff/mxu_tile.toml --early $<

# ABSTRACT
$(TILE_BUILD)/mxu_tile.lef: $(TILE_BUILD)/2_floorplan.odb flow/tile/abstract.tcl
	@echo "abstract: $@"
	@$(TILE_ENV) TILE_ABSTRACT_DB=$< $(PNR) flow/tile/abstract.tcl > $(TILE_BUILD)/logs/abstract.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/abstract.log; exit 1; }

tile-clean:
	rm -rf $(TILE_BUILD)/stamps $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/*.odb \
	  $(TILE_BUILD)/*.def $(TILE_BUILD)/*.v $(TILE_BUILD)/*.lef $(TILE_BUILD)/*.png
