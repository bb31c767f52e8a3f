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

# Supply bumps
# The chip's bumps stand at a 50 um pitch for each rail with 16 um pads, and each
# feeds its rail's M9 stripes under the pad. The two rails' bumps are staggered by
# 25 um in each direction, and a row of VDD bumps runs along the north edge.
[power]
# bump sources, written by scripts/bump_sources.py from the routed quad
# VDD: 24 bumps, 354 points
sources.VDD = [
    ["M9", 9.280, 17.000],
    ["M9", 9.280, 18.000],
    ["M9", 9.280, 19.000],
    ["M9", 9.280, 20.000],
    ["M9", 9.280, 21.000],
    ["M9", 9.280, 22.000],
    ["M9", 9.280, 23.000],
    ["M9", 9.280, 24.000],
    ["M9", 9.280, 25.000],
    ["M9", 9.280, 26.000],
    ["M9", 9.280, 27.000],
    ["M9", 9.280, 28.000],
    ["M9", 9.280, 29.000],
    ["M9", 9.280, 30.000],
    ["M9", 9.280, 31.000],
    ["M9", 9.280, 32.000],
    ["M9", 9.280, 33.000],
    ["M9", 59.280, 17.000],
    ["M9", 59.280, 18.000],
    ["M9", 59.280, 19.000],
    ["M9", 59.280, 20.000],
    ["M9", 59.280, 21.000],
    ["M9", 59.280, 22.000],
    ["M9", 59.280, 23.000],
    ["M9", 59.280, 24.000],
    ["M9", 59.280, 25.000],
    ["M9", 59.280, 26.000],
    ["M9", 59.280, 27.000],
    ["M9", 59.280, 28.000],
    ["M9", 59.280, 29.000],
    ["M9", 59.280, 30.000],
    ["M9", 59.280, 31.000],
    ["M9", 59.280, 32.000],
    ["M9", 59.280, 33.000],
    ["M9", 109.280, 17.000],
    ["M9", 109.280, 18.000],
    ["M9", 109.280, 19.000],
    ["M9", 109.280, 20.000],
    ["M9", 109.280, 21.000],
    ["M9", 109.280, 22.000],
    ["M9", 109.280, 23.000],
    ["M9", 109.280, 24.000],
    ["M9", 109.280, 25.000],
    ["M9", 109.280, 26.000],
    ["M9", 109.280, 27.000],
    ["M9", 109.280, 28.000],
    ["M9", 109.280, 29.000],
    ["M9", 109.280, 30.000],
    ["M9", 109.280, 31.000],
    ["M9", 109.280, 32.000],
    ["M9", 109.280, 33.000],
    ["M9", 159.280, 17.000],
    ["M9", 159.280, 18.000],
    ["M9", 159.280, 19.000],
    ["M9", 159.280, 20.000],
    ["M9", 159.280, 21.000],
    ["M9", 159.280, 22.000],
    ["M9", 159.280, 23.000],
    ["M9", 159.280, 24.000],
    ["M9", 159.280, 25.000],
    ["M9", 159.280, 26.000],
    ["M9", 159.280, 27.000],
    ["M9", 159.280, 28.000],
    ["M9", 159.280, 29.000],
    ["M9", 159.280, 30.000],
    ["M9", 159.280, 31.000],
    ["M9", 159.280, 32.000],
    ["M9", 159.280, 33.000],
    ["M9", 209.280, 17.000],
    ["M9", 209.280, 18.000],
    ["M9", 209.280, 19.000],
    ["M9", 209.280, 20.000],
    ["M9", 209.280, 21.000],
    ["M9", 209.280, 22.000],
    ["M9", 209.280, 23.000],
    ["M9", 209.280, 24.000],
    ["M9", 209.280, 25.000],
    ["M9", 209.280, 26.000],
    ["M9", 209.280, 27.000],
    ["M9", 209.280, 28.000],
    ["M9", 209.280, 29.000],
    ["M9", 209.280, 30.000],
    ["M9", 209.280, 31.000],
    ["M9", 209.280, 32.000],
    ["M9", 209.280, 33.000],
    ["M9", 259.280, 17.000],
    ["M9", 259.280, 18.000],
    ["M9", 259.280, 19.000],
    ["M9", 259.280, 20.000],
    ["M9", 259.280, 21.000],
    ["M9", 259.280, 22.000],
    ["M9", 259.280, 23.000],
    ["M9", 259.280, 24.000],
    ["M9", 259.280, 25.000],
    ["M9", 259.280, 26.000],
    ["M9", 259.280, 27.000],
    ["M9", 259.280, 28.000],
    ["M9", 259.280, 29.000],
    ["M9", 259.280, 30.000],
    ["M9", 259.280, 31.000],
    ["M9", 259.280, 32.000],
    ["M9", 259.280, 33.000],
    ["M9", 9.280, 67.000],
    ["M9", 9.280, 68.000],
    ["M9", 9.280, 69.000],
    ["M9", 9.280, 70.000],
    ["M9", 9.280, 71.000],
    ["M9", 9.280, 72.000],
    ["M9", 9.280, 73.000],
    ["M9", 9.280, 74.000],
    ["M9", 9.280, 75.000],
    ["M9", 9.280, 76.000],
    ["M9", 9.280, 77.000],
    ["M9", 9.280, 78.000],
    ["M9", 9.280, 79.000],
    ["M9", 9.280, 80.000],
    ["M9", 9.280, 81.000],
    ["M9", 9.280, 82.000],
    ["M9", 9.280, 83.000],
    ["M9", 59.280, 67.000],
    ["M9", 59.280, 68.000],
    ["M9", 59.280, 69.000],
    ["M9", 59.280, 70.000],
    ["M9", 59.280, 71.000],
    ["M9", 59.280, 72.000],
    ["M9", 59.280, 73.000],
    ["M9", 59.280, 74.000],
    ["M9", 59.280, 75.000],
    ["M9", 59.280, 76.000],
    ["M9", 59.280, 77.000],
    ["M9", 59.280, 78.000],
    ["M9", 59.280, 79.000],
    ["M9", 59.280, 80.000],
    ["M9", 59.280, 81.000],
    ["M9", 59.280, 82.000],
    ["M9", 59.280, 83.000],
    ["M9", 109.280, 67.000],
    ["M9", 109.280, 68.000],
    ["M9", 109.280, 69.000],
    ["M9", 109.280, 70.000],
    ["M9", 109.280, 71.000],
    ["M9", 109.280, 72.000],
    ["M9", 109.280, 73.000],
    ["M9", 109.280, 74.000],
    ["M9", 109.280, 75.000],
    ["M9", 109.280, 76.000],
    ["M9", 109.280, 77.000],
    ["M9", 109.280, 78.000],
    ["M9", 109.280, 79.000],
    ["M9", 109.280, 80.000],
    ["M9", 109.280, 81.000],
    ["M9", 109.280, 82.000],
    ["M9", 109.280, 83.000],
    ["M9", 159.280, 67.000],
    ["M9", 159.280, 68.000],
    ["M9", 159.280, 69.000],
    ["M9", 159.280, 70.000],
    ["M9", 159.280, 71.000],
    ["M9", 159.280, 72.000],
    ["M9", 159.280, 73.000],
    ["M9", 159.280, 74.000],
    ["M9", 159.280, 75.000],
    ["M9", 159.280, 76.000],
    ["M9", 159.280, 77.000],
    ["M9", 159.280, 78.000],
    ["M9", 159.280, 79.000],
    ["M9", 159.280, 80.000],
    ["M9", 159.280, 81.000],
    ["M9", 159.280, 82.000],
    ["M9", 159.280, 83.000],
    ["M9", 209.280, 67.000],
    ["M9", 209.280, 68.000],
    ["M9", 209.280, 69.000],
    ["M9", 209.280, 70.000],
    ["M9", 209.280, 71.000],
    ["M9", 209.280, 72.000],
    ["M9", 209.280, 73.000],
    ["M9", 209.280, 74.000],
    ["M9", 209.280, 75.000],
    ["M9", 209.280, 76.000],
    ["M9", 209.280, 77.000],
    ["M9", 209.280, 78.000],
    ["M9", 209.280, 79.000],
    ["M9", 209.280, 80.000],
    ["M9", 209.280, 81.000],
    ["M9", 209.280, 82.000],
    ["M9", 209.280, 83.000],
    ["M9", 259.280, 67.000],
    ["M9", 259.280, 68.000],
    ["M9", 259.280, 69.000],
    ["M9", 259.280, 70.000],
    ["M9", 259.280, 71.000],
    ["M9", 259.280, 72.000],
    ["M9", 259.280, 73.000],
    ["M9", 259.280, 74.000],
    ["M9", 259.280, 75.000],
    ["M9", 259.280, 76.000],
    ["M9", 259.280, 77.000],
    ["M9", 259.280, 78.000],
    ["M9", 259.280, 79.000],
    ["M9", 259.280, 80.000],
    ["M9", 259.280, 81.000],
    ["M9", 259.280, 82.000],
    ["M9", 259.280, 83.000],
    ["M9", 9.280, 117.000],
    ["M9", 9.280, 118.000],
    ["M9", 9.280, 119.000],
    ["M9", 9.280, 120.000],
    ["M9", 9.280, 121.000],
    ["M9", 9.280, 122.000],
    ["M9", 9.280, 123.000],
    ["M9", 9.280, 124.000],
    ["M9", 9.280, 125.000],
    ["M9", 9.280, 126.000],
    ["M9", 9.280, 127.000],
    ["M9", 9.280, 128.000],
    ["M9", 9.280, 129.000],
    ["M9", 9.280, 130.000],
    ["M9", 9.280, 131.000],
    ["M9", 9.280, 132.000],
    ["M9", 9.280, 133.000],
    ["M9", 59.280, 117.000],
    ["M9", 59.280, 118.000],
    ["M9", 59.280, 119.000],
    ["M9", 59.280, 120.000],
    ["M9", 59.280, 121.000],
    ["M9", 59.280, 122.000],
    ["M9", 59.280, 123.000],
    ["M9", 59.280, 124.000],
    ["M9", 59.280, 125.000],
    ["M9", 59.280, 126.000],
    ["M9", 59.280, 127.000],
    ["M9", 59.280, 128.000],
    ["M9", 59.280, 129.000],
    ["M9", 59.280, 130.000],
    ["M9", 59.280, 131.000],
    ["M9", 59.280, 132.000],
    ["M9", 59.280, 133.000],
    ["M9", 109.280, 117.000],
    ["M9", 109.280, 118.000],
    ["M9", 109.280, 119.000],
    ["M9", 109.280, 120.000],
    ["M9", 109.280, 121.000],
    ["M9", 109.280, 122.000],
    ["M9", 109.280, 123.000],
    ["M9", 109.280, 124.000],
    ["M9", 109.280, 125.000],
    ["M9", 109.280, 126.000],
    ["M9", 109.280, 127.000],
    ["M9", 109.280, 128.000],
    ["M9", 109.280, 129.000],
    ["M9", 109.280, 130.000],
    ["M9", 109.280, 131.000],
    ["M9", 109.280, 132.000],
    ["M9", 109.280, 133.000],
    ["M9", 159.280, 117.000],
    ["M9", 159.280, 118.000],
    ["M9", 159.280, 119.000],
    ["M9", 159.280, 120.000],
    ["M9", 159.280, 121.000],
    ["M9", 159.280, 122.000],
    ["M9", 159.280, 123.000],
    ["M9", 159.280, 124.000],
    ["M9", 159.280, 125.000],
    ["M9", 159.280, 126.000],
    ["M9", 159.280, 127.000],
    ["M9", 159.280, 128.000],
    ["M9", 159.280, 129.000],
    ["M9", 159.280, 130.000],
    ["M9", 159.280, 131.000],
    ["M9", 159.280, 132.000],
    ["M9", 159.280, 133.000],
    ["M9", 209.280, 117.000],
    ["M9", 209.280, 118.000],
    ["M9", 209.280, 119.000],
    ["M9", 209.280, 120.000],
    ["M9", 209.280, 121.000],
    ["M9", 209.280, 122.000],
    ["M9", 209.280, 123.000],
    ["M9", 209.280, 124.000],
    ["M9", 209.280, 125.000],
    ["M9", 209.280, 126.000],
    ["M9", 209.280, 127.000],
    ["M9", 209.280, 128.000],
    ["M9", 209.280, 129.000],
    ["M9", 209.280, 130.000],
    ["M9", 209.280, 131.000],
    ["M9", 209.280, 132.000],
    ["M9", 209.280, 133.000],
    ["M9", 259.280, 117.000],
    ["M9", 259.280, 118.000],
    ["M9", 259.280, 119.000],
    ["M9", 259.280, 120.000],
    ["M9", 259.280, 121.000],
    ["M9", 259.280, 122.000],
    ["M9", 259.280, 123.000],
    ["M9", 259.280, 124.000],
    ["M9", 259.280, 125.000],
    ["M9", 259.280, 126.000],
    ["M9", 259.280, 127.000],
    ["M9", 259.280, 128.000],
    ["M9", 259.280, 129.000],
    ["M9", 259.280, 130.000],
    ["M9", 259.280, 131.000],
    ["M9", 259.280, 132.000],
    ["M9", 259.280, 133.000],
    ["M9", 9.280, 167.000],
    ["M9", 9.280, 168.000],
    ["M9", 9.280, 169.000],
    ["M9", 9.280, 170.000],
    ["M9", 9.280, 171.000],
    ["M9", 9.280, 172.000],
    ["M9", 9.280, 173.000],
    ["M9", 9.280, 174.000],
    ["M9", 59.280, 167.000],
    ["M9", 59.280, 168.000],
    ["M9", 59.280, 169.000],
    ["M9", 59.280, 170.000],
    ["M9", 59.280, 171.000],
    ["M9", 59.280, 172.000],
    ["M9", 59.280, 173.000],
    ["M9", 59.280, 174.000],
    ["M9", 109.280, 167.000],
    ["M9", 109.280, 168.000],
    ["M9", 109.280, 169.000],
    ["M9", 109.280, 170.000],
    ["M9", 109.280, 171.000],
    ["M9", 109.280, 172.000],
    ["M9", 109.280, 173.000],
    ["M9", 109.280, 174.000],
    ["M9", 159.280, 167.000],
    ["M9", 159.280, 168.000],
    ["M9", 159.280, 169.000],
    ["M9", 159.280, 170.000],
    ["M9", 159.280, 171.000],
    ["M9", 159.280, 172.000],
    ["M9", 159.280, 173.000],
    ["M9", 159.280, 174.000],
    ["M9", 209.280, 167.000],
    ["M9", 209.280, 168.000],
    ["M9", 209.280, 169.000],
    ["M9", 209.280, 170.000],
    ["M9", 209.280, 171.000],
    ["M9", 209.280, 172.000],
    ["M9", 209.280, 173.000],
    ["M9", 209.280, 174.000],
    ["M9", 259.280, 167.000],
    ["M9", 259.280, 168.000],
    ["M9", 259.280, 169.000],
    ["M9", 259.280, 170.000],
    ["M9", 259.280, 171.000],
    ["M9", 259.280, 172.000],
    ["M9", 259.280, 173.000],
    ["M9", 259.280, 174.000],
]
# VSS: 18 bumps, 306 points
sources.VSS = [
    ["M9", 31.080, 42.000],
    ["M9", 31.080, 43.000],
    ["M9", 31.080, 44.000],
    ["M9", 31.080, 45.000],
    ["M9", 31.080, 46.000],
    ["M9", 31.080, 47.000],
    ["M9", 31.080, 48.000],
    ["M9", 31.080, 49.000],
    ["M9", 31.080, 50.000],
    ["M9", 31.080, 51.000],
    ["M9", 31.080, 52.000],
    ["M9", 31.080, 53.000],
    ["M9", 31.080, 54.000],
    ["M9", 31.080, 55.000],
    ["M9", 31.080, 56.000],
    ["M9", 31.080, 57.000],
    ["M9", 31.080, 58.000],
    ["M9", 81.080, 42.000],
    ["M9", 81.080, 43.000],
    ["M9", 81.080, 44.000],
    ["M9", 81.080, 45.000],
    ["M9", 81.080, 46.000],
    ["M9", 81.080, 47.000],
    ["M9", 81.080, 48.000],
    ["M9", 81.080, 49.000],
    ["M9", 81.080, 50.000],
    ["M9", 81.080, 51.000],
    ["M9", 81.080, 52.000],
    ["M9", 81.080, 53.000],
    ["M9", 81.080, 54.000],
    ["M9", 81.080, 55.000],
    ["M9", 81.080, 56.000],
    ["M9", 81.080, 57.000],
    ["M9", 81.080, 58.000],
    ["M9", 131.080, 42.000],
    ["M9", 131.080, 43.000],
    ["M9", 131.080, 44.000],
    ["M9", 131.080, 45.000],
    ["M9", 131.080, 46.000],
    ["M9", 131.080, 47.000],
    ["M9", 131.080, 48.000],
    ["M9", 131.080, 49.000],
    ["M9", 131.080, 50.000],
    ["M9", 131.080, 51.000],
    ["M9", 131.080, 52.000],
    ["M9", 131.080, 53.000],
    ["M9", 131.080, 54.000],
    ["M9", 131.080, 55.000],
    ["M9", 131.080, 56.000],
    ["M9", 131.080, 57.000],
    ["M9", 131.080, 58.000],
    ["M9", 181.080, 42.000],
    ["M9", 181.080, 43.000],
    ["M9", 181.080, 44.000],
    ["M9", 181.080, 45.000],
    ["M9", 181.080, 46.000],
    ["M9", 181.080, 47.000],
    ["M9", 181.080, 48.000],
    ["M9", 181.080, 49.000],
    ["M9", 181.080, 50.000],
    ["M9", 181.080, 51.000],
    ["M9", 181.080, 52.000],
    ["M9", 181.080, 53.000],
    ["M9", 181.080, 54.000],
    ["M9", 181.080, 55.000],
    ["M9", 181.080, 56.000],
    ["M9", 181.080, 57.000],
    ["M9", 181.080, 58.000],
    ["M9", 231.080, 42.000],
    ["M9", 231.080, 43.000],
    ["M9", 231.080, 44.000],
    ["M9", 231.080, 45.000],
    ["M9", 231.080, 46.000],
    ["M9", 231.080, 47.000],
    ["M9", 231.080, 48.000],
    ["M9", 231.080, 49.000],
    ["M9", 231.080, 50.000],
    ["M9", 231.080, 51.000],
    ["M9", 231.080, 52.000],
    ["M9", 231.080, 53.000],
    ["M9", 231.080, 54.000],
    ["M9", 231.080, 55.000],
    ["M9", 231.080, 56.000],
    ["M9", 231.080, 57.000],
    ["M9", 231.080, 58.000],
    ["M9", 281.080, 42.000],
    ["M9", 281.080, 43.000],
    ["M9", 281.080, 44.000],
    ["M9", 281.080, 45.000],
    ["M9", 281.080, 46.000],
    ["M9", 281.080, 47.000],
    ["M9", 281.080, 48.000],
    ["M9", 281.080, 49.000],
    ["M9", 281.080, 50.000],
    ["M9", 281.080, 51.000],
    ["M9", 281.080, 52.000],
    ["M9", 281.080, 53.000],
    ["M9", 281.080, 54.000],
    ["M9", 281.080, 55.000],
    ["M9", 281.080, 56.000],
    ["M9", 281.080, 57.000],
    ["M9", 281.080, 58.000],
    ["M9", 31.080, 92.000],
    ["M9", 31.080, 93.000],
    ["M9", 31.080, 94.000],
    ["M9", 31.080, 95.000],
    ["M9", 31.080, 96.000],
    ["M9", 31.080, 97.000],
    ["M9", 31.080, 98.000],
    ["M9", 31.080, 99.000],
    ["M9", 31.080, 100.000],
    ["M9", 31.080, 101.000],
    ["M9", 31.080, 102.000],
    ["M9", 31.080, 103.000],
    ["M9", 31.080, 104.000],
    ["M9", 31.080, 105.000],
    ["M9", 31.080, 106.000],
    ["M9", 31.080, 107.000],
    ["M9", 31.080, 108.000],
    ["M9", 81.080, 92.000],
    ["M9", 81.080, 93.000],
    ["M9", 81.080, 94.000],
    ["M9", 81.080, 95.000],
    ["M9", 81.080, 96.000],
    ["M9", 81.080, 97.000],
    ["M9", 81.080, 98.000],
    ["M9", 81.080, 99.000],
    ["M9", 81.080, 100.000],
    ["M9", 81.080, 101.000],
    ["M9", 81.080, 102.000],
    ["M9", 81.080, 103.000],
    ["M9", 81.080, 104.000],
    ["M9", 81.080, 105.000],
    ["M9", 81.080, 106.000],
    ["M9", 81.080, 107.000],
    ["M9", 81.080, 108.000],
    ["M9", 131.080, 92.000],
    ["M9", 131.080, 93.000],
    ["M9", 131.080, 94.000],
    ["M9", 131.080, 95.000],
    ["M9", 131.080, 96.000],
    ["M9", 131.080, 97.000],
    ["M9", 131.080, 98.000],
    ["M9", 131.080, 99.000],
    ["M9", 131.080, 100.000],
    ["M9", 131.080, 101.000],
    ["M9", 131.080, 102.000],
    ["M9", 131.080, 103.000],
    ["M9", 131.080, 104.000],
    ["M9", 131.080, 105.000],
    ["M9", 131.080, 106.000],
    ["M9", 131.080, 107.000],
    ["M9", 131.080, 108.000],
    ["M9", 181.080, 92.000],
    ["M9", 181.080, 93.000],
    ["M9", 181.080, 94.000],
    ["M9", 181.080, 95.000],
    ["M9", 181.080, 96.000],
    ["M9", 181.080, 97.000],
    ["M9", 181.080, 98.000],
    ["M9", 181.080, 99.000],
    ["M9", 181.080, 100.000],
    ["M9", 181.080, 101.000],
    ["M9", 181.080, 102.000],
    ["M9", 181.080, 103.000],
    ["M9", 181.080, 104.000],
    ["M9", 181.080, 105.000],
    ["M9", 181.080, 106.000],
    ["M9", 181.080, 107.000],
    ["M9", 181.080, 108.000],
    ["M9", 231.080, 92.000],
    ["M9", 231.080, 93.000],
    ["M9", 231.080, 94.000],
    ["M9", 231.080, 95.000],
    ["M9", 231.080, 96.000],
    ["M9", 231.080, 97.000],
    ["M9", 231.080, 98.000],
    ["M9", 231.080, 99.000],
    ["M9", 231.080, 100.000],
    ["M9", 231.080, 101.000],
    ["M9", 231.080, 102.000],
    ["M9", 231.080, 103.000],
    ["M9", 231.080, 104.000],
    ["M9", 231.080, 105.000],
    ["M9", 231.080, 106.000],
    ["M9", 231.080, 107.000],
    ["M9", 231.080, 108.000],
    ["M9", 281.080, 92.000],
    ["M9", 281.080, 93.000],
    ["M9", 281.080, 94.000],
    ["M9", 281.080, 95.000],
    ["M9", 281.080, 96.000],
    ["M9", 281.080, 97.000],
    ["M9", 281.080, 98.000],
    ["M9", 281.080, 99.000],
    ["M9", 281.080, 100.000],
    ["M9", 281.080, 101.000],
    ["M9", 281.080, 102.000],
    ["M9", 281.080, 103.000],
    ["M9", 281.080, 104.000],
    ["M9", 281.080, 105.000],
    ["M9", 281.080, 106.000],
    ["M9", 281.080, 107.000],
    ["M9", 281.080, 108.000],
    ["M9", 31.080, 142.000],
    ["M9", 31.080, 143.000],
    ["M9", 31.080, 144.000],
    ["M9", 31.080, 145.000],
    ["M9", 31.080, 146.000],
    ["M9", 31.080, 147.000],
    ["M9", 31.080, 148.000],
    ["M9", 31.080, 149.000],
    ["M9", 31.080, 150.000],
    ["M9", 31.080, 151.000],
    ["M9", 31.080, 152.000],
    ["M9", 31.080, 153.000],
    ["M9", 31.080, 154.000],
    ["M9", 31.080, 155.000],
    ["M9", 31.080, 156.000],
    ["M9", 31.080, 157.000],
    ["M9", 31.080, 158.000],
    ["M9", 81.080, 142.000],
    ["M9", 81.080, 143.000],
    ["M9", 81.080, 144.000],
    ["M9", 81.080, 145.000],
    ["M9", 81.080, 146.000],
    ["M9", 81.080, 147.000],
    ["M9", 81.080, 148.000],
    ["M9", 81.080, 149.000],
    ["M9", 81.080, 150.000],
    ["M9", 81.080, 151.000],
    ["M9", 81.080, 152.000],
    ["M9", 81.080, 153.000],
    ["M9", 81.080, 154.000],
    ["M9", 81.080, 155.000],
    ["M9", 81.080, 156.000],
    ["M9", 81.080, 157.000],
    ["M9", 81.080, 158.000],
    ["M9", 131.080, 142.000],
    ["M9", 131.080, 143.000],
    ["M9", 131.080, 144.000],
    ["M9", 131.080, 145.000],
    ["M9", 131.080, 146.000],
    ["M9", 131.080, 147.000],
    ["M9", 131.080, 148.000],
    ["M9", 131.080, 149.000],
    ["M9", 131.080, 150.000],
    ["M9", 131.080, 151.000],
    ["M9", 131.080, 152.000],
    ["M9", 131.080, 153.000],
    ["M9", 131.080, 154.000],
    ["M9", 131.080, 155.000],
    ["M9", 131.080, 156.000],
    ["M9", 131.080, 157.000],
    ["M9", 131.080, 158.000],
    ["M9", 181.080, 142.000],
    ["M9", 181.080, 143.000],
    ["M9", 181.080, 144.000],
    ["M9", 181.080, 145.000],
    ["M9", 181.080, 146.000],
    ["M9", 181.080, 147.000],
    ["M9", 181.080, 148.000],
    ["M9", 181.080, 149.000],
    ["M9", 181.080, 150.000],
    ["M9", 181.080, 151.000],
    ["M9", 181.080, 152.000],
    ["M9", 181.080, 153.000],
    ["M9", 181.080, 154.000],
    ["M9", 181.080, 155.000],
    ["M9", 181.080, 156.000],
    ["M9", 181.080, 157.000],
    ["M9", 181.080, 158.000],
    ["M9", 231.080, 142.000],
    ["M9", 231.080, 143.000],
    ["M9", 231.080, 144.000],
    ["M9", 231.080, 145.000],
    ["M9", 231.080, 146.000],
    ["M9", 231.080, 147.000],
    ["M9", 231.080, 148.000],
    ["M9", 231.080, 149.000],
    ["M9", 231.080, 150.000],
    ["M9", 231.080, 151.000],
    ["M9", 231.080, 152.000],
    ["M9", 231.080, 153.000],
    ["M9", 231.080, 154.000],
    ["M9", 231.080, 155.000],
    ["M9", 231.080, 156.000],
    ["M9", 231.080, 157.000],
    ["M9", 231.080, 158.000],
    ["M9", 281.080, 142.000],
    ["M9", 281.080, 143.000],
    ["M9", 281.080, 144.000],
    ["M9", 281.080, 145.000],
    ["M9", 281.080, 146.000],
    ["M9", 281.080, 147.000],
    ["M9", 281.080, 148.000],
    ["M9", 281.080, 149.000],
    ["M9", 281.080, 150.000],
    ["M9", 281.080, 151.000],
    ["M9", 281.080, 152.000],
    ["M9", 281.080, 153.000],
    ["M9", 281.080, 154.000],
    ["M9", 281.080, 155.000],
    ["M9", 281.080, 156.000],
    ["M9", 281.080, 157.000],
    ["M9", 281.080, 158.000],
]
# end of bump sources
