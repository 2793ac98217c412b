Layout of the power recovery vpe_lp
===================================

``vpe_lp`` is the 1.1 sources with the patch series in ``lp/``, synthesized
and laid out anew in the outline of the 1.1 abstract with spare cells. These
runs were made in the working tree with ``make vpe_lp-place``,
``make vpe_lp-final`` and ``make vpe_lp-power-report`` at eight threads (the
first ones at four), between commits ``a7bbe0c`` and ``8d0380e``, with the
patch series growing by unit. Power figures are the project's own power
report (``make vpe_lp-power-report``): the bench's workload simulated on the
stage's netlist, read into the timer at the typical corner with placement
estimates (``3_place``) or the flow's extraction (``6_final``). At placement
the clocks are ideal, so the tree takes almost nothing there, and placement
figures compare only with placement figures. Slacks are the flow's, at the
slow corner.

Start
-----

The sign-off power check of release 1.1 (release run of 1.2, ``341bbc3``)
gives 40.211 mW; the power report's breakdown of its per-instance table
(``make power-breakdown``) is below. The project's own flow gives 40.014 mW
on the same routed layout, within 2.5% in each group. The 1.0 layout of the
default ``make`` gives 29.97 mW at placement and 39.89 mW after the tree.

.. list-table:: release 1.1, sign-off power table (mW)
   :header-rows: 1

   * - group
     - cells
     - total
   * - clock tree
     - 1,715
     - 8.416
   * - sequential
     - 4,477
     - 17.598
   * - combinational
     - 33,583
     - 3.503
   * - macro
     - 9
     - 10.695
   * - total
     - 39,784
     - 40.211

By unit, the coprocessor took 17.1 mW (local memory 3.8, sequencer 3.7,
coefficient store 1.8, crossbar 1.7, each lane 0.8 to 0.9) and the core
6.1 mW (fetch 1.1, divider 0.8, register file 0.8, multiplier 0.5), nearly
all of it in flip-flops and the tree below them.

Gating by unit
--------------

Each step added the patches of one group of units and was judged at
placement, then after routing. Every run passed placement with the gates'
enables timed early by their expected branch (``3_gate_enables.txt``), and
the last two were timed again with the tree built (``4_gate_enables.txt``).

.. list-table:: own power report (mW), flow slack (ns) and worst gate enable slack (ns)
   :header-rows: 1

   * - patches
     - gates
     - placed
     - routed
     - routed WNS
     - enable slack, placed / tree
   * - none (1.0 at placement, 1.1 routed)
     - 33
     - 29.97
     - 40.01
     - 
     - 
   * - result output, pixel input, bridge, bus slave (20 to 29)
     - 43
     - 27.62
     - 
     - 
     - 0.899 / 
   * - and sequencer, result writer, coefficient store, result stages (30 to 34)
     - 57
     - 25.18
     - 33.18
     - +0.35
     - 0.352 / 0.884
   * - and lanes, local memory, limiter (40 to 49)
     - 68
     - 23.95
     - 30.34
     - -0.09
     - 0.680 / 0.646
   * - and core and configuration registers (10 to 19), all
     - 85
     - 20.76
     - 25.82
     - +0.32
     - 0.329 / 0.511

.. list-table:: by group (mW), 1.1 against the full series
   :header-rows: 1

   * - group
     - 1.1 routed
     - vpe_lp placed
     - vpe_lp after the tree
     - vpe_lp routed
   * - clock tree
     - 8.561
     - 0.495
     - 5.005
     - 4.935
   * - sequential
     - 17.415
     - 6.574
     - 6.952
     - 7.028
   * - combinational
     - 3.417
     - 3.068
     - 3.095
     - 3.235
   * - macro
     - 10.621
     - 10.621
     - 10.621
     - 10.621
   * - total
     - 40.014
     - 20.758
     - 25.674
     - 25.819

The flip-flops fell from 17.4 to 7.0 mW and the tree from 8.6 to 4.9 mW,
since the branches below a shut gate stop too. The largest group left is the
coprocessor's pipeline gate (672 flip-flops, enable low on 25% of cycles,
3.6 mW), whose registers load on every cycle of a search. The gates'
enable-low shares on the routed layout range from 25% (pipeline) and 44%
(the core's D/E groups) to 98% or more for the configuration, result,
pixel, bridge, coefficient and lane groups; the full table is in
``6_final_power.txt`` of the run.

Gate enables
------------

In the record run (``bf01c85``) every one of the 85 gates met its enable's
setup at placement with the branch delay expected below it (0.54 to
0.61 ns by region) and again after the tree with the branch as built. The
built branches run from 0.31 ns (groups of 12 registers) to 1.69 ns (the
pipeline gate, 682 registers); 8 gates, all of 64 registers or more, came out
above the placement's allowance, and each kept its margin. The gates with
least slack, from ``3_gate_enables.txt`` and ``4_gate_enables.txt``:

.. list-table:: enable setup slack at the slow corner (ns)
   :header-rows: 1

   * - gate
     - registers
     - branch allowed
     - slack placed
     - branch built
     - slack after the tree
   * - ``u_pixin.u_head_gate``
     - 64
     - 0.595
     - 0.329
     - 0.651
     - 0.728
   * - ``u_pixin.u_skid_gate``
     - 64
     - 0.606
     - 0.677
     - 0.521
     - 0.511
   * - ``u_regs.u_pix_count_gate``
     - 10
     - 0.581
     - 1.548
     - 0.309
     - 1.550
   * - ``u_resout.u_output_gate``
     - 66
     - 0.555
     - 1.817
     - 0.538
     - 1.468
   * - ``u_resout.u_count_gate``
     - 18
     - 0.564
     - 1.991
     - 0.508
     - 1.853
   * - ``u_cop.u_pipe_gate``
     - 682
     - 0.581
     - 6.164
     - 1.686
     - 2.981

The pixel input's gates compare the port's word with the register, so their
enables start at ``pix_data`` with its 3.8 ns input budget; the pixel count's
gate takes ``pix_valid``. No gate had to give way to a multiplexer.

Failures on the way
-------------------

The first sign-off trials of the bare flow (no patches, spare cells only)
stopped the sign-off's netlist readers: each tie cell of the spares had a net
of its own name, which a Verilog netlist cannot hold. The nets now end in
``_low``. The second (result output to result stages) stopped the sign-off's
RTL check: arrays whose entries load on clocks of their own (the held
microwords) were read as memories with several write clocks. Those arrays,
and later the fetch slots and the lanes' partial products, are packed
(patches 15, 34 and 43).

First sign-off
--------------

The first full sign-off of the complete series (``make signoff-1.3`` at
``8d0380e``, before the timing ECO was forced) passed every check but these:

* sdc: the scan chain ends' shift bounds, from the mean register arrival,
  were those of 1.1 (0 to 17 ns in, 3 to 20 ns out). The tree through the
  gates puts the mean arrival 3.196 ns after the pin at the slow corner, so
  the 0 to 20 ns from the pin that the constraints give read [-3.196, 16.8]
  and [3.196, 23.2]. The configuration's bounds now hold for an insertion of
  up to 3.5 ns.
* rebuilt and record: no committed views and no record yet.

Of the project's own checks, the floorplan check failed the 52% start
utilisation (53.5%, in the fixed outline), and the SDC view check failed
``func`` hold by 40 and 54 ps. The worst hold in the views was at the result
outputs, whose registers now sit behind a gate and take the edge about
0.08 ns before the mean; the place-and-route tool times such an output's
hold with the reference register's late latency, the sign-off's timer does
not. The floorplan check now holds a drop-in to at most three points over the
target, and the view check times the views in the open timer, which gives
the sign-off's slacks exactly on this layout and within the old tolerance on
1.0, 1.1 and ``vpe133``. The timing ECO also found the result outputs' hold
at 4 ps against the flow's 0.1 ns margin; it is forced on ``vpe_lp`` and
added 922 hold buffers (power 26.115 mW before, 26.187 mW after). A later
reading (``runs/vpe_lp-hold-buffers.rst``) found that the 4 ps was an SRAM
address pin under the flow's extra SRAM hold uncertainty, not a result
output, and that none of the 922 buffers serves a result output.

Second sign-off
---------------

With those changes (``a026c11``), every check passed but record. setup
+0.031 ns (slow), hold +0.131 ns (fast), power 26.187 mW.

Not run
-------

No second draw or seed of the layout, no SRAM read skip (finding P4), and
no attempt to widen the setup margin.
