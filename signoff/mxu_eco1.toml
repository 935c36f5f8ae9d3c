include = ["signoff/mxu.limits.toml", "signoff/mxu_bumps.toml"]
design = "designs/mxu.json"
patience = 4

[files]
synth = "build/mxu/1_synth.v"
def = "build/mxu_eco1/final.def"
gds = "build/mxu_eco1/final.gds"

# EDGE CLEARANCE ECO
# Release 1.0's final layout as the frozen scripts rebuild it. The ECO cuts supply rails, straps and their vias
# back from the notch's inner edges and reroutes the signal nets that came into the band, which changes M1 to
# M7 and V1 to V6. The layers listed stay exactly as they were.
[frozen]
start = "build/mxu/final.def"
keep = ["netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only ECO: the layout keeps half of each layer's minimum spacing back from the notch's inner edges"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO takes up the 24 signal nets that had wires in the band on release 1.0's layout, and the router may
# move up to two neighbours of each to make room. VDD and VSS lose their shapes in the band.
[[goal]]
figure = "nets_rerouted"
max = 74

# TILE POWER
# Each tile instance counts the power of the tile's own whole run (mxu_tile in runs/signoff.csv), written here so
# that the block's power and drop do not depend on that run's folder being present in the build.
[power]
macro_mw.mxu_tile = 11.6256

[[mode]]
name = "func"
sdc = ["constraints/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_shift.sdc"]

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/final.gds"
lib = { slow = "build/mxu_tile/views/mxu_tile_SS.lib", typical = "build/mxu_tile/views/mxu_tile_TT.lib", fast = "build/mxu_tile/views/mxu_tile_FF.lib" }
report = "build/signoff/mxu_tile/report.json"

# RESERVED INSTRUCTION BITS
[[allow]]
what = "unread_input"
names = ["a_instr[10]", "a_instr[11]", "a_instr[12]", "a_instr[13]", "a_instr[14]", "a_instr[15]", "a_instr[16]", "a_instr[17]", "a_instr[18]", "a_instr[19]", "a_instr[20]", "a_instr[21]", "a_instr[22]", "a_instr[23]", "a_instr[24]", "a_instr[25]", "a_instr[26]", "a_instr[27]", "a_instr[28]", "a_instr[29]", "a_instr[30]", "a_instr[31]"]
reason = "bits 31:10 of the instruction word are reserved and ignored, as the interface note states"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, released through a reset synchronizer in each domain"

# CONFIG TRANSFER
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_decode.config_ack", "u_decode.config_stale"]
reason = "four-phase request and acknowledge of the CONFIG transfer, and the core's request to resend CONFIG after its reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_word*"]
reason = "held CONFIG word, loaded by the core only while the synchronized request is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[rebuilt]]
committed = "signoff/mxu_bumps.toml"
built = "build/mxu_eco1/bumps.toml"

# FAULTS
[[fault]]
name = "notch_edge"
build = "make -f tests/faults/faults.mk notch-edge"
command = "make floorplan-check-placed CHECKS_BUILD=build/faults/floorplan -o build/mxu_tile/3_place.odb -o build/mxu/3_place.odb"
says = "instances inside the notch"
needs = ["build/mxu_tile/3_place.def", "build/mxu/3_place.def", "build/mxu_tile/views/mxu_tile.lef"]

[[fault]]
name = "clearance_band"
build = "make -f tests/faults/faults.mk clearance-band"
command = "make floorplan-check CHECKS_BUILD=build/faults/clearance -o build/mxu_tile/3_place.odb -o build/mxu/3_place.odb"
says = "shapes break the edge clearance rule"
needs = ["build/mxu_tile/3_place.def", "build/mxu/3_place.def", "build/mxu_tile/final.def", "build/mxu_eco1/final.def", "build/mxu_tile/views/mxu_tile.lef"]

[[fault]]
name = "scan_link"
build = "make -f tests/faults/faults.mk scan-link"
command = "make scan-shift CHECKS_BUILD=build/faults/scan_shift -o build/mxu_tile/final.def -o build/mxu_eco1/final.def -o build/mxu_tile/views/mxu_tile.lef"
says = "does not shift the pattern"
needs = ["build/mxu_tile/final.def", "build/mxu_eco1/final.def", "build/mxu_tile/views/mxu_tile.lef"]
release = true

[[fault]]
name = "ring_valid_reset"
patch = "tests/faults/ring_valid_reset.patch"
command = "make reset-xcheck CHECKS_BUILD=build/faults/reset_xcheck"
says = "ring outputs unknown or not 0"

[[fault]]
name = "tile_clock_load"
build = "make -f tests/faults/faults.mk tile-clock-load"
command = "make -f tests/faults/faults.mk check-tile-instances"
says = "is outside 220 to 300 ps"
needs = ["build/mxu_eco1/final.def", "build/mxu_tile/views/mxu_tile.v", "build/mxu_tile/views/mxu_tile.spef"]
release = true

[[fault]]
name = "block_clock_load"
build = "make -f tests/faults/faults.mk block-clock-load"
command = "make -f tests/faults/faults.mk check-block-clock"
says = "FAULT skew"
needs = ["build/mxu_eco1/final.def", "build/mxu_tile/views/mxu_tile.v", "build/mxu_tile/views/mxu_tile.spef"]
release = true

[[fault]]
name = "tile_arc"
build = "make -f tests/faults/faults.mk tile-arc"
command = "make -f tests/faults/faults.mk check-flat-timing"
says = "differs by"
needs = ["build/mxu_eco1/final.def", "build/mxu_tile/views/mxu_tile.v", "build/mxu_tile/views/mxu_tile.spef", "build/mxu_tile/views/mxu_tile_SS.lib", "build/mxu_tile/views/mxu_tile_FF.lib"]
release = true

[[fault]]
name = "handoff_port"
build = "sed -i '/^  PIN d_valid$/,/^  END d_valid$/d' build/handoff/mxu/mxu.lef"
command = "make handoff-check HANDOFF_WORK=build/faults/handoff"
says = "port d_valid of build/handoff/mxu/mxu.v is missing from build/handoff/mxu/mxu.lef"
needs = ["build/handoff/mxu/mxu.gds", "build/handoff/mxu/mxu.lef", "build/handoff/mxu/mxu.v", "build/handoff/mxu/mxu_func.sdc", "build/handoff/mxu/mxu_shift.sdc", "build/handoff/mxu/mxu_SS_0p63V_100C.lib", "build/handoff/mxu/mxu_TT_0p70V_25C.lib", "build/handoff/mxu/mxu_FF_0p77V_0C.lib", "build/handoff/mxu/mxu_SS.spef", "build/handoff/mxu/mxu_TT.spef", "build/handoff/mxu/mxu_FF.spef", "build/handoff/mxu_tile/mxu_tile.gds", "build/handoff/mxu_tile/mxu_tile.lef", "build/handoff/mxu_tile/mxu_tile.v", "build/handoff/mxu_tile/mxu_tile_func.sdc", "build/handoff/mxu_tile/mxu_tile_shift.sdc", "build/handoff/mxu_tile/mxu_tile_SS_0p63V_100C.lib", "build/handoff/mxu_tile/mxu_tile_TT_0p70V_25C.lib", "build/handoff/mxu_tile/mxu_tile_FF_0p77V_0C.lib", "build/handoff/mxu_tile/mxu_tile_SS.spef", "build/handoff/mxu_tile/mxu_tile_TT.spef", "build/handoff/mxu_tile/mxu_tile_FF.spef"]
release = true
