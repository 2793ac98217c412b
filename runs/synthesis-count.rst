Cell count at synthesis
=======================

The whole design was synthesized at 8.474 ns against the slow corner, with
every register kept under its own name and the nine memories as their
Liberty views. The figures are those of the default ``make`` at commit
``3bdc84b``; the first full netlist, before the CPU and bridge timing fixes,
had 31,366 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells, the whole design
     - 31,817 (4,407 registers), of which 30,337 are logic cells
     - synthesis log of ``make``; sign-off's ``size`` check
   * - one lane (``vpe_lane`` synthesized alone)
     - 1,679 (112 registers)
     - a synthesis of the lane on its own, same library and period
   * - four lanes
     - about 6,700
     -
   * - control core (``vpe_cpu`` alone)
     - 12,933 (1,594 registers; register file about 2,970, multiplier about
       4,500)
     - unit synthesis
   * - coprocessor (``vpe_cop`` alone, lanes included)
     - 15,662 (2,066 registers)
     - unit synthesis
   * - synthesis estimate of slack
     - +0.17 ns, by the synthesis tool's own layout estimate
     - synthesis log

The plan's 32,000 cells are met within 1% with four lanes, so the planned size
stands. Against the plan's estimates per unit, the control core is 2,900 cells
larger (the single-cycle 33 x 33 product in M) and the coprocessor about 3,700
larger (coefficients, the 192-bit read capture and the three-word microword
queue), while the remaining units are smaller than estimated.

The placed timing before any timing repair, read on the detailed placement at
the slow corner, is -5.62 ns (TNS -1,521 ns): the flow repairs only slew and
capacitance at placement, and repairs timing after the clock tree, where the
same netlist reaches +0.27 ns (``runs/scan-ports-shift-hold.rst``). The worst
placed path runs from the result writer's set select (``u_cop.wsel_s9``)
through the bank-claim comparison and the issue decision to the current-block
address register, across long unbuffered nets.
