SHELL = /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include eco/eco1/eco1.mk
include checks/checks.mk
include checks/timing.mk
include tools/equiv.mk
include flow/handoff.mk

RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mxu.json'))['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('designs/mxu.json'))['bench']['plusargs']))")
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all model-test cases sim sim-depth4 bench mutants early ci signoff signoff-tile signoff-top clean

all: tile-views top-final eco1

# MODEL
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# SIMULATION
sim: $(addprefix build/sim/,$(addsuffix .log,$(BENCH_RUNS)))
	@failed=$$(grep -L "^BENCH PASS" $^); \
	if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi; echo "every bench run passes"

build/sim/%.log: $(RTL_FILES) tb/mxu_tb.sv $(wildcard tests/cases/*.hex)
	@mkdir -p $(@D)
	-$(SIM_RUN) $(RTL_FILES) tb/mxu_tb.sv -v $(CELL_MODELS) --top mxu_tb +test=$* > $@ 2>&1
	@tail -n 1 $@

# The R1 cases again with the package at depth 4, in a copy of the RTL.
sim-depth4:
	rm -rf build/depth4 && mkdir -p build/depth4/rtl
	cp $(RTL_FILES) build/depth4/rtl/
	sed -i 's/DOT_DEPTH = 2;/DOT_DEPTH = 4;/' build/depth4/rtl/mxu_pkg.sv
	grep -q "DOT_DEPTH = 4;" build/depth4/rtl/mxu_pkg.sv
	-$(SIM_RUN) $(addprefix build/depth4/rtl/,$(notdir $(RTL_FILES))) tb/mxu_tb.sv -v $(CELL_MODELS) \
	  --top mxu_tb +test=arith > build/depth4/arith.log 2>&1
	@tail -n 1 build/depth4/arith.log
	@tail -n 1 build/depth4/arith.log | grep -q "^BENCH PASS"

# SIGN-OFF
BENCH_CORES ?= $(shell nproc)

bench:
	signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage -j $(BENCH_CORES) --out build/signoff/bench_tile
	signoff run signoff/mxu.toml --only lock,design,bench,coverage -j $(BENCH_CORES) --out build/signoff/bench_top

mutants:
	signoff run signoff/mxu.toml --only mutants --out build/signoff/mutants_top

# CI places the top on the tile's abstract from its floorplan, with no tile timing, since it routes no tile.
CI_TILE = TILE_LEF=$(TILE_BUILD)/mxu_tile.lef TILE_LIBERTY= TILE_LIBERTY_FF=

early: tile-ci
	$(MAKE) top-place $(CI_TILE)
	signoff run signoff/mxu.toml --early $(TOP_BUILD)/3_place.def --out build/signoff/early_top

# CI runs in three lanes side by side, since the mutation run alone takes most of its time. The bench and the
# flow lanes take few cores, and each lane runs its own steps one after another. The bench lane ends with the
# arithmetic run at depth 4, the only run that builds the design at depth 4.
ci:
	$(MAKE) -j 3 --output-sync=recurse ci-mutants ci-bench ci-flow

.PHONY: ci-mutants ci-bench ci-flow
ci-mutants: mutants

ci-bench:
	$(MAKE) -j 1 bench sim-depth4 BENCH_CORES=4

ci-flow:
	$(MAKE) -j 1 model-test reset-xcheck tile-power early tile-equiv
	$(MAKE) -j 1 floorplan-check-placed $(CI_TILE)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs. A whole run and a release run side by side
# get -j 7 each, which bounds their memory.
SIGNOFF_FLAGS ?=
RELEASE_FLAGS ?=

signoff-tile: tile-views tile-gds $(TOP_BUILD)/tile_feeds.toml
	$(SIGNOFF) run signoff/mxu_tile.toml $(SIGNOFF_FLAGS)

# The top is signed off on the layout after the metal-only ECO. Its run before the ECO stays runnable and is
# not part of make signoff.
signoff-top: eco1
	$(SIGNOFF) run signoff/mxu_eco1.toml $(SIGNOFF_FLAGS)

.PHONY: signoff-top-start
signoff-top-start: top-final
	$(SIGNOFF) run signoff/mxu.toml $(SIGNOFF_FLAGS)

signoff: signoff-tile signoff-top floorplan-check scan-shift reset-xcheck tile-latency timing-checks tile-power

# RELEASE
# The release bars on the build that the whole runs signed off. The top's levels check reads the tile's whole run.
.PHONY: release-tile release-top release
release-tile: tile-views tile-gds $(TOP_BUILD)/tile_feeds.toml
	$(SIGNOFF) run signoff/mxu_tile.toml --release $(RELEASE_FLAGS) --out build/signoff/release_tile

release-top: eco1 build/signoff/mxu_tile/report.json
	$(SIGNOFF) run signoff/mxu_eco1.toml --release $(RELEASE_FLAGS) --out build/signoff/release_top

release: release-tile release-top

build/signoff/mxu_tile/report.json:
	@echo "the tile's whole sign-off run is missing: run make signoff-tile first"; exit 1

clean:
	rm -rf build/*

# PICTURES
# The pictures in doc/ are drawn from the placed and final layouts and committed with these rules.
DOC_PICTURE = $(KLAYOUT) -zz -r flow/common/doc_picture.py

.PHONY: pictures
pictures: doc/mxu_tile.png doc/mxu.png doc/mxu_place.png

doc/mxu_tile.png: $(TILE_BUILD)/final.def flow/common/doc_picture.py
	$(DOC_PICTURE) -rd def_file=$< -rd lef_files="$(ASAP7_LEFS)" -rd width=400 -rd out=$@ \
	  > build/doc_picture_tile.log 2>&1 || { tail -n 20 build/doc_picture_tile.log; exit 1; }

doc/mxu.png: $(SIGNED_TOP)/final.def flow/common/doc_picture.py
	$(DOC_PICTURE) -rd def_file=$< -rd lef_files="$(ASAP7_LEFS) $(TILE_LEF)" -rd width=480 -rd out=$@ \
	  > build/doc_picture_top.log 2>&1 || { tail -n 20 build/doc_picture_top.log; exit 1; }

doc/mxu_place.png: $(TOP_BUILD)/3_place.odb flow/common/doc_picture.py
	$(DOC_PICTURE) -rd def_file=$(TOP_BUILD)/3_place.def -rd lef_files="$(ASAP7_LEFS) $(TILE_LEF)" -rd width=480 \
	  -rd out=$@ > build/doc_picture_place.log 2>&1 || { tail -n 20 build/doc_picture_place.log; exit 1; }

# The top's supply feed points for the drop check, committed beside the sign-off configuration.
signoff/mxu_bumps.toml: $(SIGNED_TOP)/bumps.toml
	cp $< $@

# The tile's supply feed points, where the top's grid lands on it.
signoff/mxu_tile_feeds.toml: $(TOP_BUILD)/tile_feeds.toml
	cp $< $@
