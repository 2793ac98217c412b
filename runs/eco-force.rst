Timing ECO on the routed layout
===============================

``make eco`` reads ``6_final.odb`` with its parasitics, and repairs setup,
hold, slew, capacitance and fanout on the routed wires, with incremental
global routing and detailed routing of the changed nets, into the flow variant
``eco``. On the layout of ``full-flow-scan`` it finds nothing to fix and writes
no database::

    [INFO FLW-0960] before the ECO: setup_slow 0.201 hold_slow 0.205 setup_fast 1.316 hold_fast 0.084 slew 0 capacitance 0 fanout 0
    [INFO FLW-0961] nothing to fix, no ECO database written

To try the round on this layout, it was run again with ``ECO_FORCE=1``. Hold
repair works to the flow's margin of 0.1 ns, which 27 ends at the fast corner
miss, so the round had real edits to route::

    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0132] Resized 89 instances.
    [INFO RSZ-0032] Inserted 771 hold buffers.
    [INFO FLW-0962] 1397 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Only new and resized cells were free to move during legalisation. The whole
round, with the final report and the GDS merge, took 51 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - routed layout
     - after the forced ECO
   * - setup slack, slow
     - +0.201 ns
     - +0.201 ns
   * - hold slack, fast
     - +0.084 ns
     - +0.123 ns
   * - standard cells without fill
     - 38,650
     - 39,421
   * - detailed route violations
     - 0
     - 0
   * - rules report
     - PASS
     - PASS

The forced database is a test of the round, not the hand-off, which stays the
layout of ``full-flow-scan``. Where the sign-off has written its own parasitics
(``build/signoff/vpe/parasitics``) after the layout, the ECO reads those for
each corner; that case has not been run.
