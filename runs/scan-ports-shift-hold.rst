Scan port buffers, shift-mode crossings and repair margins
==========================================================

A whole sign-off on the layout of ``full-flow-scan`` failed two timing items
that belong to the flow. This record covers those two and the repair margins
that the rebuilt layout then needed. Each layout below was checked with
``signoff run signoff/vpe.toml --only slack,electrical,sdc,constrained,exceptions``.

Port buffers
------------

The sign-off requires a buffer at every port that switches, and found seven
without one::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 2 more

The flow buffers ports before global placement. At that point ``scan_in`` is
unread, and ``scan_en`` and ``scan_mode`` are held by case analysis, so none of
them got a buffer. ``scan_in[7]``, ``scan_en`` and ``scan_mode`` passed only
because timing repair had happened to put a buffer there. Each ``scan_out``
port was driven through a buffer that synthesis had left behind its tie cell.

The chain stitch now removes the tie and its buffers from each ``scan_out``
port and drives the port from the last flop through a buffer of its own. It
also puts an input buffer at the pin of every ``scan_in`` port, ``scan_en`` and
``scan_mode``. The first rebuild showed that timing repair after the clock
tree removed seven of the eight ``scan_in`` buffers, so these buffers are now
marked dont-touch. On the rebuilt layout every signal port meets a buffer, the
placed check still traces all eight chains from ``scan_in`` to ``scan_out``
(552 550 551 551 550 551 551 551 flops), and the scan shift simulation
passes on the final netlist with no wrong bit.

Crossings in scan shift
-----------------------

In shift both clocks come from one 40 ns tester edge, and the shift
constraints timed the paths between ``clk_fabric`` and ``clk_core`` as
synchronous. The core tree has about 3.2 ns of latency against 0.4 ns for the
fabric tree, so every path from a fabric flop into a core flop missed hold::

    fail hold/shift/slow_1p08V_125C: -2.1686 ns (at least 0), u_bridge.request$_DFFE_PN0P_/Q to u_bridge.u_request.stage1$_DFF_PN0_/D; 72 of 8836 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.95801 ns (at least 0), u_bridge.request$_DFFE_PN0P_/Q to u_bridge.u_request.stage1$_DFF_PN0_/D; 72 of 8836 endpoints miss

All 72 end on D pins of scan flops, and no flop takes its D input while
``scan_en`` is high. The shift constraints now bound these paths to one shift
period with ``-ignore_clock_latency`` and take them off the hold check, as the
functional constraints do. The exceptions start at the fabric flip-flops and
leave out the lockup latch, so the only scan path between the domains (the
fabric segment through the latch into the core segment of chain 0) keeps its
setup and hold checks. On the layout that was signed off, the step from the
latch into the core flop has +17.8 ns of hold and +20.4 ns of setup at the slow
corner, because the latch passes data on the falling edge of ``clk_fabric``.
The latch's own input, with +18.4 ns, is the worst setup end in shift.

Repair margins
--------------

The first layout with the port buffers missed setup and slew::

    fail setup/func/slow_1p08V_125C: -0.47156 ns (at least 0), u_cop.u_useq.issue_first[0]$_DFF_PP1_/Q to u_cop.u_useq.fetch_left[1][5]$_DFFE_PP0P_/D; 17 of 9552 endpoints miss
    fail slew/func/slow_1p08V_125C: 3 pins over; worst _53716_/B 2.84 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew4245/X 305.7 fF (at most 300)

The flow timed the same path at +0.08 ns. On the net behind
``_53715_`` (a one-finger AND-OR-invert driving 200 fF of wire) the flow
extracted 0.19 pF and a slew of 2.54 ns. The sign-off extracted 0.21 pF and
2.83 ns, because its slow corner uses the nominal capacitance times 1.12.
The flow had repaired to the full limits with no setup margin. It now repairs
slew and capacitance to 80% of their limits and setup to 0.3 ns.

Two further trials did not hold. A hold margin of 0.15 ns raised hold at
the fast corner by 14 ps but left two pins over the slew limit. A slew margin of
30% as well still left two pins over (2.573 ns), on a net of the same kind
(``_52978_``, 0.18 pF). The flow's own extraction gives that net 2.30 ns,
while its estimate at global route had been within the margin. Margins before
detailed routing therefore cannot promise the slew limit on such nets. The
flow keeps the margins of the passing layout: 20% slew and capacitance, 0.3 ns
setup and 0.1 ns hold.

Results
-------

Slack is the sign-off's, with its own extraction at each corner.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - port buffers and shift exceptions
     - with margins (kept)
     - hold margin 0.15 ns
     - and slew margin 30%
   * - port buffers
     - 7 ports
     - pass
     - pass
     - pass
     - pass
   * - hold, shift, slow / fast
     - -2.169 / -0.958 ns
     - +0.316 / +0.081 ns
     - +0.327 / +0.090 ns
     - +0.387 / +0.117 ns
     - +0.310 / +0.104 ns
   * - hold, func, fast
     - +0.071 ns
     - +0.065 ns
     - +0.049 ns
     - +0.063 ns
     - +0.082 ns
   * - setup, func, slow
     - +0.177 ns
     - -0.472 ns
     - +0.106 ns
     - +0.205 ns
     - +0.225 ns
   * - setup, shift, slow
     - +18.37 ns
     - +18.34 ns
     - +18.39 ns
     - +18.39 ns
     - +18.37 ns
   * - slew and capacitance misses
     - 0
     - 3 and 1
     - 0
     - 2 and 0
     - 2 and 0
   * - standard cells, area
     - 38,650, 597,217 um²
     - not read
     - 39,230, 599,735 um²
     - 39,420, 603,315 um²
     - 39,098, 599,621 um²

Every layout routed with no detailed-route violation. The kept layout was
built again after the trials and gave the same DEF and netlist, and a second
sign-off run on it gave the same figures. On it the floorplan and scan check
and the rules report pass.

Open points
-----------

Hold at the fast corner in func has only 49 ps on the kept layout. The worst
ends are the result buffer's data inputs (``u_resbuf_ram.u_macro``) and the
current block's write enable. Shift hold at the fast corner has 90 ps on scan
paths that the flow never repairs, because the flow times only the functional
mode, with ``scan_en`` held at 0. The slew limit on long nets driven by small
gates rests on chance until a repair runs on the routed wires with the
sign-off's parasitics.

Not run on these layouts: the rest of the sign-off (gate-level simulation,
equivalence, crossings, power, IR drop, DRC, LVS and the others).
