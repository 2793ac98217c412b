Integration notes
=================

The processing element is delivered as a hard block, ``vpe``, placed four
times on the encoder chip. The chip sees a GDS, an abstract LEF, Liberty
timing models for the slow and fast corners, the routed netlist, its
parasitics and the constraints of both modes. ``make views`` writes them
under ``build/vpe/views``.

Clocks and resets
-----------------

``clk_core`` (118 MHz) and ``clk_fabric`` (75 MHz) enter on Metal4 pins at the
south edge and are asynchronous to each other. The block's own clock trees
start at these pins, so the chip delivers each clock to the pin and balances
the four copies against its own logic with the latencies that the Liberty
models give. In ``shift`` both clocks run at 25 MHz from the same tester edge.

``rst_core_n`` may be asserted at any time and is synchronized inside the
block in both directions, so it takes effect two ``clk_core`` edges after it
falls. ``clk_core`` must run during the reset, which must cover at least three
of its rising edges. The memories keep their contents across it, so a core
reset alone needs no reload. ``rst_fabric_n`` is the bus reset and must be
released synchronously to ``clk_fabric``, as the AHB fabric already does, and
must cover at least one rising edge of that clock. A reset of one domain
leaves the other running, with the outcomes given in the interface
specification.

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

Floor and routing
-----------------

The block's supply pins are its TopMetal1 straps; the chip connects them from
TopMetal2, which the block leaves free. Signals inside the block use Metal1 to
Metal5. One Metal5 track in four, at y = 0.84 + 1.68 m um from the block's
origin, is free of any shape of the block, and the abstract opens a strip along
each of them for the chip's frame-memory bus. The north-east corner, 0.2 of the
width by 0.25 of the height, holds no cells and no Metal1 to Metal5 shapes of
the block; it is kept for the chip's process monitor and thermal sensor, and
the abstract obstructs it on those layers.

The static IR drop limit of 3% a rail is the block's share. The chip's own
drop from its bumps to the TopMetal1 straps adds to it.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
location, with one lockup latch where the fabric-domain segment meets the core
domain. ``scan_mode`` bypasses the core reset synchronizer and holds the SRAMs
quiet; ``scan_en`` selects shift. The SRAMs' built-in test pins are tied off,
so the memories are tested through the core and the AHB port.
