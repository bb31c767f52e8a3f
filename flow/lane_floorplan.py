"""sod_lane floorplan: outline, window SRAM and pins by interface."""

import os

import plan

design, block = plan.open_design()
width = float(os.environ["FLOORPLAN_WIDTH"])
margin = float(os.environ["FLOORPLAN_MARGIN"])
utilization = float(os.environ["FLOORPLAN_UTILIZATION"])
site_width = 0.054
row_pair = 0.54

# Synthesis buffers
# ABC's buffers go before the area is counted, as repair sizes the nets again.
design.evalTclString("remove_buffers")

# Outline
# The core keeps whole sites across and whole row pairs up, so that rails and
# straps repeat the same way in every copy of the partition. Without a set
# height, the core is as high as the starting utilization asks.
core_right = margin + int((width - 2 * margin) / site_width) * site_width
if os.environ["FLOORPLAN_HEIGHT"]:
    core_top = margin + int((float(os.environ["FLOORPLAN_HEIGHT"]) - 2 * margin) / row_pair) * row_pair
else:
    area = plan.microns(block, plan.microns(block, plan.cell_area(block.getInsts())))
    core_top = margin + -(-area / utilization / (core_right - margin) // row_pair) * row_pair
height = core_top + margin
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width} {height:.3f}}} "
    f"-core_area {{{margin} {margin} {core_right:.3f} {core_top:.3f}}} "
    f"-site {os.environ['FLOORPLAN_SITE']}")
design.evalTclString(f"source {os.environ['KIT_TRACKS_TCL']}")

# Window SRAM
# R0 against the east core edge puts its pins on the west face, towards the
# logic, and leaves no short rows east of it. Its south end sits at about 40%
# of the height, between the forward unit below and the combiner above.
srams = plan.instances_of(block, "fakeregfile_128x64")
if len(srams) != 1:
    raise SystemExit(f"expected one window SRAM, found {len(srams)}")
sram = srams[0]
sram_width = plan.microns(block, sram.getMaster().getWidth())
sram_south = plan.snap(float(os.environ["FLOORPLAN_SRAM_SOUTH"]) * height, row_pair, margin)
plan.place_macro(block, sram, core_right - sram_width, sram_south, "R0")
plan.keep_out(block, sram, 2.0, 2.0)

# Southern units
# The equalizer, the forward unit and the timing loop are kept in a band along
# the south edge, next to the ADC and phase-code pins, so that the loop from
# adc_sample to pi_code stays short. The sample buffer, the backward units and
# the combiner take the rest, around the SRAM and under the LLR pins. The band
# is sized so that both parts start at the same utilization, because other cells
# may not enter it during global placement.
south_units = ("u_ffe.", "u_ffe_lms.", "u_level_lms.", "u_bmu.", "u_acs_fwd.", "u_ted.",
               "u_loop_filter.")
registers = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.getName().startswith(south_units)]
south_cells = plan.fan_in_cells(block, registers)
share = plan.cell_area(south_cells) / plan.cell_area(block.getInsts())
band_top = plan.snap(margin + share * (core_top - margin), row_pair, margin)
plan.guide(block, "south_units", (margin, margin, core_right, band_top), south_cells)
print(f"southern units: {len(registers)} registers, {len(south_cells)} cells, "
      f"{100 * share:.0f}% of the area, band up to {band_top:.2f} um")

# South pins
# lane_clk takes the middle of the edge, the ADC samples lie west of it and
# the phase code east of it, all near the front end's lane centre.
track = 0.048
middle = plan.snap(width / 2, track, 0.012)
south_pitch = 10 * track
plan.place_pins(design, plan.ports(block, "lane_clk"), "south", middle, 0)
adc = plan.ports(block, r"adc_sample\[\d+\]")
plan.place_pins(design, adc, "south", middle - len(adc) * south_pitch, south_pitch)
phase = plan.ports(block, r"pi_strobe", r"pi_code\[\d+\]")
plan.place_pins(design, phase, "south", middle + south_pitch, south_pitch)

# North pins
# West to east: the LLR stream, which the quad's LLR buffer takes above this
# partition, then reset and scan, then configuration and status, which face
# the register file at the centre of the quad.
south_names = {term.getName() for term in adc + phase} | {"lane_clk"}
groups = [
    plan.ports(block, r"llr_.*"),
    plan.ports(block, r"lane_rst_n", r"scan_en", r"test_mode", r"scan_(in|out)\[\d+\]"),
    plan.ports(block, r"cfg_.*"),
    plan.ports(block, r"sts_.*"),
]
grouped = south_names | {term.getName() for group in groups for term in group}
groups.append([term for term in plan.ports(block, r".*")
               if term.getName() not in grouped and term.getSigType() == "SIGNAL"])
groups = [group for group in groups if group]
gap = 1.0
north_pitch = 6 * track
span = sum(len(group) for group in groups) * north_pitch + (len(groups) - 1) * gap
if span > width - 2 * margin:
    raise SystemExit(f"north pins need {span:.1f} um of {width - 2 * margin:.1f}")
position = plan.snap((width - span) / 2, track, 0.012)
for group in groups:
    position = plan.place_pins(design, group, "north", position, north_pitch)
    position = plan.snap(position + gap, track, 0.012)

plan.check_all_pins_placed(block)
plan.report_utilization(block, utilization)
plan.save(design)
