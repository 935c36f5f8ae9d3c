include Makefile

FAULT_BUILD = build/faults
DAMAGE = $(PYTHON) tests/faults/damage.py

# A fault runs in a copy of the build whose file dates need not follow the flow's order, so no layout file
# may be remade on the way to a damaged one.
KEEP_LAYOUT = -o $(TILE_BUILD)/final.def -o $(SIGNED_TOP)/final.def -o $(TILE_LEF)

.PHONY: hop-pin notch-edge clearance-band scan-link tile-clock-threshold tile-clock-load block-clock-load tile-arc

# FLOORPLAN
# Two tracks, since an output one track from its input is still within the rule.
hop-pin:
	$(DAMAGE) move-pin $(TILE_BUILD)/3_place.def 'a_out_data[5]' --dy 0.096

notch-edge:
	$(DAMAGE) move-notch-edge $(TOP_BUILD)/3_place.def --north 0.27

# An M2 wire ends 0.012 um short of the notch's west-facing edge, so its end cap lies in the edge clearance band
# without crossing the edge.
clearance-band:
	$(DAMAGE) move-wire $(FLOORPLAN_TOP_FINAL) --edge west --gap 0.012

# SCAN SHIFT
scan-link:
	$(MAKE) $(FAULT_BUILD)/scan_shift/netlists/mxu.v $(FAULT_BUILD)/scan_shift/netlists/mxu_tile.v \
	  CHECKS_BUILD=$(FAULT_BUILD)/scan_shift $(KEEP_LAYOUT)
	$(DAMAGE) cut-scan $(FAULT_BUILD)/scan_shift/netlists/mxu.v \
	  'u_drain.g_deskew[1].g_stage[0].data_q[10]$$_DFF_P_'

# TILE LATENCY
# The tile's clock buffers go to the regular threshold, whose cells have the same pins as the low one's.
tile-clock-threshold:
	@mkdir -p $(FAULT_BUILD)
	FAULT_DB=$(TILE_BUILD)/6_final.odb FAULT_OUT=$(FAULT_BUILD)/6_final.odb FAULT_INSTANCES='clkbuf_*' \
	FAULT_THRESHOLD=R $(PNR) tests/faults/clock_threshold.tcl > $(FAULT_BUILD)/clock_threshold.log 2>&1 \
	  || { tail -n 20 $(FAULT_BUILD)/clock_threshold.log; exit 1; }
	@grep '^fault' $(FAULT_BUILD)/clock_threshold.log
	$(DAMAGE) install $(FAULT_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb

# TIMING INPUTS
# A fault's copy of the build holds no sign-off run folders, so the netlists and parasitics that the timing
# checks read are written here from the final layouts, as the sign-off writes them. The tile's are its hand-off
# views, which come from the same extraction, and its report stands beside them for the flat timing check.
FAULT_RUNS = $(FAULT_BUILD)/runs
TIMING_RUNS = TIMING_TOP_RUN=$(FAULT_RUNS)/mxu TIMING_TILE_RUN=$(FAULT_RUNS)/mxu_tile \
  TIMING_BUILD=$(FAULT_BUILD)/timing
RUN_FILES = layout/final.v parasitics/SS.spef parasitics/FF.spef
FAULT_TIMING_INPUTS = $(FAULT_RUNS)/mxu_tile/report.json \
  $(foreach level,mxu mxu_tile,$(addprefix $(FAULT_RUNS)/$(level)/,$(RUN_FILES)))

.PHONY: timing-inputs check-flat-timing check-tile-instances check-block-clock

timing-inputs: $(FAULT_TIMING_INPUTS)

check-flat-timing check-tile-instances check-block-clock: check-%: timing-inputs
	$(MAKE) $* $(TIMING_RUNS)

$(FAULT_RUNS)/mxu/layout/final.v:
	@mkdir -p $(@D)
	NETLIST_LEF="$(ASAP7_LEFS) $(TILE_LEF)" NETLIST_DEF=$(SIGNED_TOP)/final.def NETLIST=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

# The rules file holds one model, so both corners get the same parasitics.
$(FAULT_RUNS)/mxu/parasitics/SS.spef:
	@mkdir -p $(@D)
	EXTRACT_LEF="$(ASAP7_LEFS) $(TILE_LEF)" EXTRACT_DEF=$(SIGNED_TOP)/final.def EXTRACT_SPEF=$@ \
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/tile/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }

$(FAULT_RUNS)/mxu/parasitics/FF.spef: | $(FAULT_RUNS)/mxu/parasitics/SS.spef
	cp $| $@

$(FAULT_RUNS)/mxu_tile/layout/final.v:
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/views/mxu_tile.v $@

$(FAULT_RUNS)/mxu_tile/parasitics/SS.spef $(FAULT_RUNS)/mxu_tile/parasitics/FF.spef:
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/views/mxu_tile.spef $@

$(FAULT_RUNS)/mxu_tile/report.json:
	@mkdir -p $(@D)
	cp build/signoff/mxu_tile/report.json $@

# TIMING FAULTS
# The latest registers of the tile and the tiles of the southeast quadrant get late clocks.
tile-clock-load: timing-inputs
	$(DAMAGE) scale-load $(FAULT_RUNS)/mxu_tile/parasitics/SS.spef --factor 6 \
	  --pin 'u_element_1_0.g_c_staging[3].c_value[6]$$_DFF_P_:CLK'

block-clock-load: timing-inputs
	$(DAMAGE) scale-load $(FAULT_RUNS)/mxu/parasitics/SS.spef --pin 'u_tile_3_3:clk' --factor 5

tile-arc:
	$(DAMAGE) shift-arc $(TILE_LIBERTY) 'a_out_data[5]' --related clk --shift 15
