Full flow with scan and shared tie cells
========================================

The default ``make`` (no stage left out) was run from synthesis to the hand-off
views on eight threads, with scan swap after the floorplan and chain stitching
after global placement. It took 3 minutes 23 seconds, and a second run from an
empty build folder gave the same final DEF.

Cause
-----

The earlier trial run, with the chain stitch left out, reached a clean routed
layout, but its floorplan held 54.3% against the 52% target. The die was sized
from the synthesized netlist, in which one tie cell drives every tied pin, and
the flow's tie repair then gave each of the 3,761 tied pins a tie cell of its
own::

    [INFO RSZ-0042] Inserted 797 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 2964 tie sg13g2_tiehi instances.
    FAIL utilisation at the start 54.3% (target 52%, free 1035210 um2)

Most of these were merged again during placement (``Removed 2465 tie cells``),
so the excess stood only in the floorplan database that the check reads.

Fix
---

The flow's tie repair is turned off, and ``ties.tcl`` splits each tie net into
groups of at most eight loads in name order before ``die_size.tcl`` counts the
cell area, so the die is sized from the cells that are placed::

    [INFO FLW-0950] 469 tie cells added so that none drives more than 8 loads
    [INFO FLW-0922] die 1591.68 x 1137.78 um (ratio 1.399), core 1582.08 x 1130.22 um, free 1038303 um2, utilization 51.9%
    ok   utilisation at the start 51.8% (target 52%, free 1038303 um2)

Placement later adds 756 tie cells where a group lies far apart, and every tie
net of the final layout has eight loads at most (1,227 tie cells, 3,754 pins).
The same run also has the padding hook before detailed routing and the grid
scripts reading the reserved tracks from ``reserved_tracks.tcl``, and it gave
the same 7,170 rail stacks as before.

Results
-------

Setup and hold are read on the flow's own extraction (one RC set for both
corners). The sign-off, which extracts each corner with its own RC, has not
been run on this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - trial run, stitch left out
     - this run
   * - utilization at the start
     - 54.3%
     - 51.8%
   * - scan chains
     - none
     - 8, of 550 to 552 flops (4,407)
   * - setup slack, slow / fast
     - +0.14 ns / not read
     - +0.201 ns / +1.316 ns
   * - hold slack, slow / fast
     - not read
     - +0.205 ns / +0.084 ns
   * - TNS
     - 0
     - 0
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - global route, edges over the adjusted capacity
     - 453 edges, 626 tracks
     - 613 edges, 1,529 tracks, all with free tracks
   * - detailed route violations
     - 0
     - 0
   * - standard cells without fill, area
     - 38,719, 596,851 um²
     - 38,650, 597,217 um²
   * - worst static drop, VDD / VSS (flow, vectorless)
     - 14.1 mV / 18.3 mV
     - 8.1 mV / 9.8 mV

Checks on this layout::

    floorplan check: PASS   (floorplan and placed stages; chains 552 550 551 551 550 551 551 551)
    reserved Metal5 tracks: 677, Metal5 shapes: 67473, on a reserved track: 0
    trunk clock nets: 619, wires below Metal4 away from a pin: 0
    cells under the padding rule: 10816, unpadded: 0
    rules: PASS

The worst path at placement, before the clock tree and repair, runs from
``u_cop.wsel_s9`` to ``u_cop.u_useq.fetch_pc[0]`` (-3.48 ns, 82 cells on the
path). Repair after the clock tree and at global route closes it. It is left
unconstrained, since its logic depth is a matter for the RTL.

Not checked: sign-off timing with its own extraction, DRC and LVS decks, and
the abstract in a chip-level route.
