# The PDK settings and both build folders come from flow/tile.mk and flow/top.mk.
ifndef TOP_BUILD
$(error eco/eco1/eco1.mk needs the settings of flow/tile.mk and flow/top.mk)
endif

# EDGE CLEARANCE ECO
# A metal-only change on the top's final database as the frozen scripts build it. Its results stand in a build
# folder of their own, and every later step of the top (hand-off, own checks, pictures) reads them.
ECO_BUILD = build/mxu_eco1

# The top as signed off and handed off. SIGNED_TOP=build/mxu SIGNED_TOP_RUN=build/signoff/mxu point the own
# checks and the hand-off at the layout before the ECO.
SIGNED_TOP ?= $(ECO_BUILD)
SIGNED_TOP_RUN ?= build/signoff/mxu_eco1
ECO_SCRIPTS = eco/eco1/eco.tcl flow/common/checks.tcl

.PHONY: eco1

eco1: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/bumps.toml

$(ECO_BUILD)/stamps/eco: $(TOP_BUILD)/final.odb $(ECO_SCRIPTS) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(TOP_BUILD)/final.odb ECO_BUILD=$(ECO_BUILD) $(PNR) eco/eco1/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/eco.log; exit 1; }

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/final.def $(TILE_GDS) $(TILE_LEF) flow/tile/merge_gds.py FORCE
	@flow/stamp.sh $@ -v "$(ASAP7_LEFS) $(ASAP7_GDS)" $(filter-out FORCE,$^)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/gds
	$(KLAYOUT) -zz -r flow/tile/merge_gds.py -rd def_file=$(ECO_BUILD)/final.def \
	  -rd lef_files="$(abspath $(ASAP7_LEFS) $(TILE_LEF))" -rd gds_files="$(abspath $(ASAP7_GDS) $(TILE_GDS))" \
	  -rd tech_file=$(ASAP7_LAYER_MAP) -rd top=mxu -rd out=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" PICTURE_DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/top/picture.tcl \
	  > $(ECO_BUILD)/logs/final_picture.log 2>&1

$(ECO_BUILD)/bumps.toml: $(ECO_BUILD)/final.def flow/top/bumps.py
	$(PYTHON) flow/top/bumps.py --def $< --out $@
