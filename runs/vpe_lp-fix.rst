Mended release 1.4 (vpe_lp-fix) and the derivative on it
=========================================================

Three function faults were found in release 1.4, the first and third also in
every earlier release: a result ring that overflows at the least
``RING_MARGIN``, a doorbell lost when firmware clears the overrun bit, and a
bus that a core reset can hold in a wait state for good. This record gives
each fault's cause and mend, how each was shown to fail before the mend, the
runs that mended and laid out ``vpe_lp-fix`` and the derivative ``vpe_w8k``
on it, and the checks of every design against the limits now locked.

.. list-table:: runs
   :header-rows: 1

   * - run
     - sources
     - verdict
   * - first layouts
     - ``05bcf53`` with the bus reset fed straight into ``u_fabric_ready``,
       ``make vpe_lp-fix-timing-eco`` and ``make vpe_w8k-timing-eco`` at six
       threads each
     - stopped at the repair after the tree, below
   * - second layouts
     - ``05bcf53`` (``fabric_up`` register); the same targets, then
       ``signoff run`` of both configurations with every check
     - physical checks passed on both; the bench failed on the 1.4 bench's
       doorbell cases (the bench patch then held only the ``ID``), and
       ``vpe_w8k`` also failed its core-reset run and its outline goal
   * - third layouts
     - ``e5b2b7a`` and ``c7b1558`` (come-up handshake, frozen outline); the
       same targets
     - ``vpe_w8k``'s timing ECO mended hold at the fast corner; see record
       runs
   * - first record runs
     - ``ba41129``, working tree with documents changed only; ``make
       signoff-lpf SIGNOFF_LPF_FLAGS=--record`` and ``make signoff-w8k
       SIGNOFF_W8K_FLAGS=--record`` at six threads each
     - SIGNOFF PASS for both, every project check passed; replaced, below
   * - fourth layouts
     - ``e2f9f87`` and ``5032e83`` (return synchronizers cleared by their
       own side's reset), the same targets
     - the record runs failed ``crossings`` alone (two unlisted crossings
       of the bus reset) and were stopped
   * - record runs
     - ``vpe_lp-fix`` at ``c61d43f`` and ``vpe_w8k`` at ``48ab439`` (the
       split of an over-limit node of the scan enable's tree, which changes
       nothing in ``vpe_lp-fix``), working tree with documents changed only,
       the same targets, ``vpe_w8k`` from an empty build folder
     - see "Record runs" below
   * - limits of 1.0 to 1.4
     - the layouts of 1.0 to 1.4 rebuilt by their make targets at four
       threads with the sources of ``d6b5f3f`` (the later commits add a
       flow setting that only the derivative sets), then ``signoff run
       --only lock,size,goals,bench,placement,power,frozen`` with the limits
       of ``075e0f5``
     - SIGNOFF PARTIAL for each, every check run passed

Fault 1: ring room
------------------

``u_regs`` registered ring room from ``res_count + res_word_done +
ring_margin <= 256``. That sum counts the words already written, not the word
about to issue. A word issued in cycle c sees the nine words issued in cycles
c-9 to c-1 still uncounted and writes its own result in cycle c+9, so ten
words pass uncounted, one more than a margin of 9 covers. The comparison is
now strict (``< 256``), and the Microsequencer section gives the condition
that the design checks, with 1.4's and the margin of 10 that it needs.

The new case of the ring run fills the ring at ``RING_MARGIN`` = 9 with
nothing released and reads ``RES_COUNT`` and result-buffer word 0. On 1.4's
RTL (its ``ID`` alone set to revision 3) it fails::

    ERROR 324946000: RES_COUNT above 256 with RING_MARGIN 9: read up to 257
    ERROR 325079000: result-buffer word 0 overwritten in a full ring: read 257, 1 expected

On the mended RTL the highest count read is 256 and word 0 keeps 1.

Fault 2: the overrun clear
--------------------------

Every core ``DOORBELL`` write cleared the flag, so firmware could not clear
``STATUS`` bit 5 without also clearing the flag of a doorbell that it had not
read, and no order of reads closes the window between its last ``STATUS``
read and that write. A write with bit 5 set now clears bit 5 alone; one with
bit 5 clear takes the doorbell. The same cause lost a doorbell in one more
case: a host write that met the bit-5 clear at the same edge while the flag
was set overwrote an unread value, and the clear won. The set now wins there.

The new case of the ``config_busy`` run is the fault's sequence (0x100 and
0x200 from the host, the firmware takes 0x200 and writes 0, reads
``STATUS`` 0x20, the host writes 0x300, the firmware writes 0x20). On 1.4's
RTL::

    ERROR 245689000: flag cleared by the bit-5 write: STATUS after it: read 00000000, expected 00000008 in bits ffffffff
    ERROR 245822000: doorbell 0x300 lost: value served after the bit-5 write: read 00000000, expected 00000300 in bits ffffffff

1.4's own doorbell cases, which expected a write of 0x20 to clear the flag as
well, now expect the mended rule; none was deleted. Before they were changed
the mended RTL failed them, in the ``fabric_reset`` and ``config_busy`` runs
(``ahb: read of 0c10 gave 00000008, expected 00000000``), and on 1.4's RTL the
changed ones fail, so that the ``fabric_reset`` run is the third run that
fails there. The other nine runs pass on 1.4's RTL.

Fault 3: the bridge's reset crossings
-------------------------------------

The clk_fabric synchronizers ``u_core_ready`` and ``u_acknowledge`` were
cleared by the core domain's reset, the output of a clk_core register, so
their outputs fell at a clk_core edge and reached fabric logic that was not in
reset (``done``, the request register, the AHB state machine) at any phase of
clk_fabric. Where the fall lands in a capture window, the request register
can take its new value while the state keeps WAIT, and ``ahb_hreadyout``
then stays low until a bus reset. The core side was built the same way round:
``u_fabric_ready`` and ``u_request`` were cleared at once by
``rst_fabric_n``. Zero-delay simulation cannot produce the split, so the
project's own check ``tests/reset_domains.tcl`` (``make
vpe_lp-fix-reset-domains``) traces each domain's reset through the
synthesized netlist and fails where it reaches a clear, set or data pin of
the other domain's registers other than a synchronizer's first stage. On the
netlists of 1.4 (``make lpe-synth``) and 1.0 it fails::

    FAIL core reset reaches clk_fabric register u_bridge.u_core_ready.stage2$_DFF_PP0_ pin RESET_B (clear)
    FAIL core reset reaches clk_fabric register u_bridge.u_acknowledge.stage2$_DFF_PP0_ pin RESET_B (clear)
    FAIL core reset reaches clk_fabric register u_bridge.u_core_ready.stage1$_DFF_PP0_ pin RESET_B (clear)
    FAIL core reset reaches clk_fabric register u_bridge.u_acknowledge.stage1$_DFF_PP0_ pin RESET_B (clear)
    FAIL fabric reset reaches clk_core register u_bridge.u_fabric_ready.stage2$_DFF_PN0_ pin RESET_B (clear)
    FAIL fabric reset reaches clk_core register u_bridge.u_request.stage2$_DFF_PN0_ pin RESET_B (clear)
    FAIL fabric reset reaches clk_core register u_bridge.u_fabric_ready.stage1$_DFF_PN0_ pin RESET_B (clear)
    FAIL fabric reset reaches clk_core register u_bridge.u_request.stage1$_DFF_PN0_ pin RESET_B (clear)
    reset domains: FAIL, 8 violations, 0 errors

Its bad case (``reset-domains-bad``) plants a cross-domain clear, the bus
reset into a data pin and into a synchronizer stage that feeds more than the
next one, an untraceable clock, an unknown cell and an unreadable line into
a copy of the mended netlist, and requires each to be named.

The mend took four steps, each seen in a run or a review:

1. The four synchronizers lost their resets, ``u_core_ready`` took the core
   reset state as data and ``u_fabric_ready`` the port ``rst_fabric_n``.
   Clearing ``u_core_ready`` with the bus reset, as first considered, would
   refuse a transfer in the first cycle after a bus reset, and clearing
   ``u_acknowledge`` with it would show 0 where the core side still holds an
   acknowledge. In the first layouts the repair after the tree worked on
   ``u_bridge.u_fabric_ready.stage1`` (slack -0.0 ns), because the port's
   6.7 ns input budget counts against the crossing's one-period bound; a
   fabric register, ``fabric_up``, cleared by the bus reset, now feeds the
   synchronizer, and both runs were stopped.
2. With ``fabric_up``, the derivative's bench failed its core-reset run: a
   data-memory read after a write cut by a core reset returned the previous
   read's word (``00020004``, the ``ID``), and every later read was one
   answer behind. The fabric sees the core reset two to three fabric cycles
   late, longer than the least core reset of three core cycles, so a
   transfer launched just before the fabric saw the reset was answered with
   ERROR by the fabric and then served by the core side, which had already
   left reset and seen the request low. The bridge's unit bench found the
   mirror case in the first cycle after a one-cycle bus reset: the core side,
   which sees the bus reset late, raised the acknowledge of the dropped write
   after the fabric had started a read, and the read completed on it
   (``fabric reset at phase 3: read 95eaf1ac, neither d0edde06 nor
   2f1221f9``).
3. ``core_up`` and ``fabric_up``, each cleared by its own domain's reset,
   now rise only once the other side's synchronized view of them, returned
   through a second synchronizer, has been seen low. The fabric launches nothing before ``fabric_up``, and
   the core side arms only with ``core_up`` set and the request seen low.
   The derivative's bench then passed all twelve runs, and the unit bench
   passed with seeds 1 to 3. Both designs were signed off in this form
   (record runs at ``ba41129``, below).
4. A review of that handshake (design review, M1 to M4), worked by hand and
   in a timed model of the bridge and the AHB slave that the project does
   not keep, found a side coming up on a view of an earlier reset that its
   return synchronizer still held: at power-up with the least resets the
   first transfer after the bus reset was answered OKAY without reaching the
   core domain, and with two core resets close together the core side served
   a transfer that the fabric had answered with ERROR. The return
   synchronizers now take the inverted view and are cleared by their own
   side's reset (``u_core_down_seen``, ``u_fabric_down_seen``), and both
   designs were laid out and signed off again (record runs at ``c61d43f``;
   those at ``5032e83`` stopped on the two unlisted crossings of the bus
   reset into the new synchronizer, now listed).
   No project test reproduces these cases: the benches cannot set
   synchronizer contents at power-up, and the close-reset case needs a
   sample resolved one edge late.

On the mended netlists the check passes, and no reset reaches the other
domain at all::

    core reset from register u_reset_sync.stage2$_DFF_P_ (clk_core): 1 combinational cell, 1,476 endpoints, 0 output ports
      clk_core   1,476 clear
      clk_fabric none
    fabric reset from port rst_fabric_n (clk_fabric): 0 combinational cells, 41 endpoints, 0 output ports
      clk_core   none
      clk_fabric 41 clear
    reset domains: PASS

The crossing report of the sign-off lists the four new synchronizers under
their entry, and the configurations of ``vpe_lp-fix`` and ``vpe_w8k`` name
the bus reset's targets (the AHB data phase, response and state, the
bridge's request and ``fabric_up``, the interrupt synchronizer).

The derivative's outline
------------------------

The derivative's second layout came out at 1,672.80 x 1,209.60 um
(2,023,400 um2, 50.9% at the start), outside the outline goal now locked
(1,978,000 to 2,018,000 um2): the mended netlist is 95 cells larger, the die
sized from it was 1,194.49 um high against the frozen 1,194.48 um, and the
keep-out's grid moves the height in steps of four rows. The flow now takes
the frozen outline (``DIE_OUTLINE``) instead of sizing the die again, and
the same netlist starts at 52.0% in it.

The scan enable's tree
----------------------

CI at ``c61d43f`` failed the derivative's floorplan and scan check on its
placed database at eight threads::

    FAIL scan_en tree: largest fanout 9, reaches 4587 enables of 4502 scan flops, 0 inverted

One node of the tree drove eight ``max_cap`` buffers and one scan enable: the
repair had buffered the node for capacitance and left it one load over the
fanout limit, which it does not see. The derivative's fourth layout at six
threads had the same node, so its record run would have failed the same
check, and it was stopped. The step before legalization now moves the loads
past the seventh of any such node onto a new buffer (``FLW-0997``). It split
one node on the derivative at eight and at six threads, after which the
check reads ``largest fanout 8``; the mended 1.4's placed layout has no such
node, so the step changes nothing there and its record run at ``c61d43f``
stands.

First record runs
-----------------

These ran on the handshake before the review's fix (third layouts, sources
of ``ba41129``) and were replaced by the record runs below.

``vpe_lp-fix``, ``make signoff-lpf SIGNOFF_LPF_FLAGS=--record``: the flow's
stages were those of the third layouts, and the timing ECO again found
nothing to fix (``before the ECO: setup_slow 0.440 hold_slow 0.228
setup_fast 3.062 hold_fast 0.081``)::

    figures: ... synth_cells=33854 die_area_um2=1.823e+06 ... power_mw=26.455 period_ns=8.474 setup_slack_ns=0.45172 hold_slack_ns=0.080909 ...
    SIGNOFF PASS vpe_lp-fix: 30 passed; not applicable: frozen, levels, faults, record

Every project check of the layout then passed: the rules report, the
floorplan and scan check (53.8% at the start in 1.1's outline, chains of 558
to 562 flops, 325 spares unused, tied and open in 8 of 8 bands), the scan
shift simulation (0 wrong on every chain), the four-state reset check, the
models check (104 arcs, largest difference -0.0040 ns), the SDC check (8
slacks, within 0.25 ps), the IR feed points, the abstract against 1.1's, and
the reset-domain check and its bad case.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``vpe_lp-eco``)
     - ``vpe_lp-fix``
   * - setup, worst path
     - +0.028 ns, microsequencer counter
     - +0.452 ns, program memory read into the fetch slot
   * - hold (fast)
     - +0.131 ns
     - +0.081 ns
   * - cells at synthesis (logic)
     - 33,756 (32,068)
     - 33,854 (32,293)
   * - standard cells in the layout
     - 43,447
     - 42,859
   * - power on the workload
     - 26.20 mW
     - 26.45 mW
   * - static IR drop
     - 0.040%
     - 0.045%
   * - lines, branches
     - 99.5%, 95.4%
     - 99.47%, 95.43%
   * - mutants, control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The setup gain is the flow's wire estimate at the sign-off's capacitance
(``runs/vpe_w8k-wire-estimates.rst``), and the layout has fewer cells
because the timing ECO, which 1.3's flow always forced, did not run.

``vpe_w8k``, ``make signoff-w8k SIGNOFF_W8K_FLAGS=--record``: in the frozen
outline the flow's layout missed hold at the fast corner by the sign-off's
extraction, and the timing ECO repaired it::

    [INFO FLW-0960] before the ECO: setup_slow 0.481 hold_slow 0.169 setup_fast 2.854 hold_fast -0.043 slew 0 capacitance 0 fanout 0
    [INFO FLW-0962] 1946 nets to route again

The repair found two endpoints that missed hold, the worst
``u_bank2.u_macro/A_ADDR[3]`` at -0.043 ns, and inserted 1,042 hold buffers
and resized 92 cells. The ECO repairs to the flow's hold margin, so it padded
every endpoint under that margin and not only the two that failed. The sign-off then read that
layout::

    figures: ... synth_cells=33925 die_area_um2=1.9981e+06 ... power_mw=28.564 period_ns=8.474 setup_slack_ns=0.50712 hold_slack_ns=0.11237 ...
    SIGNOFF PASS vpe_w8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check of the layout passed: the rules report, the floorplan and
scan check on the placed and routed layouts (51.9% at the start, chains of
561 to 564 flops, 410 spares unused, tied and open in 8 of 8 bands), the scan
shift simulation (0 wrong), the four-state reset check, the models check (104
arcs, largest difference -0.0026 ns), the SDC check, the IR feed points
(equal to the committed ones, since the outline is the frozen one) and the
reset-domain check.

.. list-table::
   :header-rows: 1

   * - figure
     - record run at ``7817c3b`` (1.4's sources)
     - ``vpe_w8k`` on the mended sources
   * - setup, worst path
     - +0.667 ns, program memory read
     - +0.507 ns, ``pix_data[3]`` into the pixel header's clock gate
   * - hold (fast)
     - +0.090 ns, no ECO
     - +0.112 ns, after the ECO
   * - cells at synthesis (logic)
     - 33,791 (32,338)
     - 33,925 (32,306)
   * - standard cells in the layout
     - 43,135
     - 44,379
   * - power on the workload (tree)
     - 27.60 mW (5.21)
     - 28.56 mW (6.11)
   * - static IR drop
     - 0.058%
     - 0.050%
   * - lines, branches
     - 99.47%, 95.40%
     - 99.47%, 95.43%
   * - mutants, control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Why the tree's power rose by 0.9 mW, with the outline, macro places and flow
settings of ``7817c3b`` and a netlist 134 cells larger, was not traced.

Record runs
-----------

``vpe_lp-fix`` at ``c61d43f``, ``make signoff-lpf SIGNOFF_LPF_FLAGS=--record``
at six threads; the timing ECO found nothing to fix (``before the ECO:
setup_slow 0.435 hold_slow 0.236 setup_fast 3.062 hold_fast 0.076``)::

    figures: ... synth_cells=33828 die_area_um2=1.823e+06 ... power_mw=26.524 period_ns=8.474 setup_slack_ns=0.43725 hold_slack_ns=0.096104 ...
    SIGNOFF PASS vpe_lp-fix: 30 passed; not applicable: frozen, levels, faults, record

Every project check of the layout passed: the rules report, the floorplan and
scan check (53.6% at the start in 1.1's outline, scan enable tree of largest
fanout 8, chains of 559 to 562 flops, 325 spares unused, tied and open in 8
of 8 bands), the scan shift simulation (0 wrong), the four-state reset check,
the models check (104 arcs, largest difference +0.0046 ns), the SDC check, the
IR feed points, the abstract against 1.1's, and the reset-domain check and its
bad case. The worst setup path is the program memory's read into the fetch
slot (+0.437 ns); the mutants that survive are divider ``count[5]``,
``cop_ucode_en``, the result buffer's ``~write`` and ``!halt``, as in 1.4.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``vpe_lp-eco``)
     - ``vpe_lp-fix``
   * - setup, worst path
     - +0.028 ns, microsequencer counter
     - +0.437 ns, program memory read into the fetch slot
   * - hold (fast)
     - +0.131 ns
     - +0.096 ns
   * - cells at synthesis (logic)
     - 33,756 (32,068)
     - 33,828 (32,202)
   * - standard cells in the layout
     - 43,447
     - 43,544
   * - power on the workload
     - 26.20 mW
     - 26.52 mW
   * - static IR drop
     - 0.040%
     - 0.055%
   * - lines, branches
     - 99.5%, 95.4%
     - 99.47%, 95.43%
   * - mutants, control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The setup gain is the flow's wire estimate at the sign-off's capacitance
(``runs/vpe_w8k-wire-estimates.rst``).

``vpe_w8k`` at ``48ab439``, ``make signoff-w8k SIGNOFF_W8K_FLAGS=--record``
from an empty build folder at six threads. The floorplan took the frozen
outline (``frozen outline 1672.80 x 1194.48 um, in place of a die 1194.18 um
high``), the step before legalization split one node of the scan enable's
tree, and the timing ECO found nothing to fix (``before the ECO: setup_slow
0.572 hold_slow 0.239 setup_fast 3.052 hold_fast 0.085``)::

    figures: ... synth_cells=33798 die_area_um2=1.9981e+06 ... power_mw=27.348 ... setup_slack_ns=0.58229 hold_slack_ns=0.090753 ...
    SIGNOFF PASS vpe_w8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check of the layout passed: the rules report, the floorplan and
scan check on the placed and routed layouts (51.9% at the start, scan enable
tree of largest fanout 8, chains of 562 to 564 flops, 410 spares unused, tied
and open in 8 of 8 bands), the scan shift simulation (0 wrong), the
four-state reset check, the models check (104 arcs, largest difference
+0.0037 ns), the SDC check, the IR feed points (equal to the committed ones)
and the reset-domain check. The worst setup path is the program memory's
read into the bridge's capture register, as at ``7817c3b``.

.. list-table::
   :header-rows: 1

   * - figure
     - record run at ``7817c3b`` (1.4's sources)
     - ``vpe_w8k`` on the mended sources
   * - setup, worst path
     - +0.667 ns, program memory read
     - +0.582 ns, program memory read
   * - hold (fast)
     - +0.090 ns
     - +0.091 ns
   * - cells at synthesis (logic)
     - 33,791 (32,338)
     - 33,798 (32,259)
   * - standard cells in the layout
     - 43,135
     - 43,105
   * - power on the workload (tree)
     - 27.60 mW (5.21)
     - 27.35 mW (4.98)
   * - static IR drop
     - 0.058%
     - 0.052%
   * - lines, branches
     - 99.47%, 95.40%
     - 99.47%, 95.43%
   * - mutants, control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The first record run's hold misses, its 1,042 hold buffers and its 0.9 mW
more in the tree did not come back on this layout; what made them in that
one was not traced.

Limits of 1.0 to 1.4
--------------------

With the limits now locked (32,000 planned cells, so at most 48,000 logic
cells), each released design's layout was rebuilt and run through the
lock, size and goals checks with the checks that give the goals' figures.
Every one passed:

.. list-table::
   :header-rows: 1

   * - design
     - logic cells (at most 48,000)
     - goals
   * - 1.0, ``vpe``
     - 30,457
     - 32 cycles, 4 products, die 1.823e6 um2 (1.805e6 to 1.841e6)
   * - 1.1, ``vpe_eco``
     - 30,504
     - as 1.0; 0 cells moved, 666 added (at most 790), 1,995 nets rerouted
       (at most 2,400)
   * - 1.2, ``vpe133``
     - 31,121
     - as 1.0
   * - 1.3, ``vpe_lp``
     - 32,244
     - as 1.0; 26.187 mW (at most 32.0)
   * - 1.4, ``vpe_lp-eco``
     - 32,068
     - as 1.0; 26.198 mW; 0 cells added, removed, moved or resized, 39 nets
       rerouted (at most 40)

The lock check passed in each (0 of 20 locked files changed), as did
``signoff lock``.

Not run
-------

No release run of either design, and no check run of either layout in a clean
clone. No simulation with a capture split put in at a clock edge: the third
fault and its mend rest on the reset-domain check and on the benches'
zero-delay reset cases. The SRAM read report, the timing points, the hold
classes and the power report by unit were not run on these layouts. The
derivative's views are not committed. ``make signoff`` was not run as a
whole.
