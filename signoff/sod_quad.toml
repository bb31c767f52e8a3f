# Bzura-SOD quad, the top level with four hardened lane partitions
include = "signoff/sod_quad.limits.toml"
design = "design.json"

[files]
synth = "build/sod_quad/1_synth.v"
odb = "build/sod_quad/final.odb"
gds = "build/sod_quad/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sod_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sod_quad.sdc"]

# LLR buffer SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Lane partition, from its own routed run
[[macro]]
name = "sod_lane"
lef = "build/sod_lane/sod_lane.lef"
gds = "build/sod_lane/final.gds"
lib = { slow = "build/sod_lane/sod_lane_slow.lib", typical = "build/sod_lane/sod_lane_typical.lib", fast = "build/sod_lane/sod_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "constant_output"
names = ["llr_tdata[60]", "llr_tdata[61]", "llr_tdata[62]", "llr_tdata[63]"]
reason = "five 12-bit symbols fill bits 59 to 0 of a beat, so bits 63 to 60 are always zero"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "every register is a word-aligned 32-bit register, so the byte offset within the word is not decoded"

# Crossings between the lane clocks, core_clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_llr_buffer*.u_write_count_sync.d[*]_reg", "u_llr_buffer*.read_free_gray[*]_reg"]
reason = "each LLR buffer's readable-word count (lane to core) and freed-word count (core to lane) cross in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_llr_buffer*.write_request_reg", "u_llr_buffer*.write_answer_reg", "u_llr_buffer*.read_request_reg", "u_llr_buffer*.read_answer_reg"]
reason = "request and answer levels of the LLR buffer's clear handshake, which holds each side in clear until the other has cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_llr_buffer*.codeword_request_reg", "u_llr_buffer*.codeword_answer_reg"]
reason = "toggle handshake that carries CW_BEATS from core_clk to each lane's write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_llr_buffer*.drop_toggle_reg"]
reason = "drop event toggle from each lane's write side to the core drop counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*.config_request_reg", "u_bridge*.config_answer_reg", "u_bridge*.status_request_reg", "u_bridge*.status_answer_reg"]
reason = "four-phase request and answer of each lane bridge's configuration and status transfers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*.lane_rst_n_reg"]
reason = "the lane's synchronized reset state into reg_clk, which decides SLVERR and resends the configuration"

[[crossing]]
scheme = "qualified"
from = ["u_llr_buffer*.g_slot[*].drops[*]_reg"]
reason = "a slot's drop count is written before its first word is counted over, and read only once the Gray count shows that word"

[[crossing]]
scheme = "qualified"
from = ["u_llr_buffer*.codeword_held[*]_reg"]
reason = "CW_BEATS copy, held from before the request toggles until the answer returns, loaded when the synchronized request differs from the answer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*.config_held[*]_reg", "u_bridge*.tap_load_held_reg", "u_bridge*.level_load_held_reg"]
reason = "held configuration and load flags, written before the request rises and loaded by the lane when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*.status_snapshot[*]_reg"]
reason = "held status snapshot, written with the request and copied into reg_clk when the synchronized request rises"

# Resets
[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.lane_rst_n"]
reason = "lane reset into the hardened partition, whose own reset synchronizer its sign-off checks"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n", "core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-flop reset synchronizers of its own domain"

# Coverage exclusions
[[coverage.exclude]]
module = "sod_csr"
text = ["default: begin"]
reason = "the register port's state holds one of its seven named codes from reset on, so the eighth code that the default arm serves never occurs"
