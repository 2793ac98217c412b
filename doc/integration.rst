Integration notes
=================

The processing element is delivered as a hard block, ``vpe``, placed four
times on the encoder chip. ``make views`` builds the hand-off views from the
signed-off layout into ``build/vpe/views``. The abstract and the timing models
are also committed in ``views/``, and sign-off checks that the committed ones
equal the rebuilt ones.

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
   * - ``vpe_func.sdc``, ``vpe_shift.sdc``
     - the block's constraints of both modes
     - yes, as ``constraints/``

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
corner at which power was run, and its static IR drop was 0.047% on ``VDD``
and 0.058% on ``VSS`` with ideal supplies at the 41 straps of each net (sign-off
run of ``d9b6c97``).

The static IR drop limit of 3% a rail is the block's share of the drop. The
block's own figure assumes ideal supplies at every strap, so the chip's drop
from its bumps to the TopMetal1 straps adds to it and is not checked at block
level.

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
For flat timing, read ``vpe.v`` for each copy, link the chip, read each copy's
``vpe_slow.spef`` or ``vpe_fast.spef`` with ``read_spef -path``, and apply
the chip's constraints together with the block's ``constraints/vpe_func.sdc``
or ``vpe_shift.sdc`` budgets as the chip's own paths. Hold inside a flat copy
can read a few picoseconds worse than in the block alone.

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
TopMetal1 straps, the clock trees and skew between the four copies, the
linked chains across copies, crosstalk from the chip's wires on the reserved
tracks and over the keep-out, and the chip's own use of the keep-out.
