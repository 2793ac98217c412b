Release 1.1
===========

``make signoff SIGNOFF_ECO_FLAGS=--release`` at commit ``5262b4a``, in a
clean clone beside the lock folder, with an empty build folder, on eight
cores. It rebuilt the 1.0 layout from the checkout and signed it off with
``signoff run signoff/vpe.toml``, then ran the functional ECO on that layout
and signed it off with ``signoff run signoff/vpe_eco.toml --release``, without
``--record``, so the ECO's record check compared the run with the rows that
the record run at ``caf2edc`` wrote and commit ``5262b4a`` holds. The project's
own checks ran on both layouts. The whole run took 60 minutes.

The record run (``make signoff-1.1 SIGNOFF_ECO_FLAGS=--record`` from a clean
clone at ``caf2edc``) gave SIGNOFF PASS for the ECO (31 checks passed; levels,
faults and record not applicable), and every project check passed. A first
attempt of it stopped after the ECO's layout step: the make rule looked for
the script's summary lines as ``FLW-97``, which matches none of
``FLW-0970`` to ``FLW-0974``, and commit ``caf2edc`` corrected it.

Release 1.0, rebuilt
--------------------

The flow rebuilt the layout of release 1.0 (the timing ECO found nothing to
fix), and its sign-off matched the 1.0 record on all 18 figures::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  crossings    9 of 9 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  bench        16 of 16 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   19 of 19 items passed, 362 s
    PASS  corners      12 of 12 items passed, 363 s
    PASS  slack        39 of 39 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 486 s
    PASS  constrained  19 of 19 items passed, 486 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  sdc          21 of 21 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 498 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  macros       19 of 19 items passed, 515 s
    PASS  power        4 of 4 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 665 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  lvs          13 of 13 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  drc          3 of 3 items passed, 1549 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vpe: 31 passed; not applicable: frozen, levels, faults

Setup +0.351 ns (``func``, slow), hold +0.088 ns (fast), die 1,596.96 x
1,141.56 um (1,823,025.66 um2), 39,504 standard cells, IR 0.047% and 0.058%
fed along the straps, as at release 1.0.

Release 1.1
-----------

The functional ECO on that layout (440 patch cells added, 395 gates swept,
666 cells new after repair, no 1.0 cell resized or moved, 1,234 nets routed
by the ECO) and its sign-off with ``--release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  crossings    9 of 9 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  frozen       6 of 6 items passed, 168 s
    PASS  bench        16 of 16 items passed, 256 s
    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  electrical   19 of 19 items passed, 346 s
    PASS  corners      12 of 12 items passed, 360 s
    PASS  slack        39 of 39 items passed, 378 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  coverage     3 of 3 items passed, 520 s
    PASS  routing      6 of 6 items passed, 524 s
    PASS  constrained  19 of 19 items passed, 526 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  sdc          21 of 21 items passed, 526 s
    PASS  macros       19 of 19 items passed, 622 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  gatesim      24 of 24 items passed, 661 s
    PASS  lvs          13 of 13 items passed, 721 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  rtl          7 of 7 items passed, 953 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vpe-eco: 32 passed; not applicable: levels, faults

The frozen check gave 666 cells added, 395 removed, 0 resized, 0 moved and
1,995 nets rerouted, within the ECO's goals (at most 790 added, 0 moved,
2,400 rerouted). Setup is +0.118 ns (``func``, slow), on a path from the
core's bus decode through ECO cells into ``u_regs.wr_step[0][1]``; hold
+0.087 ns (fast); port registers within 69 ps of the mean clock arrival. The
IR check, fed at the 328 and 287 crossings of the chip's assumed TopMetal2
straps, gave 0.049% (0.593 mV) on ``VDD`` and 0.061% (0.727 mV) on ``VSS``.
Mutants 27 of 30 and 19 of 20; the mutant of the new decode
(``offset[1]`` in ``offset >= AG0_PTR``) was proved equivalent in this run,
while in the development run ``so2`` its proof did not finish and it counted
as a survivor. Coverage 99.4% of lines and 99.6% of branches.

Project checks
--------------

On the 1.0 layout: rules report clean, floorplan and scan check PASS at
both stages, scan shift simulation through all eight chains (559 to 560
flops) with no wrong bit, four-state reset check PASS, models check PASS on
104 arcs, SDC check PASS on 8 slacks; each bad case (rules, abstract,
floorplan, scan, four-state, models, SDC) failed as it must.

On the 1.1 layout: rules report clean (679 reserved tracks free, no trunk
clock wire below Metal4, 10,801 padded cells, the abstract's keep-out open),
the placed part of the floorplan and scan check PASS (chains 559 to 560,
holding all 4,476 scan flops), the scan shift simulation with the new chain
lengths (chain 2 now 560) with no wrong bit, the four-state reset check of
the 1.1 RTL PASS, models check PASS on 104 arcs (largest difference 3.4 ps),
SDC check PASS on 8 slacks (largest difference 1.1 ps), the committed IR feed
points equal fresh ones and the moved strap fails, and the committed frozen
table equals the ECO's.

``.ci/run`` passed in a clean clone with an empty ``HOME`` at ``5262b4a``
(11 steps; the function checks of 1.0 in 528 s and of 1.1 in 538 s, on three
cores each).

Not run
-------

At a release of this size sign-off runs the kit's main DRC deck alone, and
density was not checked. No fault of the project's own is configured.
