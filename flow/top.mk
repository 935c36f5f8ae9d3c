include tools/tools.mk

# The PDK settings and the tile's build folder come from flow/tile.mk, which must be included first.
ifndef ASAP7_LEFS
$(error flow/top.mk needs the PDK settings of flow/tile.mk)
endif

# TOP SOURCES AND SETTINGS
PYTHON ?= python3
TOP_BUILD = build/mxu
TOP_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mxu.json'))['files']))")
TOP_FUNC_SDC = constraints/mxu_func.sdc
TOP_SHIFT_SDC = constraints/mxu_shift.sdc
TOP_SEED ?= 1

# The tile is a black box in synthesis and a fixed macro in layout, described by the views of the routed tile.
# TILE_LEF=$(TILE_BUILD)/mxu_tile.lef and an empty TILE_LIBERTY take the top as far as placement before then.
TILE_LEF ?= $(TILE_BUILD)/views/mxu_tile.lef
TILE_LIBERTY ?= $(TILE_BUILD)/views/mxu_tile_SS.lib
TILE_LIBERTY_FF ?= $(TILE_BUILD)/views/mxu_tile_FF.lib
TILE_GDS ?= $(TILE_BUILD)/final.gds

TOP_SCRIPTS_FLOORPLAN = flow/top/floorplan.tcl flow/top/tiles.tcl flow/top/pins.tcl flow/top/pdn.tcl \
  flow/common/read_libraries.tcl flow/common/scan_swap.tcl
TOP_SCRIPTS_PLACE = flow/top/place.tcl flow/common/read_libraries.tcl flow/common/scan_stitch.tcl \
  flow/common/checks.tcl

TOP_SCRIPTS_BACK = flow/common/read_corners.tcl flow/common/checks.tcl flow/tile/reports.tcl flow/top/clock.tcl

TOP_ENV = PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" PNR_LIBERTY="$(ASAP7_SS_LIBS) $(TILE_LIBERTY)" \
  PNR_DONT_USE="$(ASAP7_DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_FUNC_SDC) \
  TOP_SEED=$(TOP_SEED) TILE_LIBERTY="$(TILE_LIBERTY)"

# Stages after placement time the slow and the fast corner together, the tiles by their own views.
TOP_CORNER_ENV = $(TOP_ENV) PNR_HOOKS=$(PNR_HOOKS) PNR_CORNERS="SS FF" TILE_LIBERTY_FF="$(TILE_LIBERTY_FF)" \
  PNR_LIBERTY_SS="$(ASAP7_SS_LIBS) $(TILE_LIBERTY)" PNR_LIBERTY_FF="$(ASAP7_FF_LIBS) $(TILE_LIBERTY_FF)"

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-picture top-early top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/bumps.toml
top-picture: $(TOP_BUILD)/3_place.png $(TOP_BUILD)/final.png

# SYNTHESIS
$(TOP_BUILD)/stamps/synth: $(TOP_SOURCES) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) $(TOOL_VERSIONS) FORCE
	@flow/stamp.sh $@ -v "$(ASAP7_SS_LIBS) $(ASAP7_DONT_USE)" $(filter-out FORCE,$^)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	SYNTH_TOP=mxu SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_INCLUDES=rtl SYNTH_BLACKBOXES=mxu_tile \
	SYNTH_LIBERTY="$(ASAP7_SS_LIBS)" SYNTH_LEF="$(ASAP7_LEFS)" SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_BUILD)/reports \
	$(SYNTH) $(SYNTH_SCRIPT) > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }

# FLOORPLAN
# The tile's views are inputs by content, so that new models of the same name redo the stages that read them.
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v $(TILE_LEF) $(TILE_LIBERTY) $(TOP_FUNC_SDC) $(TOP_SCRIPTS_FLOORPLAN) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $(PNR) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }

# PLACEMENT
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_floorplan.odb $(TILE_LIBERTY) $(TOP_FUNC_SDC) $(TOP_SCRIPTS_PLACE) FORCE
	@flow/stamp.sh $@ -v "$(TOP_SEED)" $(filter-out FORCE,$^)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_ENV) $(PNR) flow/top/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/3_place.log; exit 1; }

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/logs/3_place_picture.log 2>&1

# CLOCK TREE
# From here on, each stage's stamp holds its inputs' content, so that a fresh checkout redoes nothing.
TOP_BACK_VALUES = $(ASAP7_SS_LIBS) $(ASAP7_FF_LIBS) $(ASAP7_DONT_USE) $(TILE_LIBERTY) $(TILE_LIBERTY_FF)

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/3_place.odb $(TOP_FUNC_SDC) flow/top/cts.tcl $(TOP_SCRIPTS_BACK) $(PNR_HOOKS) \
  $(TILE_LIBERTY) $(TILE_LIBERTY_FF) FORCE
	@flow/stamp.sh $@ -v "$(TOP_BACK_VALUES)" $(filter-out FORCE,$^)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(TOP_CORNER_ENV) $(PNR) flow/top/cts.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/4_cts.log; exit 1; }

# ROUTING
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/4_cts.odb $(TOP_FUNC_SDC) flow/top/route.tcl $(TOP_SCRIPTS_BACK) FORCE
	@flow/stamp.sh $@ -v "$(TOP_BACK_VALUES)" $(filter-out FORCE,$^)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/route
	$(TOP_CORNER_ENV) $(PNR) flow/top/route.tcl > $(TOP_BUILD)/logs/5_route.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/5_route.log; exit 1; }

# FILL AND FINAL DATABASE
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/5_route.odb flow/top/final.tcl $(TOP_SCRIPTS_BACK) FORCE
	@flow/stamp.sh $@ -v "$(TOP_BACK_VALUES)" $(filter-out FORCE,$^)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	$(TOP_CORNER_ENV) $(PNR) flow/top/final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_final.log; exit 1; }

# The final stage writes these too. The empty recipe makes make look at them again once it has run.
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb: $(TOP_BUILD)/6_final.odb ;

# The tiles' layout comes from their own GDS, and the cells' from the PDK's. The LEF paths are absolute because
# the reader takes relative ones from the DEF's folder.
$(TOP_BUILD)/stamps/gds: $(TOP_BUILD)/final.def $(TILE_GDS) $(TILE_LEF) flow/tile/merge_gds.py FORCE
	@flow/stamp.sh $@ -v "$(ASAP7_LEFS) $(ASAP7_GDS)" $(filter-out FORCE,$^)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds
	$(KLAYOUT) -zz -r flow/tile/merge_gds.py -rd def_file=$(TOP_BUILD)/final.def -rd lef_files="$(abspath $(ASAP7_LEFS) $(TILE_LEF))" \
	  -rd gds_files="$(abspath $(ASAP7_GDS) $(TILE_GDS))" -rd tech_file=$(ASAP7_LAYER_MAP) -rd top=mxu -rd out=$@ \
	  > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" PICTURE_DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/logs/6_final_picture.log 2>&1

# SUPPLY BUMPS
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/final.def flow/top/bumps.py
	$(PYTHON) flow/top/bumps.py --def $< --out $@

# TILE FEED POINTS
# The tile's drop check is fed where the top's M6 straps land on its M5 straps, read from the top's grid.
$(TOP_BUILD)/tile_feeds.toml: $(TOP_BUILD)/2_floorplan.odb $(TILE_LEF) flow/top/tile_feeds.py
	$(PYTHON) flow/top/tile_feeds.py --def $(TOP_BUILD)/2_floorplan.def --lef $(TILE_LEF) --out $@

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/mxu.toml --early $(TOP_BUILD)/3_place.def

top-clean:
	rm -rf $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb \
	  $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/*.png $(TOP_BUILD)/*.spef $(TOP_BUILD)/*.gds \
	  $(TOP_BUILD)/bumps.toml $(TOP_BUILD)/tile_feeds.toml
