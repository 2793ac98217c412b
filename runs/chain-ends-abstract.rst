Chain-end budgets in shift, the abstract's keep-out and hold margin
===================================================================

This record covers the layouts between the sign-off at ``1a341de`` and the
next whole run. Each was made with ``make final`` on eight cores and judged
with ``signoff run signoff/vpe.toml --only slack,...`` on the flow's final
layout, with the sign-off's own extraction.

Chain ends in shift
-------------------

The shift constraints took the hold check off every chain end, and the
timing models, written in ``func``, had no scan arcs. With ``scan_in``
changing 0 to 20 ns after the edge at the clock pin of the chain's first
flop, and no hold false paths at the chain ends, the signed-off layout
missed hold at every first flop (run ``shift1``)::

    fail hold/shift/slow_1p08V_125C: -2.6005 ns (at least 0), scan_in[1] to u_cpu.u_regfile.g_register[16].q[28]$_DFF_P_/SCD; 8 of 8977 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -1.1391 ns (at least 0), scan_in[1] to u_cpu.u_regfile.g_register[16].q[28]$_DFF_P_/SCD; 8 of 8977 endpoints miss

The same run failed the check of the constraints, because the limits give
the scan ports no budget in ``shift``::

    fail input_delay/shift: scan_in[0]: no [[timing.port]] gives input_ns (the SDC has [-0.4427, 19.56] ns against the mean clock arrival at slow_1p08V_125C)

The budgets are the specification's (plan, "Port budgets"). The sign-off
configuration first named them against the pin; a release run's lock check
refused that, since only the locked limits may set a budget's reference, so
it now gives the bounds that the pin budgets keep from the mean register
arrival at every corner (``scan_in`` 0 to 17 ns, ``scan_out`` 3 to 20 ns),
which the constraints check holds them to. A flow step after the clock
tree reads the shift constraints alone and adds delay cells in front of the
first flops, with every existing cell held. It repairs the chain ends to
0.4 ns beyond their budget, since their hold path is mostly wire from the
pins. It added 43 cells::

    [INFO FLW-0940] shift hold before repair: {slow -2.402} {fast -1.330}
    [INFO FLW-0941] shift hold after repair: {slow 0.299} {fast 0.100}, 43 cells added

Setup after routing again
-------------------------

The first layout with that step (``shift2``, then with a 0.1 ns margin at the
chain ends) routed differently, and the sign-off read setup +0.118 ns where
the flow read +0.67 ns::

    setup/func/slow_1p08V_125C 0.11838 ns, u_cop.u_useq.fetch_pc[6]$_DFFE_PP0P_/Q to u_cop.u_useq.out_meta[5]$_DFF_P_/D
       0.177    1.119    0.866    5.117 ^ rebuffer5594/X (sg13g2_buf_1)
       0.197    1.019    0.954    6.366 v _31079_/X (sg13g2_or2_1)
       0.164    1.039    0.892    7.576 ^ load_slew4076/X (sg13g2_buf_1)
       0.231    2.147    1.622    9.991 v _44280_/Y (sg13g2_nand2_1)

The path runs between cells north and south of the microcode memory, at
y = 321 um and y = 495 um, four times. No layer above the memory crosses it
north to south, so each net detours round its east end (160 to 230 fF), on a
weak driver with a slew near 2 ns, inside the 80% slew margin. The sign-off's
slow extraction has 12% more capacitance than the flow's, which on such slews
cost the path 0.55 ns. Slew is now repaired to half of its 2.5 ns limit
(``shift3``): setup read +0.390 ns, at the program memory's read capture as
before.

Hold at the memories
--------------------

In ``shift3`` hold at the fast corner fell to 43 ps, from the result writer's
write enable into the result memory's data pins, behind the memory's 0.33 ns
hold time. The flow now repairs the memories' inputs with 0.15 ns of hold
uncertainty, 0.1 ns more than the flops, in its own session only (``shift4``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, func slow
     - hold, func fast
     - hold, shift fast
   * - ``1a341de``
     - signed off, chain ends unconstrained
     - +0.421
     - +0.073
     - +0.105
   * - ``shift1``
     - chain-end budgets, same layout
     - +0.421
     - +0.073
     - -1.139
   * - ``shift2``
     - shift hold step, 0.1 ns margin
     - +0.118
     - +0.081
     - +0.002
   * - ``shift3``
     - slew to half its limit, 0.4 ns at the chain ends
     - +0.390
     - +0.043
     - +0.095
   * - ``shift4``
     - memory inputs with 0.1 ns more hold
     - +0.351
     - +0.088
     - +0.088

The abstract
------------

The abstract now leaves the keep-out to the chip (floorplan document,
"Abstract view"). The rules report reads the written abstract: on the layout
of ``shift4`` it found no obstruction or pin over the keep-out, no Metal5
shape within reach of the 679 reserved tracks and an outline of two
rectangles, while its bad case (an obstruction in the keep-out, one across a
reserved track and a whole-die outline) failed on all three, and the
router's own abstract, which obstructs every layer over the whole die, failed
with seven.

Not checked in these runs: DRC, LVS, IR and the function checks, which the
next whole run covers.
