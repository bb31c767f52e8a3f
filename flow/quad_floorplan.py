"""sod_quad floorplan: four lane partitions along the south edge, the LLR SRAMs and
the top logic in a strip along the north, pins by interface."""

import os
import re

import odb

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

# Router cell edges
# The detailed router can lose the access point of a macro pin that a global-routing
# cell edge cuts across, in the repair passes whose worker boxes end on that edge.
# At 204.621 um, every west pin of lane 2's SRAM straddled the edge at x = 204.630 um,
# and each ECO route on quad-22 stopped there with DRT-1231. The SRAM then moves
# toward its pin side by whole M4 track pitches until no cell edge comes within a
# pitch of its pins.
route_cell = plan.um(block, float(os.environ["FLOORPLAN_ROUTE_CELL"]))


def clear_of_route_cells(inst, step_sign):
    term = next(term for term in inst.getITerms()
                if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins())
    layer = term.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
    pitch = block.findTrackGrid(layer).getGridPatternX(0)[2]
    for steps in range(route_cell // pitch):
        cut = False
        for term in inst.getITerms():
            if term.getSigType() != "SIGNAL" or not term.getMTerm().getMPins():
                continue
            box = term.getBBox()
            first = (box.xMin() - pitch) // route_cell + 1
            if first * route_cell < box.xMax() + pitch:
                cut = True
                break
        if not cut:
            return
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + step_sign * pitch, y)
        inst.setPlacementStatus("FIRM")
    raise SystemExit(f"no place clear of the router's cell edges for {inst.getName()}")


# LLR buffer SRAMs
# Each sits flush with the north core edge above its own lane, so the lane-clock
# write side stays in that lane's column. It stands over the end of the column
# where the lane's LLR pins are (the west end, or the east end for a mirrored
# lane) and its pins face the centre. Both ports' logic then lies between the
# SRAM and the centre, and the middle of the strip is left to the read sides,
# the arbiter, the monitor and the register file. With the two middle SRAMs
# beside the centre, everything crossing the strip squeezed through the 8 um
# gap between them and the clock nets there detoured through the channels.
for index, (lane, orient) in enumerate(zip(lanes, orients)):
    srams = plan.instances_of(block, "fakeregfile_128x64")
    srams = [inst for inst in srams if inst.getName().startswith(f"u_llr_buffer{index}.")]
    if len(srams) != 1:
        raise SystemExit(f"expected one LLR SRAM for lane {index}, found {len(srams)}")
    sram = srams[0]
    sram_width = plan.microns(block, sram.getMaster().getWidth())
    sram_height = plan.microns(block, sram.getMaster().getHeight())
    lane_x = row_start + index * pitch
    if orient == "R0":
        x, sram_orient = lane_x, "MY"
    else:
        x, sram_orient = lane_x + lane_width - sram_width, "R0"
    plan.place_macro(block, sram, x, core_top - sram_height, sram_orient)
    clear_of_route_cells(sram, 1 if sram_orient == "MY" else -1)

    # Keep-out
    # The 210 pins on the SRAM's inner edge get 5 um clear of cells to fan out in,
    # and the band under the SRAM has no rows, so that the strip's horizontal
    # routes pass under it on tracks that no cell uses. With 2 um all round, the
    # placed route estimate overflowed 109 routing cells beside and under the
    # SRAMs of lanes 1 and 2 (quad-18), and with the band's rows kept, 49, most
    # of them over the SRAM of lane 2 (quad-21).
    lane_top = plan.microns(block, lane.getBBox().yMax()) + 0.27
    below = plan.microns(block, sram.getBBox().yMin()) - lane_top
    if orient == "R0":
        plan.keep_out(block, sram, 2.0, 2.0, east=5.0, south=below)
    else:
        plan.keep_out(block, sram, 2.0, 2.0, west=5.0, south=below)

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

# Lane clock trunks
# Each lane clock reaches its partition's pin on the south edge and some 330
# sinks in the strip, 130 um further north. A buffer beside the port drives one
# wire over the partition to a root buffer in the middle of the lane's column of
# the strip, and every strip sink hangs on that root. Global placement then
# keeps those sinks in the strip, and the tree grows from the root. Hung on the
# port, the sinks were pulled into the band under the partitions, and their tree
# spread over 180 ps. Both buffers are fixed where they are placed here.
trunk_master = block.getDb().findMaster(os.environ["FLOORPLAN_TRUNK_BUFFER"])
rows = {row.getOrigin()[1]: row for row in block.getRows()}


def place_fixed(inst, x, y):
    """Puts a cell on the row nearest y and the site nearest x, and fixes it."""
    origin_y = min(rows, key=lambda row_y: abs(row_y - plan.um(block, y)))
    row = rows[origin_y]
    site = row.getSite().getWidth()
    origin_x = row.getOrigin()[0]
    inst.setOrient(row.getOrient())
    inst.setLocation(origin_x + round((plan.um(block, x) - origin_x) / site) * site, origin_y)
    inst.setPlacementStatus("FIRM")


strip_middle = lane_y + lane_height + strip / 2
for index, lane in enumerate(lanes):
    clock = f"lane{index}_clk"
    port_net = block.findNet(clock)
    partition_pin = lane.findITerm("lane_clk")
    loads = [term for term in port_net.getITerms() if term.getInst().getName() != lane.getName()]

    root = odb.dbInst_create(block, trunk_master, f"strip_root_{clock}")
    place_fixed(root, row_start + index * pitch + lane_width / 2, strip_middle)
    strip_net = odb.dbNet_create(block, f"strip_{clock}")
    strip_net.setSigType("CLOCK")
    for term in loads:
        term.disconnect()
        term.connect(strip_net)
    root.findITerm("Y").connect(strip_net)

    trunk = odb.dbInst_create(block, trunk_master, f"strip_trunk_{clock}")
    port_box = block.findBTerm(clock).getBPins()[0].getBBox()
    place_fixed(trunk, plan.microns(block, port_box.xCenter()), margin + row_pair)
    trunk_net = odb.dbNet_create(block, f"trunk_{clock}")
    trunk_net.setSigType("CLOCK")
    trunk.findITerm("A").connect(port_net)
    trunk.findITerm("Y").connect(trunk_net)
    root.findITerm("A").connect(trunk_net)
    print(f"{clock}: {len(loads)} strip sinks behind strip_root_{clock}")

plan.check_all_pins_placed(block)
plan.report_utilization(block, 1.0)
plan.save(design)
