Functional ECO of release 1.1
=============================

Release 1.1 refuses configuration writes while the coprocessor is busy, flags
them in ``STATUS`` bit 4 and reads ID ``0x0001_0104`` (interface
specification, Configuration writes). It is made as an ECO on the routed
database of release 1.0: the 1.0 RTL, scripts and configuration are unchanged,
the RTL, model and testbench changes are the patches in ``eco/``, and ``make
functional-eco`` applies them to a copy, synthesizes the copy as 1.0 was and
brings the change into the 1.0 database. The runs below were made in the
working tree on the 1.0 layout of the default ``make`` (the release layout,
with no timing ECO), between commits ``98ad229`` and ``117d07e``.

Finding the patch
-----------------

Synthesis of the changed RTL restructures logic far from the change, so the
two netlists could not be matched gate by gate. Matched by structure, with
registers, ports and macro pins as common leaves, 4,270 register pins came out
changed and 25,881 cells would have been copied. Matched by function on 2,048
random patterns, 165 register pins came out changed: the change shows only
when the core writes one configuration address while the coprocessor is busy,
and random patterns hit that too seldom, so the coefficient, step and pointer
registers were missed in part.

``eco_cones.tcl`` therefore takes the registers that the change reaches from
a list written from the RTL change (``eco/registers.txt``) and checks with
random simulation that no other register changes. Every reuse of old logic is
proved by an SMT solver on both cones. The steps, each measured on the same
two netlists:

.. list-table::
   :header-rows: 1

   * - old netlist and method
     - register pins changed
     - cells copied
     - old pins rewired
   * - synthesized 1.0 netlist, cones copied
     - 431
     - 1,128
     - 0
   * - the same, an old gate of the same kind kept and rewired
     - 431
     - 663
     - 883
   * - routed 1.0 netlist, which repair had changed since synthesis
     - 431
     - 663
     - 889
   * - routed 1.0 netlist, an old net given a new function where that makes
       every register it reaches right (52 nets)
     - 431
     - 440
     - 402

The last row is the patch: 52 old enable nets of the 1.0 layout feed their
readers through a new gate or from a new net, and the rest of the cones come
from the new netlist. The old netlist must be the routed one, because the flow
had dropped some of synthesis's inverters and buffers (the first layout run
stopped on ``_28443_``, an inverter that the routed database no longer has).

Layout
------

``functional_eco.tcl`` adds the patch to the routed 1.0 database, sweeps the
gates that nothing reads any more, places the new cells around the locked 1.0
cells, clocks the new flop from the nearest leaf net of ``clk_core`` with room
under the fanout limit of 8, stitches it into the shortest chain where it
lengthens the chain's wire least, repairs the changed nets and routes only
them.

The first layout (``so1``) failed sign-off on setup::

    FAIL  slack        38 of 39 items passed, 338 s
            fail setup/func/slow_1p08V_125C: -2.2347 ns (at least 0), u_cpu.w_source[0]$_DFFE_PP0P_/Q to u_regs.wr_step[3][7]$_DFFE_PP0P_/D; 48 of 9691 endpoints miss, by 33.24 ns in all

The path ended in seven copied cells of drive 1, each with 70 to 100 fF of
wire, which took 5.2 ns. The copied cells had kept synthesis's sizes and were
placed at the mean of the cells they connect to, some far from the register
they feed. The ECO now repairs setup after the electrical repair, with every
1.0 cell held: the repair sized 219 new cells and added 104 buffers, from
-2.280 ns to +0.396 ns on the placement's wire estimate. It also padded one
1.0 end that met hold by 95 ps (``u_bank2.u_macro/A_BM[14]``) with a new
buffer. The second layout (``so2``) passed every check of the ECO's
configuration but ``rebuilt``, whose 1.1 views were not yet committed.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``so1``)
     - second layout (``so2``)
   * - setup, ``func``, slow corner
     - -2.235 ns
     - +0.118 ns
   * - hold, fast corner
     - +0.088 ns
     - +0.087 ns
   * - cells added (new cells of the patch, repairs)
     - 593
     - 666
   * - cells swept
     - 395
     - 395
   * - 1.0 cells moved or resized
     - 0
     - 0

Targets
-------

The ECO's configuration holds three goals of its own. No 1.0 cell may move
(``cells_moved`` at most 0). The added cells stay within 2% of the 39,504
standard cells of the 1.0 layout (``cells_added`` at most 790), a bound that
the patch of 440 cells and its repairs meet, and that a patch copying whole
cones (1,128 cells before repair) would not. Sign-off counts every net whose
wires changed as rerouted, and a net added or removed too, which came to about
three nets for each added cell (1,883 for 593 cells in ``so1``, 1,995 for 666
in ``so2``). The bound keeps 94% of the 39,976 nets of 1.0 as they were
(``nets_rerouted`` at most 2,400). A first bound of two nets for each allowed
cell (1,580) was set before that count was known, and was raised before the
record run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``so2``
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``cells_resized``
     - none set
     - 0
   * - ``cells_added``
     - at most 790
     - 666
   * - ``cells_removed``
     - none set
     - 395
   * - ``nets_rerouted``
     - at most 2,400
     - 1,995

What moved and why
------------------

No 1.0 cell moved or changed size. The [frozen] table's exceptions are the new
flop ``u_regs.config_refused``, a new sink of the clock tree, and the 395
swept gates, named one by one in ``signoff/vpe_eco.frozen.toml``, which the ECO
writes and ``frozen-table-check`` compares with the committed copy.

Not checked
-----------

The patch finder's list of changed registers comes from reading the RTL
change; random simulation found no other register that changed, and the
sign-off's equivalence check of the ECO layout against the 1.1 netlist
passed. The ECO was not tried on a 1.0 layout that the timing ECO had
changed, since the flow's layout needed none.
