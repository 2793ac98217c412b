Timing ECO and the passing sign-off run
=======================================

The layout was rebuilt from a clean build folder after the chain stitch began
to connect the supplies of the cells it adds (commit ``3bdc84b``). A whole
sign-off run on that layout failed only on slack and electrical::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst remap6663/A2 2.601 ns (at most 2.507)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.23275 ns (at least 0), u_cop.u_useq.fetch_left[1][3] to u_cop.u_useq.out_meta[4]; 4 of 9552 endpoints miss

Cause
-----

The flow repairs against its own extraction, which takes nominal capacitance
for both corners, while the sign-off extracts the slow corner with 1.12 times
that capacitance. With margins of 0.3 ns and 20% the earlier build passed, and
this one, whose placement differs slightly, did not. The flow's timing ECO
then saw nothing to fix, because it read the flow's own parasitics.

Fix
---

The ECO now repairs against the sign-off's own extraction of the final layout
(``signoff run --only parasitics`` ahead of it, in ``make eco``), on the
routed wires, and writes its database as the flow variant ``eco``, which
``make signoff`` then signs off and turns into the hand-off views::

    [INFO FLW-0960] before the ECO: setup_slow -0.236 hold_slow 0.194 setup_fast 1.259 hold_fast 0.067 slew 4 capacitance 0 fanout 0
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 960 hold buffers.
    [INFO FLW-0962] 1867 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The hold buffers lift the 97 fast-corner ends below the flow's 0.1 ns hold
margin. The signed-off ECO database was made from the sign-off's extraction in
the whole run on the flow's layout; ``make eco`` as committed, which extracts
with ``signoff run --only parasitics`` first, was run again into a variant of
its own and wrote a DEF equal byte for byte.

Result
------

The whole sign-off run on the ECO's layout, with the bench, RTL and
constraints of commit ``d9191e5``, took 39 minutes on eight cores::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS vpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final layout
     - after the ECO
   * - setup, ``func``, slow corner
     - -0.233 ns
     - +0.073 ns
   * - hold, ``func``, fast corner
     - +0.067 ns
     - +0.123 ns
   * - hold, ``shift``, fast corner
     - +0.075 ns
     - +0.132 ns
   * - slew misses, slow corner
     - 4
     - 0
   * - placed cells
     - 38,764
     - 39,725
   * - cell area
     - 597,417 um²
     - 604,676 um²

The figures were recorded with ``--record`` in ``runs/signoff.csv``. The
project's own checks passed on the same layout: the manufacturability rules
report (677 reserved tracks with no shape, no trunk clock wire below Metal4
away from a pin, 10,818 padded cells with none unpadded), the floorplan and
scan check, the scan shift simulation of all eight chains with no wrong bit,
the four-state reset check, and each check's bad case.
