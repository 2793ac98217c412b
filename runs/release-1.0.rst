Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` at commit ``cf4a3b7``, in a clean
clone beside the lock folder, with an empty build folder, on eight cores. The
sign-off step was ``signoff run signoff/vpe.toml --release``, without
``--record``, so the record check compared the run with runs/signoff.csv. It
took 17 minutes. The layout is the one of the run at ``d9b6c97``
(``signoff-chain-ends.rst``): the flow's inputs did not change between the
commits, and the final DEF files are equal.

A first release run, at ``7191439``, failed the lock check::

    FAIL  lock         2 of 3 items passed, 0 s
            fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/vpe.toml

The configuration had named the chain-end budgets in ``shift`` against the
clock pin, and only the locked limits may set a budget's reference. It now
gives the bounds that the pin budgets keep from the mean register arrival,
and the constraints are unchanged (commit ``94c82e4``). That run was stopped
once the timing checks had passed.

A second release run, at ``94c82e4``, gave SIGNOFF PASS, but CI's early
sign-off at that commit, on the placed design with ideal clocks, failed the
constraints check::

    fail output_delay/shift: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 20] ns as written at slow_1p08V_125C (min at most 3, max at least 21)

Before the tree the mean register arrival is the pin's edge, so the 20 ns
that ``scan_out`` leaves to the chip is 20 ns from the mean, under the 21 ns
that the configuration asked. Commit ``cf4a3b7`` asks 3 to 20 ns, which the
pin budget keeps before the tree and at every corner after it, and the
release was run again there.

Result
------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  crossings    9 of 9 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  corners      12 of 12 items passed, 288 s
    PASS  slack        39 of 39 items passed, 289 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  constrained  19 of 19 items passed, 419 s
    PASS  clocks       16 of 16 items passed, 420 s
    PASS  sdc          21 of 21 items passed, 421 s
    PASS  exceptions   3 of 3 items passed, 422 s
    PASS  routing      6 of 6 items passed, 430 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  coverage     3 of 3 items passed, 442 s
    PASS  gatesim      24 of 24 items passed, 484 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  macros       19 of 19 items passed, 527 s
    PASS  lvs          13 of 13 items passed, 640 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  rtl          7 of 7 items passed, 778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vpe: 31 passed; not applicable: frozen, levels, faults

    record setup_slack_ns 0.35063, recorded as 0.35063 (within 0.169)
    record hold_slack_ns 0.088411, recorded as 0.088411 (within 0.169)
    mutants all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

At a release the mutants are drawn on the design's own bench alone; the
project has no other bench, so the figure is the same as before. Every figure
of the record check equalled the recorded one.

The project's own checks passed on the same layout, each bad case failing as
it must: the rules report (no shape on the 679 reserved tracks, no clock trunk
wire below Metal4 away from a pin, 10,771 cells under the padding rule with
none unpadded, the abstract with no breach), the floorplan and scan check at
floorplan and placement, the scan shift simulation through all eight chains
(559 to 560 flops, every bit right), the four-state reset check, and the
comparison of the timing models with the layout (104 arcs, largest
difference 3.4 ps).

Not run or left out
-------------------

At a release of over 10,000 cells, sign-off runs the kit's main DRC deck and
leaves out its extra rules (590 rules run, against 862 in the run at
``d9b6c97``, which were clean on the same layout). Density was not checked by
either run. No fault of the project's own is configured, and there is no
hierarchy to time flat.
