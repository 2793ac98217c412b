Release notes
=============

Faults found after release
--------------------------

Three function faults were found in release 1.4, the first and third also in
every earlier release. Each is mended in ``vpe_lp-fix``, which is signed off
and not yet released (specification, Mended release 1.4 vpe_lp-fix;
integration notes, Mended 1.4, vpe_lp-fix; ``runs/vpe_lp-fix.rst``).

.. list-table::
   :header-rows: 1

   * - fault
     - releases
     - effect
   * - ring room counted without the issuing word
     - 1.0 to 1.4
     - with ``RING_MARGIN`` = 9, which the specification allowed, the ring
       overflows by one word and overwrites a result that was not released;
       a margin of 10 or more avoids it
   * - every core ``DOORBELL`` write clears the flag
     - 1.4
     - clearing the overrun bit also drops a doorbell that the host wrote
       after the firmware last read ``STATUS``, and nothing shows the loss
   * - the bridge's synchronizers cleared by the other domain's reset
     - 1.0 to 1.4
     - a core reset that falls while an AHB transfer to the block is in its
       data phase can hold ``ahb_hreadyout`` low until the next bus reset

Release 1.4
-----------

Release 1.4 is the metal-only change ``vpe_lp-eco`` on the signed-off 1.3
layout, commit ``17c213b``. ``STATUS`` bit 5 flags a doorbell overrun, and ``ID`` reads
``0x0001_0204`` (interface specification, Doorbell). Everything else is the
function of 1.3, cycle for cycle at the ports, and the change leaves every
cell of 1.3 where it was: it reconnects 13 of the 325 spare cells in the
metal and via layers (specification, Metal-only change vpe_lp-eco; integration
notes, Release 1.4). Releases 1.0 to 1.3 are unchanged, and ``make signoff``
still builds and signs off each of them before 1.4. The release contains:

* the patches ``lp-eco/rtl.patch``, ``model.patch`` and ``tb.patch``, applied
  after ``lp/``: the overrun register and ``STATUS`` bit 5 in ``u_regs``, the
  bridge's ``ID``, the reference model's rule, and bench cases for each part
  of the rule
* ``lp-eco/connections.txt``, the change as spare connections, and ``make
  vpe_lp-eco-metal-eco``, which applies it to a copy of the signed-off 1.3
  database, routes the changed nets with every other wire held and runs the
  flow's final report and GDS steps in ``build/vpe_lp_eco``
* the trial of the late ``STATUS`` term (``lp-eco/trial/``, ``make
  lpe-trial``), ``make timing-points``, ``make mask-diff`` and ``make
  eco-picture``
* the sign-off configuration ``signoff/vpe_lp-eco.toml`` with the limits of
  ``vpe_lp``, a frozen table against the 1.3 database and goals of its own;
  the abstract and timing models in ``views/vpe_lp-eco/``
* the floorplan and scan check's exemption of the spares that a change lists,
  with bad cases; CI runs the patched bench on the RTL

Sign-off of 1.4
~~~~~~~~~~~~~~~

The record run (``make signoff-1.4`` steps with ``SIGNOFF_LPE_FLAGS=--record``
in the working tree after ``91b2525``, with ``build/vpe_lp_eco`` rebuilt from
nothing) gave SIGNOFF PASS for ``vpe_lp-eco`` (31 passed, the frozen check
binding), and the project's own checks passed on its layout: the rules
report, the floorplan and scan check with the 13 used spares listed, the
spare list's bad cases, the scan shift simulation, the four-state reset check,
the models and SDC view checks, the IR feed points and the abstract
comparisons with 1.1 and 1.3. ``make signoff SIGNOFF_ECO_FLAGS=--release
SIGNOFF_GRADE_FLAGS=--release SIGNOFF_LP_FLAGS=--release
SIGNOFF_LPE_FLAGS=--release`` from a clean checkout at ``17c213b`` then
rebuilt and signed off 1.0 to 1.3 and gave SIGNOFF PASS for ``vpe_lp-eco``
with ``signoff run signoff/vpe_lp-eco.toml --release`` (32 passed, lock,
record and frozen binding), the record matching on all 18 figures, and the
project's own checks passed again. Its record is ``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``vpe_lp-eco``)
     - 1.3 (``vpe_lp``)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 
   * - nets rerouted
     - 39 (at most 40)
     - 
   * - masks that change
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - 
   * - spare cells used, left
     - 13 (one flip-flop), 312 (24 flip-flops)
     - 0, 325
   * - setup slack, ``func``, slow corner
     - +0.028 ns
     - +0.031 ns
   * - hold slack, fast corner
     - +0.131 ns
     - +0.131 ns
   * - SRAM reads, slow corner
     - +0.391 ns or more
     - +0.391 ns or more
   * - power of the workload, typical corner
     - 26.20 mW
     - 26.19 mW
   * - static IR drop
     - 0.040%
     - 0.040%
   * - DRC, LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.5% / 95.4%
     - 99.5% / 95.3%
   * - mutants, all / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - throughput of the workload
     - 32.00 cycles a candidate, 4.00 products a cycle
     - the same

Known weaknesses of 1.4
~~~~~~~~~~~~~~~~~~~~~~~

* Setup slack is +0.028 ns, on 1.3's path in the microsequencer, 2 ps less
  than on 1.3 through small changes of extracted capacitance along the tree.
  The change's own paths keep +0.34 ns or more; the ``STATUS`` select, tapped
  at a NOR2 of drive 1, lost 0.29 ns of its 0.63.
* The overrun register is a spare flip-flop outside the scan chains, so a
  stuck-at fault in it or in its next-state gates is found by function tests
  only.
* The tapped nets are routed anew as a whole, so their old wire on Metal4
  and Metal5 goes and eight masks change. Keeping their wires and routing
  only the new branches would have held the change to Via1 to Metal3; it was
  not tried.
* The bench places a host write in the same cycle as the core's
  ``DOORBELL`` write by an offset calibrated from port timing, since it may
  not look inside the design; the landing cycle is inferred, not observed.
  The model takes hints from the bench about when a host write is taken
  against the flag.
* The four survivors of 1.0 and the divider's ``count[5]`` survivor of 1.3
  remain.
* The project's own unit bench of the bridge (``tests/io/vpe_bridge_tb.sv``)
  no longer elaborates since the bridge gained the microcode ports, and its
  ``ID`` checks expect 1.0's value. No make target runs it.

Release 1.3
-----------

Release 1.3 is the power recovery ``vpe_lp`` of the 118 MHz block, commit
``cda57f3``. It has the function of release 1.1, cycle for cycle at the
ports, at the same core period and port budgets, and places in the same site:
its abstract equals that of 1.1 in outline, pins, keep-out, reserved tracks
and obstructions. The clocks of its idle registers are gated, and it carries
spare cells for a later metal-only change (specification, Power recovery
vpe_lp; integration notes, Choosing between 1.3 and 1.1, and Spare cells).
Releases 1.0, 1.1 and 1.2 are unchanged, and ``make signoff`` still builds and
signs off each of them. The release contains:

* the patch series ``lp/``, applied after the 1.1 patches, a patch per unit:
  53 clock gates beside the 32 of 1.1 (85 in all), each on an early enable
  with the exact load condition kept on the register's multiplexer, for the
  core's fetch slots, pipeline groups, multiplier and divider, the
  configuration registers (on a store in the execute stage), the bus slave,
  bridge, pixel input, result output, sequencer, result writer, coefficient
  store, local memory, lanes and limiter
* ``make vpe_lp`` and ``make vpe_lp-STEP``: the patched sources synthesized
  and laid out anew in a build folder and flow variant of their own, with
  constraints of their own (equal to 1.1's), the outline of the 1.1 abstract,
  each gate's enable timed at placement with the branch delay measured on the
  1.1 tree and again after the tree, 325 spare cells, and a timing ECO that
  always runs
* ``make power-report``: power by group, unit and clock gate from a
  simulation of a saved stage's netlist on the bench's workload, at placement,
  after the tree or on the routed layout
* the sign-off configuration ``signoff/vpe_lp.toml`` with the locked limits of
  ``vpe_lp`` and the IR feed points of 1.1; the abstract and timing models in
  ``views/vpe_lp/``
* CI runs ``vpe_lp`` through placement with its checks, the equivalence of its
  placed netlist, its early sign-off and its bench

Sign-off of 1.3
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release
SIGNOFF_LP_FLAGS=--release`` from a clean checkout at ``cda57f3`` rebuilt and
signed off 1.0, 1.1 and ``vpe133`` and then gave SIGNOFF PASS for ``vpe_lp``
with ``signoff run signoff/vpe_lp.toml --release``, with the lock and record
checks binding. The project's own checks passed on its layout: the rules
report, the floorplan and scan check with the spare cells, the scan shift
simulation through every chain, the four-state reset check, the comparison of
the timing models and of the SDC views with the layout, the IR feed points and
the abstract comparison with 1.1. Its record is ``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``vpe_lp``)
     - 1.1
   * - power of the workload, typical corner
     - 26.19 mW
     - 40.21 mW
   * - of which clock tree / flip-flops / other cells / memories
     - 4.85 / 7.21 / 3.42 / 10.71 mW
     - 8.42 / 17.60 / 3.50 / 10.70 mW
   * - clock gates, spare cells
     - 85, 325 (with 100 tie cells)
     - 32, none
   * - setup slack, ``func``, slow corner
     - +0.031 ns
     - +0.118 ns
   * - hold slack, fast corner
     - +0.131 ns
     - +0.087 ns
   * - SRAM reads, slow corner
     - +0.391 ns or more (program memory)
     - +0.351 ns or more
   * - clock insertion delay, ``clk_core``, slow corner
     - 3.197 ns
     - 2.444 ns
   * - port registers from the mean clock arrival
     - at most 178 ps
     - at most 69 ps
   * - cells at synthesis, standard cells in the layout
     - 33,832; 43,447
     - 32,000; 39,775
   * - standard cell area
     - 645,418 um2
     - 610,859 um2
   * - static IR drop, fed at the chip's strap crossings
     - 0.040%
     - 0.061%
   * - DRC, LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.5% / 95.3%
     - 99.4% / 99.6%
   * - mutants, all / control logic
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - throughput of the workload
     - 32.00 cycles a candidate, 4.00 products a cycle
     - the same

The 1.1 column is from the release run of 1.2 (``runs/release-1.2.rst``),
which rebuilt 1.1 unchanged. The record run of ``vpe_lp`` (``make
signoff-1.3`` with ``--record`` in the working tree at ``bf01c85``, with its
build folder rebuilt from nothing) gave the same figures.

Known weaknesses of 1.3
~~~~~~~~~~~~~~~~~~~~~~~

* Setup slack is +0.031 ns, on the microsequencer's loop counter
  (``word_q`` to ``fetch_left[0]``), whose registers sit behind a gate and
  take the edge early; the next endpoint has +0.158 ns. No attempt was made
  to widen it.
* The result registers sit behind a gate, so the port registers lie up to
  178 ps from the mean clock arrival, against 69 ps in 1.1. The timing ECO
  adds 922 hold buffers. They were first put down to the result outputs'
  hold; a later reading (``runs/vpe_lp-hold-buffers.rst``) found that none
  serves a result output and that the routed layout met the sign-off's hold
  (+0.092 ns) without them.
* Branch coverage fell from 99.6% to 95.3%. Of the 26 arms not reached, 24
  are the "hold" arms of a gated register's exact load condition: where the
  gate opens only when that condition holds, the arm cannot be reached, and
  where the gate takes a superset, no bench run reached it. The other two are
  the bus slave's default state and the ring counter's overflow arm in the
  configuration registers (``vpe_regs.sv`` line 229). No test was added.
* The mutant ``count[5]`` inverted in the divider survives: the divider then
  counts 0, 31, 30 to 1 instead of 32 to 1, the same 32 steps, so it changes
  nothing; this is reasoned, not proved. The four survivors of 1.0 remain.
* A mutant that holds a gate's enable high changes only power, and the bench
  cannot see it; none was drawn in the release run.
* The power report's own figures (``make power-report``) are within 0.5% of
  the sign-off check on 1.1's layout; at placement they have no clock tree
  and compare only with other placement figures.
* No SRAM read skip was built (review finding P4). The largest group left is
  the coprocessor's pipeline gate, open on 75% of the workload's cycles, whose
  672 flip-flops take 3.6 mW.

Release 1.2
-----------

Release 1.2 is the speed grade ``vpe133`` of the block, commit ``341bbc3``.
It has the function of release 1.1, cycle for cycle at the ports, with the
core clock at 7.5 ns (133.3 MHz), and it places in the same site as the
118 MHz grade: its abstract equals that of 1.1 in outline, pins and
obstructions, and only its timing models, netlist, SPEF, SDC views and GDS
differ (specification, Speed grade vpe133; integration notes, Choosing a
grade). Releases 1.0 and 1.1 are unchanged, and ``make signoff`` still builds
and signs off both. The release contains:

* ``make vpe133`` and ``make vpe133-STEP``: the 1.1 sources (the patched copy
  of the functional ECO) synthesized and laid out anew in a build folder
  and flow variant of their own, with the grade's constraints
  (``constraints/vpe133_func.sdc``, ``constraints/vpe133_shift.sdc``) and
  the outline read from the 1.1 abstract
* the clock plan: each SRAM's advance from its placed read and input slacks,
  built into the tree by a buffer of its own; the capture registers of the
  program and data memories placed at the macros' output pins; the scan
  chains ended on the registers nearest their ``scan_out`` pins (findings G1
  to G3 of the review of the grade, and G4 from its first layout,
  ``doc/design_review.rst``)
* the sign-off configuration ``signoff/vpe133.toml`` with the locked limits of
  the grade, the IR feed points of 1.1, and a design description that runs
  every bench run at the grade's period
* the grade's abstract and timing models in ``views/vpe133/``, and the
  abstract comparison with 1.1, whose bad case moves a pin
* CI runs the grade through placement with its checks, the equivalence of its
  placed netlist, its early sign-off and its bench at 7.5 ns

No RTL change was needed: the placed timing left no path that placement, the
clock plan and repair could not close.

Sign-off of 1.2
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release``
from a clean checkout at ``341bbc3`` rebuilt and signed off 1.0 and 1.1 and
then gave SIGNOFF PASS for the grade with ``signoff run signoff/vpe133.toml
--release``, with the lock and record checks binding. The project's own
checks passed on the grade's layout: the rules report, the floorplan and
scan check, the scan shift simulation through every chain, the four-state
reset check, the comparison of the timing models and of the SDC views with
the layout, the IR feed points and the abstract comparison with 1.1 and its
bad case. Its record is ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``vpe133``)
     - 1.1
   * - core clock
     - 7.5 ns, 0.225 ns uncertainty
     - 8.474 ns, 0.255 ns uncertainty
   * - setup slack, ``func``, slow corner
     - +0.066 ns
     - +0.118 ns
   * - hold slack, fast corner
     - +0.076 ns
     - +0.087 ns
   * - SRAM reads, slow corner
     - +0.177 ns or more (data memory)
     - +0.351 ns or more
   * - port registers from the mean clock arrival
     - at most 43 ps
     - at most 69 ps
   * - cells at synthesis
     - 32,245
     - 32,000
   * - die
     - 1,596.96 x 1,141.56 um, as 1.1
     - 1,596.96 x 1,141.56 um
   * - power of the workload, typical corner
     - 44.9 mW
     - 40.2 mW
   * - static IR drop, VDD / VSS, fed at the chip's strap crossings
     - 0.054% / 0.056%
     - 0.049% / 0.061%
   * - DRC, LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.4% / 99.6%
     - 99.4% / 99.6%
   * - mutants, all / control logic
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - throughput of the workload
     - 32.00 cycles a candidate, 4.00 products a cycle
     - the same

The 1.1 column is from the release run of 1.1 (``runs/release-1.1.rst``);
its SRAM read figure was read afterwards with ``make macro-report`` from that
run's layout. The grade's record run at ``e0548e7`` gave the same figures, and
the release run's record check compared all 18 of them.

Known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

* Setup slack is +0.066 ns, on one path from the microsequencer into
  address generator 0; 20 endpoints lie under +0.2 ns, the rest of them in
  the multiplier's write-back and the data memory's reads.
* The grade bounds the release of ``rst_fabric_n`` at the core side's
  synchronizers to one fabric period where the 118 MHz grade bounds it to one
  core period, and ``scan_out`` from the mean clock arrival where the 118 MHz
  grade bounds it from the clock pin. Both are stated in the integration
  notes; a chip that uses the block's SDC views gets them.
* The mutant ``offset[1]`` stuck at 0 of 1.1's configuration decode, which
  changes nothing, was left undecided in the record and release runs and
  counted as a survivor (26 of 30); the four survivors of 1.0 remain.
* The grade's bench is 1.1's locked bench with the core period passed by
  ``+period_ns=7.5``; coverage and mutants are measured again at that
  period.
* The IR figure rests on the same assumed chip grid as 1.1's.

Release 1.1
-----------

Release 1.1 of ``vpe`` is commit ``5262b4a``. It changes one behaviour
of release 1.0: a core write to a configuration register (``AG0_PTR``,
``AG0_STEP0`` to ``AG0_STEP3``, ``AG1_PTR``, ``AG1_STEP0`` to ``AG1_STEP3``,
``WR0_*``, ``WR1_*``, ``COEF``) while the coprocessor is busy is refused and
sets ``STATUS`` bit 4, which the next starting ``COP_CTRL`` write or a core
reset clears, and ``ID`` reads ``0x0001_0104``. In 1.0 such a write took
effect at once, with an undefined effect on the run (interface specification,
Configuration writes).

The change is an ECO on the routed database of 1.0, which ``make`` still
builds unchanged. It contains:

* the RTL, reference model and testbench changes as patches in ``eco/``, and
  the bench run ``config_busy``, which writes every class of configuration
  register during a run and checks the first and last busy cycles
* the functional ECO: ``eco_cones.tcl`` finds the patch between the routed
  1.0 netlist and the synthesized 1.1 netlist, and ``functional_eco.tcl``
  brings it into the 1.0 database without moving a 1.0 cell, clocks the new
  flop from a leaf of the existing clock tree, stitches it into the shortest
  scan chain and routes only the changed nets
* the sign-off configuration ``signoff/vpe_eco.toml``: the same limits, a
  [frozen] table, the ECO's own goals, the 1.1 netlist as the reference of
  the equivalence check, and the IR check fed where the chip's TopMetal2
  straps cross the block's straps
* SDC views of each mode and corner that stand alone (finding H1 of the
  review of the 1.0 hand-off, ``doc/design_review.rst``)
* the abstract and timing models of 1.1 in ``views/1.1/``

The flow's timing-repair stage is now called the timing ECO (``make
timing-eco``), apart from the functional ECO (``make functional-eco``).

Sign-off of 1.1
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ECO_FLAGS=--release`` from a clean checkout at
``5262b4a`` rebuilt the 1.0 layout, whose sign-off with ``signoff/vpe.toml``
gave SIGNOFF PASS and matched the 1.0 record, and then gave SIGNOFF PASS for
the ECO with ``signoff run signoff/vpe_eco.toml --release`` (32 checks passed;
levels and faults not applicable), with the lock, record and frozen checks
binding. The project's own checks passed on both layouts: the rules report,
the floorplan and scan check, the scan shift simulation through every chain
with the new lengths, the four-state reset check of the 1.1 RTL, the
comparison of the timing models and of the SDC views with the layout, the IR
feed points and the frozen table. Its record is ``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.0
   * - setup slack, ``func``, slow corner
     - +0.118 ns
     - +0.351 ns
   * - hold slack, fast corner
     - +0.087 ns
     - +0.088 ns
   * - port registers from the mean clock arrival
     - at most 69 ps
     - at most 56 ps
   * - standard cells in the layout, at synthesis
     - 39,775, 32,000
     - 39,504, 31,976
   * - die
     - 1,596.96 x 1,141.56 um (1,823,025.66 um2)
     - the same
   * - power of the workload, typical corner
     - 40.2 mW
     - 40.1 mW
   * - static IR drop, VDD / VSS
     - 0.049% / 0.061%, fed at the chip's strap crossings
     - 0.047% / 0.058%, fed along the straps
   * - DRC, LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.4% / 99.6%
     - 99.4% / 99.6%
   * - mutants, all / control logic
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - ECO: 1.0 cells moved, resized
     - 0, 0
     -
   * - ECO: cells added, removed, nets rerouted
     - 666, 395, 1,995
     -

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

* Setup slack at the slow corner fell from +0.351 ns to +0.118 ns. The
  worst paths end at the configuration registers, through cells that the ECO
  placed between their inputs and the register, some 100 um from it.
* Sign-off allows twelve bench runs, so the two random runs of 1.0 (seeds 1
  and 2) are one run in 1.1, with both seeds and a core reset between them.
* The mutant ``offset[1]`` stuck at 0 in ``offset >= AG0_PTR`` of the
  configuration decode changes nothing, since ``AG0_PTR`` is ``6'h08``. The
  release run proved it equivalent; in one development run the proof did
  not finish and it counted as a survivor. The four survivors of 1.0
  remain.
* The list of registers that the change reaches (``eco/registers.txt``) is
  written from the RTL change; random simulation finds no other register
  whose function changed, and the equivalence check proves the ECO's layout
  equal to the 1.1 netlist.
* The IR figure rests on an assumed chip grid (10 um TopMetal2 straps at a
  pitch of 150 um), stated in the integration notes.

Release 1.0
-----------

Release 1.0 of ``vpe`` is commit ``cf4a3b7``. It contains:

* the RTL of every unit of the plan: the RV32IM control core, the microcoded
  coprocessor with four lanes, the 40-bit accumulator and the
  shifter-limiter, with all nine SRAMs at full size (RTL frozen at
  ``92b064d``, with the changes since then given in their commit messages)
* the specification, the interface specification, the floorplan derivation,
  the design review and the integration notes in ``doc/``
* the reference model and the self-checking testbench with its own SRAM
  models
* the constraints of ``func`` and ``shift``, with the scan chain ends budgeted
  in ``shift``
* the synthesis, scan, floorplan, power grid, placement, clock tree, shift
  hold, routing and ECO scripts, and ``make views``, which writes the GDS,
  the abstract with the keep-out left to the chip, timing models of both
  modes at the slow and fast corners, the routed netlist and SPEF at both
  extraction corners
* the abstract and timing models in ``views/``, which sign-off compares with
  the rebuilt ones

Sign-off of 1.0
~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout at ``cf4a3b7``, with ``signoff run
--release`` as its sign-off step, gave SIGNOFF PASS (31 checks passed;
frozen, levels and faults not applicable), with the lock and record checks
binding, and the project's own checks passed: the rules report, the floorplan
and scan check, the scan shift simulation through every chain, the four-state
reset check and the comparison of the timing models with the layout. Its
record is ``runs/release-1.0.rst``. The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow corner
     - +0.351 ns
   * - hold slack, fast corner (``func`` and ``shift``)
     - +0.088 ns
   * - scan shift setup, chain ends budgeted from the clock pins
     - +14.3 ns
   * - port registers from the mean clock arrival
     - at most 56 ps
   * - die, standard cells in the layout
     - 1,596.96 x 1,141.56 um, 39,504 cells (31,976 at synthesis)
   * - power of the workload, typical corner
     - 40.1 mW
   * - static IR drop, VDD / VSS
     - 0.047% / 0.058%
   * - DRC, LVS
     - clean
   * - coverage, lines / branches
     - 99.4% / 99.6%
   * - mutants, all / control logic
     - 27 of 30 / 19 of 20
   * - throughput of the workload
     - 32.00 cycles a candidate, 4.00 products a cycle
   * - timing models against the layout
     - within 3.4 ps on 104 arcs

At a release of this size sign-off runs the kit's main DRC deck alone. The
kit's extra rules were clean on the same layout in the run at ``d9b6c97``.

Known weaknesses of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

* Three mutants of the draw survive, and one of control logic. They change
  only memory reads that no output uses (an always-on microcode enable, a
  result-buffer read during a write) or add a fetch after HALT.
* The IR figure assumes ideal supplies at every TopMetal1 strap; the chip's
  drop from its bumps to the straps adds to it.
* The timing models hold the block's 5% on-chip variation in their setup and
  hold arcs, so a chip timed with another derate gets input checks off by
  the difference.
* The shift models have no hold arcs on the functional inputs, which the
  tester holds still in ``shift``, and the functional models none on the
  chain ends.
* The unaligned transform's rate (3.20 products a cycle) was measured at one
  offset only.

Not run
~~~~~~~

No fault of the project's own is configured for sign-off (``[[fault]]``),
and no flat timing across a hierarchy was run, since the block has one level.
The four copies' linked scan chains, their clock trees and the chip's use of
the keep-out are the chip's to check.
