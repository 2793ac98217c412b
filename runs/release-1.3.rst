Release 1.3
===========

``make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release
SIGNOFF_LP_FLAGS=--release`` at commit ``cda57f3``, in a clean clone beside
the lock folder, with an empty build folder, on twelve cores (the flows at
eight threads, the sign-off runs with ``-j 12``). It rebuilt and signed off
release 1.0 with ``signoff run signoff/vpe.toml``, ran the functional ECO of
1.1 on it and signed that off with ``signoff run signoff/vpe_eco.toml
--release``, built and signed off the grade with ``signoff run
signoff/vpe133.toml --release``, then synthesized and laid out ``vpe_lp`` from
the 1.1 copy with the patches in ``lp/`` and signed it off with ``signoff run
signoff/vpe_lp.toml --release``, without ``--record``, so its record check
compared the run with the rows that the record run at ``bf01c85`` wrote. The
project's own checks ran on every layout. The whole run took 106 minutes and
exited 0::

    SIGNOFF PASS vpe: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vpe-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vpe133: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vpe_lp: 31 passed; not applicable: frozen, levels, faults

Releases 1.0, 1.1 and 1.2, rebuilt
----------------------------------

1.0 matched its record on all 18 figures, 1.1 passed with lock, record and
frozen binding, and the grade with lock and record binding, as in
``runs/release-1.2.rst``. The SDC view check now times the views in the open
timer, and it passed on all three layouts.

vpe_lp
------

Synthesis gave 33,832 cells. The floorplan took the outline of the 1.1
abstract (53.5% of the free area at the start), 50 groups of spare cells
(325 cells with 100 ties) were placed after the stitch, all 85 clock gates met
their enables' setup at placement and after the tree, and the forced timing
ECO added 922 hold buffers. The committed views equalled the rebuilt ones::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  sdc          21 of 21 items passed, 312 s
    PASS  power        4 of 4 items passed, 523 s
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  lvs          13 of 13 items passed, 826 s
    PASS  drc          3 of 3 items passed, 844 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Figures: power 26.187 mW on the workload (clock tree 4.85, flip-flops 7.21,
other cells 3.42, memories 10.71), setup +0.031 ns, hold +0.131 ns, static
drop 0.040%, coverage 99.5% of lines and 95.3% of branches, mutants 26 of 30
and 19 of 20. The project's checks passed: rules report (trunk nets with the
nets into the 85 gates, 10,516 padded cells), floorplan and scan check
(chains 559 to 561, 325 spares tied and open in all eight bands), scan shift
simulation, four-state reset check, models within 3.5 ps on 104 arcs, SDC
views equal to sign-off, IR feed points and the abstract comparison with 1.1.

The survivors of the mutants are the four of 1.0 and ``count[5]`` inverted
in the divider, which counts 0, 31, 30 to 1 in place of 32 to 1 and so ends
on the same cycle; this was reasoned, not proved.

CI
--

``.ci/run`` passed in a clean clone of ``cda57f3`` with an empty HOME, in 31
steps and 24 minutes, on three cores (``CI_FLOW_CPUS`` and
``CI_FUNCTION_CPUS`` set to 12-14) while the release run held the other
twelve. Its longest chain is the four function runs on one set of cores (23
minutes there). An earlier ``make ci`` at ``bf01c85`` on seven cores took 20
minutes.

Not run
-------

The kit's extra DRC rules and density at this size, power at other corners,
any attempt to widen the +0.031 ns setup margin, and a second draw of the
layout.
