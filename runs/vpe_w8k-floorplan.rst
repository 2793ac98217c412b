First layouts of vpe_w8k
========================

The derivative was synthesized, floorplanned and placed with ``make
vpe_w8k-place`` at eight threads, first on a netlist of 1.4 with only the
four banks swapped to the 512 x 32 wrapper (the ninth row bit tied low), then
on the derivative's RTL (``2b68a73``, working tree). The derivative's layout
was then taken to the final stage with ``make vpe_w8k-final``. Placement
slacks are the flow's placement estimate with ideal clocks at the slow
corner, after its setup repair; final slacks are the flow's own extraction.

Placement
---------

.. list-table:: placed, slow corner
   :header-rows: 1

   * - netlist
     - cells (logic)
     - die (um)
     - start
     - spares
     - WNS (ns)
   * - 1.4 with the banks swapped
     - 33,801 (32,276)
     - 1,670.40 x 1,194.48
     - 51.8%
     - 410
     - +0.392
   * - the derivative's RTL
     - 33,800 (32,347)
     - 1,672.80 x 1,194.48
     - 51.8%
     - 410
     - +0.295

The worst classes on the derivative's RTL are the lanes' partial products to
the accumulator (+0.295 ns), the multiplier to the core's write-back
(+0.392 ns) and the program memory's reads (+0.508 ns). The banks' reads
have 0.655 to 1.097 ns of slack and their enable, address and data inputs
6.2 ns or more.

.. list-table:: bank slacks at placement, derivative's RTL (ns)
   :header-rows: 1

   * - bank
     - read
     - enable
     - address
     - data
   * - ``u_bank0``
     - 1.079
     - 6.368
     - 7.382
     - 7.628
   * - ``u_bank1``
     - 0.768
     - 6.219
     - 7.274
     - 7.631
   * - ``u_bank2``
     - 1.097
     - 6.470
     - 7.510
     - 7.745
   * - ``u_bank3``
     - 0.655
     - 6.412
     - 7.385
     - 7.742

Keep-out edge between sites
---------------------------

The first layout of the derivative's RTL was sized to whole sites only
(1,671.84 um wide). It routed with 138 violations, all off-grid shapes on Metal1 along the
keep-out's west edge at x = 1,337.25 um (the router's lines are among the log
excerpts of the tools README).

The keep-out's west edge fell at 1,337.472 um, 0.192 um east of the last
site, and the grid generator cut each Metal1 rail back to 1,337.252 um, off
the 5 nm manufacturing grid. With ``KEEPOUT_ON_GRID`` the die is widened to
a multiple of five sites and the edge falls on a site (1,338.24 um).

.. list-table:: final stage, flow's extraction
   :header-rows: 1

   * - die width
     - router violations
     - setup (ns)
     - hold (ns)
     - standard cells
   * - 1,671.84 um
     - 138
     - +0.390
     - +0.070
     - 41,996
   * - 1,672.80 um
     - 0
     - +0.459
     - +0.075
     - 41,989

A sign-off run with ``--only slack,electrical,sdc,constrained`` on the second
layout passed all four, with setup +0.415 ns and hold +0.083 ns. The mean
``clk_core`` arrival at the slow corner is 2.60 ns on the flow's extraction
(3.24 ns on 1.3's routed layout by the same script).

Not run
-------

No full sign-off, no views, no scan shift simulation and no power figure of
the derivative. The timing ECO, the IR check with the new feed points and
the rules report were not run.
