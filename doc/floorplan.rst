Floorplan and power grid
========================

The processing element is one flat block on IHP SG13G2. Its memories form a
local-memory block in the north-west corner, the program and data memories sit
along the south edge, and the result buffer sits on the east edge under the
keep-out, so that data flows from the pixel input on the west edge to the result
output on the east edge. The floorplan scripts in ``flow/scripts`` derive every
size below from the synthesized netlist and the macro views, so the numbers in
this document are those of the current netlist and move with it.

Die and core
------------

The core is sized so that the standard cells fill 52% of the core area that the
memories, their halos and the keep-out leave free. The cell area is taken from
the synthesized netlist with every flip-flop counted at the area of its scan
twin, because the scan swap follows the floorplan. The die is a rectangle whose
width is 1.4 times its height. The core sits 4.80 um (ten sites) inside the die
on the east and west sides and 3.78 um (one row) on the north and south sides,
which keeps the rows and the Metal1 to Metal5 tracks on the die's grid. The
height is found by bisection, since the free area grows with the die, and the
core is then rounded up to whole sites and rows.

The cell library has no flip-flop without a reset pin, so every register
without a reset is a reset flip-flop with RESET_B tied high, and about 3,000
pins are tied high or low. Synthesis drives them all from one tie cell. Before
the die is sized, ``ties.tcl`` splits each tie net into groups of at most eight
loads, the library's fanout limit, with a tie cell for each group, so that the
cell area that sizes the die is the area that is placed. Loads are grouped in
name order, which keeps a group within one register or module. The flow's own
tie repair, which gives every load a tie cell of its own, is turned off,
because at about 3,800 cells it raised the starting utilization from 52% to
54.4%. Placement later adds tie cells where a group lies too far apart (about
750), which the starting utilization does not count.

.. list-table:: Sizes at the current synthesis
   :header-rows: 1

   * - quantity
     - value
   * - scan-mapped standard cell area, 477 tie cells included
     - 545,111 um²
   * - free area needed (cell area / 0.52)
     - 1,048,290 um²
   * - macro area (nine SRAMs)
     - 528,221 um²
   * - die
     - 1,596.96 x 1,141.56 um (width / height 1.399)
   * - core
     - 1,587.36 x 1,134.00 um
   * - free area after rounding
     - 1,049,677 um²
   * - utilization of the free area, as sized
     - 51.9%
   * - utilization in the floorplan database
     - 51.8%

The floorplan step's first timing repair runs after the die is sized and
changes the cell area by less than 0.1 point.

The plan's estimate of about 1,600 x 1,140 um is met within 1%.

The speed grade ``vpe133`` is a drop-in for release 1.1, so its die is not
sized from its cells: the floorplan step reads the outline from the 1.1
abstract (``OUTLINE_LEF``), 1,596.96 x 1,141.56 um, and keeps it on the site
and row grid. The same memory, pin, keep-out, track and grid scripts then give
the same macro places, pins and obstructions. The grade's 32,245 synthesized
cells fill 52.1% of the free area at the start, against the 52% that would
have sized a die of 1,141.64 um height.

``vpe_lp`` takes the same outline from the same abstract. Its clock gates,
enable multiplexers and compare logic bring its synthesized cells to 53.5%
of the free area at the start. The floorplan check holds a drop-in to at
most three points over the 52% that sized 1.0, the room that placement
density and repair were given.

Keep-out
--------

The keep-out covers the north-east corner of the die, 0.2 of its width by 0.25
of its height (319.39 x 285.39 um). It holds no rows, carries a hard placement
blockage, and has routing obstructions on Metal1 to Metal5. TopMetal1 straps
cross it, since the keep-out leaves the supply layers to the block.

Memories
--------

Every memory has its pins on one long edge, the south edge of the unflipped
view. The halo is 20 um on the pin edge and 10 um on the other edges. Halos are
laid out to abut, never to overlap, so the blocked area is the sum of the halo
boxes clipped to the core. A hard placement blockage covers each macro with its
halo, and rows are cut around these blockages.

.. list-table:: Memory placement (core coordinates, lower left corner, um)
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - x
     - y
   * - ``u_bank0``
     - 256 x 32
     - R0, pins south
     - 0
     - 1,015.22
   * - ``u_bank1``
     - 256 x 32
     - R0, pins south
     - 436.80
     - 1,015.22
   * - ``u_bank2``
     - 256 x 32
     - MX, pins north
     - 39.84
     - 756.44
   * - ``u_bank3``
     - 256 x 32
     - MX, pins north
     - 476.64
     - 756.44
   * - ``u_curblk``
     - 64 x 64
     - MX, pins north
     - 39.84
     - 592.08
   * - ``u_ucode``
     - 256 x 48
     - MX, pins north
     - 0
     - 332.32
   * - ``u_pmem``
     - 512 x 32
     - MX, pins north
     - 0
     - 0
   * - ``u_dmem``
     - 512 x 32
     - MX, pins north
     - 436.80
     - 0
   * - ``u_resbuf_ram``
     - 256 x 32
     - R0, pins south
     - 1,170.72
     - 723.61

The banks sit flush with the north and west core edges. The x pitch of the
banks and of the program and data memories is the macro width plus two side
halos (416.64 + 20 um), rounded to the site. Channel A, between the two bank
rows, is 140 um, of which 100 um are rows for the bank address logic, the read
capture registers (128 flip-flops) and the crossbar at its east end. Channel B,
between the lower banks and the current block, is 100 um, of which 70 um are
rows for the current-block address logic and its read capture. The lower banks
and the current block start 40 um east of the west edge, and that corridor
carries the pixel input from channel A to channel B. The microcode memory lies
midway between the halos of the current block and of the program memory, with
the microsequencer between it and the current block. The result buffer's top
halo abuts the keep-out.

Spare cells
-----------

``vpe_lp`` places 50 groups of spare cells after the scan chains are
stitched, one at each point of a ten by eight grid over the core (columns
every 158 um, rows every 141 um from the core's corner, each point at the
centre of its cell of the grid) that lies at least 20 um from a memory. The
detailed placer moves each cell to the nearest free site with the padding of
its kind. A group holds one each of ``sg13g2_inv_2``, ``sg13g2_buf_2``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a22oi_1`` and
``sg13g2_mux2_1``, and every other group an ``sg13g2_dfrbpq_1``: 300 gates
and 25 flip-flops, with 100 tie cells, about 0.8% of the standard cells. Every
input is tied low and every output is open, and the spares are outside the
scan chains and the clock tree. The floorplan and scan check requires at
least 300 spares, in every eighth of the core's height, tied and open.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``pix_*``
     - west
     - Metal3
     - centred on channel A, 1.26 um (three tracks) apart
   * - ``res_*``
     - east
     - Metal3
     - from 5 um below the result buffer's halo downward, 1.26 um apart
   * - ``clk_core``, ``clk_fabric``
     - south
     - Metal4
     - 20 um east of the data memory's halo, 10.08 um apart
   * - resets, ``ahb_*``, scan
     - south
     - Metal2
     - from 30 um east of the clock pins, 1.92 um (four tracks) apart

Every signal port meets a buffer at its pin. The flow buffers the functional
ports before global placement. The scan ports are buffered when the chains are
stitched, because before the stitch ``scan_in`` is unread and ``scan_en`` and
``scan_mode`` are held by case analysis. These buffers are marked dont-touch,
since timing repair removes buffers that it did not insert itself.

Signals route on Metal2 to Metal5. The global router keeps 65% of Metal2, 50%
of Metal3 and 15% of Metal4 and Metal5 in reserve, since a crowded Metal2 slows
the detailed router.

Reserved Metal5 tracks
----------------------

Metal5 runs horizontally on 0.42 um tracks from the die origin. Every fourth
track from the third is reserved for the chip's frame-memory bus, at
y = 0.84 + 1.68 m um. Each reserved track carries a routing obstruction as wide
as a minimum wire (0.20 um) across the whole die, so wires on the neighbouring
tracks keep their normal spacing (0.42 - 0.20 = 0.22 um against 0.21 um) and no
signal, clock, supply wire or via landing can touch the track. The band between
two reserved tracks is 1.68 - 0.20 = 1.48 um wide and holds three tracks,
centred on a multiple of 1.68 um.

``reserved_tracks.tcl`` finds the reserved tracks on the Metal5 track grid. The
grid scripts, the rules report and the abstract take their positions from it,
so the pattern is written down once.

The obstructions are added after the grid is built, because the grid generator
drops any strap near an obstruction on its layer. The grid script then checks
that no supply shape on Metal5 comes within spacing of a reserved track, and
stops the flow if one does.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps over the memories and TopMetal1
straps, which are the block's supply pins. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch per net
     - note
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um (VDD and VSS alternate)
     - the cells' own rails
   * - TopMetal1
     - vertical straps, block pins
     - 2.2 um
     - about 38.4 um (38.77 um here), VDD half a pitch from VSS
     - outer straps 8.64 um inside the east and west core edges
   * - Metal5
     - horizontal straps over each memory
     - 0.98 um
     - 10.08 um, VSS 5.04 um from VDD
     - centred in free bands, across the Metal4 supply pins

A Metal5 strap must keep 0.24 um (the spacing of a wire 0.39 um or wider) from
the obstructions on both sides, so its width is at most 1.48 - 2 x 0.24 =
1.00 um, and 0.98 um is used. The memory straps sit on every third band (6 x
1.68 um), which leaves two bands in three free for signals that cross the
memories on Metal5.

The TopMetal1 pitch is set by the rows: row pieces between memory halos can be
as narrow as about 20 um, and a rail piece that misses a strap of its own net
floats. With the two nets about 19.2 um apart, every piece of 20 um or more
meets both nets, and the row script drops narrower pieces. The pitch is fitted
to the core width so that the outermost straps stand 8.64 um inside the core
edges, because a rail that runs 35 um past its last strap was the worst point of
the first grid.

Rail stacks
~~~~~~~~~~~

The rails are at y = 3.78 (k + 1) um, and 3.78 = 2 x 1.68 + 0.42, so the rails
fall 0.42, 0.84, -0.42 and 0 um from the nearest band centre in turn. A stacked
via placed on the rail would therefore land on or next to a reserved track for
three rails in four. Each crossing of a rail with a TopMetal1 strap of its net
gets instead this stack:

* Via1, Via2 and Via3 on the rail, four cuts in a row each, with 1.52 x 0.29 um
  pads,
* a Metal4 jog, 1.52 um wide, from the rail to the nearest band centre (0,
  0.42 or 0.84 um),
* Via4 with four cuts and TopVia1 with two cuts at the band centre, on a Metal5
  landing of 1.52 x 0.62 um that stays 0.42 um clear of the reserved tracks.

At the ends of a strap the landing moves one band inward, so that the TopMetal1
enclosure of TopVia1 stays on the strap. The grid generator builds its own
stacks first, since it keeps only straps that connect, and ``pdn_rails.tcl``
replaces them. ``check_power_grid`` then finds every supply shape connected.

Static IR drop
~~~~~~~~~~~~~~

Each via cut has 20 ohm in the technology LEF, so the stacks set the drop.
The flow's vectorless analysis at the slow corner gives 92 mW, and the busiest
stacks, beside the lanes, carry about 0.35 mA. With two cuts a level a stack had
44 ohm and the worst drop was 33 mV on VSS. With four cuts a level and two
TopVia1 cuts it has 22 ohm.

.. list-table:: Worst static drop, flow analysis at the slow corner
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - two cuts a level
     - 20.5 mV (1.71%)
     - 33.2 mV (2.76%)
   * - four cuts a level, fitted strap pitch
     - 14.1 mV (1.18%)
     - 18.3 mV (1.53%)

These figures rest on vectorless activity. The specification's limit is 3% a
rail, and the sign-off's IR check, with the workload's activity and the
TopMetal1 pins as sources, gives the figure that counts.

Abstract view
-------------

The abstract (``views/vpe.lef``) gives the block's size (1,596.96 x
1,141.56 um), its signal pins and its TopMetal1 supply straps as pins. The
keep-out is the chip's space, so the block's footprint is the die less the
keep-out, which starts at (1,277.568, 856.170) um from the block's origin. The
footprint is given as an OVERLAP outline of two rectangles, an L shape, so
that the chip's placer may put cells in the keep-out. The obstructions are:

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction
   * - OVERLAP
     - the footprint
   * - Metal1 to Metal4, TopMetal1
     - the footprint
   * - Metal5
     - the footprint, but an open strip along each reserved track
   * - TopMetal2
     - none

Over the keep-out nothing of the block is obstructed. The block's TopMetal1
straps run across it and appear there only as supply pins, so the chip may
drop vias to Metal5 between them to feed its sensor.

An open strip is 0.62 um wide, centred on the reserved track: a minimum wire
(0.20 um) with the minimum spacing (0.21 um) on each side, which is where the
block's own wires end. The Metal5 obstructions carry a design-rule width of
0.20 um, so the chip's router spaces its wires from them as from minimum
wires, as the block's router did from the track obstructions. The chip routes
its frame-memory bus on the open strips across the block, and freely on
Metal5 over the keep-out.

``abstract_lef.tcl`` writes the outline and these obstructions in place of the
whole-block ones that the router's own abstract gives. The rules report reads
the written abstract and fails on an obstruction or pin on Metal1 to Metal5
over the keep-out, an outline that covers it, or a Metal5 shape within a
wire's reach of a reserved track.

Derivative vpe_w8k
------------------

``vpe_w8k`` is sized from its own netlist by the same scripts, like 1.0 and
unlike the drop-in layouts. Its four 512 x 32 banks are 191.34 um tall
instead of 118.78 um, so the local memory keeps its arrangement and grows by
145.12 um, and the pins keep their edges and order at the new memory places.
The figures below are those of the first synthesis of the derivative's RTL.

.. list-table:: Sizes of vpe_w8k
   :header-rows: 1

   * - quantity
     - value
   * - cells at synthesis
     - 33,800 (4,496 registers), of which 32,347 are logic cells
   * - scan-mapped standard cell area, 478 tie cells included
     - 565,240 um²
   * - macro area (nine SRAMs)
     - 649,147 um²
   * - die
     - 1,672.80 x 1,194.48 um (1.998 mm², width / height 1.400)
   * - core
     - 1,663.20 x 1,186.92 um
   * - free area
     - 1,089,058 um²
   * - utilization of the free area, as sized
     - 51.9%
   * - utilization in the floorplan database
     - 51.8%
   * - keep-out
     - 334.56 x 298.62 um, from (1,338.24, 895.86) um

The plan's estimate of about 1,668 x 1,192 um is met within 0.3%.

The outline is frozen with the RTL at the first full pass: a die of
1,672.80 x 1,194.48 um (1,998,126 um², width / height 1.400) at 51.8% of the
free area at the start, with the keep-out from (1,338.24, 895.86) um. It rests
on the record run of that pass (``runs/vpe_w8k-first-pass.rst``), whose
sign-off reports a die area of 1.99813e+06 um² and a core area of
1.97409e+06 um². The derivative's limits hold it as their area goal (1,978,000
to 2,018,000 um²), and the flow takes it as given (``DIE_OUTLINE``) instead
of sizing the die again, since a die sized from the mended netlist came out
four rows taller. That netlist starts at 52.0% in it.

The die is widened to a multiple of five sites and its height to a multiple
of four rows (``KEEPOUT_ON_GRID``), so that the keep-out's west and south
edges fall on the site and row grid. Sized to whole sites alone, the die was
1,671.84 um wide and the keep-out's west edge fell 0.19 um east of the last
site. The grid generator then cut the Metal1 rails back from the keep-out's
obstruction to an end off the 5 nm manufacturing grid, and the router
reported 138 violations along that edge. The 0.96 um added costs 0.1 point
of utilization, and the routed layout has no violation.

.. list-table:: Memory placement of vpe_w8k (core coordinates, lower left corner, um)
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - ``u_bank0``
     - R0
     - 0
     - 995.58
   * - ``u_bank1``
     - R0
     - 436.80
     - 995.58
   * - ``u_bank2``
     - MX
     - 39.84
     - 664.24
   * - ``u_bank3``
     - MX
     - 476.64
     - 664.24
   * - ``u_curblk``
     - MX
     - 39.84
     - 499.88
   * - ``u_ucode``
     - MX
     - 0
     - 286.22
   * - ``u_pmem``
     - MX
     - 0
     - 0
   * - ``u_dmem``
     - MX
     - 436.80
     - 0
   * - ``u_resbuf_ram``
     - R0
     - 1,246.56
     - 763.30

The west column leaves 278.54 um between the halos of the current block and
the program memory, against 370.74 um in 1.1. The microcode memory takes
148.78 um of it with its halos and stays midway, which leaves 64.88 um of rows
above it for the microsequencer and as much below it for the program memory's
pin side. The microsequencer's registers spread further east than in 1.3 (to
about x = 650 um, against 450 um), but its paths lost no slack at placement.
With the RTL of 1.4 and only the banks changed, its worst path had 0.54 ns of
slack against 0.07 ns in 1.3, and with the derivative's RTL none of its
paths is under 0.7 ns. The memories therefore stay where the plan puts them.

The regular spare grid of ``vpe_lp`` gives 48 groups (312 spares) on this
outline, with 2 groups in the sixth eighth, so a small change of the outline
can take it under the 300 that the floorplan and scan check needs. The
derivative's groups are set from the memory places
(``SPARE_GRID = memories``): in each eighth of the core's height, the row with
the most length clear of the memories by 20 um and clear of the keep-out gets
groups about a tenth of the core's width apart along its free stretches. The
floorplan step reports the count and stops below 300 spares or with an eighth
left empty. On this outline the rows give 63 groups (378 gates and 32
flip-flops, 410 spares), with 5, 10, 10, 10, 10, 7, 8 and 3 groups in the
eighths from the south.

The IR check's feed points are read from the TopMetal1 straps of the routed
layout (``make vpe_w8k-power-sources``), with the chip's strap pitch, width
and offsets of 1.1, until the derivative has an abstract of its own: 344
crossings on 43 ``VDD`` straps and 301 on 43 ``VSS`` straps.
