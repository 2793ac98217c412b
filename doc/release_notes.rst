Release notes
=============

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

Sign-off
--------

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

Known weaknesses
----------------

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
* The locked limits plan 64,000 cells where the requirements plan 32,000,
  which loosens the size bar; the design meets both. This stays listed in
  ``signoff/pending``.

Not run
-------

No fault of the project's own is configured for sign-off (``[[fault]]``),
and no flat timing across a hierarchy was run, since the block has one level.
The four copies' linked scan chains, their clock trees and the chip's use of
the keep-out are the chip's to check.
