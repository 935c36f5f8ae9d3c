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
ASAP7_TT_LIBS = $(call asap7_corner,TT)
ASAP7_FF_LIBS = $(call asap7_corner,FF)
ASAP7_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
ASAP7_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout flow.
ASAP7_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD ?= openroad
KLAYOUT ?= klayout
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

TILE_VIEWS = $(foreach corner,SS TT FF,$(TILE_BUILD)/views/mxu_tile_$(corner).lib) \
  $(TILE_BUILD)/views/mxu_tile.lef
TILE_SCRIPTS_BACK = flow/common/read_corners.tcl flow/common/checks.tcl flow/tile/latency.tcl flow/tile/reports.tcl

TILE_ENV = PNR_LEF="$(ASAP7_LEFS)" PNR_LIBERTY="$(ASAP7_SS_LIBS)" PNR_DONT_USE="$(ASAP7_DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_FUNC_SDC) TILE_SIDE=$(TILE_SIDE) \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_GROWTH=$(TILE_GROWTH) TILE_SEED=$(TILE_SEED)

# Stages after placement time the slow and the fast corner together.
PNR_HOOKS ?= tools/pnr_hooks.tcl
TILE_CORNER_ENV = $(TILE_ENV) PNR_HOOKS=$(PNR_HOOKS) PNR_CORNERS="SS FF" PNR_LIBERTY_SS="$(ASAP7_SS_LIBS)" \
  PNR_LIBERTY_TT="$(ASAP7_TT_LIBS)" PNR_LIBERTY_FF="$(ASAP7_FF_LIBS)"

# A stage that fails after writing its database must not leave it to pass as up to date.
.DELETE_ON_ERROR:

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-ci tile-clean
.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-latency

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.png
tile-abstract: $(TILE_BUILD)/mxu_tile.lef
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)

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

# CLOCK TREE
# From here on, each stage's stamp holds its inputs' content, so that a fresh checkout redoes nothing.
TILE_BACK_VALUES = $(ASAP7_SS_LIBS) $(ASAP7_TT_LIBS) $(ASAP7_FF_LIBS) $(ASAP7_DONT_USE)

$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/3_place.odb $(TILE_FUNC_SDC) flow/tile/cts.tcl $(TILE_SCRIPTS_BACK) $(PNR_HOOKS) FORCE
	@flow/stamp.sh $@ -v "$(TILE_BACK_VALUES)" $(filter-out FORCE,$^)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	@echo "clock tree: $@"
	@$(TILE_CORNER_ENV) $(PNR) flow/tile/cts.tcl > $(TILE_BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/4_cts.log; exit 1; }

# ROUTING
$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/4_cts.odb $(TILE_FUNC_SDC) flow/tile/route.tcl $(TILE_SCRIPTS_BACK) FORCE
	@flow/stamp.sh $@ -v "$(TILE_BACK_VALUES)" $(filter-out FORCE,$^)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/stamps/route
	@echo "routing: $@"
	@$(TILE_CORNER_ENV) $(PNR) flow/tile/route.tcl > $(TILE_BUILD)/logs/5_route.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/5_route.log; exit 1; }

# FILL AND FINAL DATABASE
$(TILE_BUILD)/stamps/final: $(TILE_BUILD)/5_route.odb flow/tile/final.tcl $(TILE_SCRIPTS_BACK) FORCE
	@flow/stamp.sh $@ -v "$(TILE_BACK_VALUES)" $(filter-out FORCE,$^)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/stamps/final
	@echo "final: $@"
	@$(TILE_CORNER_ENV) $(PNR) flow/tile/final.tcl > $(TILE_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/6_final.log; exit 1; }

$(TILE_BUILD)/final.def: $(TILE_BUILD)/6_final.odb

$(TILE_BUILD)/stamps/gds: $(TILE_BUILD)/final.def flow/tile/merge_gds.py FORCE
	@flow/stamp.sh $@ -v "$(ASAP7_LEFS) $(ASAP7_GDS)" $(filter-out FORCE,$^)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds
	@echo "GDS: $@"
	@$(KLAYOUT) -zz -r flow/tile/merge_gds.py -rd def_file=$(TILE_BUILD)/final.def -rd lef_files="$(ASAP7_LEFS)" \
	  -rd gds_files="$(ASAP7_GDS)" -rd tech_file=$(ASAP7_LAYER_MAP) -rd top=mxu_tile -rd out=$@ \
	  > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/6_gds.log; exit 1; }

# CLOCK LATENCY
# The routed tile's latency window at SS, from extracted wires.
tile-latency: $(TILE_BUILD)/6_final.odb
	@$(TILE_CORNER_ENV) PNR_CORNERS=SS TILE_LATENCY_DB=$< $(PNR) flow/tile/latency_check.tcl \
	  > $(TILE_BUILD)/logs/latency.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/latency.log; exit 1; }
	@grep '^latency' $(TILE_BUILD)/logs/latency.log

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since a session with several corners
# gives every model the slow corner's clock-to-output delays.
# Pattern stamps would otherwise be deleted as intermediate files, and the views redone by the next make.
.PRECIOUS: $(TILE_BUILD)/stamps/views_%

$(TILE_BUILD)/stamps/views_%: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/stamps/spef $(TILE_FUNC_SDC) flow/tile/views.tcl \
  flow/common/read_corners.tcl FORCE
	@flow/stamp.sh $@ -v "$(TILE_BACK_VALUES)" $(filter-out FORCE,$^)

$(TILE_BUILD)/views/mxu_tile_%.lib: $(TILE_BUILD)/stamps/views_%
	@echo "timing view: $@"
	@mkdir -p $(@D)
	@$(TILE_CORNER_ENV) PNR_CORNERS=$* $(PNR) flow/tile/views.tcl > $(TILE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }

# The parasitics of the views come from OpenROAD's extraction, which the sign-off uses too; the layout tool's
# own gave the tile 10.6% more capacitance. Their stamp leaves out the date line.
$(TILE_BUILD)/stamps/spef: $(TILE_BUILD)/views/mxu_tile.spef
	@mkdir -p $(@D)
	@grep -v '^\*DATE' $< > $@.text
	@flow/stamp.sh $@ $@.text

$(TILE_BUILD)/stamps/extract: $(TILE_BUILD)/6_final.odb flow/tile/extract.tcl FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(TILE_BUILD)/views/mxu_tile.spef: $(TILE_BUILD)/stamps/extract
	@echo "parasitics: $@"
	@mkdir -p $(@D)
	@EXTRACT_LEF="$(ASAP7_LEFS)" EXTRACT_DEF=$(TILE_BUILD)/final.def EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/tile/extract.tcl \
	  > $(TILE_BUILD)/logs/views_spef.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/views_spef.log; exit 1; }

$(TILE_BUILD)/stamps/abstract: $(TILE_BUILD)/6_final.odb flow/tile/abstract.tcl FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(TILE_BUILD)/views/mxu_tile.lef: $(TILE_BUILD)/stamps/abstract
	@echo "abstract: $@"
	@mkdir -p $(@D)
	@$(TILE_ENV) TILE_ABSTRACT_DB=$(TILE_BUILD)/6_final.odb TILE_ABSTRACT_LEF=$@ $(PNR) flow/tile/abstract.tcl \
	  > $(TILE_BUILD)/logs/views_lef.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/views_lef.log; exit 1; }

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
	  $(TILE_BUILD)/*.def $(TILE_BUILD)/*.v $(TILE_BUILD)/*.lef $(TILE_BUILD)/*.png $(TILE_BUILD)/*.gds \
	  $(TILE_BUILD)/views
