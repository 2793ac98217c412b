Ponderosa-VPE processing element
================================

The processing element is one of four identical blocks of an H.264-class
encoder for 720p industrial and security cameras. A dispatcher deals whole
macroblocks to the four elements in turn, and each element codes its own. An
RV32IM control core runs quantization, rate bookkeeping and coprocessor
dispatch. A microcoded coprocessor computes sums of absolute differences for
motion estimation and multiply-accumulate transforms over a local search
window. The block is built on IHP SG13G2 at 118 MHz as one flat level named
``vpe``, with about 32,000 standard cells and nine single-port SRAM macros.

The coprocessor follows the reference paper "A MIMD-based video signal
processing architecture suitable for large area integration and a 16.6-cm²
monolithic implementation", Section III.A: parallel ALU-multiply lanes feed
one multioperand accumulator and a shifter-limiter, and 8-bit operands are
packed two to a 16-bit lane. The paper's redundancy, bus test and self-test
schemes (Sections VI to IX) are not used. The ports, registers and microword
are specified in the interface specification.

The RTL is frozen at commit ``92b064d``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit message.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
     - use
   * - ``clk_core``
     - clock
     - 8.474 ns (118 MHz)
     - core, coprocessor, memories, pixel and result ports
   * - ``clk_fabric``
     - clock
     - 13.333 ns (75 MHz)
     - AHB-Lite slave and ``ahb_irq``, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - reset
     - active low
     - asserted and released through a two-stage synchronizer, so that
       SRAM pins move only at clock edges
   * - ``rst_fabric_n``
     - reset
     - active low
     - the bus reset, released synchronously by the fabric; used directly,
       with recovery and removal timed
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - both clocks at their functional periods
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - both clocks at 40 ns (25 MHz) from the same tester edge

Setup uncertainty is 3% of each period (0.255 ns, 0.400 ns, and 1.2 ns in
``shift``) and hold uncertainty 50 ps. Sign-off is at the slow corner
(1.08 V, 125 C) with 5% on-chip variation, with hold also checked at the fast
corner. Both modes constrain every port.

Each domain's reset resets only its own logic. The AHB bridge crosses between
the domains with a four-phase level handshake. Address, write data and read
data wait in holding registers without reset, loaded only when a transfer is
launched or answered, so a reset on one side cannot change them under a
pending transfer. No register is cleared by the other domain's reset. Each
side sees the other's reset state only through a two-stage synchronizer on its
own clock, and the handshake synchronizers have no reset, so each keeps
following the other side through a reset of either domain. Because that view
lags by two to three cycles, longer than the least core reset, each side
comes up after its reset only once the other side's view of it, returned
through a second synchronizer that its own reset clears, has been seen low
after that reset: the core side then never
serves a request that the fabric has answered with ERROR, and the fabric never
takes a late answer to a transfer that its reset dropped as the answer to a
new one. The outcome of every reset at every phase is given in the
interface specification. Releases 1.4 and earlier clear the fabric side's
synchronizers with the core reset and the core side's with the bus reset, so
that a reset falls at the other domain's registers at any phase of its clock
(see Mended release 1.4 vpe_lp-fix).

The core reset reaches the core domain only through its synchronizer, so it
acts on a ``clk_core`` edge. A clear that acted at once would move the SRAMs'
addresses and enables inside their setup and hold window, where a macro can
disturb stored words, so the memories could not be trusted after a core
reset. Taken on the edge, the reset changes SRAM pins only as a normal cycle
does, and the memories keep their contents.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - edge
     - outside delay, each way
   * - AHB-Lite slave and ``ahb_irq``
     - ``clk_fabric``
     - south
     - 6.7 ns
   * - pixel input (``pix_*``)
     - ``clk_core``
     - west
     - 3.8 ns
   * - result output (``res_*``)
     - ``clk_core``
     - east
     - 3.4 ns
   * - clocks, resets, scan
     -
     - south
     - scan chain ends in ``shift`` as below

Budgets count from the mean clock arrival at the registers. Outputs come
straight from flip-flops, and inputs reach their first flip-flop through
little logic, so ``pix_ready`` and ``res_valid`` come from skid buffers.
Drivers are ``sg13g2_buf_4`` and loads 20 fF.

In ``shift`` the chip either drives ``scan_in`` from a register clocked by the
tester's edge as it reaches the block, or links the four copies' chains, one
copy's ``scan_out[i]`` to the next one's ``scan_in[i]``. It samples
``scan_out`` on the next edge. Neither case balances the chip's register
against the block's clock tree, so the chain ends count from the edge at the
block's clock pin, not from the mean register arrival:

.. list-table::
   :header-rows: 1

   * - port
     - clock pin
     - budget in ``shift``
   * - ``scan_in[0]``
     - ``clk_fabric``
     - changes 0 ns (minimum) to 20 ns (maximum) after the edge
   * - ``scan_in[7:1]``
     - ``clk_core``
     - changes 0 ns to 20 ns after the edge
   * - ``scan_out[7:0]``
     - ``clk_core``
     - holds until 0 ns and settles by 20 ns after the edge, leaving 20 ns
       of the 40 ns period to the chip

The minimum of 0 ns is a register on the same edge with no delay of its own,
and the block pads the path to its first flops to meet hold against that,
although their clock arrives 2 to 3 ns after the pin's edge. A linked
copy's ``scan_out`` changes only after its own insertion delay and
clock-to-output, later than 0 ns, and settles well within 20 ns, so the
chains link without logic between copies. In ``shift`` the two clock pins may
be up to 5 ns apart either way. The only scan step between the domains is the
lockup latch, which passes the fabric segment's last bit half a period after
the ``clk_fabric`` edge, so it absorbs that skew with more than 10 ns to spare
for setup and hold.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - control core
     - ``vpe_cpu``
     - RV32IM, six stages (F1, F2, D, E, M, W), 31 x 32 register file
       with one clock gate per register, iterative divider
   * - microsequencer
     - ``vpe_useq``
     - 48-bit microwords, three zero-overhead loops, wait conditions
   * - address generators
     - ``vpe_agen`` (two)
     - AG0 byte address into the search window, AG1 address into the
       current block, each with four step registers
   * - local memory
     - ``vpe_lmem``
     - per-bank enables and rows, read capture, write arbitration
   * - crossbar
     - ``vpe_xbar``
     - 16-byte to 8-byte alignment at any byte offset, operand modes
   * - lanes
     - ``vpe_lane`` (four)
     - 16-bit ALU with absolute difference and a packed 8-bit mode, then a
       two-stage 16 x 16 multiply
   * - coefficient bank
     - ``vpe_coef``
     - four sets of four 16-bit coefficients
   * - accumulator
     - ``vpe_accum``
     - sum of the four lane results into a 40-bit register in one cycle
   * - shifter-limiter
     - ``vpe_shlim``
     - rounding right shift and saturation to 8 or 16 bits
   * - result writer
     - ``vpe_reswr``
     - two pointer sets, masked writes into the result buffer or the banks
   * - result buffer port
     - ``vpe_resbuf``
     - writer, then streamer, then core
   * - output streamer
     - ``vpe_resout``
     - header and 64-bit data beats with ``res_first`` and ``res_last``
   * - pixel input
     - ``vpe_pixin``
     - writes beats into the banks or the current block
   * - AHB slave and bridge
     - ``vpe_ahb``, ``vpe_bridge``
     - decode, crossing, mailbox doorbell and interrupt
   * - control registers
     - ``vpe_regs``
     - coprocessor settings, descriptors, status, result count
   * - wrappers
     - ``vpe_sram_*``, ``vpe_clock_gate``, ``vpe_sync``, ``vpe_reset_sync``
     - macros, ``sg13g2_slgcp_1``, two-stage synchronizers

Four lanes is the only count that keeps the function. Three lanes cannot
reach 32 cycles per candidate, and a fifth lane is never fed on 16- or
8-pixel rows or 4-point transforms.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_pmem``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - program
   * - ``u_dmem``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - data, quantizer tables, mailbox
   * - ``u_ucode``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - microcode
   * - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - search window and transform intermediates, word-interleaved
   * - ``u_curblk``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - current macroblock
   * - ``u_resbuf_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - results shared with the core

The BIST pins are tied inactive and ``A_DLY`` is tied to 1 in the wrappers.
Every read is captured in a flip-flop of its own with no logic in front of
it, because the slow-corner clock-to-output is 5.1 ns (256 x 32, 256 x 48,
64 x 64) and 6.4 ns (512 x 32) against an 8.474 ns period. The memories'
Liberty views are typical-only for some figures of the kit; figures that rest
on them are marked as estimates.

Coprocessor pipeline
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - S1
     - AG0 and AG1 drive the bank and current-block address pins
   * - S2
     - SRAM access, captured raw (128 + 64 bits)
   * - S3
     - crossbar rotation and operand spreading, registered
   * - S4
     - lane ALU
   * - S5, S6
     - lane multiply by C, two stages
   * - S7
     - accumulator update
   * - S8
     - shifter-limiter
   * - S9
     - result writer

Local-memory address to accumulator update is seven cycles, and the
accumulate loop closes in one cycle. An unaligned eight-byte row segment spans
at most three consecutive words, which lie in different banks, so one access
and a byte rotation deliver it. At four lanes a 16 x 16 candidate takes 16
rows of two accesses, 32 cycles, and the next candidate follows at once, so a
whole ±16 search (1,089 candidates) issues 34,848 words. A forward 4 x 4
transform issues four products a cycle: pass 1 forms (A - B) x C over a row
of residuals and writes 16-bit intermediates into the bank pair that the pass
does not read, and pass 2 reads them back in halfword mode. That holds only
while each prediction row starts at an 8-byte-aligned address and pass 2
starts clear of the last pass-1 write-backs, and the interface specification
gives the schedule.

Floorplan
---------

The die is a rectangle whose width is 1.4 times its height, with data flowing
from west to east. Its size is derived at the first synthesis so that the
scan-mapped standard cells fill 52% of the core area that the macros, their
halos and the keep-out leave free; the derivation and the measured figures
are in the floorplan document. The keep-out is the north-east corner, a fifth
of the width by a quarter of the height, with no rows, no cells and routing
blockages on Metal1 to Metal5, for the chip's process monitor and thermal
sensor.

The local memory forms the north-west block: banks 0 and 1 along the north
edge with their pins facing south, channel A with the bank address logic, read
capture and the crossbar, banks 2 and 3 with pins facing north into channel
A, channel B with the current-block logic, and the current-block memory with
its pins facing north into channel B. The pixel pins are on the west edge at
channel A. The microcode memory lies on the west edge below the current
block, with the microsequencer beside it. The program and data memories sit
along the south edge from the south-west corner. The lanes, accumulator and
shifter-limiter lie east of the local memory and south of the keep-out. The
result buffer lies on the east edge directly below the keep-out, with the
output streamer below it and the result pins on the east edge below that. The
control core is in the middle of the south half, and the AHB bridge at the
south edge with the AHB, clock, reset and scan pins.

Power, reserved tracks and clock
--------------------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins, Metal5
straps and TopMetal1 straps, and the block's supply pins are the TopMetal1
straps. TopMetal2 is left to the chip. One Metal5 track in four is reserved
over the whole die for the chip's frame-memory bus: it carries no signal,
clock, power or via landing, so the Metal5 straps sit between reserved tracks.
The SRAMs' Metal4 supply pins are crossed by Metal5 straps in a macro grid.
Static IR drop is at most 3% on VDD and on VSS, shared with the chip level.

Clock nets from the port through the last buffer level before the flip-flops
route on Metal4 and Metal5 only, apart from cell pins, so the clock pins are
on Metal4 at the south edge. The tree is a trunk from those pins into each
region, followed by leaf clusters of at most eight sinks per buffer, which
IHP's fanout limit requires. Every cell with five or more signal and clock
pins gets one placement site of padding on each side, applied before global
placement and every legalization.

Scan and clock gating
---------------------

Full scan uses eight chains whose lengths lie within 10% of each other.
Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after global placement. The fabric-domain flip-flops head one chain,
end on an ordinary register and are followed by a lockup latch. A
synchronizer's stages are stitched in order, and no chain or segment ends on a
first stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper with the test
enable on ``scan_en``. ``scan_mode`` bypasses the core reset synchronizer and
holds the SRAM enables off.

Speed grade vpe133
------------------

``vpe133`` is a second grade of the block with the core clock at 7.5 ns
(133.3 MHz). It has the function of release 1.1, cycle for cycle at the
ports, and is built from the 1.1 sources, synthesized and laid out anew.
Everything else holds: the fabric and shift clocks, the corners, the
uncertainties (0.225 ns setup on the core clock, 3% of its period), the port
budgets in nanoseconds, the scan chains, the IR drop limit and the
manufacturability rules. The throughput stays 32 cycles a candidate and four
products a cycle, which gives 4.17 million candidates a second against 3.69
million at 118 MHz. The limits are the specification's, in
``signoff/vpe133.limits.toml``.

The chip places either grade in the same site, so the grade keeps the
outline, pins, keep-out, reserved tracks and abstract obstructions of release
1.1 and only its timing models differ. Since the chip's wires to the ports do
not get shorter, the block's own share of the pixel input falls from 4.7 to
3.7 ns and that of the result outputs from 5.1 to 4.1 ns.

An SRAM read binds the cycle. At the slow corner a read of a 512 x 32
memory takes 6.38 to 6.52 ns and of the others 5.13 to 5.40 ns. The program
and data memories' capture registers load under an enable, a 2:1 multiplexer
of about 0.17 ns in front of a scan flip-flop with about 0.32 ns setup, which
leaves them about 0 ns before any wire. The grade therefore places those
capture registers at the macros' output pins and clocks each memory earlier
than its capture registers by a planned amount. The plan takes the advance
that brings a memory's reads to 0.35 ns at placement, but never more than
half the room between its reads and its worst input pin, because an earlier
clock takes the same time from the setup of the memory's own enables,
address and data, and each pin has its own table values. The data memory's
enables come from the core's E stage through the address adder and bus
decode, and the result buffer's inputs also come from logic, so their
advance is bounded by those paths. The advance is built into the tree by a
buffer of the memory's own, fed from the tree net of the same polarity whose
arrival comes nearest the plan. The core's registers that capture the result
buffer stay beside the core.

In ``func`` the grade bounds ``scan_out`` from the mean clock arrival as the
result outputs are, with the result port's 3.4 ns, since at 7.5 ns the bound
from the clock pin (4.1 ns) is shorter than the clock insertion and the wire
from the farthest chain end. The chains end on the ungated registers nearest
their ``scan_out`` pins. The bus reset's release at the core side's
synchronizers is bounded to one fabric period, as at the fabric side, since
one core period after the AHB inputs' arrival leaves no time at 7.5 ns and
those synchronizers need no recovery margin.

Power recovery vpe_lp
---------------------

``vpe_lp`` is the 118 MHz block laid out anew with the clocks of its idle
registers gated and with spare cells for a later metal-only change. It has the
function of release 1.1, cycle for cycle at the ports, and the limits of
``vpe`` with one more goal: at most 32.0 mW on the sign-off power check
(final netlist with extracted parasitics, the workload's activity at
8.474 ns, typical corner, glitches left out), a fifth below 1.1's 40.2 mW.
The chip places four copies, so the goal saves at least 33 mW a chip. The
limits are ``signoff/vpe_lp.limits.toml``. The block keeps the outline,
pins, keep-out, reserved tracks and abstract obstructions of release 1.1 and
is compared with its abstract by the same script as ``vpe133``.

It is built from the 1.1 sources with the patch series in ``lp/`` applied
after the 1.1 patches, so 1.0, 1.1 and 1.2 build as before. A gated register
keeps its variable and module, so equivalence pairs it by name. Where the
entries of an array now load on clocks of their own, the array is packed, and
its bits are numbered flat (``held_word[100]`` is bit 4 of entry 2).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the sign-off power check of release 1.1 (40.2 mW) the sequential cells
take 17.6 mW, the macros 10.7, the clock tree 8.4 and the combinational cells
3.5. A flip-flop takes about 5 uW from its clock pin alone, whether or not it
loads, so 4,477 flip-flops, of which only the register file's 992 were gated,
are the largest share. The macros' 10.7 mW come from reads that the workload
needs. The breakdown by unit is in ``runs/vpe_lp-layout.rst``.

Clock gates
~~~~~~~~~~~

A register group of four bits or more that loads under an enable and whose
enable is low on most of the workload's cycles gets a clock gate
(``sg13g2_slgcp_1`` behind ``vpe_clock_gate``, test enable on ``scan_en``).
A gate serves one enable's registers, and its enable is a superset of every
condition under which they change. The exact load condition stays on the
register's multiplexer, so the gate only stops clocks that would not have
changed a value. A gate saves only on the cycles on which its enable is low,
so each group is judged at its enable's low share on the workload, and the
core's pipeline groups, which load whenever the pipeline advances, save only
their stall and idle cycles.

A gate sees the clock edge earlier than its registers by the delay of the
branch below it, about 0.55 ns for a 32-bit group at the slow corner. Its
enable therefore comes from registers through little logic. Enables that come
late take an early, registered superset: the configuration registers gate on
a store in the core's execute stage (``e_valid`` and ``e_is_store`` of the
D/E register), not on the bus decode, and the coefficient store gates on the
coprocessor being idle, since writes while busy are refused. Registers with
no enable that hold their value for most cycles get one where the ports stay
unchanged: the lanes' multiply stages load from the microword's multiply and
accumulate fields as well as the valid bit, and the pixel input's empty
holding registers load only when the port's word differs from what they hold.
In the coprocessor's control stage the valid bits stay on the free clock, and
the result stages' fields load on "incoming valid or own valid".

Registers whose reset value is not zero stay on the free clock. A gated
register keeps its asynchronous reset, so silicon resets it whatever the gate
does, but a two-state simulation that starts with the reset already low sees
no reset edge and would leave it at its start value.

SRAM reads whose data nothing uses are not skipped: stalls are a small share
of the workload's cycles, and a skip needs a registered flag that every other
access and every reset clear.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

Placement times with ideal clocks, which give a gate the edge of its
registers. At placement each gate's clock pin is therefore given a negative
latency equal to the branch delay expected below it, and the placed repair
and the report of every gate's enable slack use it. The expected delay comes
from the routed 1.1 layout at the slow corner (``make lp-branch-delays``):
the branches below the register file's gates (0.541 ns over 992 registers)
less their leaf stage, plus the mean leaf stage of each of twelve regions of
the die, which gives 0.54 to 0.61 ns. After the tree the enables are timed
again with propagated clocks, and the branch as built is listed beside each.
A group whose enable cannot meet this keeps its multiplexer.

The tree is built through the gates, and gated branches are balanced with
free ones. The trunk rule covers every clock net from the root to the last
buffer before the registers, the nets into and out of each gate included.

Spare cells
~~~~~~~~~~~

After the scan chains are stitched, a group of spare cells is placed at each
point of a ten by eight grid over the core that lies at least 20 um from a
macro. A group holds an inverter, a buffer, a NAND2, a NOR2, an AND-OR-invert
(``sg13g2_a22oi_1``) and a 2:1 multiplexer, and every other group a
flip-flop with reset (``sg13g2_dfrbpq_1``). Every input, the flip-flops'
clock and reset included, is tied low through tie cells of the group's own
(eight inputs each at most), and every output is open. The gates and ties are
held against repair, and the flip-flops are left free because the tree
builder stops on a register under ``dont_touch``. The spares join no scan
chain and no clock net, and the detailed placer legalizes them with the
padding of their kind.

Metal-only change vpe_lp-eco
----------------------------

Release 1.4 (configuration ``vpe_lp-eco``) changes the function of the routed
1.3 database in the metal and via layers only, with its spare cells, as is done
once a block's base layers are in fabrication. It adds the doorbell overrun
bit (``STATUS`` bit 5) and reads ``ID`` revision 2 (see the interface
specification, Doorbell). Everything else is the function of 1.3, cycle for
cycle at the ports. The limits are those of ``vpe_lp``, power goal included.
The 1.3 sources, patches, scripts and configuration stay as they are, so that
``make`` rebuilds the 1.3 database exactly, and the change is applied to a
copy of it in a build folder and flow variant of its own.

The RTL, model and bench take the change as the patches in ``lp-eco/``,
applied after those of ``lp/``. The netlist change is the table
``lp-eco/connections.txt``: each line joins a pin of a spare cell (or moves a
pin of a placed cell) to a net, and a net that does not exist yet is created.
No cell is added, removed, moved or resized, fill and decap included.

Mapping
~~~~~~~

The overrun bit is the spare flip-flop of the group beside ``u_regs``. Its
next state takes the doorbell flag logic's own decode nets, the core's
``DOORBELL`` write (store decode and offset decode, one NAND2) and the
mailbox's taken write, so the new register costs the late bus-decode family
no stage. ``STATUS`` bit 5 sets the read data register's next bit through
the hold input of its last gate, a NAND3, with one spare multiplexer whose
other input is tied low. The late read multiplexer's input to that gate keeps
its wire. The ``STATUS`` select is driven by a small NOR2 on the late decode,
so it is tapped by the nearest group's AND-OR-invert, used as a NAND2, and
not by a gate 200 um away. ``ID`` bits 8 and 9 follow the bridge's read
multiplexer's last gate, whose complement the spares take, with the existing
ID select (an AND4 of the held address). Thirteen spares in four groups are
used: twelve gates and the flip-flop.

The flip-flop's clock joins the nearest leaf of ``clk_core`` below the last
buffer level with fewer than eight sinks (the fanout limit of 8 binds clock
nets too). That leaf is free-running, so the bit can be set or cleared on
every cycle, and it had three sinks. Its reset joins a reset net of
``u_regs``. The flip-flop has no scan path, since a metal-only change cannot
stitch it into a chain without new cells, and the scan check lists it.

Routing
~~~~~~~

The router moves neighbouring wires and clock trunks when it routes a change
incrementally, which would retime the block after its hold was closed. The
change is therefore routed in a scratch session read from the patched DEF, in
which every other routed net is made special, with its shapes as special
wires, so that only the changed nets are routed. Their wiring is spliced into
the patched DEF, which the flow's final report and GDS steps then take. A net
is routed anew if a pin on it changed, or if its Metal1 or Metal2 wire, or a
Via1 or Via2, lies within 0.4 um of a used spare pin, since the spares were
routed over as open cells and such wires shut their pins in. A tapped net is
routed anew as a whole, so its old wire on Metal4 and Metal5 goes too. The
masks that change are Via1 to Metal5. Metal1 and the two top metals keep
their shapes. Long new wires cannot get antenna diodes, and the router meets
the antenna rules by layer changes.

Targets
~~~~~~~

The limits of ``vpe_lp``, and a ``[frozen]`` table against the signed-off
1.3 database that keeps the base layers (the same cells in the same places),
the pins, the outline and the wiring of TopMetal1 and TopMetal2. No cell is
added, removed, moved or resized, and the rerouted nets are at most those that
the change routes (37). Timing, hold, the rules report, IR drop, DRC, LVS and
antennas are signed off on the changed layout as for 1.3, and its abstract
equals those of 1.3 and 1.1. Equivalence is proved between the changed
layout's netlist and the changed RTL.

A trial maps only the late term, ``STATUS`` bit 5 reading the doorbell flag
through the spares of the ``STATUS`` term, against an RTL with only that term
(``lp-eco/trial/``, ``make lpe-trial``). It is timed at both corners and run
through the frozen, equivalence, routing and antenna checks, and it set the
mapping of that term (``runs/vpe_lp-eco.rst``).

Mended release 1.4 vpe_lp-fix
-----------------------------

``vpe_lp-fix`` is release 1.4 with three function faults mended and ``ID``
revision 3 (``0x0001_0304``), so that firmware can tell its doorbell rule
from 1.4's. The faults are in 1.4, and the first and third in every earlier
release too:

- Ring room compared ``RES_COUNT`` and ``RING_MARGIN`` with 256 without the
  word that issues in that cycle, so ten words could pass uncounted and a
  margin of 9, the least that the specification allowed, let the ring
  overflow by one word. The comparison is now strict.
- Every core ``DOORBELL`` write cleared the doorbell flag, so firmware could
  not clear the overrun bit without also dropping a doorbell that it had not
  read. A write with bit 5 set now clears bit 5 alone, and a host write that
  meets it while the flag is set sets the bit.
- The bridge's handshake synchronizers were cleared by the other domain's
  reset, which therefore reached logic that was not in reset as data at any
  phase of its clock. Split captures could then hold ``ahb_hreadyout`` low
  until a bus reset. Each side now takes the other's reset state as data
  through its own synchronizer (``u_core_ready``, ``u_fabric_ready``), no
  handshake synchronizer has a reset, and each side comes up after its reset
  only once the other has seen it in that reset (``core_up``, ``fabric_up``,
  and the return synchronizers ``u_core_down_seen`` and
  ``u_fabric_down_seen``, which their own side's reset clears).

The rules now in force are in the interface specification (Resets, Doorbell,
Microsequencer). The sources are those of 1.4 with the patches in ``lp-fix/``
(RTL, model and bench) applied after ``lp-eco/``. A metal-only change could
not carry the ring comparison, whose 10-bit sum synthesis has merged into its
gates, so the design is synthesized and laid out anew with the flow of
``vpe_lp`` in the outline and pins of the 1.1 abstract, with spare cells. Its
wire estimates take the sign-off's capacitance at each corner, as those of the
derivative do, since 1.3's worst path came from the flow's nominal
capacitance, and the timing ECO runs only where the routed layout fails. The
limits are those of ``vpe_lp``, power goal included, so the mended design is a
drop-in for 1.3 and 1.4. Its own check of the netlist
(``make vpe_lp-fix-reset-domains``) traces each domain's reset and fails
where it reaches a clear, set or data pin of the other domain's registers
other than a synchronizer's first stage.

Derivative vpe_w8k
------------------

``vpe_w8k`` is the element for cameras that see fast motion, such as traffic
and pan-tilt security cameras, where a search of +/-16 pixels loses the block.
Its search window is doubled to 8 KiB, which holds an 80 x 80-pixel window,
+/-32 pixels around a 16 x 16 block. The firmware keeps the 1,089 candidates
a macroblock of a +/-16 search but centres the search on a predicted vector
of up to +/-16 (the left neighbour's, for example), so that the search reaches
+/-32 at the cycle count, frame rate and power of 1.4. A full +/-32 search
takes four times as long and is not a real-time mode. The derivative is laid
out anew in an outline of its own and is released as 1.5. Chips that keep the
+/-16 reach keep 1.3 or 1.4.

Function
~~~~~~~~

The function is that of ``vpe_lp-fix`` with these changes and no other (see
the interface specification, Local memory, Result writer and Pixel input):

- The window byte address is 13 bits. Word ``p[12:2]`` sits in bank
  ``p[3:2]`` at row ``p[12:4]``, and a read returns the bytes ``p`` to ``p+7``
  modulo 8192.
- ``AG0_PTR`` and ``AG0_STEP0`` to ``AG0_STEP3`` are 13 bits, with bit 12 as
  the sign of a step, added modulo 8192.
- The result writer's pointers and steps are 13 bits, and its word address
  into the banks is 11 bits. ``PIX_ADDR`` holds a 10-bit address of a 64-bit
  window word and ``PIX_COUNT`` is 11 bits, so one descriptor of 1,024 beats
  loads the whole window. No microword field holds a bank address, so every
  field that does could widen and none needs another way to the upper 4 KiB.
- ``ID`` reads ``0x0002_0004``.

Steps are written as full 13-bit signed values. A program for 1.4 that masks
a step to 12 bits must be rebuilt, since the derivative reads such a step as
a positive one.

The sources are those of ``vpe_lp-fix`` with the patch series in ``w8k/``
(RTL, model and bench) applied after ``lp-fix/``, so that every earlier
release builds and signs off as before. The bench's new cases are reads across 4 KiB and at the
8 KiB wrap (4092, 8188, 8190), unaligned reads across banks and rows, pixel
writes and result-writer writes into rows 256 to 511 of every bank, a load of
the whole window in 1,024 beats, pointer and step wrap at 8192 with a step of
-48 written in full, a full +/-32 search over an 80 x 80 window, ``ID``, and
each reset alone in mid-traffic with an access in the first cycle after it.
The sustained workload, which gives the throughput figures and the activity
for power, is the +/-16 search centred on predicted vectors of up to +/-16
inside the 80 x 80 window.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_pmem``, ``u_dmem``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - program, data
   * - ``u_ucode``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - microcode
   * - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - search window, 8 KiB, word-interleaved
   * - ``u_curblk``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - current macroblock
   * - ``u_resbuf_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - results shared with the core

The 512 x 32 read takes 6.4 ns from the clock at the slow corner, against
5.1 ns for the 256 x 32, which is the program and data memories' case, so
every bank's read capture sits at its pins with nothing in front of it. A
planned earlier clock on a bank would be capped by the slack of its own
address and enable paths. The S1 address path gains one row bit and one
carry.

Floorplan
~~~~~~~~~

The local memory keeps its arrangement and grows by 145 um in height, since
each bank is 191.34 um tall instead of 118.78. The die is sized as for 1.0,
so that the scan-mapped cells fill 52% of the free area at the start, with
the width 1.4 times the height. From the cells of 1.3 with its spares and
about 121,000 um2 more macro area the estimate is about 1,668 x 1,192 um
(1.99 mm2), with a keep-out of 334 x 298 um. The west column then leaves about
276 um between the current block's halo and the program memory's for the
microcode memory and the microsequencer, against 371 um in 1.1. The derived
outline and the measured figures are in the floorplan document.

Pins keep their edges and order and are placed from the new macro places.
The grid, reserved tracks, trunk rule, padding, spare cells, clock gates and
the IR feed points (at the chip's TopMetal2 strap pitch over the new outline)
follow the methods of 1.3. The spare grid is set from the new macro places,
since 1.3's grid of ten by eight with 20 um clearance from the memories
leaves 46 to 48 groups on this outline, at or under the 300 spares that the
floorplan check needs, and the floorplan step reports the spare count before
placement. The port registers' gated branches are balanced to the mean
arrival, the timing ECO runs only where the routed layout fails the
sign-off's hold, and the loop counter of the microsequencer, 1.3's worst setup
path, is fixed at its cause. On 1.3's layout that path, whose decode nets are
long and weakly driven, has +0.632 ns at the slow corner with the nominal wire
capacitance and +0.032 ns with the sign-off's, which extracts the slow corner
with 1.12 times the nominal and the fast corner with 0.88 times; the flow had
repaired it against the nominal. The derivative's flow therefore estimates
each corner's wires with the sign-off's capacitance, so that its repairs see
the delays that the sign-off times.

Targets
~~~~~~~

The limits of ``vpe_lp`` with the derivative's own outline goal in place of
1.1's: 118 MHz, the port budgets, shift, IR drop, routing layers, the planned
32,000 cells, the throughput goals, power of at most 32.0 mW on the sign-off
workload, and a die area of 1,978,000 to 2,018,000 um2, within 1% of the
frozen outline. A search reads
the banks and seldom writes them, and a 512 x 32 read takes 36.0 pJ against
26.0 pJ for the 256 x 32 (typical). On the workload of 1.4's shape the banks'
3.3 mW become about 4.6 mW and the block about 27.5 mW, which leaves about
4.5 mW of margin. Power is measured with the workload's activity at the first
placement. The outline was derived at the first synthesis and joined the
limits as that area goal after the RTL freeze. The configuration is
``signoff/vpe_w8k.toml`` and the build folder ``build/vpe_w8k``.

RTL freeze
~~~~~~~~~~

The derivative's RTL was frozen at the patch ``w8k/rtl.patch`` as committed in
``2b68a73``, and now takes the mends of ``vpe_lp-fix`` through its base; the
patch itself differs only in the ``ID`` line that it replaces. The freeze rests on the record run of the first full pass
(sources of ``7de30e5``; runs record "First full pass of vpe_w8k"), which
gave SIGNOFF PASS with setup +0.505 ns and hold +0.086 ns, 27.49 mW on the
workload and every project check of the layout passed. The record run at
``7817c3b``, with the same RTL and outline and the flow's wire estimates at
the sign-off's capacitance, gave SIGNOFF PASS with setup +0.667 ns, hold
+0.090 ns and 27.60 mW (runs record "Wire estimates at the sign-off's
capacitance"). On the mended base of ``vpe_lp-fix`` the record run at
``48ab439`` gave SIGNOFF PASS with setup +0.582 ns, hold +0.091 ns and
27.35 mW (runs record "Mended release 1.4 (vpe_lp-fix) and the derivative on
it"). A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit. The outline is frozen with it: a die of 1,672.80 x 1,194.48 um
(1,998,126 um2) at 51.8% of the free area at the start (floorplan document,
Derivative vpe_w8k).
