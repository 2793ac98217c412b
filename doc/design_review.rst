Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below came with a failing case, was checked against
the kit's views and the requirements, and led to the fix shown. The last
column names the test or run that covers it. The status of each run is in
the README and in ``runs/``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset the core fetches from a program memory that is still
       empty, while the AHB port refuses loads during core reset. Random
       words hold a store about once in 128, so control registers are
       written at random during the 6,000-cycle load, and fetching every
       cycle starves AHB writes on the single port.
     - serious
     - ``RUN_CTRL`` resets to halted and holds fetch and the
       microsequencer. Program writes are accepted only while halted and
       microcode writes only while the coprocessor is idle; others get ERROR.
     - bench run ``boot``: no port moves before ``RUN`` is set, and every
       AHB transfer ends within 40 fabric cycles
   * - R2
     - Transform pass 1 writes one result per cycle while S1 reads all four
       single-port banks every cycle, and no unit holds a write address, so
       pass 1 falls to two products per cycle.
     - serious
     - Per-bank enables and rows; a result writer with its own pointer into
       the banks or the result buffer; intermediates in the bank pair that
       the pass does not read, two 16-bit results per word.
     - bench run ``workload``, figure ``products_per_cycle``
   * - R3
     - The residual transform needs prediction, current pixel and
       coefficient at once, one pixel per lane. A lane with only A and B and
       no byte spreading gives residuals one per cycle (1.6 products per
       cycle).
     - serious
     - Each lane forms (A - B) x C with C from a bank of four coefficient
       sets chosen by the microword; byte and halfword operand modes.
     - bench run ``workload``, against the reference model
   * - R4
     - 384 16-bit coefficients at one per word overflow the 256-word result
       buffer, and pass 2 writes every cycle with no back-pressure.
     - moderate
     - Results packed two or four per word with the bit mask; the buffer is
       a ring; the microsequencer waits for ring room at a group boundary.
     - bench runs ``workload`` and ``backpressure``
   * - R5
     - Busy falls while the last result is still eight stages from its
       write, so a poll followed by a load reads the old word.
     - moderate
     - Busy falls only after the last result and write-back are written.
     - bench run ``loops`` (poll then read)
   * - R6
     - A ±16 search split into runs of 128 candidates costs about 50 cycles
       a restart, and a search needs four loop levels against three counters
       and one step.
     - moderate
     - One microprogram covers the whole search; each address generator has
       four step registers and exit steps; the core reads results through
       ``RES_COUNT``.
     - bench run ``workload``, figure ``candidate_cycles`` over 1,089
       candidates
   * - R7
     - A loop end flagged inside the microword costs one or two bubbles, and
       a loop set up just before its end falls through.
     - moderate
     - Loop ends are compared with the fetch address, the set-up distance is
       stated (three words), and counters reload on exit.
     - bench run ``loops``: a one-word loop and nested loops ending on one
       word
   * - R8
     - One row address shared by all banks fails for start offsets 9 to 15
       of a 16-byte group.
     - moderate
     - Each bank gets its own row: the start row, plus one for banks below
       the start bank.
     - bench run ``workload`` (the full search meets every offset)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - HRESETn released after edge 0 and synchronized in two stages lets the
       front end leave reset after edge 2, so the first address phase is
       dropped with OKAY.
     - serious
     - ``rst_fabric_n`` is the bus reset, released synchronously by the
       fabric, and is used without a synchronizer; recovery and removal are
       timed; ``ahb_hreadyout`` is high during reset.
     - bench run ``fabric_reset``: a transfer in the first cycle after reset
   * - L2
     - A fabric reset between the core side's synchronizer and its use
       clears the holding registers, so a write lands as zero at word 0. A
       core reset while read data crosses returns 0 with OKAY.
     - serious
     - Holding registers without reset, loaded only at launch or answer; a
       four-phase level handshake whose halves are also cleared by the other
       domain's synchronized reset; a write answered with ERROR may have
       taken effect.
     - bench runs ``core_reset`` and ``fabric_reset``, swept over the
       handshake phases in mid-traffic
   * - L3
     - A core reset in mid-record drops ``res_valid`` without ``res_last``,
       so the coder joins two records; a half-done pixel descriptor fills
       the next window with stale beats.
     - serious
     - A header beat carries the macroblock number and beat count; a core
       reset cancels the pixel descriptor; the integration notes tell the DMA
       and the coder what to do.
     - bench run ``core_reset`` with ``res_ready`` low mid-record and during
       a pixel descriptor
   * - L4
     - Port budgets held only in ``func`` leave the scan ports unconstrained
       there and the functional ports unconstrained in ``shift``, which
       fails the constrained check and the CI flow.
     - moderate
     - Both mode constraints cover every port; chains end on flip-flops near
       the mean clock arrival.
     - early sign-off run in both modes in CI
   * - L5
     - Stitching by location can end the fabric segment on a synchronizer's
       first stage ahead of the lockup latch, which the crossings check
       rejects.
     - moderate
     - The fabric segment ends on an ordinary register, and a
       synchronizer's stages are stitched in order.
     - crossings check after stitching

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A die sized from 0.45 mm² of cells cannot include scan (25,100 cells
       would average 6.8 um², less than a two-input NAND). Scan adds about
       0.064 mm², so the first placement would start near 59%.
     - serious
     - The outline is derived at the first synthesis from the scan-mapped
       cell area.
     - floorplan check of utilization at the first placement
   * - B2
     - Choosing the lane count nearest 32,000 cells picks five lanes, whose
       fifth lane adds nothing on 16- or 8-pixel rows.
     - serious
     - Four lanes, the only count that keeps the function; a distant cell
       count corrects the planned size instead.
     - first synthesis record, with the count and cells per lane
   * - B3
     - With no halo stated, the 40 um halo the kit needed leaves channel B
       without rows, and the free area falls to 72% utilization.
     - serious
     - Halos of 20 um on pin edges and 10 um elsewhere; channel A about
       140 um and channel B about 100 um, judged at global route.
     - first global-route record with its congestion map
   * - B4
     - The south centre lies on the data memory, and the platform's pins are
       on Metal2, so the clock net starts below Metal4 at the port and fails
       the trunk rule.
     - moderate
     - Clock pins on Metal4 east of the data memory, with the trunk rooted
       there.
     - manufacturability rules report
   * - B5
     - The core's M stage selects among data memory, result buffer and
       registers after a 6.9 ns read, leaving about 0.07 ns.
     - moderate
     - A capture register per source, with the selection in W; SRAM clocks
       hung at their capture flip-flops' level.
     - placed timing at the slow corner on the memory read paths

Second review
-------------

A second reading of the plan against the requirements, after the first
layout, gave three more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset cuts a record after 7 of the 20 beats that its header
       promised, and the next record has 13 beats. With nothing marking a
       header, the coder takes the new header as beat 8 and sees
       ``res_last`` exactly where the first header said, so it accepts two
       records as one. With other lengths it loses the good record too.
     - serious
     - ``res_first`` marks every header beat, and the coder restarts on it
       and discards the unfinished record.
     - bench run ``core_reset``: a 20-beat record cut after 7 beats, then a
       13-beat record
   * - S2
     - A prediction that is not 8-byte aligned makes every pass-1 read claim
       three banks, so each write-back meets a read of the next pass or
       block.
     - moderate
     - No access is lost, since a write-back wins and the read waits (bank
       order). The interface specification now gives the schedule that keeps
       four products a cycle, with 8-byte-aligned prediction rows, and what
       an unaligned prediction costs.
     - bench runs ``workload`` (figure ``products_per_cycle``) and
       ``unaligned`` (every coefficient, and the cycle count that the bank
       order predicts)
   * - S3
     - A core reset that clears registers at once moves SRAM enables and
       addresses at any time, inside the macros' setup and hold window, and
       can disturb stored words, while the plan lets the host restart
       without reloading.
     - serious
     - The core reset is synchronized in both directions and acts on a
       ``clk_core`` edge, so SRAM pins change only after clock edges and
       memory contents are kept.
     - bench run ``core_reset`` with SRAM models that scramble their
       contents when a pin moves off the clock edge, restarting without a
       reload

Review of the signed-off layout
-------------------------------

A review of the layout as first signed off, against the requirements and the
hand-off views, gave three more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The chip places its process monitor and thermal sensor in the
       north-east corner that the block keeps out for them. The abstract
       obstructed that corner on Metal1 to Metal5 like the rest of the
       block, so the chip's placer reports an overlap and its router can
       reach neither the sensor's pins nor bring its supply on any of
       those layers.
     - serious
     - The abstract has an L-shaped OVERLAP outline that leaves the
       keep-out out, and obstructs Metal1 to Metal5 and TopMetal1 over that
       outline only, with an open Metal5 strip along each reserved track.
       The TopMetal1 straps over the keep-out are supply pins.
     - rules report, which reads the written abstract; its bad case plants
       a Metal3 obstruction in the keep-out, a Metal5 obstruction across a
       reserved track and a whole-die outline
   * - V2
     - In ``shift`` the chain ends had no input or output delay and their
       hold was cut by false paths, and the timing models were written in
       ``func``, where case analysis blocks every scan path. The chip links
       the copies' chains or drives ``scan_in`` from a register on the
       tester's edge. The bit reaches the first flop a few hundred
       picoseconds after the edge, while that flop's clock comes 2 to 3 ns
       later, so it is taken one shift early. No check of the block or of
       the chip saw it.
     - serious
     - ``scan_in`` changes 0 to 20 ns after the edge at the clock pin of the
       chain's first flop and ``scan_out`` leaves the chip 20 ns, both
       counted from the pin, with the two clock pins at most 5 ns apart.
       The hold false paths at the chain ends are gone, a flow step repairs
       hold there with the shift constraints, and the views include timing
       models of ``shift``.
     - sign-off slack in ``shift`` with the chain-end budgets, the scan shift
       simulation, and the comparison of the timing models with the full
       timing of the layout
   * - V3
     - Hold at the fast corner rested on 73 ps, at the current block's
       write data into its memory.
     - moderate
     - The flow repairs the memories' inputs with 0.1 ns more hold
       uncertainty than the flops. Hold stayed positive through every
       layout of this work; the values are in the run record.
     - sign-off slack, hold at the fast corner

Review of the 1.0 hand-off
--------------------------

A review of the views of release 1.0, read as the chip team reads them, gave
two more cases. Both are fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The chip reads ``vpe_func.sdc`` with each copy's netlist and SPEF for
       flat timing, as the integration notes said. The view was a copy of
       the constraints, which source the sign-off command's procedure file to place
       the port budgets at the mean clock arrival. The chip's timer has no
       such file and stops at that line, and with the line removed the
       budgets after it name an undefined reference.
     - serious
     - ``make views`` writes one SDC view for each mode and corner with
       ``write_sdc`` from a timing session of that corner, in which the
       reference is resolved to a register's clock pin. The views hold no
       ``source`` and no path of the build machine. The integration notes
       say which lines the chip keeps for flat timing and how it prefixes
       them with a copy's instance path.
     - ``sdc-check``: the routed netlist and SPEF timed with each view alone,
       with ``source`` refused and the sign-off folder hidden, against the
       sign-off's worst setup and hold within 3 ps; its bad case changes a
       budget and puts the ``source`` line back (release run of 1.1, both
       layouts, ``runs/release-1.1.rst``)
   * - H2
     - The IR check fed the grid along the whole length of every TopMetal1
       strap, so the figure of 0.047% left out the drop along the straps
       between the chip's feeds. The chip feeds the block from its TopMetal2
       straps, which cross the block's straps only at the chip's pitch.
     - moderate
     - The 1.1 configuration feeds the grid only at those crossings, from a
       script that reads the straps from the abstract and takes the chip's
       TopMetal2 pitch, width and offset as stated in the integration notes.
       The limit stays 3% a rail.
     - sign-off IR check of release 1.1 (0.049% on ``VDD``, 0.061% on
       ``VSS``, ``runs/release-1.1.rst``); the committed feed points are
       compared with fresh ones, and a moved strap makes that comparison
       fail

Review of the speed grade vpe133
--------------------------------

The plan's section on the 133 MHz grade (specification, Speed grade vpe133)
was reviewed against its budgets before layout and gave G1 to G3. The grade's
first layout gave G4. Figures are from the runs in
``runs/vpe133-layout.rst`` and the release run in ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The program and data memory captures load under an enable, which
       synthesis builds as a 2:1 multiplexer (0.17 ns) in front of a scan
       flip-flop with 0.32 ns setup. At 7.5 ns a read leaves about 0 ns
       before any wire (7.5 - 0.225 - 6.77 - 0.17 - 0.32), and sizing cannot
       shorten a read. The first layout at 7.5 ns missed these reads by
       0.33 ns at placement and 0.39 ns at the final report.
     - serious
     - The capture registers of both memories are placed at the macros'
       output pins, and the clock plan gives each memory an earlier clock
       that brings its reads to 0.35 ns at placement, built into the tree
       by a buffer of its own (in the released layout 0.36 and 0.32 ns
       planned for the program and data memories, 0.381 and 0.341 ns
       built). No RTL change.
     - signed-off setup of the grade on every SRAM read path (record run
       ``e0548e7``: program memory +0.301 ns, data memory +0.177 ns, the
       others +0.359 ns or more, ``make vpe133-macro-report``); each
       macro's planned and built advance in ``runs/vpe133-layout.rst``
   * - G2
     - An earlier clock on a macro takes the same time from the setup of its
       own inputs, whose enables have positive setup (+0.31 to +0.45 ns).
       The data memory's enables come from the core's E stage through the
       address adder and bus decode, so skew on that memory can break its
       own enables.
     - moderate
     - The advance of each macro is capped at half the room between its
       reads and its worst input pin, timed at placement with each pin's
       own table values, and the plan lists the enable, address and data
       slack beside it. The result buffer's read captures in the core are
       not moved to the macro, and the result buffer gets no advance.
     - the same runs: the data memory's enables kept +5.66 ns at placement
       against a planned advance of 0.32 ns; on the signed-off layout the
       macros' inputs have +0.921 ns of setup or more (result buffer
       enables) and +0.165 ns of hold or more, next to advances of 0.411 ns
       (program memory) and 0.378 ns (data memory) at the slow corner
   * - G3
     - The ``func`` bound on ``scan_out`` was the core period less 3.4 ns
       from the clock pin, 4.1 ns at 7.5 ns, and the chain end farthest from
       its pin missed by 0.17 ns in the first layout.
     - moderate
     - ``scan_out`` is bounded from the mean clock arrival as the result
       outputs are, and the stitch ends each chain on the ungated register
       nearest its ``scan_out`` pin among all chains, not only its own.
       The chain ends moved from 289 to 1,577 um of their pins to 279 to
       311 um.
     - ``func`` sign-off of the grade (``scan_out`` inside the worst output
       setup of +2.095 ns at ``pix_ready``); the floorplan and scan check
       (eight chains of 553 to 561) and the scan shift simulation
   * - G4
     - The bus reset ``rst_fabric_n`` also clears the core side's
       synchronizers of the request and of the fabric's reset state. Bounded
       to one core period after the AHB inputs' arrival of 6.7 ns from the
       fabric clock's mean arrival, its recovery at those four registers had
       0.05 ns left at 7.5 ns and missed by 0.09 ns.
     - moderate
     - Their release is asynchronous to ``clk_core`` by design (the request
       synchronizer takes 0 while the bus is in reset, and the fabric-ready
       synchronizer's second stage resolves its first), so the grade bounds
       them to one fabric period, as the fabric side's recovery is. The
       crossings check lists the reset with its reason.
     - ``func`` sign-off of the grade (recovery +1.367 ns at the slow
       corner, removal +0.159 ns at the fast corner); the crossings check

Review of the power recovery
----------------------------

The plan's section on ``vpe_lp`` (specification, Power recovery vpe_lp) was
reviewed before any RTL change and gave P1 to P4. Its first layouts and
sign-off gave P5 to P7. Figures are from the runs in
``runs/vpe_lp-layout.rst`` and the sign-off runs named there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first estimate counted flip-flops by how often their data
       changes, not by how often their enable is low. The core's pipeline
       registers load whenever the pipeline advances, the lanes are valid on
       every search cycle, and late enables could cost the configuration
       registers and the stall-driven groups their gates.
     - serious
     - Each group is budgeted and reported at its enable's low share on the
       workload. Late groups gate on an early, registered superset with the
       exact enable kept on the multiplexer (configuration registers: a
       store in the execute stage, from the D/E register; coefficient
       store: the coprocessor idle). The lanes' multiply stages load from
       the microword's fields as well as the valid bit.
     - the power report by group, unit and gate with each enable's low
       share at placement, after the tree and on the routed layout
       (``make vpe_lp-power-report``); the sign-off power check
   * - P2
     - With ideal clocks a gate's enable is timed to its registers' edge,
       but the gate gets the edge earlier by its branch (about 0.5 ns for a
       32-bit group), and the tree's repair cannot turn a gate back into a
       multiplexer.
     - serious
     - At placement each gate's clock pin takes a negative latency equal to
       the branch expected below it, by region of the die, measured on the
       routed 1.1 layout (0.54 to 0.61 ns); placed repair and the gate-or-
       multiplexer choice use it, and the enables are timed again after the
       tree with propagated clocks.
     - ``3_gate_enables.txt`` and ``4_gate_enables.txt`` of each layout,
       every gate with its branch delay and enable slack; the signed-off
       setup
   * - P3
     - A valid-bit enable on the coprocessor's control stage would repeat
       the last result write or hang the next run.
     - moderate
     - The valid bits stay on the free clock. The result stages' fields
       load on "incoming valid or own valid"; stages 1 to 7 keep their
       multiplexers, since that enable is high on 35,713 of the 35,737
       cycles on which the pipeline clock runs.
     - the locked bench, unchanged, on the RTL and the routed netlist
       (back-to-back runs, a run after idle, resets)
   * - P4
     - A skipped program-memory read after an AHB read of that macro, or
       across a core reset, would return the wrong word, and a skip on the
       chip enable comes 1.0 to 1.15 ns later than a stall on the address.
     - moderate
     - No read is skipped. Stalls are a small share of the workload, and
       the macros' 10.6 mW are reads that it needs.
     - nothing to cover: no skip is built
   * - P5
     - Arrays whose entries were given clocks of their own (fetch slots,
       held microwords, lane partial products) are read by the sign-off's
       RTL reader as memories with several write clocks, which no library
       cell maps.
     - moderate
     - Those arrays are packed, so they read as registers; their bits are
       numbered flat. No function changes.
     - sign-off rtl and equivalence checks of ``vpe_lp``; the bench
   * - P6
     - A gated register with a reset value other than zero never takes it in
       a two-state simulation that starts with the reset already low, since
       no reset edge occurs and the gate is shut.
     - moderate
     - Such registers (``ring_margin``, the lanes' new flags) stay on the
       free or pipeline clock's ungated side; every gated register resets
       to zero. Silicon resets them asynchronously in any case.
     - the locked bench and the sign-off's netlist simulation
   * - P7
     - The result registers sit behind a gate and take the edge about
       0.08 ns before the mean clock arrival at the fast corner, so the
       result outputs' hold against their 0 ns budget was 4 ps on the routed
       layout, under the 0.1 ns margin that the flow repairs to.
     - moderate
     - The timing ECO always runs on ``vpe_lp`` and pads hold on the routed
       database to the 0.1 ns margin.
     - the timing ECO's log and the signed-off hold; the SDC view check.
       Corrected by the review of 1.3 below: the 4 ps was an SRAM pin.

Review of release 1.3
---------------------

A review of the signed-off 1.3 layout read where the forced timing ECO's 922
hold buffers sit (``runs/vpe_lp-hold-buffers.rst``). None serves a result
output: 524 went to scan inputs, 285 to SRAM inputs, 87 to input ports and 26
to core registers. The 4 ps that started the ECO was an SRAM address pin
judged with the flow's own constraints, which give every SRAM clock pin
0.1 ns more hold uncertainty than the sign-off. In the sign-off's timer the
routed layout met hold by +0.092 ns at the fast corner, and the result
outputs by +0.149 ns. P7 above therefore had the wrong cause. The next layout
of ``vpe_lp`` should leave the ECO unforced, and an ECO that does run should
read the functional constraints and repair only what misses. The 1.3 release
keeps its layout, since its sign-off is not affected.

The start utilisation of 1.3 (53.5%) is over the 52% target because the
outline is fixed by the 1.1 abstract, which ``vpe_lp`` must drop into, and
its cells are 4% more than 1.1's. The floorplan check's rule for drop-in
outlines (at most the target plus 3 points) was set after the first run
failed the 52 +/- 1% rule.

Review of the metal-only change
-------------------------------

The plan's section on ``vpe_lp-eco`` (specification, Metal-only change
vpe_lp-eco) was reviewed before the change was mapped and gave E1 to E5.
Figures are from the runs in ``runs/vpe_lp-eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The host's ``DOORBELL`` write and the core's clearing store are taken
       in one cycle. The flag stays set and nothing is lost, but "unless the
       core clears the flag" and "set wins over clear" can be read either
       way, so specification, model and bench could disagree. The project's
       own register test expects ``STATUS`` to read ``0x8`` there.
     - moderate
     - The bit is set only when the core does not write ``DOORBELL`` in that
       cycle. A core write blocks the set, so set and clear never meet. The
       rule is in the interface specification, Doorbell, and in the
       arbitration table.
     - the patched bench's ``config_busy`` trials: host write landing from
       three cycles before to two after the core's ``DOORBELL`` write, with
       and without bit 5 in the data; a set-wins RTL variant fails only
       those trials
   * - E2
     - The overrun register's next state needs the core's ``DOORBELL``
       write decode and ``STATUS`` bit 5 needs the ``STATUS`` select, both on
       the late bus-decode family. Spares are drive 1 or 2 and 100 to 200 um
       apart, and nothing can be resized or buffered.
     - serious
     - The 1.3 slacks at the reached pins were read first. The change taps
       the doorbell flag's own decode nets, and the read data register's bit
       5 takes the term through the hold input of its last gate, so the late
       read multiplexer gains no stage. A first trial of the ``STATUS`` term
       missed setup by 0.026 ns because a spare 230 um away loaded the small
       NOR2 that drives the select (1.07 ns slew); the select is now tapped by
       the nearest group, and the write decode after its 4x buffer.
     - the trials' timing at both corners; signed-off setup and hold of
       ``vpe_lp-eco``
   * - E3
     - An incremental route also moves neighbouring wires and clock trunks,
       so far more nets are rerouted than the change touches and the tree's
       arrivals shift after 1.3's hold was closed. Every used spare output
       is a Metal1 pin, so Via1 must change.
     - serious
     - Only the changed nets are routed, in a scratch session that holds
       every other wire as special wiring, and their wiring is spliced back.
       The bound on rerouted nets (40) is derived from the change. The masks
       that change are listed: Via1 to Metal5.
     - ``[frozen]`` figures (40 at most, 39 rerouted), the frozen TopMetal1
       and TopMetal2, and the GDS layer comparison
   * - E4
     - The spare check requires every spare input tied and every output
       open, so each used spare fails it.
     - serious
     - The change writes the names of the spares it uses, and the check
       exempts exactly those, fails a listed one that is open and counts
       the rest.
     - the spare check on the changed layout, and ``spares-bad``, which
       leaves a used spare off the list and puts an open one on it
   * - E5
     - A leaf with eight sinks breaks the clock fanout limit of 8 with the
       new register, and a leaf far from the spare shifts the arrival at the
       leaf's other sinks.
     - moderate
     - The nearest free-running leaf with fewer than eight sinks
       (``clknet_leaf_33_clk_core_trunk_3_3_net``, three sinks, 36 um away).
       Its sinks are retimed at both corners.
     - sign-off electrical and hold checks; the leaf's sinks with their
       slacks before and after in the run record

Review of the derivative
------------------------

The plan's section on ``vpe_w8k`` (specification, Derivative vpe_w8k) was
reviewed before its patches were written and gave W1 to W4. Figures are from
the runs in ``runs/vpe_w8k-floorplan.rst``, ``runs/vpe_w8k-first-pass.rst``
and ``runs/vpe_w8k-wire-estimates.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The power margin was estimated with the write energy (42.3 against
       33.4 pJ). A search reads the banks, about 2.7 banks a cycle, and a
       512 x 32 read takes 36.0 pJ against 26.0 pJ. With a full +/-32 search
       as the sign-off workload every memory's share of accesses rises as
       well, which gives about 32.9 mW against the 32.0 mW goal.
     - serious
     - Power is estimated with read energies on the workload that is signed
       off (W2's), about 27.5 mW, and measured with the workload's activity
       at placement.
     - the power report at placement (22.08 mW with ideal clocks, banks
       4.60 mW), and the sign-off power check on the routed layout of the
       first full pass's record run (27.49 mW, banks 4.62 mW, goal
       32.0 mW); on the record run at ``7817c3b``, whose flow estimates
       wires with the sign-off's capacitance, 22.13 mW at placement and
       27.60 mW signed off (banks 4.61 mW)
   * - W2
     - A full +/-32 search takes about 148,000 cycles a macroblock against
       47,700, so four elements code 0.89 frames a second of 720p against
       2.75, and an object moving 40 pixels a second leaves the window
       between frames. The derivative would lose the fast motion that it is
       built for.
     - serious
     - The firmware keeps 1,089 candidates a macroblock, a +/-16 search
       centred on a predicted vector of up to +/-16 inside the 80 x 80
       window. This is the sustained workload. A full +/-32 search is a
       bench case.
     - bench run ``workload`` (32 cycles a candidate, four products a cycle,
       the vector found checked against the bench's own search) and the full
       +/-32 search of 4,225 candidates in run ``backpressure`` (32 cycles a
       candidate)
   * - W3
     - The bench's firmware builder masks steps to 12 bits, so -727 is
       written as ``0xD29`` and the transform's -48 as ``0xFD0``, which a
       13-bit register reads as +3,369 and +4,048. The model runs the same
       firmware, agrees, and the bench passes with wrong vectors.
       ``PIX_COUNT`` [9:0] cannot hold a load of the whole window.
     - moderate
     - Steps are 13-bit signed values written in full, and the builder masks
       with ``0x1FFF``. The integration notes say that 1.4 programs must be
       rebuilt. ``PIX_COUNT`` is 11 bits.
     - run ``config_busy``: -48 written in full reads back ``0x1FD0``, and
       ``0xFD0`` reads back unchanged as a positive step, with the pointer
       walk checked against literal values (a builder masked back to
       ``0xFFF`` fails it); loads of 1,024 beats in one descriptor in runs
       ``loops`` and ``ring``
   * - W4
     - 1.3's ten by eight spare grid with 20 um clearance from the memories
       leaves 48 groups (312 spares) at the estimated core, and 46 groups
       (299) with 1% less cell area, under the 300 that the floorplan and
       scan check needs.
     - moderate
     - The spare groups are set from the memory places along the freest
       row of each eighth of the core's height, and the floorplan step
       reports the count and stops below 300 or with an eighth empty.
     - the floorplan step (63 groups, 410 spares, every eighth populated)
       and the floorplan and scan check on the placed and routed layouts
       (410 unused, tied and open, in 8 of 8 bands)

Review of the mended release 1.4
--------------------------------

The bridge's reset handshake of ``vpe_lp-fix`` (specification, Mended release
1.4 vpe_lp-fix; interface specification, Resets) was reviewed after its first
signed-off form, with each synchronizer resolving a changing input at the
first edge or one edge later. The cases were worked by hand and in a timed
model of the bridge and the AHB slave that is not part of the project. It
gave M1 to M4. The mend of the doorbell rule also changes the fix of E1: a
core write with bit 5 set no longer blocks the set, which now wins over it,
because the value that the set reports has been overwritten.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Power-up with the least resets and arbitrary synchronizer contents:
       the fabric's return synchronizer holds a low, so ``fabric_up`` rises
       at the second fabric edge, before the core side has seen the bus
       reset, while the core side, not yet in reset, raises an acknowledge
       from an arbitrary LATE state. The first transfer is answered OKAY with
       arbitrary data and never reaches the core domain.
     - serious
     - The return synchronizers take the inverted view and are cleared by
       their own side's reset (``u_core_down_seen``, ``u_fabric_down_seen``),
       so each side comes up only on a view taken after its latest reset.
     - the reset-domain check and the record runs of ``vpe_lp-fix`` and
       ``vpe_w8k`` on the changed bridge; the case itself rests on the
       review's reasoning and model, not on a project test
   * - M2
     - Two core resets close together, the second two core cycles long
       where the port falls inside the reset synchronizer's window: the
       return synchronizer still holds the low of the first reset, so
       ``core_up`` rises before the fabric has seen the second one. The core
       side serves a transfer that the fabric has answered with ERROR, and
       the next transfer is answered with its data.
     - serious
     - as M1
     - as M1
   * - M3
     - The mirror with two bus resets close together, where two samples
       resolve one edge late: ``fabric_up`` falls for one fabric cycle that
       the core side does not see, and the dropped transfer's acknowledge
       answers the next one.
     - moderate
     - as M1
     - as M1
   * - M4
     - The specification gave the core domain's entry into and exit from
       reset at the second edge and said that each side sees the other's
       reset release two to three edges late, but a port change inside the
       synchronizer's window moves either by one edge, and the other side's
       coming up is seen only after the round trip.
     - minor
     - The Resets section gives the second or third edge and the round
       trip. The bounds of seven and four ``clk_fabric`` cycles of ERROR
       after a core reset and of 40 cycles for a transfer were computed again
       and hold (at most 15 cycles for a transfer after a bus reset).
     - the interface specification, Resets

Noted without a change
----------------------

The pixel input stalls for whole search runs, and neither local memory can be
double-buffered, so the firmware loads the next window while the core
quantizes. The output streamer reaches at most half a beat per cycle, because
each 64-bit beat takes two 32-bit reads.
