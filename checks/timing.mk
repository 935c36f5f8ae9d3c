# The PDK settings, build folders and views come from flow/tile.mk, flow/top.mk and checks/checks.mk.
ifndef CHECKS_BUILD
$(error checks/timing.mk needs the settings of checks/checks.mk)
endif

# INPUTS
# The netlists and parasitics are the ones that a whole sign-off run of each level extracts from its final layout.
TIMING_BUILD ?= $(CHECKS_BUILD)/timing
TIMING_TOP_RUN ?= $(SIGNED_TOP_RUN)
TIMING_TILE_RUN ?= build/signoff/mxu_tile
TIMING_TOP_NETLIST ?= $(TIMING_TOP_RUN)/layout/final.v
TIMING_TILE_NETLIST ?= $(TIMING_TILE_RUN)/layout/final.v
TIMING_TOP_SPEF_SS ?= $(TIMING_TOP_RUN)/parasitics/SS.spef
TIMING_TOP_SPEF_FF ?= $(TIMING_TOP_RUN)/parasitics/FF.spef
TIMING_TILE_SPEF_SS ?= $(TIMING_TILE_RUN)/parasitics/SS.spef
TIMING_TILE_SPEF_FF ?= $(TIMING_TILE_RUN)/parasitics/FF.spef
TIMING_TOP_DEF ?= $(SIGNED_TOP)/final.def
TIMING_LEF ?= $(ASAP7_LEFS) $(TILE_LEF)

FLAT_INPUTS = --top-netlist $(TIMING_TOP_NETLIST) --tile-netlist $(TIMING_TILE_NETLIST) --sdc $(TOP_FUNC_SDC)
FLAT_TIMING_JOBS ?= 4

.PHONY: flat-timing tile-instances block-clock block-clock-ff timing-checks

timing-checks: flat-timing tile-instances block-clock block-clock-ff

# FLAT AGAINST MODELS
flat-timing:
	@PNR="$(PNR)" $(PYTHON) checks/flat_timing.py --top-netlist $(TIMING_TOP_NETLIST) \
	  --tile-netlist $(TIMING_TILE_NETLIST) --sdc-func $(TOP_FUNC_SDC) --sdc-shift $(TOP_SHIFT_SDC) \
	  --liberty-ss $(ASAP7_SS_LIBS) --liberty-ff $(ASAP7_FF_LIBS) \
	  --tile-liberty-ss $(TILE_LIBERTY) --tile-liberty-ff $(TILE_LIBERTY_FF) \
	  --top-spef-ss $(TIMING_TOP_SPEF_SS) --top-spef-ff $(TIMING_TOP_SPEF_FF) \
	  --tile-spef-ss $(TIMING_TILE_SPEF_SS) --tile-spef-ff $(TIMING_TILE_SPEF_FF) \
	  --jobs $(FLAT_TIMING_JOBS) --work $(TIMING_BUILD)/flat_timing

# TILE INSTANCES
tile-instances:
	@PNR="$(PNR)" $(PYTHON) checks/tile_instances.py $(FLAT_INPUTS) --liberty $(ASAP7_SS_LIBS) \
	  --top-spef $(TIMING_TOP_SPEF_SS) --tile-spef $(TIMING_TILE_SPEF_SS) \
	  --def $(TIMING_TOP_DEF) --lef $(TIMING_LEF) --work $(TIMING_BUILD)/tile_instances

# BLOCK CLOCK
# The limits are set at SS. The fast corner's figures are for the integration notes and the hold budget.
block-clock:
	@PNR="$(PNR)" $(PYTHON) checks/block_clock.py $(FLAT_INPUTS) --liberty $(ASAP7_SS_LIBS) \
	  --top-spef $(TIMING_TOP_SPEF_SS) --tile-spef $(TIMING_TILE_SPEF_SS) --work $(TIMING_BUILD)/block_clock

block-clock-ff:
	@PNR="$(PNR)" $(PYTHON) checks/block_clock.py $(FLAT_INPUTS) --liberty $(ASAP7_FF_LIBS) --corner FF \
	  --top-spef $(TIMING_TOP_SPEF_FF) --tile-spef $(TIMING_TILE_SPEF_FF) --work $(TIMING_BUILD)/block_clock_ff
