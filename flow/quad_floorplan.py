"""sod_quad floorplan: four lane partitions along the south edge, the LLR SRAMs and
the top logic in a strip along the north, pins by interface."""

import os
import re

import plan

design, block = plan.open_design()
width = float(os.environ["FLOORPLAN_WIDTH"])
margin = float(os.environ["FLOORPLAN_MARGIN"])
pitch = float(os.environ["FLOORPLAN_LANE_PITCH"])
lane_y = float(os.environ["FLOORPLAN_LANE_Y"])
strip = float(os.environ["FLOORPLAN_STRIP"])
orients = os.environ["FLOORPLAN_LANE_ORIENTS"].split()
site_width = 0.054
row_pair = 0.54

# Lane partitions, in lane order
lanes = sorted(plan.instances_of(block, "sod_lane"),
               key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(lanes) != 4:
    raise SystemExit(f"expected four lane partitions, found {len(lanes)}")
lane_width = plan.microns(block, lanes[0].getMaster().getWidth())
lane_height = plan.microns(block, lanes[0].getMaster().getHeight())

# Synthesis buffers
design.evalTclString("remove_buffers")

# Outline
# The partitions stand on a band about 3 um high, which holds only the top's
# port buffers and lane-clock root buffers. The strip above them is set by the
# 33.6 um SRAMs with room for their pin-side logic.
core_right = margin + int((width - 2 * margin) / site_width) * site_width
core_top = plan.snap(lane_y + lane_height + strip, row_pair, margin)
height = core_top + margin
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width} {height:.3f}}} "
    f"-core_area {{{margin} {margin} {core_right:.3f} {core_top:.3f}}} "
    f"-site {os.environ['FLOORPLAN_SITE']}")
design.evalTclString(f"source {os.environ['KIT_TRACKS_TCL']}")

# Partitions
# At the front end's lane pitch, with 8 um channels between them that carry only
# routing and supply. Lanes 2 and 3 are mirrored (MY), so that every lane's
# configuration and status pins face the register file at the centre.
row_start = (width - (len(lanes) - 1) * pitch - lane_width) / 2
for index, (lane, orient) in enumerate(zip(lanes, orients)):
    plan.place_macro(block, lane, row_start + index * pitch, lane_y, orient)
    plan.keep_out(block, lane, 4.0, 0.27)

# LLR buffer SRAMs
# Each sits flush with the north core edge above its own lane, so the lane-clock
# write side stays in that lane's column. Its pins face the lane's LLR pins,
# which a mirrored lane has on its east side.
for index, (lane, orient) in enumerate(zip(lanes, orients)):
    srams = plan.instances_of(block, "fakeregfile_128x64")
    srams = [inst for inst in srams if inst.getName().startswith(f"u_llr_buffer{index}.")]
    if len(srams) != 1:
        raise SystemExit(f"expected one LLR SRAM for lane {index}, found {len(srams)}")
    sram = srams[0]
    sram_width = plan.microns(block, sram.getMaster().getWidth())
    sram_height = plan.microns(block, sram.getMaster().getHeight())
    lane_x = row_start + index * pitch
    x = lane_x + lane_width - sram_width if orient == "R0" else lane_x
    plan.place_macro(block, sram, x, core_top - sram_height, orient)
    plan.keep_out(block, sram, 2.0, 2.0)

# South pins
# Each lane's clock, ADC samples and phase code lie right below the partition's
# own pins, so that they cross the band straight.
for index, lane in enumerate(lanes):
    for term in plan.ports(block, rf"lane{index}_(clk|adc_sample\[\d+\]|pi_code\[\d+\]|pi_strobe)"):
        inner = re.sub(rf"^lane{index}_", "", term.getName()).replace("clk", "lane_clk")
        box = lane.findITerm(inner).getBBox()
        x = plan.microns(block, (box.xMin() + box.xMax()) // 2)
        plan.place_pins(design, [term], "south", plan.snap(x, 0.048, 0.012), 0)

# North pins
# core_clk and reg_clk enter at the centre, with the register port west of them
# and the LLR stream east of them. Resets, test and scan lie further west.
track = 0.048
north_pitch = 10 * track
gap = 2.0
west = [
    plan.ports(block, r"lane\d_rst_n", r"core_rst_n", r"reg_rst_n", r"scan_en", r"test_mode"),
    plan.ports(block, r"scan_(in|out)\[\d+\]"),
    plan.ports(block, r"csr_.*"),
]
centre = plan.ports(block, r"core_clk", r"reg_clk")
east = [plan.ports(block, r"llr_.*")]
placed = {term.getName() for group in west + east for term in group} | \
         {term.getName() for term in centre}
south = {term.getName() for term in block.getBTerms() if term.getName().startswith("lane")
         and not term.getName().endswith("rst_n")}
left = [term for term in plan.ports(block, r".*")
        if term.getName() not in placed | south and term.getSigType() == "SIGNAL"]
if left:
    east.append(left)

middle = plan.snap(width / 2, track, 0.012)
plan.place_pins(design, centre, "north", middle - north_pitch / 2, north_pitch)
position = middle - north_pitch / 2 - gap
for group in reversed(west):
    start = plan.snap(position - len(group) * north_pitch, track, 0.012)
    plan.place_pins(design, group, "north", start, north_pitch)
    position = start - gap
if position < margin:
    raise SystemExit("north pins west of the centre do not fit")
position = middle + north_pitch * 1.5 + gap
for group in east:
    position = plan.snap(plan.place_pins(design, group, "north", position, north_pitch) + gap,
                         track, 0.012)
if position > width - margin:
    raise SystemExit("north pins east of the centre do not fit")

plan.check_all_pins_placed(block)
plan.report_utilization(block, 1.0)
plan.save(design)
