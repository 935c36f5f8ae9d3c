# The PDK settings, build folders and simulator come from tools/tools.mk, flow/tile.mk and flow/top.mk.
ifndef TOP_BUILD
$(error checks/checks.mk needs the settings of flow/tile.mk and flow/top.mk)
endif

CHECKS_BUILD = build/checks
CHECK_PYTHON = $(OPENROAD) -python -no_splash -exit
PYTHON ?= python3
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell

.PHONY: floorplan-check floorplan-check-placed floorplan-check-tile scan-shift reset-xcheck tile-power

# FLOORPLAN
# Both levels are checked even when the first fails, so that one run lists every fault. The tile's check
# alone serves the tile's sign-off, which runs before the top is placed.
FLOORPLAN_TILE = $(CHECK_PYTHON) checks/floorplan_check.py --level tile --def $(TILE_BUILD)/3_place.def \
  --lef $(ASAP7_LEFS)
FLOORPLAN_TOP = $(CHECK_PYTHON) checks/floorplan_check.py --level top --def $(TOP_BUILD)/3_place.def \
  --lef $(ASAP7_LEFS) $(TILE_LEF)

# The final layouts are held to the edge clearance rule as well. They are read where they stand and are not
# prerequisites, so that the check never starts a layout run, here or in a fault's copy of the build, and a
# missing one fails the check. The top's is the layout after the metal-only ECO.
FLOORPLAN_TILE_FINAL ?= $(TILE_BUILD)/final.def
FLOORPLAN_TOP_FINAL ?= $(SIGNED_TOP)/final.def

floorplan-check-tile: $(TILE_BUILD)/3_place.odb checks/floorplan_check.py
	@mkdir -p $(CHECKS_BUILD)
	@$(FLOORPLAN_TILE) > $(CHECKS_BUILD)/floorplan_tile.log 2>&1; tile=$$?; \
	grep -hv '^\[INFO\|ORD-0039' $(CHECKS_BUILD)/floorplan_tile.log; \
	test $$tile -eq 0

floorplan-check-placed: $(TILE_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb checks/floorplan_check.py
	@mkdir -p $(CHECKS_BUILD)
	@$(FLOORPLAN_TILE) > $(CHECKS_BUILD)/floorplan_tile.log 2>&1; tile=$$?; \
	$(FLOORPLAN_TOP) > $(CHECKS_BUILD)/floorplan_top.log 2>&1; top=$$?; \
	grep -hv '^\[INFO\|ORD-0039' $(CHECKS_BUILD)/floorplan_tile.log $(CHECKS_BUILD)/floorplan_top.log; \
	test $$tile -eq 0 -a $$top -eq 0

floorplan-check: $(TILE_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb checks/floorplan_check.py
	@mkdir -p $(CHECKS_BUILD)
	@$(FLOORPLAN_TILE) --final $(FLOORPLAN_TILE_FINAL) --clearance-list $(CHECKS_BUILD)/clearance_tile.list \
	  > $(CHECKS_BUILD)/floorplan_tile.log 2>&1; tile=$$?; \
	$(FLOORPLAN_TOP) --final $(FLOORPLAN_TOP_FINAL) --clearance-list $(CHECKS_BUILD)/clearance_top.list \
	  > $(CHECKS_BUILD)/floorplan_top.log 2>&1; top=$$?; \
	grep -hv '^\[INFO\|ORD-0039' $(CHECKS_BUILD)/floorplan_tile.log $(CHECKS_BUILD)/floorplan_top.log; \
	test $$tile -eq 0 -a $$top -eq 0

# SCAN SHIFT
# The netlists are written from the final layouts without fill and tap cells.
SCAN_TILE_DEF ?= $(TILE_BUILD)/final.def
SCAN_TOP_DEF ?= $(SIGNED_TOP)/final.def
SCAN_NETLISTS = $(CHECKS_BUILD)/netlists

$(SCAN_NETLISTS)/mxu_tile.v: $(SCAN_TILE_DEF) checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_LEF="$(ASAP7_LEFS)" NETLIST_DEF=$< NETLIST=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/write_netlist.tcl > $(@D)/mxu_tile.log 2>&1 \
	  || { tail -n 20 $(@D)/mxu_tile.log; exit 1; }

$(SCAN_NETLISTS)/mxu.v: $(SCAN_TOP_DEF) $(TILE_LEF) checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_LEF="$(ASAP7_LEFS) $(TILE_LEF)" NETLIST_DEF=$< NETLIST=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/write_netlist.tcl > $(@D)/mxu.log 2>&1 \
	  || { tail -n 20 $(@D)/mxu.log; exit 1; }

scan-shift: $(SCAN_NETLISTS)/mxu_tile.v $(SCAN_NETLISTS)/mxu.v checks/scan_shift.py
	@SIM_RUN="$(SIM_RUN)" $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLISTS)/mxu_tile.v --top mxu_tile \
	  --chains 4 --models $(CELL_MODEL_DIR) --work $(CHECKS_BUILD)/scan_shift_tile; tile=$$?; \
	SIM_RUN="$(SIM_RUN)" $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLISTS)/mxu.v $(SCAN_NETLISTS)/mxu_tile.v \
	  --top mxu --chains 21 --models $(CELL_MODEL_DIR) --work $(CHECKS_BUILD)/scan_shift_top; top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

# RESET
reset-xcheck: $(TOP_SOURCES) checks/reset_xcheck.py checks/reset_xcheck_tb.sv
	@SIM_RUN="$(SIM_RUN)" $(PYTHON) checks/reset_xcheck.py --rtl $(TOP_SOURCES) \
	  --models $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --work $(CHECKS_BUILD)/reset_xcheck

# TILE POWER
# The block's configuration carries a copy of the tile's recorded power, which only this check holds to the record.
tile-power:
	@$(PYTHON) checks/tile_power.py --config signoff/mxu_eco1.toml --record runs/signoff.csv
