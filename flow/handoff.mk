# The PDK settings and both build folders come from flow/tile.mk and flow/top.mk.
ifndef TOP_BUILD
$(error flow/handoff.mk needs the settings of flow/tile.mk and flow/top.mk)
endif

# HAND-OFF SETTINGS
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_TILE_RUN ?= build/signoff/mxu_tile
HANDOFF_TOP_RUN ?= $(SIGNED_TOP_RUN)
HANDOFF_CORNERS = SS TT FF
STA ?= sta
HANDOFF_TILE = $(HANDOFF)/mxu_tile
HANDOFF_TOP = $(HANDOFF)/mxu

# Frozen outlines in um: the tile's side, the block's bounding box and its notch (x0 y0 x1 y1).
HANDOFF_TILE_SIZE = 88.56 88.56
HANDOFF_TOP_SIZE = 424.656 561.6
HANDOFF_NOTCH = 317.52 0 424.656 131.76

# Each file of a corner is named by the supply and temperature of the PDK's Liberty at that corner (0p63V_100C).
handoff_label = $(shell awk -F'[ :;]+' '/nom_voltage/ {volts = $$3} /nom_temperature/ {degrees = $$3} \
  END {if (volts == "" || degrees == "") exit; volts = sprintf("%.2f", volts); sub(/\./, "p", volts); \
  degrees = sprintf("%d", degrees); sub(/-/, "m", degrees); print volts "V_" degrees "C"}' \
  $(firstword $(filter %.lib,$(ASAP7_$(1)_LIBS))))
HANDOFF_LABEL_SS := $(call handoff_label,SS)
HANDOFF_LABEL_TT := $(call handoff_label,TT)
HANDOFF_LABEL_FF := $(call handoff_label,FF)

HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/,mxu_tile.gds mxu_tile.lef mxu_tile.v mxu_tile_func.sdc mxu_tile_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),mxu_tile_$(corner)_$(HANDOFF_LABEL_$(corner)).lib mxu_tile_$(corner).spef))
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/,mxu.gds mxu.lef mxu.v mxu_func.sdc mxu_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),mxu_$(corner)_$(HANDOFF_LABEL_$(corner)).lib mxu_$(corner).spef))

# Settings of the layout tool's timer for the block's models.
VIEW_HOOKS ?= tools/view_hooks.tcl

HANDOFF_TOP_ENV = PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  VIEW_HOOKS=$(VIEW_HOOKS) \
  PNR_LIBERTY_SS="$(ASAP7_SS_LIBS) $(TILE_BUILD)/views/mxu_tile_SS.lib" \
  PNR_LIBERTY_TT="$(ASAP7_TT_LIBS) $(TILE_BUILD)/views/mxu_tile_TT.lib" \
  PNR_LIBERTY_FF="$(ASAP7_FF_LIBS) $(TILE_BUILD)/views/mxu_tile_FF.lib"

.PHONY: handoff handoff-views handoff-check handoff-manifest

# The views need the final layouts and the tile's views only, and the check needs the hand-off folder only,
# so both can run before the sign-off runs end. The manifest then ties the folder to those runs.
handoff: handoff-views .WAIT handoff-check .WAIT handoff-manifest

handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

handoff-manifest: $(HANDOFF)/manifest.csv

# BLOCK PARASITICS
# The routed block is extracted as the sign-off extracts it, with the tile as a macro, and again only when the
# final DEF or the script changes in content. The tile's own parasitics come from its views.
TOP_SPEF = $(SIGNED_TOP)/views/mxu.spef
TILE_SPEF = $(TILE_BUILD)/views/mxu_tile.spef

$(SIGNED_TOP)/stamps/views_extract: $(SIGNED_TOP)/final.def flow/tile/extract.tcl FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP_SPEF): $(SIGNED_TOP)/stamps/views_extract
	@echo "parasitics: $@"
	@mkdir -p $(@D) $(SIGNED_TOP)/logs
	@EXTRACT_LEF="$(ASAP7_LEFS) $(TILE_LEF)" EXTRACT_DEF=$(SIGNED_TOP)/final.def EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/tile/extract.tcl \
	  > $(SIGNED_TOP)/logs/views_spef.log 2>&1 || { tail -n 20 $(SIGNED_TOP)/logs/views_spef.log; rm -f $@; exit 1; }

# TILE VIEWS
# The tile's views are copied as they are whenever they differ, and never named as prerequisites, because
# make would otherwise remake them from the tile's database and the block would lose the models it was
# built and signed off with.
handoff_copy = test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
  mkdir -p $(dir $(2)); cmp -s $(1) $(2) || { echo "cp $(1) $(2)"; cp $(1) $(2); }

# GDS
$(HANDOFF_TILE)/mxu_tile.gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/mxu.gds: $(SIGNED_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACTS
$(HANDOFF_TILE)/mxu_tile.lef: FORCE
	@$(call handoff_copy,$(TILE_BUILD)/views/mxu_tile.lef,$@)

$(HANDOFF_TOP)/mxu.lef: $(SIGNED_TOP)/final.odb flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "abstract: $@"
	@PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" HANDOFF_DB=$< HANDOFF_LEF=$@ \
	  $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/logs/mxu_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/mxu_lef.log; rm -f $@; exit 1; }

# NETLISTS
$(HANDOFF_TILE)/mxu_tile.v: $(TILE_BUILD)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "netlist: $@"
	@HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(PNR) flow/handoff/netlist.tcl > $(HANDOFF_WORK)/logs/mxu_tile_v.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/mxu_tile_v.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/mxu.v: $(SIGNED_TOP)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "netlist: $@"
	@PNR_LEF="$(ASAP7_LEFS) $(TILE_LEF)" HANDOFF_DB=$< HANDOFF_NETLIST=$@ \
	  $(PNR) flow/handoff/netlist.tcl > $(HANDOFF_WORK)/logs/mxu_v.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/mxu_v.log; rm -f $@; exit 1; }

# TIMING MODELS AND PARASITICS
# The RC rules hold one model, so the sign-off extracts every corner alike, and each corner's SPEF file of a
# level is the same extraction under the corner's name.
define handoff_corner
$(HANDOFF_TILE)/mxu_tile_$(1)_$(HANDOFF_LABEL_$(1)).lib: FORCE
	@$$(call handoff_copy,$(TILE_BUILD)/views/mxu_tile_$(1).lib,$$@)

# One session for each corner, since a session with several gives every model the slow clock-to-output.
$(HANDOFF_TOP)/mxu_$(1)_$(HANDOFF_LABEL_$(1)).lib: $(SIGNED_TOP)/final.odb $(TOP_SPEF) \
  $(TOP_FUNC_SDC) flow/handoff/views.tcl flow/common/read_corners.tcl $(VIEW_HOOKS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@echo "timing model: $$@"
	@$(HANDOFF_TOP_ENV) PNR_CORNERS=$(1) HANDOFF_DB=$(SIGNED_TOP)/final.odb HANDOFF_SDC=$(TOP_FUNC_SDC) \
	  HANDOFF_SPEF=$(TOP_SPEF) HANDOFF_CELL=mxu HANDOFF_LIBERTY=$$@ \
	  $(PNR) flow/handoff/views.tcl > $(HANDOFF_WORK)/logs/mxu_$(1)_lib.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/mxu_$(1)_lib.log; rm -f $$@; exit 1; }

$(HANDOFF_TILE)/mxu_tile_$(1).spef: FORCE
	@$$(call handoff_copy,$(TILE_SPEF),$$@)

$(HANDOFF_TOP)/mxu_$(1).spef: $(TOP_SPEF)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# CONSTRAINTS
$(HANDOFF_TILE)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
$(HANDOFF)/manifest.csv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_RUN)/report.json \
  $(HANDOFF_TOP_RUN)/report.json flow/handoff/manifest.py
	@test -n "$(HANDOFF_LABEL_SS)" -a -n "$(HANDOFF_LABEL_TT)" -a -n "$(HANDOFF_LABEL_FF)" \
	  || { echo "handoff: no nom_voltage or nom_temperature in the PDK's Liberty"; exit 1; }
	$(PYTHON) flow/handoff/manifest.py --handoff $(HANDOFF) --out $@ \
	  --run mxu_tile=$(HANDOFF_TILE_RUN)/report.json --run mxu=$(HANDOFF_TOP_RUN)/report.json \
	  --source $(HANDOFF_TILE)/mxu_tile.gds=$(TILE_BUILD)/final.gds \
	  --source $(HANDOFF_TOP)/mxu.gds=$(SIGNED_TOP)/final.gds \
	  --source $(HANDOFF_TILE)/mxu_tile.lef=$(TILE_BUILD)/views/mxu_tile.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--source $(HANDOFF_TILE)/mxu_tile_$(corner)_$(HANDOFF_LABEL_$(corner)).lib=$(TILE_BUILD)/views/mxu_tile_$(corner).lib) \
	  $(foreach level,mxu_tile mxu,$(foreach mode,func shift,--source $(HANDOFF)/$(level)/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
	  --signed $(TILE_BUILD)/final.def --signed $(SIGNED_TOP)/final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--extracted $(HANDOFF_TILE)/mxu_tile_$(corner).spef=$(HANDOFF_TILE_RUN)/parasitics/$(corner).spef \
	    --extracted $(HANDOFF_TOP)/mxu_$(corner).spef=$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef)

# CHECK
# The block's models are held to the routed block timed in the sign-off's timer, at the slow and the fast corner.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	TIMER=$(STA) $(PYTHON) checks/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check \
	  --tile-size $(HANDOFF_TILE_SIZE) --top-size $(HANDOFF_TOP_SIZE) --notch $(HANDOFF_NOTCH) \
	  --limits signoff/mxu.limits.toml --tile-limits signoff/mxu_tile.limits.toml --tolerance 10 \
	  --liberty-ss $(ASAP7_SS_LIBS) --liberty-ff $(ASAP7_FF_LIBS)
