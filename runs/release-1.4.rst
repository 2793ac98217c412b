Release 1.4
===========

``make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release
SIGNOFF_LP_FLAGS=--release SIGNOFF_LPE_FLAGS=--release`` at commit
``17c213b``, in a clean clone beside the lock folder, with an empty build
folder, on twelve cores (the flows at eight threads, the sign-off runs with
``-j 12``). It rebuilt and signed off releases 1.0, 1.1, 1.2 and 1.3 as in
``runs/release-1.3.rst``, then rebuilt the 1.3 timing ECO, synthesized the
1.4 copy, applied the metal-only change to the signed-off 1.3 database, wrote
its views and signed it off with ``signoff run signoff/vpe_lp-eco.toml
--release``, without ``--record``, so its record check compared the run with
the rows that the record run wrote (``runs/vpe_lp-eco.rst``). The project's
own checks ran on every layout. The whole run took 134 minutes and exited 0::

    SIGNOFF PASS vpe: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vpe-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS vpe133: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vpe_lp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS vpe_lp-eco: 32 passed; not applicable: levels, faults

Releases 1.0 to 1.3, rebuilt
----------------------------

Each matched its record on all 18 figures, 1.1 with the frozen check binding,
and every project check passed on its layout, as in ``runs/release-1.3.rst``.

vpe_lp-eco
----------

The change used the 13 spares of ``lp-eco/connections.txt`` and routed 37
nets with every other wire held. The committed abstract and models equalled
the rebuilt ones::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 729 s
    PASS  slack        39 of 39 items passed, 835 s
    PASS  bench        16 of 16 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  lvs          13 of 13 items passed, 1224 s
    PASS  gatesim      24 of 24 items passed, 1683 s
    PASS  mutants      2 of 2 items passed, 1703 s
    PASS  rtl          7 of 7 items passed, 1767 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Figures, equal to the record run's: no cell added, removed, moved or resized,
39 nets rerouted (at most 40), setup +0.028 ns, hold +0.131 ns, power
26.198 mW on the workload (clock tree 4.86, flip-flops 7.21, other cells 3.42,
memories 10.71), static drop 0.040%, coverage 99.5% of lines and 95.4% of
branches, mutants 26 of 30 and 19 of 20. The project's checks passed: rules
report clean, floorplan and scan check (312 unused spares tied and open, the
13 used ones listed, the overrun register the only flip-flop outside the
chains), the spare list's bad cases refused, scan shift simulation, four-state
reset check, models within 3.5 ps on 104 arcs, SDC views on 8 slacks, IR feed
points, abstract equal to 1.1's and 1.3's.

CI
--

``.ci/run`` at ``17c213b`` in a clean clone with an empty HOME, on three
cores while this run held the other twelve, passed 33 steps in 25 minutes,
the bench of 1.4 on its RTL among them (809 s on the flow's cores).

Not run
-------

DRC's extra rules and density, power at corners other than typical, a
``[[fault]]`` entry, and a second draw of the change's routing.
