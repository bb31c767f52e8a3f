Window SRAM pins off the routing grid
=====================================

The first three detailed routes of the lane (runs lane-7 to lane-9) stopped at
the end of the router's first pass, each time on the same net, the SRAM's read
data bit 20::

    Error: u_back.sram_read_data\[20\] 1 pin not visited #guides = 15
    Error: checkConnectivity break, net u_back.sram_read_data\[20\]
    [ERROR DRT-0206] checkConnectivity error.

A second seed (``-or_seed 2``) failed the same way. Earlier in each log the
router had warned about all 210 signal pins of the macro::

    [WARNING DRT-0418] Term u_back.u_window_sram.u_ram/rdata_out[0] has no pins on routing grid

The kit's register file has 24 nm square pins on M4 along its west face. The
floorplan put the macro flush with the east core edge at x = 54.550 um, so its
pins spanned 54.550 to 54.574 um, while the nearest M3 and M4 crossing tracks
lie at 54.549 and 54.585 um. Every pin was reached off the grid, and one of
them not at all.

``plan.place_macro`` now moves each macro down and left by less than one track
pitch, so that its first signal pin's centre lies on a track of the pin's layer
in both directions. All other pins of the register file and of the partition
follow, since they stand at whole multiples of the track pitch. The SRAM moved
to (54.537, 52.896) um and its read data bit 20 to (54.549, 55.836) um, on the
M3 and M4 tracks. Run lane-10 gave no DRT-0418 warning and passed the first
pass (6,987 violations, which the later passes clear).

The quad places its partitions and LLR SRAMs through the same function, so the
partitions' M5 pins and the SRAMs' M4 pins land on the quad's tracks as well.

Pin width and filler
--------------------

Run lane-10 then routed to 72 violations, all ``Rect Only`` on M5 at 24 of the
partition's north pins, and stopped there for the last 20 passes::

    violation type: Rect Only
        srcs: net:cfg_h1_value[4]
        bbox = (29.1840, 131.5440) - (29.2080, 131.5920) on Layer M5

The pins were 48 nm wide, and the kit's M5 takes only the widths of its width
table (24 nm, then 120 nm and up). A 24 nm wire entering a 48 nm pin makes a
shape that is not a rectangle. ``plan.place_pins`` now draws pins 24 nm wide,
the layer's own width, at both levels.

The same run stopped in filler placement::

    [ERROR DPL-0050] No fillers found for SLVTN.

since only LVT fillers were offered and the SLVT cells that repair had used
need fillers of their own implant beside them. Filler now comes in the final
stage with both sets, so that a filler fault no longer loses the routed
database.
