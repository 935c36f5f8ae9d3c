include = ["signoff/mxu.limits.toml", "signoff/mxu_bumps.toml"]
design = "designs/mxu.json"
patience = 4

[files]
synth = "build/mxu/1_synth.v"
def = "build/mxu/final.def"
gds = "build/mxu/final.gds"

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
built = "build/mxu/bumps.toml"
