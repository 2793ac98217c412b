Release 1.2
===========

``make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release`` at
commit ``341bbc3``, in a clean clone beside the lock folder, with an empty
build folder, on eight cores. It rebuilt the 1.0 layout and signed it off with
``signoff run signoff/vpe.toml``, ran the functional ECO of 1.1 on it and
signed that off with ``signoff run signoff/vpe_eco.toml --release``, then
synthesized and laid out the grade ``vpe133`` from the 1.1 copy and signed it
off with ``signoff run signoff/vpe133.toml --release``, without ``--record``,
so the grade's record check compared the run with the rows that the record
run at ``e0548e7`` wrote and commit ``341bbc3`` holds. The project's own checks
ran on every layout. The whole run took 87 minutes and exited 0.

The record run (``make signoff-1.2 SIGNOFF_GRADE_FLAGS=--record`` in the
working tree at ``e0548e7``, with ``build/vpe133`` removed first and the flow
rebuilt from synthesis) gave SIGNOFF PASS for the grade (30 checks passed;
frozen, levels, faults and record not applicable), and every project check of
the grade passed. An earlier sign-off of the grade, on the layout before the
chain ends moved, failed its power check (the workload ran the core clock at
8.474 ns) and its sdc check (``scan_out`` had no minimum output delay), and
the first CI run of the grade failed its early sign-off (a setup budget on
``scan_out`` with its hold cut, and no ``[[timing.port]]`` for it); the fixes
are ``42e7c02`` and ``67b9de2`` (``runs/vpe133-layout.rst``).

Releases 1.0 and 1.1, rebuilt
-----------------------------

The flow rebuilt the layout of release 1.0 (the timing ECO found nothing to
fix); its sign-off gave SIGNOFF PASS (31 passed) and matched the 1.0 record on
all 18 figures, so the floorplan script's change for the grade's outline left
1.0's die as it was. The ECO of 1.1 on that layout gave SIGNOFF PASS with
``--release`` (32 passed; lock, record 18 of 18 and frozen binding). The
project's checks passed on both, with their bad cases failing as they must,
as in ``runs/release-1.1.rst``.

The grade
---------

Synthesis against the grade's constraints gave 32,245 cells. The floorplan
took the outline of the 1.1 abstract (52.1% of the free area at the start),
the capture registers of the program and data memories were held at their
pins through global placement, the clock plan gave the two memories 0.36 and
0.32 ns of advance and the tree built 0.381 and 0.341 ns, and the chains came
out at 553 to 561 flops, ending 279 to 311 um from their pins. The timing ECO
found nothing to fix, and the committed views equalled the rebuilt ones::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    9 of 9 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  bench        16 of 16 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  corners      12 of 12 items passed, 330 s
    PASS  slack        39 of 39 items passed, 331 s
    PASS  constrained  19 of 19 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 454 s
    PASS  exceptions   3 of 3 items passed, 455 s
    PASS  sdc          21 of 21 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  macros       19 of 19 items passed, 649 s
    PASS  power        4 of 4 items passed, 659 s
    PASS  drc          3 of 3 items passed, 875 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  lvs          13 of 13 items passed, 903 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  rtl          7 of 7 items passed, 1126 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vpe133: 31 passed; not applicable: frozen, leve

The project's checks of the grade's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rules report
     - ``rules: PASS``: no shape on 679 reserved tracks, no trunk wire below
       Metal4 away from a pin on 728 trunk nets, 10,785 padded cells, the
       abstract with no breach
   * - floorplan and scan check, floorplan and placed stages
     - ``floorplan check: PASS`` at both
   * - scan shift simulation
     - all eight chains shift with no wrong bit (553 to 561 flops)
   * - four-state reset check
     - ``XCHECK PASS``
   * - timing models against the layout
     - ``models check: PASS, 104 arcs``, largest difference 3.5 ps
       (``pix_ready`` max in ``func`` at the slow corner)
   * - SDC views timed alone
     - ``sdc check: PASS, 8 slacks``, every one within 0.43 ps of sign-off
   * - IR feed points from the grade's abstract
     - equal to ``signoff/vpe.power.toml``
   * - abstract comparison with 1.1
     - ``abstract compare: PASS`` (249 pins, 692 obstruction rectangles); the
       bad copy failed on the moved pin and the missing obstruction

.. list-table:: main figures (sign-off report and ``make vpe133-macro-report``)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow corner
     - +0.066 ns, ``u_cop.u_useq.held_valid[0]`` to ``u_cop.u_ag0.ptr[11]``
   * - hold slack, fast corner (``func`` and ``shift``)
     - +0.076 ns
   * - SRAM reads, slow corner
     - program memory +0.301 ns, data memory +0.177 ns, microcode +0.359 ns,
       result buffer +0.600 ns, banks and current block +0.971 ns or more
   * - SRAM inputs
     - setup +0.921 ns or more (result buffer enables), hold +0.165 ns or
       more
   * - clock advance at the slow corner
     - program memory 0.411 ns, data memory 0.378 ns, the others within
       0.131 ns
   * - ``scan_out`` in ``func``, bus reset recovery
     - inside the worst output setup of +2.095 ns; recovery +1.367 ns,
       removal +0.159 ns
   * - port registers from the mean clock arrival
     - 43 ps (``clk_core``), 8 ps (``clk_fabric``)
   * - scan shift
     - setup +14.4 ns, hold +0.076 ns
   * - power of the workload at 7.5 ns, typical corner
     - 44.9 mW
   * - static IR drop, VDD / VSS, fed at the chip's strap crossings
     - 0.054% (0.648 mV) / 0.056% (0.671 mV)
   * - cells at synthesis, logic cells, standard cells in the layout
     - 32,245, 31,121, 40,228
   * - coverage, lines / branches
     - 99.4% / 99.6%
   * - mutants, all / control logic
     - 26 of 30 / 19 of 20

The mutant survivors are the four of 1.0 and ``offset[1]`` stuck at 0 in
``offset >= AG0_PTR``, which changes nothing since ``AG0_PTR`` is 8 and whose
proof did not finish in this run, as in the record run.

Not run
-------

The kit's extra DRC rules and density (sign-off runs the main deck at a
release), power at corners other than typical, flat timing across a
hierarchy (one level), and any ``[[fault]]``. The grade was not tried with a
timing ECO, since none was needed, nor with an RTL change.
