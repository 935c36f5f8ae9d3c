include = ["signoff/mxu_tile.limits.toml", "signoff/mxu_tile_feeds.toml"]
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/1_synth.v"
def = "build/mxu_tile/final.def"
gds = "build/mxu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

# Hop budgets: a neighbour's register, its pin, 10.8 um of channel, this pin, the hold mux
[[timing.port]]
name = ["a_in_*", "b_in_*", "c_in_*", "d_in_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["a_out_*", "b_out_*", "c_out_*", "d_out_*"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 5.0

[[timing.port]]
name = ["tile_row*", "scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[rebuilt]]
committed = "signoff/mxu_tile_feeds.toml"
built = "build/mxu/tile_feeds.toml"

# FAULTS
[[fault]]
name = "hop_pin"
build = "make -f tests/faults/faults.mk hop-pin"
command = "make floorplan-check-tile CHECKS_BUILD=build/faults/floorplan -o build/mxu_tile/3_place.odb"
says = "outputs more than one track from their input's offset"
needs = ["build/mxu_tile/3_place.def"]

[[fault]]
name = "tile_clock_threshold"
build = "make -f tests/faults/faults.mk tile-clock-threshold"
command = "make tile-latency -o build/mxu_tile/6_final.odb"
says = "latency: "
needs = ["build/mxu_tile/6_final.odb"]
