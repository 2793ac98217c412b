First whole sign-off run
========================

The first whole sign-off run read the layout of the default ``make`` at commit
``518565b`` (the full flow with scan and shared tie cells, recorded in
``full-flow-scan.rst``), with the bench's workload run alone listed. It took
40 minutes on six cores, 17 of them in the kit's extra DRC rules.

Passed: lock, design, size, antenna, grid, placement, coverage (93.8% of
lines, 91.7% of branches), bench, parasitics, equiv, corners, clocks,
exceptions, constrained, sdc, macros, routing, lvs and drc. Setup is met in
both modes at every corner (worst 0.177 ns, ``func`` at the slow corner), and
hold in ``func`` (worst 0.071 ns at the fast corner).

Failed, with cause and fix
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - slack
     - ``hold/shift/slow_1p08V_125C: -2.1686 ns ... u_bridge.request ... to
       u_bridge.u_request.stage1 ... 72 of 8836 endpoints miss``
     - the functional crossings between the two clocks are timed as
       synchronous in ``shift``, where both clocks come from one tester edge
       and ``clk_core`` arrives 2.5 ns after ``clk_fabric``
     - the shift constraints bound these crossings as the functional ones do,
       and leave the scan path through the lockup latch timed
   * - electrical
     - ``port_buffers: 7 ports meet logic with no buffer or pad between:
       scan_in[0] ...``
     - the chain stitch connects the scan ports after the flow has buffered
       the ports
     - the stitch step buffers the scan ports
   * - gatesim, power, ir
     - ``BENCH FAIL ... scan_out is 02``
     - the bench held ``scan_out`` at 0, which only the RTL ties; the layout
       connects it to the chains
     - the bench no longer checks the scan outputs, as sign-off leaves them
       out of the comparison
   * - structure
     - ``latch: ... scan_lockup``, ``unread_input: ... ahb_htrans[0]``
     - the lockup latch, and an AHB input bit that the slave does not need
     - both listed with their reasons
   * - crossings
     - ``610 crossings with no [[crossing]] entry``
     - no entries yet
     - entries for the two resets, the handshake synchronizers and the
       bridge's holding registers
   * - rtl
     - ``sync/rst_fabric_n: the design's JSON says "sync": true``
     - the fabric reset drives asynchronous reset pins, though it is released
       synchronously
     - declared asynchronous in the design description
   * - mutants
     - ``66.667 % (at least 85), 20 of 30 caught``
     - only the workload run was listed
     - every run of the bench listed, and tests added for the survivors
   * - goals
     - ``bench_products_per_cycle: 3.84 (at least 4)``
     - pass-1 write-backs meet pass-2 reads in the same bank
     - the transform's data layout and block order
   * - record
     - ``runs/signoff.csv has no row for vpe``
     - no recorded run yet
     - recorded once the run passes
