Integration notes
=================

The processing element is delivered as a hard block, ``vpe``, placed four
times on the encoder chip, in two speed grades: the 118 MHz grade, whose
current release is 1.1, a functional ECO on the layout of release 1.0, and the
133 MHz grade ``vpe133``, released as 1.2, which has the function of 1.1 laid
out anew for a 7.5 ns core clock (``doc/release_notes.rst``). ``make
signoff`` builds the hand-off views of all three layouts: those of 1.0 into
``build/vpe/views``, those of 1.1 into ``build/vpe/views-eco`` and those of
``vpe133`` into ``build/vpe133/vpe/views``, with the same files. The abstract
and the timing models are also committed, those of 1.0 in ``views/``, those of
1.1 in ``views/1.1/`` and those of the grade in ``views/vpe133/``, and
sign-off checks that the committed ones equal the rebuilt ones. The three
abstracts have the same outline, pins and obstructions: the ECO moved no pin
and no 1.0 cell, and the grade was laid out in the outline of 1.1 with the
same pin and grid scripts, which the abstract comparison confirms for every
grade layout. Only the timing models, netlist, SPEF, SDC views and GDS differ
between the grades.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - content
     - committed
   * - ``vpe.lef``
     - abstract: size, footprint, pins, obstructions
     - yes
   * - ``vpe_func_slow.lib``, ``vpe_func_fast.lib``
     - timing model in ``func``, at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners
     - yes
   * - ``vpe_shift_slow.lib``, ``vpe_shift_fast.lib``
     - timing model in ``shift``, chain ends included
     - yes
   * - ``vpe.gds``
     - layout, SRAMs merged
     - no
   * - ``vpe.v``
     - routed netlist
     - no
   * - ``vpe_slow.spef``, ``vpe_fast.spef``
     - parasitics at the maximum and minimum extraction corners
     - no
   * - ``vpe_func_slow.sdc``, ``vpe_func_fast.sdc``, ``vpe_shift_slow.sdc``,
       ``vpe_shift_fast.sdc``
     - constraints of each mode at one corner, plain SDC
     - no

Each timing model was written in a session with one corner loaded, from that
corner's extraction and from the mode's constraints without
``set_driving_cell``, so no model carries another corner's delays or the
port driver's delay.

The models hold the block's 5% on-chip variation inside their setup and hold
arcs, where a chip's cell derate does not reach, and their clock-to-output
arcs are nominal, for the chip to derate. Timed with 5% derates on cells and
nets, they gave the routed layout's setup, hold and clock-to-output within
3.4 ps on every one of the 104 arcs compared (``models-check`` in the
sign-off run of ``d9b6c97``, ``runs/signoff-chain-ends.rst``). A chip timed
with another derate gets input checks off by the difference.

Choosing a grade
----------------

The chip picks a grade by its core clock. The 118 MHz grade (views of 1.1)
meets a ``clk_core`` period of 8.474 ns and no shorter; ``vpe133`` meets
7.5 ns, and also any longer period, since its hold checks do not depend on
the period. The two grades place in the same site with the same abstract, so
the chip's floorplan, pin access, power connection, bus tracks and keep-out
do not change when the grade does. The chip swaps the timing models, the
netlist, the SPEF, the SDC views and the GDS of the block, and times its own
paths to the block's ports again, because the grades' port timing differs
(their clock insertion delays and port registers differ). All four copies on
a chip clocked above 118 MHz must be ``vpe133``.

The grade's port budgets are the same in nanoseconds as those of the 118 MHz
grade (AHB 6.7 ns, pixel input 3.8 ns, result outputs 3.4 ns, from the mean
clock arrival), so the chip's wires to the ports keep their time and the
block's share of each period shrinks. The grade also bounds ``scan_out`` in
``func`` from the mean clock arrival with the result port's 3.4 ns, where
the 118 MHz grade bounds it from the clock pin. Its workload draws 44.9 mW at
the typical corner against 40.2 mW, and the static IR drop was checked with
the same feed points (``runs/release-1.2.rst``).

.. list-table:: Grades
   :header-rows: 1

   * - grade
     - release
     - ``clk_core``
     - committed views
     - sign-off configuration
   * - 118 MHz
     - 1.1 (ECO of 1.0)
     - 8.474 ns
     - ``views/1.1/``
     - ``signoff/vpe_eco.toml``
   * - ``vpe133``, 133 MHz
     - 1.2
     - 7.5 ns
     - ``views/vpe133/``
     - ``signoff/vpe133.toml``
   * - ``vpe_lp``, 118 MHz with gated clocks
     - 1.3
     - 8.474 ns
     - ``views/vpe_lp/``
     - ``signoff/vpe_lp.toml``
   * - ``vpe_lp-eco``, 1.3 with the doorbell overrun bit
     - 1.4
     - 8.474 ns
     - ``views/vpe_lp-eco/``
     - ``signoff/vpe_lp-eco.toml``
   * - ``vpe_lp-fix``, 1.4 with three function faults mended
     - not released
     - 8.474 ns
     - ``views/vpe_lp-fix/``
     - ``signoff/vpe_lp-fix.toml``

Choosing between 1.3 and 1.1
----------------------------

``vpe_lp`` (release 1.3) is the 118 MHz block with the clocks of its idle
registers gated. It places in the same site with the same abstract, meets the
same core period and port budgets, and has the same function cycle for cycle
at the ports, so a chip clocked at 118 MHz takes 1.3 in place of 1.1 for its
lower power and swaps the same files as for a change of grade. Its clock
insertion delay is larger, because the tree runs through the clock gates,
so the chip times its paths to the block's ports again with the 1.3 models.
In ``shift`` the tester's budget of 0 to 20 ns at the clock pins holds as for
1.1. The figures are in ``runs/release-1.3.rst``.

Release 1.4
-----------

Release 1.4 (``vpe_lp-eco``) is 1.3 with a metal-only change. Software gets
``STATUS`` bit 5, the doorbell overrun bit, and ``ID`` reads ``0x0001_0204``
(revision 2), by which it can tell the two apart (interface specification,
Doorbell). Everything else is the function of 1.3, cycle for cycle at the
ports. The base layers, Metal1, TopMetal1 and TopMetal2 are those of 1.3, so
a chip whose base layers carry 1.3 takes 1.4 by a new set of the masks Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. The site, pins and
abstract are those of 1.3 and 1.1. The timing models are rebuilt from the
changed layout and differ from 1.3's by the few picoseconds that the new
wires add along the tree; the chip times its paths to the block with the 1.4
models and SDC views. The change uses 13 of the 325 spare cells. The
figures are in ``runs/vpe_lp-eco.rst`` and ``runs/release-1.4.rst``.

Mended 1.4, vpe_lp-fix
----------------------

``vpe_lp-fix`` is 1.4 with three function faults mended, and ``ID`` reads
``0x0001_0304`` (revision 3). Firmware sees two changes (interface
specification, Doorbell and Microsequencer). A core ``DOORBELL`` write with
bit 5 clear takes the doorbell, and one with bit 5 set clears the overrun bit
and leaves the flag, so firmware for 1.4 that clears both at once with one
write must be changed. ``RING_MARGIN`` may be as small as 9, where 1.4 and
earlier need 10 or more to keep the ring from overflowing. The third fault
needs no software change: on 1.4 and earlier a core reset that falls while an
AHB transfer to the block is in its data phase can hold ``ahb_hreadyout`` low
until the next bus reset, so chips that keep those releases should assert
``rst_core_n`` only while no transfer to the block is pending. On
``vpe_lp-fix`` such a transfer is answered with ERROR within the 40-cycle
bound.

The mended design is laid out anew in the site, pins and abstract of 1.1 and
1.3, so it is a drop-in for them, but every mask changes and its timing
models and SDC views are its own. The figures are in
``runs/vpe_lp-fix.rst``.

Derivative vpe_w8k
------------------

``vpe_w8k`` is the element with an 8 KiB search window, for cameras whose
scenes move faster than a search of +/-16 pixels can follow. It has the
ports, clocks, resets, modes, port budgets and power goal of 1.4, and the
mended function of ``vpe_lp-fix``, but a die
of its own, sized from its netlist, so it is a new site on the chip and not a
drop-in for 1.1 to 1.4. Its outline, pins and timing models come with its
release. Chips that keep the +/-16 reach keep 1.3 or 1.4.

Firmware must be rebuilt for the derivative. ``AG0`` and the result writer
take 13-bit steps with bit 12 as the sign, so a step that a program for 1.4
masks to 12 bits reads as a positive step (-48 written as ``0xFD0`` reads as
+4,048). ``PIX_ADDR`` and ``PIX_COUNT`` gain a bit each, and one descriptor
of 1,024 beats loads the whole window. Software tells the derivative by
``ID`` = ``0x0002_0004``. The real-time search is the 1,089 candidates of a
+/-16 search, centred on a predicted vector of up to +/-16 so that it reaches
+/-32. A full +/-32 search takes four times the cycles and is meant for
stills and tests.

Spare cells
-----------

``vpe_lp`` carries spare cells for a later metal-only change. A group stands
at each point of a ten by eight grid over the core that lies at least 20 um
from a memory, 50 groups in all. Each group holds an ``sg13g2_inv_2``, an
``sg13g2_buf_2``, an ``sg13g2_nand2_2``, an ``sg13g2_nor2_2``, an
``sg13g2_a22oi_1`` and an ``sg13g2_mux2_1``, and every other group an
``sg13g2_dfrbpq_1``: 300 gates and 25 flip-flops, named
``spare_GROUP_KIND``. Their inputs, the flip-flops' clock and reset
included, are tied low through the group's own ``sg13g2_tielo`` cells
(``spare_GROUP_tieN``, at most eight inputs each), and their outputs are open.
A change cuts an input from its tie net and wires it on Metal2 to Metal5. A
spare flip-flop has no scan path and no clock until the change gives it one,
and it then needs its own hold check against the tree. The floorplan and scan
check counts the spares and checks that each input is tied and each output
open, except those that a change lists as used.

Release 1.4 used 13: ``spare_14_dfrbpq_1`` (the overrun register, on the
free-running leaf ``clknet_leaf_33_clk_core_trunk_3_3_net``, without scan),
the inverter, NAND2, NOR2, AND-OR-invert and multiplexer of group 14, the
NAND2 and AND-OR-invert of group 24, the NOR2 and multiplexer of group 15 and
the inverter, NAND2 and NOR2 of group 8. 312 remain (24 flip-flops), tied and
open, in every eighth of the core's height. The overrun register is the only
flip-flop outside the scan chains, so a stuck-at fault in it is found by the
function tests only.

``vpe_w8k`` carries the same groups, placed from its memory places along the
freest row of each eighth of the core's height rather than on the ten by eight
grid: 63 groups, 378 gates and 32 flip-flops, 410 spares in all, every one
unused, tied and open in the layout of its first full pass, in all eight
eighths.

Constraints
-----------

Each SDC view is written back by the timer from a session with one corner
loaded: the routed database, that corner's sign-off extraction and the mode's
full constraints from ``constraints/``. It holds plain SDC commands only, in
ns and pF as its ``set_units`` line states, and names no file or procedure, so
it reads without the procedures that place the port budgets. In
``func`` every budget names its reference register with ``-reference_pin``,
the register nearest the mean clock arrival at that corner, so the slow and
fast views name different registers.

Every clock, uncertainty, derate, case analysis, exception, port delay,
driving cell and load of the source constraints is in the views. Compared
line by line with the constraints as sign-off read them in the release 1.0
run, the views differ only in the order of the exceptions and in the
reference registers. At the slow corner sign-off named
``u_ahb.hrdata[4]$_DFFE_PN0P_/CLK`` and
``u_cpu.u_regfile.g_register[15].q[5]$_DFF_P_/CLK``, where the views name
``u_ahb.hrdata[6]$_DFFE_PN0P_/CLK`` and
``u_pixin.head_data[43]$_DFFE_PP_/CLK``. At both corners the mean arrivals of
the two registers named for a clock lie within 0.3 ps of each other. Settings that are no SDC
commands are left to the timer: on-chip variation analysis, recovery and
removal checks and clock gating checks must be on, as they were at sign-off.

``make sdc-check`` times the routed netlist and extraction with each view
alone, from a folder that holds only those three files, in a session that
refuses ``source`` and has the sign-off directory hidden under an empty mount.
It fails on a view that sources a file, names an absolute path or a command
that is not a constraint, on any error or warning while the view is read, on a
missing view or figure, and on a worst slack more than 3 ps from the sign-off
report's. On the release 1.0 layout, run by hand against that release's
sign-off report:

.. list-table:: Worst slack with the views alone (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, view
     - hold, sign-off
     - hold, view
   * - ``func``
     - slow
     - 0.350630
     - 0.349444
     - 0.308942
     - 0.308807
   * - ``func``
     - fast
     - 1.294775
     - 1.294718
     - 0.088433
     - 0.088471
   * - ``shift``
     - slow
     - 14.394143
     - 14.393073
     - 0.308987
     - 0.308871
   * - ``shift``
     - fast
     - 14.301996
     - 14.302082
     - 0.088411
     - 0.088451

In the release run of 1.1 the check passed on both layouts, on the 1.1 layout
within 1.1 ps of its sign-off (``runs/release-1.1.rst``).

The check compares the worst slack of each mode and corner, which no port
path sets on this layout, so a budget whose paths keep more slack than the
worst one is not covered by it. Port paths also depend on how the timer
takes the reference register's clock arrival. Sign-off takes its late
arrival for setup and its early one for hold, while the router's timer takes
the early one for setup and the late one for hold, with reconvergence credit,
and so reads output paths worse, by 0.21 ns for ``res_data`` setup in
``func`` at the slow corner. The worst input paths compared there
(``pix_valid`` setup, ``ahb_haddr`` hold) agreed within 0.5 ps.

Placement
---------

The block is 1,596.96 x 1,141.56 um. Its footprint is the die less the
keep-out, given in the abstract as an L-shaped OVERLAP outline. The keep-out
is the north-east corner from (1,277.568, 856.170) um to the block's corner,
and holds no cells and no Metal1 to Metal5 shapes of the block, so the chip
places its process monitor and thermal sensor there and routes to them on any
layer. The block's TopMetal1 straps cross the keep-out as supply pins.

One Metal5 track in four, at y = 0.84 + 1.68 m um from the block's origin, is
free of any shape of the block, and the abstract opens a 0.62 um strip along
each of them for the chip's frame-memory bus. The chip places every copy so
that these tracks fall on its own bus tracks. With the bus at y = 0.84 +
1.68 k um on the chip, an R0 or MY copy needs its y origin on a multiple of
1.68 um. A copy mirrored top to bottom (MX or R180) has the tracks at
multiples of 1.68 um from its origin, so its origin must lie 0.84 um off that
grid.

Pins
----

Signal pins are on Metal2 and Metal3 at the edges, and the two clocks on
Metal4. The table is generated from the abstract.

.. include:: pin_table.rst

Power
-----

The supply pins are the block's TopMetal1 straps, 41 for ``VDD`` and 41 for
``VSS``, 2.2 um wide at a pitch of 38.77 um across the whole height. The chip
connects them from TopMetal2, which the block leaves free.

The workload draws 40.1 mW at the typical corner (1.20 V, 25 C), the only
corner at which power was run; ``vpe_lp`` draws 26.2 mW, with a static drop
of 0.040% at the same feed points (``runs/release-1.3.rst``).

The chip feeds the straps from its own TopMetal2 straps, which run east to
west and meet each TopMetal1 strap of their net only at the chip's pitch, so
the current flows along TopMetal1 from each crossing. The block is checked for
a chip grid of 10 um TopMetal2 straps at a pitch of 150 um for each net.
``make power-sources`` reads the straps from the committed abstract and writes
the IR check's feed points into ``signoff/vpe.power.toml``, one at the middle
of each crossing of a chip strap with a block strap of the same net. A
crossing counts where the two overlap by at least 2.0 um along the strap,
which a TopVia2 cut with its TopMetal2 enclosure needs. The sign-off takes
each feed as a point on the strap, not as the area of the overlap.

The chip's offset against the block is not known to the block. The drop was
therefore taken at a stated offset, with ``VDD`` straps centred at y = 45 +
150 k um and ``VSS`` straps at y = 120 + 150 k um from the block's origin, and
at three others for each net: a chip strap just too far past the south end of
the block's straps to land a via, the same at the north end, and crossings
that put the point of largest drop with the default feed midway between two of
them. The first two leave the longest end of every strap unfed. Each figure
comes from the sign-off's IR check on the layout of release 1.0 (``cf4a3b7``),
with the workload's activity and a copy of the configuration that included the
feed points.

.. list-table:: Static IR drop, typical corner, 40.1 mW
   :header-rows: 1

   * - feed
     - offset, ``VDD`` / ``VSS``
     - feed points
     - ``VDD``
     - ``VSS``
   * - along every strap
     -
     - 41 / 41 straps
     - 0.566 mV (0.047%)
     - 0.695 mV (0.058%)
   * - stated offset
     - 45 / 120 um
     - 328 / 287
     - 0.592 mV (0.049%)
     - 0.724 mV (0.060%)
   * - south ends unfed
     - 0.45 / 0.04 um
     - 287 / 287
     - 0.576 mV (0.048%)
     - 0.727 mV (0.061%)
   * - north ends unfed
     - 91.11 / 91.52 um
     - 287 / 287
     - 0.589 mV (0.049%)
     - 0.713 mV (0.059%)
   * - worst point midway
     - 57.87 / 145.01 um
     - 328 / 287
     - 0.593 mV (0.049%)
     - 0.727 mV (0.061%)

The worst point was the same in every run, ``clkbuf_leaf_1_clk_core_trunk_2_4``
at (44.1, 732.9) um on ``VDD`` and ``_53567_`` at (33.7, 820.0) um on ``VSS``.
Feeding at the crossings adds at most 0.032 mV, because most of the drop lies
in the via stacks and rails below TopMetal1. ``signoff/vpe.power.toml`` holds
the last row, which gave the largest drop on both rails. The sign-off of
release 1.1 feeds its IR check from that file, and gave 0.049% (0.593 mV) on
``VDD`` and 0.061% (0.727 mV) on ``VSS`` at 40.2 mW
(``runs/release-1.1.rst``). The grade ``vpe133`` has the same straps, and its
configuration feeds the IR check from the same file; the record run of the
grade gave 0.054% (0.648 mV) on ``VDD`` and 0.056% (0.671 mV) on ``VSS`` at
44.9 mW, both rails worst at the clock buffer ``clkbuf_0__00382_`` near (269.7, 690) um.

The static IR drop limit of 3% a rail is the block's share of the drop from
the chip's supply to the block's cells. The drops of the two levels add, so
the chip's drop from its bumps to the crossings of its TopMetal2 straps with
the block's straps comes on top of the block's figure. The chip's supply
budget must therefore leave 3% a rail to each copy, and the chip's own drop
must fit in what remains. That drop is not checked at block level.

Clocks
------

``clk_core`` (118 MHz) and ``clk_fabric`` (75 MHz) enter on Metal4 pins at the
south edge and are asynchronous to each other. The block's own clock trees
start at these pins, and the timing models carry their insertion delays in
every arc. The mean arrival at the registers and the spread of the port
registers around it were, in the sign-off run of ``d9b6c97``:

.. list-table:: Clock insertion delay and port register skew
   :header-rows: 1

   * - clock
     - corner
     - mean arrival
     - port registers, largest distance from the mean
   * - ``clk_core``
     - slow
     - 2.435 ns
     - 56 ps (210 registers)
   * - ``clk_core``
     - fast
     - 1.061 ns
     - 43 ps
   * - ``clk_fabric``
     - slow
     - 0.463 ns
     - 3 ps (88 registers)
   * - ``clk_fabric``
     - fast
     - 0.204 ns
     - 3 ps

In ``vpe133`` the trees are built the same way, and the record run of the
grade (``e0548e7``) gave mean arrivals of 2.608 ns (slow) and 1.137 ns (fast)
on ``clk_core``, with its 218 port registers within 43 ps, and 0.501 ns and
0.231 ns on ``clk_fabric``, within 8 ps. The grade clocks its program and data
memories about 0.4 ns ahead of their capture registers; the chip sees this
only inside the block.

In ``vpe_lp`` the trees run through 85 clock gates, and its record run
(``bf01c85``) gave mean arrivals of 3.197 ns (slow) and 1.347 ns (fast) on
``clk_core`` and 0.671 ns and 0.283 ns on ``clk_fabric``. Its port registers
lie up to 178 ps from the mean, because the result output's registers sit
behind a gate and take the edge early; the timing models and SDC views carry
this.

In ``vpe_w8k`` the record run at ``7817c3b`` gave mean arrivals of 2.665 ns
(slow) and 1.134 ns (fast) on ``clk_core``, with its 211 port registers
within 57 ps (slow) and 40 ps (fast), and 0.647 ns and 0.273 ns on
``clk_fabric``, within 11 ps and 10 ps (the first full pass's record run at
``7de30e5``: 2.839 ns and 1.200 ns, within 70 ps and 74 ps). Its views come
with its release.

In ``shift`` both clocks run at 25 MHz from one tester edge. The chip may
deliver them to the two pins up to 5 ns apart, either way. The lockup latch
between the fabric and core segments of chain 0 absorbs that skew, and sign-off
times the step with 5 ns more uncertainty between the clocks.

Interface budgets
-----------------

In ``func`` every budget counts from the mean clock arrival at the block's
registers, so the chip balances the clock of its own port registers to that
arrival, which the timing models give.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - interface
     - clock
     - outside delay, each way
   * - AHB-Lite slave, ``ahb_irq``, ``rst_fabric_n``
     - ``clk_fabric``
     - 6.7 ns
   * - pixel input (``pix_*``)
     - ``clk_core``
     - 3.8 ns
   * - result output (``res_*``)
     - ``clk_core``
     - 3.4 ns
   * - ``rst_core_n``
     - none
     - asynchronous, synchronized inside
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - unused in ``func``; bounded to one core period

In ``shift`` the tester holds the functional inputs still and samples no
functional output, so those ports are bounded to one 40 ns period and carry
no hold check. The chain ends count from the edge at the block's clock pin:
``scan_in[0]`` changes 0 ns to 20 ns after the ``clk_fabric`` edge,
``scan_in[7:1]`` 0 ns to 20 ns after the ``clk_core`` edge, and ``scan_out``
holds past the ``clk_core`` edge and settles within 20 ns of it. The block
pads the path to each chain's first flop so that an input that changes right
at the pin's edge is taken on the next one. In the sign-off run of ``d9b6c97`` the models give
``scan_in[1]`` a hold requirement of -0.59 ns at the fast corner and -1.44 ns
at the slow one against the ``clk_core`` pin, so an input that changes at the
edge keeps about 0.5 ns, and ``scan_out`` held 1.24 ns past the edge at the
fast corner and settled with 14.4 ns to spare at the slow one.

Timing the chip
---------------

The timing models serve for the chip's own timing: ``vpe_func_*.lib`` in the
functional mode and ``vpe_shift_*.lib`` in scan shift, with the chain ends.
For flat timing, read ``vpe.v`` for each copy, link the chip, and read each
copy's ``vpe_slow.spef`` or ``vpe_fast.spef`` with ``read_spef -path`` and the
copy's instance path. The SDC view of the mode and corner then gives the lines
that the copy adds to the chip's constraints. The view names cells and pins
from the block's top, so each of them takes the copy's instance path as a
prefix, for example ``[get_cells {u_vpe0/u_ahb.addr_q[0]$_DFFE_PP_}]``.

.. list-table:: SDC view lines in flat timing of the chip
   :header-rows: 1

   * - lines of the view
     - in the chip
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - kept, on the copy's pins (``[get_pins {u_vpe0/scan_en}]``) or on the
       chip's net that drives them
   * - ``set_max_delay``, ``set_false_path`` from or to a block port
     - kept, with the port as the copy's pin and ``-from`` or ``-to``
       replaced by ``-through``, since a pin inside the chip is no start or
       end point
   * - ``set_max_delay``, ``set_false_path`` from the block's registers
       (``shift``)
     - kept, with the cells prefixed
   * - ``set_max_delay``, ``set_false_path`` between ``clk_core`` and
       ``clk_fabric``
     - kept, naming the chip clocks that reach the copy's clock pins
   * - ``create_clock``, ``set_propagated_clock``, ``set_clock_uncertainty``
     - dropped, because the chip's clocks reach the copy's pins through the
       chip's own trees
   * - ``set_input_delay``, ``set_output_delay``
     - dropped, because the chip's paths through the copy's pins replace the
       budgets
   * - ``set_driving_cell``, ``set_load``
     - dropped, because the chip's cells drive and load the copy's pins
   * - ``set_timing_derate``
     - dropped for the chip's own, which must be at least the block's 5%,
       early and late, on cells and nets
   * - ``set_units``, ``current_design``
     - dropped

An exception between the two clocks applies to every path between the chip
clocks that it names. Where the chip times other paths between those clocks
differently, it names the copy's registers of each clock instead. The chip
must not declare the two clocks asynchronous with ``set_clock_groups``,
because that removes the bound on the copy's crossings. In ``shift`` the
5 ns of extra uncertainty between the clocks is dropped with the rest, and
the chip times the real skew between the copy's clock pins, which must stay
within 5 ns.

These rules were tried by hand on the release 1.0 layout with one copy,
``u_vpe0``, in a wrapper whose ports are the copy's ports. The wrapper took the
dropped lines of the view as its own constraints, with the reference pins
prefixed, and the kept lines rewritten as above. In both modes at both
corners the flat copy timed the same endpoints as the block (22,448 in
``func``, 19,596 in ``shift``), with the worst setup and hold within 1.6 ps,
and every endpoint within 5 ps except two hold endpoints in the accumulator
(``u_cop.u_accum.lane_sum_q[32]`` and ``[33]``), which read up to 80 ps worse
and kept more than 0.4 ns. The ports' own nets are only partly annotated in
the flat copy, because the chip's wires outside the block are not in the
block's extraction. Not tried: several copies, chip clocks under other names,
exceptions rewritten to the copy's registers, and the chip's own paths in
place of the budgets.

Resets
------

``rst_core_n`` may be asserted at any time and is synchronized inside the
block in both directions, so it takes effect two ``clk_core`` edges after it
falls. ``clk_core`` must run during the reset, which must cover at least three
of its rising edges. The memories keep their contents across it, so a core
reset alone needs no reload, but not across test mode. ``rst_fabric_n`` is the
bus reset and must be released synchronously to ``clk_fabric``, as the AHB
fabric already does, and must cover at least one rising edge of that clock. A
reset of one domain leaves the other running, with the outcomes given in the
interface specification.

Bus and streams
---------------

The AHB-Lite port is a plain slave with wait states: every transfer crosses
into the core domain and completes within 40 fabric cycles. Before the first
run, the host loads the program memory and the microcode over AHB while
``RUN_CTRL`` is 0, writes the quantizer tables into the data memory, and then
sets ``RUN``. The doorbell and interrupt pair carries mailbox messages, whose
contents sit in the data memory.

The frame-memory DMA feeds 64-bit pixel beats. A core reset cancels the
pixel descriptor and drops ``pix_ready``, so the DMA must restart its
transfer once the firmware arms a new descriptor; beats already accepted are
lost. The entropy coder reads records that start with a header beat, marked
by ``res_first``, holding the macroblock number and the number of data beats
that follow. A core reset can cut a record short without ``res_last``. The
coder must start a new record at every ``res_first`` and discard the
unfinished one, since counting beats against the header cannot find the next
header after a cut.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 559 to 560 flops,
stitched by location. Chain 0 starts with the ``clk_fabric`` flops and passes
into the core domain through a lockup latch; every chain ends on a
``clk_core`` flop. ``scan_mode`` bypasses the core reset synchronizer and holds
the SRAMs quiet, and ``scan_en`` selects shift. The chains of the four copies
may be linked, one copy's ``scan_out[i]`` to the next one's ``scan_in[i]``,
with no logic between, or driven and sampled by registers on the tester's
edge. The SRAMs' built-in test pins are tied off, so the memories are tested
through the core and the AHB port.

Left to the chip
----------------

These were not checked at block level: the drop from the chip's bumps to the
crossings of its TopMetal2 straps with the block's, the clock trees and skew
between the four copies, the linked chains across copies, crosstalk from the
chip's wires on the reserved tracks and over the keep-out, and the chip's own
use of the keep-out.
