Hold buffers of the forced timing ECO on vpe_lp
===============================================

Release 1.3 (``vpe_lp``, commit ``cda57f3``) is the routed layout
``build/vpe_lp/vpe/results/ihp-sg13g2/vpe/vpe_lp/6_final.odb`` with the timing
ECO forced on it (``ECO_FORCE=1``), which wrote
``build/vpe_lp/vpe/results/ihp-sg13g2/vpe/timing_eco/6_final.odb`` with 922
added hold buffers. Both databases are those of the release run at
``cda57f3``. The buffers serve scan inputs and SRAM inputs, none a result
output, and the routed layout met hold without them. Every figure below was
timed with the sign-off's own extraction of the layout in question
(``build/vpe_lp/signoff/vpe-parasitics-vpe_lp`` and
``vpe-parasitics-timing_eco``), one corner a session unless stated. Two
timers were used, the router's and OpenROAD's, which is the timer that the
sign-off runs. OpenROAD's figures equal the sign-off's own reports to 0.1 ps
(``worst min 0.092318`` for the routed layout and +0.131 ns after the ECO, at
the fast corner in ``func``).

The added cells
---------------

The ECO's cells are named ``hold10492`` to ``hold11413``. The routed layout
already holds 1,221 hold buffers of the same prefix from the repairs at
placement, after the tree, in the shift hold step and after global routing,
so the ECO's cells were found by the difference of the two instance lists,
which also contains 1,249 new fill cells. The 922 are 895 ``sg13g2_buf_1``,
9 ``sg13g2_buf_2`` and 18 delay cells, 6,840 um2 in all. No logic cell was
removed. Each cell is put in the class of the worst hold path through it on
the ECO layout.

.. list-table:: ECO cells by class, fast corner, func (router's timer, ECO layout)
   :header-rows: 1

   * - class of the worst path through the cell
     - cells
     - area (um2)
     - endpoints served
   * - scan inputs (``SCD``, a chain's step to the next flop)
     - 524
     - 3,862.9
     - 363
   * - SRAM inputs (``u_bank2`` 66, ``u_bank0`` 57, ``u_bank1`` 42, ``u_bank3`` 41, ``u_curblk`` 38, ``u_resbuf_ram`` 24, ``u_dmem`` 8, ``u_pmem`` 5, ``u_ucode`` 4)
     - 285
     - 2,157.2
     - 184
   * - pixel input ports to ``u_pixin``
     - 75
     - 544.3
     - 56
   * - AHB input ports to ``u_bridge``
     - 10
     - 72.6
     - 10
   * - ``res_ready`` to ``u_resout``
     - 2
     - 14.5
     - 2
   * - core registers (``u_cpu`` 11, ``u_cop`` 9, ``u_cop.u_shlim`` 3, ``u_cop.u_useq`` 2, ``u_regs`` 1)
     - 26
     - 188.7
     - 14
   * - result output ports
     - 0
     - 0
     - 0
   * - total
     - 922
     - 6,840.3
     - 629

In shift mode the same cells class alike (526 on scan inputs), except that
the 285 on SRAM inputs have no timed path there.

Hold before the ECO
-------------------

The routed layout met hold in both modes at every corner before the ECO.
The fast corner is the one that binds. In ``func`` the sign-off's timer gives
+0.092 ns, with 3 scan inputs under 0.1 ns and none under 0.05 ns. In
``shift`` it gives the same three scan inputs, also at +0.092 ns, and no other
class under +0.119 ns. The slow corner gives +0.223 ns in both modes (the
sign-off's reports of the same extraction). So the layout as routed, judged
without the flow's 0.1 ns margin, passes the sign-off's hold check by 92 ps.

.. list-table:: routed layout before the ECO, fast corner, func, hold slack (ns) by endpoint class
   :header-rows: 1

   * - class
     - endpoints
     - OpenROAD, worst
     - OpenROAD, under 0.1
     - router, worst
     - router, under 0.1 / 0.05
     - ECO's own view, worst
     - ECO's own view, under 0.1 / 0.05
   * - result output ports
     - 67
     - +0.149
     - 0
     - +0.039
     - 52 / 24
     - +0.159
     - 0 / 0
   * - scan inputs
     - 4,469
     - +0.092
     - 3
     - +0.093
     - 3 / 0
     - +0.093
     - 3 / 0
   * - SRAM inputs
     - 547
     - +0.104
     - 0
     - +0.104
     - 0 / 0
     - +0.004
     - 8 / 3
   * - input ports to registers
     - 189
     - +0.118
     - 0
     - +0.117
     - 0 / 0
     - +0.117
     - 0 / 0
   * - core registers
     - 4,289
     - +0.119
     - 0
     - +0.119
     - 0 / 0
     - +0.119
     - 0 / 0
   * - reset removal
     - 1,514
     - +0.147
     - 0
     - +0.147
     - 0 / 0
     - +0.147
     - 0 / 0
   * - other output ports
     - 36
     - +0.182
     - 0
     - +0.159
     - 0 / 0
     - +0.159
     - 0 / 0
   * - clock gate enables
     - 80
     - +0.355
     - 0
     - +0.355
     - 0 / 0
     - +0.355
     - 0 / 0

No endpoint is under 0 ns in any column. The first two timers read the
functional constraints (``constraints/vpe_lp_func.sdc``) as the sign-off
does. The ECO's own view is the ECO's session reproduced without its
repair: both corners loaded, the flow's written constraints
(``6_final.sdc``) and the same extraction. It gives the ECO's logged start
exactly::

    [INFO FLW-0960] before the ECO: setup_slow 0.032 hold_slow 0.224 setup_fast 1.310 hold_fast 0.004 slew 0 capacitance 0 fanout 0
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0132] Resized 155 instances.
    [INFO RSZ-0032] Inserted 922 hold buffers.

Cause
-----

The ECO's 11 endpoints under the margin were 8 SRAM input pins and 3 scan
inputs, not the result outputs. The worst, at +0.004 ns, was
``u_curblk.u_macro/A_ADDR[3]``, followed by ``A_REN``, ``A_WEN`` and ``A_MEN``
of ``u_curblk``, ``A_MEN`` and ``A_REN`` of ``u_bank2`` and ``A_REN`` and
``A_WEN`` of ``u_bank0``. The flow's written constraints give every SRAM clock
pin 0.15 ns of hold uncertainty, 0.1 ns more than the functional constraints,
which the clock tree step adds so that repair on estimated wires leaves the
memories room. The ECO reads the sign-off's extraction and still carries that
0.1 ns, so the SRAM pins were judged against 0.2 ns more than the sign-off
asks for. In the sign-off's terms ``A_ADDR[3]`` stood at +0.104 ns. The 4 ps
that the record of the layout (Layout of the power recovery vpe_lp, First
sign-off) gives for the result outputs was this SRAM pin.

The 922 cells did not go to those 11 endpoints. The router's hold repair also
pads endpoints that meet its margin narrowly, and 620 of the 629 endpoints
that received a cell already met 0.1 ns in the ECO's own view (from +0.10 to
+0.24 ns). They took 908 of the 922 cells, and the ECO's end figure of
+0.131 ns is that padding. A scratch repair on the same inputs reproduced the
ECO's counts exactly (922 buffers, 155 resized cells). Repairing only the
endpoints that missed the margin, it added 7 buffers and resized 2 cells.

No cell went to a result output. The result registers sit behind
``u_resout.u_output_gate`` and take the edge before the mean arrival of the
4,366 ``clk_core`` registers, by 0.015 ns at the fast corner and 0.071 ns at
the slow one (router's timer, midway between early and late arrival). The
sign-off's port skew item gives 0.081 ns for ``u_resout.res_data[1]`` at
slow. At the fast corner that costs their hold 15 ps, and they stand at
+0.149 ns in the sign-off's timer. The router, reading the functional
constraints, gives +0.039 ns, because for an output's hold it takes the
reference register's late clock arrival less the common path, where the
sign-off's timer takes the early arrival. For ``res_data[2]`` the required
time is 1.4404 ns in the router (reference
``u_cop.g_lane[2].u_lane.partial[55]`` at 1.4140, uncertainty 0.05,
common path -0.0236) against 1.3294 ns in the sign-off's timer
(``partial[54]`` at 1.2794, uncertainty 0.05), 0.111 ns apart. The router's
figures, +0.039 ns before and +0.054 ns after the ECO, match in size and
cause the 40 and 54 ps by which the SDC view check failed on this layout
before it moved to the open timer (same record, First sign-off). In the ECO's own session the port budgets counted from
``u_resout.res_data[30]``, the register that was nearest the mean when the
constraints were read again after the tree, and the outputs read +0.159 ns.

What the next layout should do
------------------------------

Leave ``ECO_FORCE`` out of the ``vpe_lp`` settings. The routed layout had
nothing for the ECO to fix by its own rule (no miss under 0 ns at either
corner, no slew, capacitance or fanout fault), so no ECO database would have
been written and the routed layout would have been the hand-off. Against
release 1.3 that is 922 cells and 6,840 um2 fewer, 0.072 mW less on the
workload (26.115 against 26.187 mW, from the record of the layout) and fast
hold +0.092 ns in place of +0.131 ns in both modes.

Where a real miss starts the ECO, it should judge hold as the sign-off does
and mend only what misses:

* The ECO session should read the functional constraints again instead of
  the flow's written ones, without the SRAM pins' extra 0.1 ns. That
  uncertainty covers the gap between estimated and extracted wires, and the
  ECO already reads the extraction.
* Only endpoints under the margin should be repaired. On this layout that
  was 7 buffers against 922 with the flow's constraints, and 23 buffers with
  45 resized cells with the functional constraints (scratch repairs, not
  routed).
* Output ports need a margin of their own. With the functional constraints
  the router reads output hold 0.111 ns below the sign-off's timer, and the
  same scratch repair, with both corners loaded as the ECO loads them, found
  66 endpoints under 0.1 ns. 63 of them were result outputs (worst +0.029 ns
  there), which the sign-off passes at +0.149 ns, and 3 the scan inputs
  above. Output ports should be held to 0 ns in the router, or judged in the
  open timer.

Balancing the result registers' gated branch to the mean arrival would move
them 15 ps later at fast and about 0.07 ns at slow. That raises the result
outputs' fast hold to about +0.164 ns in the sign-off's timer and brings the
router's reading to about +0.054 ns, but it would have removed none of the
922 cells, and their port skew (0.081 ns) is well inside the 0.5 ns limit.
It is not needed for hold. The three scan inputs at +0.092 to +0.099 ns left
the shift hold step at +0.100 ns on placement estimates and lost up to 8 ps
in routing. A 0.1 ns margin on scan paths after routing asks for those three,
not the 363 that the ECO padded.

.. list-table:: before and after the forced ECO (fast corner unless stated, OpenROAD's timer)
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the forced ECO
   * - hold, func
     - +0.092 ns
     - +0.131 ns
   * - hold, shift
     - +0.092 ns
     - +0.133 ns
   * - hold, func, slow corner
     - +0.223 ns
     - +0.347 ns
   * - result outputs' hold, func
     - +0.149 ns
     - +0.149 ns
   * - endpoints under 0.1 ns, func
     - 3
     - 0
   * - hold buffers added
     - 
     - 922 (155 resized)

.. list-table:: scratch repairs on the routed layout, as the ECO's, not routed (router's timer, both corners loaded)
   :header-rows: 1

   * - constraints in the session
     - endpoints under 0.1 ns
     - repair as the ECO's
     - repair of misses only
   * - flow's written constraints
     - 11
     - 922 buffers, 155 resized
     - 7 buffers, 2 resized
   * - functional constraints
     - 66
     - 928 buffers, 111 resized
     - 23 buffers, 45 resized

Commands
--------

The classes come from ``flow/scripts/hold_classes.tcl``, run from the
repository's top with the router named by ``PNR_EXE`` in the tools' make
include, on cores 12 and 13. ``FAST`` is the list ``FAST_LIB_FILES`` of
``flow/config.mk``, ``B`` is ``build/vpe_lp/vpe/results/ihp-sg13g2/vpe`` and
``X`` is ``build/vpe_lp/signoff``::

    HOLD_LIBS="$FAST" HOLD_DB=$B/vpe_lp/6_final.odb \
      HOLD_SPEF=$X/vpe-parasitics-vpe_lp/parasitics/fast_1p32V_m40C.spef \
      HOLD_SDC=constraints/vpe_lp_func.sdc HOLD_REPORT=pre_func_fast.txt \
      HOLD_ENDPOINTS=pre_func_fast.endpoints HOLD_LIST_OUT=pre_instances.txt \
      taskset -c 12-13 $PNR_EXE -threads 2 -exit flow/scripts/hold_classes.tcl
    HOLD_LIBS="$FAST" HOLD_DB=$B/timing_eco/6_final.odb \
      HOLD_SPEF=$X/vpe-parasitics-timing_eco/parasitics/fast_1p32V_m40C.spef \
      HOLD_SDC=constraints/vpe_lp_func.sdc HOLD_REPORT=eco_func_fast.txt \
      HOLD_BASE_LIST=pre_instances.txt \
      taskset -c 12-13 $PNR_EXE -threads 2 -exit flow/scripts/hold_classes.tcl

The same two were run with ``constraints/vpe_lp_shift.sdc``. The
OpenROAD figures come from the same script on each layout's
``6_final.def``, with ``HOLD_LEFS`` set to the kit's technology and cell
LEFs and the four SRAM LEFs, run as
``taskset -c 12-13 openroad -no_splash -no_init -threads 2 -exit
flow/scripts/hold_classes.tcl``. Each session took 3 s in the router and
35 s in OpenROAD. The ECO's own view, the clock arrivals and the scratch
repairs were one-off sessions: the first as ``timing_eco.tcl`` loads the
layout (both corners, ``6_final.sdc``, the sign-off's extraction) followed
by the class report at the fast corner, the last as ``timing_eco.tcl`` up to
and including its repair, with the variants above, and nothing routed or
written. Lines from the reports::

    # vpe_lp/6_final.def, vpe_lp_func.sdc, fast_1p32V_m40C.spef: worst hold 0.0923 ns, 11191 endpoints
    scan inputs                       4469    0.0923       3       0       0  u_cop.ctrl_s1[8]$_DFF_P_/SCD
    memory u_curblk                     73    0.1038       0       0       0  u_curblk.u_macro/A_ADDR[3]
    # vpe_lp/6_final.odb, vpe_lp_func.sdc, fast_1p32V_m40C.spef: worst hold 0.0385 ns, 11191 endpoints
    to result ports                     67    0.0385      52      24       0  res_data[2]
    # cells not in pre_instances.txt, fill cells aside, by the class of the worst hold path through each
    scan inputs                        524      3862.9
    from pixel ports                    75       544.3
    memory u_bank2                      66       489.9
    total                              922      6840.3

Not checked
-----------

The sign-off was not run. The scratch repairs were not legalised or routed,
so their cell counts are estimates and their slacks rest on estimated wires
for the changed nets. The power saving is the difference of the two figures
in the record of the layout, not a new measurement. Hold at the slow and
typical corners was not classed, only its worst taken from the sign-off's
reports. A cell is classed by the one path through it with least slack after
the ECO, so a cell on a shared net counts once. Which timer is right about an
output's reference arrival was not settled. The sign-off's is the one that
decides.
