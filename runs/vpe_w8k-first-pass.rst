First full pass of vpe_w8k
==========================

The derivative was taken from its RTL through routing, GDS and the sign-off
command twice with ``make signoff-w8k`` at twelve threads: the timing ECO
where the routed layout needs one, the views, ``signoff run
signoff/vpe_w8k.toml`` in full, and the project's own checks of the layout
(rules report, floorplan and scan check on the floorplan, placed and routed
databases, scan shift simulation, four-state reset check, models check, SDC
view check, IR feed check). The runs that followed it, the SRAM report
(``make vpe_w8k-macro-report``), the pin timing (``make
vpe_w8k-timing-points``) and the power breakdowns, read the layout of the
second run.

.. list-table:: runs
   :header-rows: 1

   * - run
     - sources
     - layout
     - verdict
   * - first
     - the sources of ``019df40`` (working tree)
     - first layout of the derivative's RTL with the keep-out on whole sites
       (``runs/vpe_w8k-floorplan.rst``)
     - 29 passed, ``record`` ERROR
   * - record
     - ``7de30e5``, working tree with documents changed only; with
       ``--record``
     - second layout: the read capture registers held at their memories'
       pins (``4e66161``), built from an empty build folder
     - SIGNOFF PASS, 29 passed; figures written to ``runs/signoff.csv`` and
       committed in ``b54c6a5``

   * - check
     - ``8dbe2de``, a clean clone
     - rebuilt from an empty build folder at the record run's thread count
     - SIGNOFF PASS, 30 passed; ``record`` binding, 19 of 19 items

A first try of the record run was cut off when its machine stopped, before
the sign-off command had reported; the record run above started again from
an empty build folder.

The derivative's figures now come from a later record run at ``7817c3b``,
after the flow took the sign-off's capacitance into its wire estimates (the
cause of 1.3's worst path) and held the capture registers through the repair
after the tree; that run, the one that failed before it and their diagnosis
are in ``runs/vpe_w8k-wire-estimates.rst``. This record describes the
layouts of the first full pass as they were.

First run
---------

Every check passed but ``record``, an ERROR because ``runs/signoff.csv``
held no figures of ``vpe_w8k`` yet; a run with ``--record`` writes them. The
run's log and report stood in the build folder and were lost when the machine
was replaced; the figures below were copied from its report before that.
Its figures: setup +0.415 ns and hold +0.083 ns (fast corner), power
26.957 mW, IR drop 0.041%, lines 99.47% and branches 95.40%, mutants 26 of
30 and control 19 of 20, ``clk_core`` port registers within 99.6 ps of the
mean at the slow corner, DRC (main deck), LVS, antenna and equivalence
clean. The timing ECO found nothing to fix and wrote no database.

Its SRAM report gave bank reads of +0.506 to +0.974 ns at the slow corner.
The placed layout showed why the spread was wide: banks 1 and 3 had buffers
between their outputs and the read capture registers, and some capture
registers stood up to 209 um from their pins, since global placement pulled
them towards their loads. ``4e66161`` holds the capture registers of the
four banks, the program memory and the data memory at their pins through
global placement (``CAPTURE_MACROS``), as the plan asks for every bank. On
the second layout the capture registers of every bank lie 22 to 48 um from
their pins with nothing in front.

Record run
----------

The record run gave SIGNOFF PASS with 29 checks passed; ``frozen``,
``rebuilt``, ``levels`` and ``faults`` are not applicable to this
configuration, and ``record`` is not applicable in a run that writes the
record. Excerpt of the sign-off log::

    PASS  slack        39 of 39 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 1157 s
    PASS  lvs          13 of 13 items passed, 1446 s
    PASS  clocks       16 of 16 items passed, 1532 s
    PASS  bench        16 of 16 items passed, 2589 s
    PASS  coverage     3 of 3 items passed, 2715 s
    PASS  gatesim      24 of 24 items passed, 3111 s
    PASS  power        4 of 4 items passed, 3207 s
    PASS  mutants      2 of 2 items passed, 3265 s
    PASS  drc          3 of 3 items passed, 3266 s
    PASS  ir           2 of 2 items passed, 3328 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vpe_w8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of its report::

    setup/func/slow_1p08V_125C pass 0.50529 ns, u_cpu.w_funct3[0]$_DFFE_PP0P_/Q to u_cpu.m_result[31]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C  pass 0.085607 ns, u_pixin.skid_data[55]$_DFF_P_/Q to u_cop.u_lmem.a_data[1]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/clk_core pass 0.070208 ns (at most 0.5), u_pixin.skid_valid$_DFF_PP0_/CLK at 2.769, mean 2.839; 0 of 211 port registers over
    total  27.49 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD pass 0.05075 % (at most 3), 0.609 mV
    lines    99.47 % (at least 90), 1126 of 1132 covered
    branches 95.398 % (at least 90), 539 of 565 covered
    all      86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    cells    32338 cells (at most 96000), buffers and ties aside; 64000 planned

.. list-table:: figures of the two runs
   :header-rows: 1

   * - figure
     - first
     - record
   * - setup, slow (ns)
     - +0.415
     - +0.505 (the multiplier's result into the core's write-back)
   * - hold, fast (ns)
     - +0.083
     - +0.086
   * - cells at synthesis (logic)
     - 33,791 (32,338)
     - 33,791 (32,338)
   * - standard cells in the layout
     - 41,989 (flow's count)
     - 42,023
   * - ``clk_core`` port registers from the mean, slow
     - 99.6 ps
     - 70.2 ps (211 registers; 74.0 ps at the fast corner)
   * - ``clk_core`` mean arrival, slow (ns)
     - 2.56
     - 2.84
   * - power, workload (mW)
     - 26.957
     - 27.491
   * - IR drop, worse rail
     - 0.041%
     - 0.051% (VDD)
   * - timing ECO
     - nothing to fix
     - nothing to fix (``FLW-0961``)

Both runs used the IR feed points of ``signoff/vpe_w8k.power.toml`` (344 on
VDD, 301 on VSS), which ``make vpe_w8k-power-sources-check`` rebuilt equal
from the record run's routed abstract.

Routing
-------

Global routing of the record run left 360 gcell edges over the router's
adjusted capacity by 469 tracks after its repairs, every one with free
tracks, and 0.2% of the die above 100% of what detailed routing can fill; the
tightest gcell, at 135%, was at the west edge beside the microcode memory,
from (0.0, 288.0) to (28.8, 316.8) um (the router's lines are among the log
excerpts of the tools README). 1.3's netlist taken through the same flow (the run in the section on the
microsequencer's counters below) left 672 edges over by 1,286 tracks, with
0.9% of the die above 100%. Detailed routing of the derivative ended with no
violation, and sign-off's DRC (main deck), antenna and routing checks passed.

Check run
---------

``make signoff-w8k`` without ``--record`` in a clean clone at ``8dbe2de``,
with an empty build folder and the record run's settings (twelve threads,
``SIGNOFF_CORES=12``), took 3,780 s and exited 0. The sign-off gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vpe_w8k: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every project check of the layout passed again. Its final DEF equals the
record run's byte for byte, and its GDS equals it but for the header dates.

Hold buffers
------------

The timing ECO read the routed layout before changing it::

    [INFO FLW-0960] before the ECO: setup_slow 0.505 hold_slow 0.252 setup_fast 1.238 hold_fast 0.086 slew 0 capacitance 0 fanout 0
    [INFO FLW-0961] nothing to fix, no ECO database written

so it added no hold buffer, and sign-off read the routed layout itself. The
flow's own hold repair, at the sign-off's margins plus its own, inserted 981
buffers on its way: 3 at detailed placement, 663 after the tree, 51 in the
shift mode's repair and 264 after global routing. They were not counted by
endpoint class in this run; ``make vpe_w8k-hold-classes``, written later,
counts those of the later record run (``runs/vpe_w8k-wire-estimates.rst``).

SRAM reads and inputs
---------------------

At placement (``make vpe_w8k-macro-report-placed STAGE=3_place`` on the
record run's placed database, slow corner, ideal clocks, placement estimate;
worst slack of the placed design +0.62 ns) every bank's read had 1.151 to
1.158 ns, against 0.655 to 1.097 ns on the first layout
(``runs/vpe_w8k-floorplan.rst``), and every SRAM's input 1.39 ns or more (the
result buffer's; the banks' 6.2 ns or more)::

    macro                      read   enable  address     data  advance
    u_bank0.u_macro           1.157    6.231    7.206    7.783        -
    u_bank1.u_macro           1.158    6.231    7.280    7.380        -
    u_bank2.u_macro           1.152    6.353    7.215    7.670        -
    u_bank3.u_macro           1.151    6.272    7.446    7.583        -
    u_curblk.u_macro          1.981    7.019    8.158    7.985        -
    u_dmem.u_macro            0.892    6.450    7.304    5.545        -
    u_pmem.u_macro            0.807    6.069    6.733    6.560        -
    u_resbuf_ram.u_macro      1.691    1.391    3.355    2.455        -
    u_ucode.u_macro           1.489    6.049    7.179    6.065        -

On the routed layout, ``make vpe_w8k-macro-report`` on the record run's
layout, setup at the slow corner and hold at the fast corner, from the
layout's own views, gives (ns)::

    macro                      read   enable  address     data  advance
    u_bank0.u_macro           0.976    5.228    5.886    5.304    0.089
    u_bank1.u_macro           0.905    5.497    6.214    6.467    0.033
    u_bank2.u_macro           1.006    5.787    6.012    6.476    0.143
    u_bank3.u_macro           0.945    5.381    6.246    5.665   -0.025
    u_curblk.u_macro          1.860    6.320    6.815    6.372    0.098
    u_dmem.u_macro            0.899    6.520    6.570    5.466    0.143
    u_pmem.u_macro            0.782    5.287    5.973    5.398    0.071
    u_resbuf_ram.u_macro      1.534    1.410    2.107    1.381    0.055
    u_ucode.u_macro           0.982    5.918    6.220    5.696   -0.008

Hold at the fast corner is +0.204 ns or more at every SRAM input and
+1.616 ns or more at every read. Against the first run, the bank reads rose
from +0.506 to +0.974 ns to +0.905 to +1.006 ns, the program memory's from
+0.414 to +0.782 ns and the data memory's from +0.571 to +0.899 ns.

The microsequencer's counters
-----------------------------

1.3's worst setup path ended at the microsequencer's fetch counter behind its
gate, whose branch took the edge 0.45 ns before the launching register. The
derivative's flow balances the gated branches after the tree
(``flow/scripts/gate_balance.tcl``, 100 ps tolerance). On the record run
every gated branch of ``clk_core`` lay within 47 ps of the mean arrival of
its 4,384 registers, so the step added no delay cell
(``4_gate_balance.txt``). ``make vpe_w8k-timing-points`` on the 108 D pins of
``u_useq.fetch_left``, ``issue_left`` and ``loop_count`` gives +1.843 ns or
more at the slow corner (``u_useq.fetch_left[0][7]``).

Two runs outside the record looked at the step itself:

- With a 10 ps tolerance (the record run's placed database taken through the
  tree only, three threads), the step put one ``sg13g2_buf_1`` before each of
  the 15 gates whose branches were 10 ps or more early, and their branches
  moved to 45 to 97 ps late: the step acts, and the smallest delay cell
  overshoots anything under about 0.1 ns, which is why the tolerance is
  100 ps.
- 1.3's netlist taken through routing with the step (``vpe_lp`` settings,
  three threads, not the release's eight) found its gated branches within
  27 ps after the tree and added nothing. Timed on that run's own extraction,
  its gated branches lay within 85 ps of the mean and the worst fetch
  counter endpoint had +0.685 ns. The early branch of 1.3's release layout
  did not recur at three threads; at eight threads it did (next section),
  and the step is not what it needs.

1.3's path read again
~~~~~~~~~~~~~~~~~~~~~

To find what the early edge was, 1.3's layout was rebuilt from ``17c213b``
at eight threads in a clone (``make vpe_lp-timing-eco``); its timing ECO
read setup +0.032 ns at the slow corner before its change, as in 1.3's
records. Timed by hand on that routed database with its sign-off extraction
(slow corner, the flow's SDC, propagated clocks; an ad hoc script of the
timer's ``report_checks``, not committed), the worst path into the fetch
counters is::

    Startpoint: u_cop.u_useq.word_q[20]$_DFF_P_
    Endpoint: u_cop.u_useq.fetch_left[0][4]$_DFFE_PP0P_
    fanout  cap (pF)  delay    time
         2    0.101   0.783   4.193 ^ u_cop.u_useq.word_q[20]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         5    0.168   1.038   5.231 ^ load_slew3141/X (sg13g2_buf_1)
         4    0.065   1.094   6.325 v _56505_/Y (sg13g2_a22oi_1)
         3    0.276   1.568   7.892 ^ _56506_/Y (sg13g2_inv_1)
         2    0.192   1.695   9.588 ^ _58220_/Y (sg13g2_nor2b_2)
         ...                 10.859   data arrival time
                             10.891   data required time
                              0.032   slack (MET)

The launching register's clock arrives at 3.410 ns and the counter's at
2.963 ns (the 0.45 ns of 1.3's records), but by the balance step's own
measure the fetch gate's registers sit only 63 to 80 ps before the mean
arrival of 3.356 ns. The rest of the 0.45 ns is the 5% derate, late on the
launch and early on the capture, over the 2.8 ns of tree below
``clkbuf_6_0_0_clk_core`` that the two registers do not share (reconvergence
pessimism gives back 0.057 ns). The path takes 7.45 ns from the launching clock pin,
5.4 ns of it in four stages of size 1 and 2 that drive 0.17 to 0.28 pF of
long wire from the microword's decode. The cause is those long, weakly
driven nets, which the flow's repair left at +0.032 ns because it repairs
only to its margin; the gate's early edge adds about 0.08 ns to them.

On the derivative's record layout, timed the same way with its own sign-off
extraction, the worst path from ``word_q`` into the counters takes 5.26 ns
from the launching clock pin, with no net over 0.085 pF and no stage over 0.67 ns (+2.371 ns),
and the worst counter endpoint is +1.843 ns from ``u_useq.held_valid[0]``.
The registers of the fetch and issue gates there lie within 42 ps of the
mean arrival.
Nothing in the derivative's flow of this pass was set for this cause, and
the balance step, with its 100 ps tolerance, would not have acted on 1.3's
layout either, whose fetch gates were at most 80 ps early. Why the flow's
repair left those nets slow, and the fix, are in
``runs/vpe_w8k-wire-estimates.rst``: the flow estimated them with the nominal
capacitance, and the sign-off's slow corner has 1.12 times that.

Power
-----

The sign-off power check gives 27.49 mW on the workload (goal at most
32.0 mW), against the plan's estimate of about 27.5 mW. ``make
vpe_w8k-power-breakdown`` of its table::

    group          cells  internal mW  switching mW  leakage mW  total mW      %
    clock tree      2107        2.750         2.393       0.001     5.143   18.7
    sequential      4529        6.476         0.840       0.003     7.319   26.6
    combinational  35387        0.891         2.271       0.004     3.167   11.5
    macro              9       11.792         0.068       0.001    11.862   43.1
    total          42032       21.909         5.572       0.009    27.491  100.0

At placement, ``make vpe_w8k-power-report STAGE=3_place`` on the record
run's placed database (the workload simulated on its netlist, typical corner,
placement estimates, ideal clocks, so that the tree takes almost nothing)
gives 22.08 mW: sequential 6.73, combinational 3.07, the tree's 126 cells
0.50 and the memories 11.79 mW, the banks 4.595 mW of it (1.116 to
1.181 mW each). That is the figure that the plan asks for at placement; with
the tree's 5.1 mW and the flops' clock pins it rises to the 27.49 mW above.

In the sign-off table the four banks take 4.615 mW of macro power (1.121 to 1.186 mW each),
against the plan's 4.6 mW; the microcode memory 2.518, the current-block
memory 2.512, the program memory 2.022, the result buffer 0.111 and the data
memory 0.085 mW. By unit, the coprocessor takes 10.71 mW and the core
3.16 mW.

Earlier layouts
---------------

The derivative changed shared flow scripts (die sizing, floorplan, spare
cells, the tree's post-step, the SRAM report). To see that they leave the
earlier releases' layouts as they were, ``make vpe_lp-final``, ``make final``
and ``make vpe133-final`` were run in two clean clones, one at ``17c213b``
(release 1.4) and one at ``1005486``, side by side at seven threads each
(the releases were built at eight, so these layouts are not the released
ones; each pair compares the scripts at one thread count). For all three,
the floorplan, placed, tree, routed and final databases, the final DEF,
netlist and SPEF were equal byte for byte. The final GDS files differed only
in the dates that the GDS writer puts into the library and structure
headers: with those 24-byte fields zeroed (338 structures, 342 with the
spares) the files were equal, while the same comparison gave a difference
for 1.0 against the grade and for a copy with one bit flipped. 1.1 and 1.4
are ECOs on the 1.0 and 1.3 databases, by scripts that were not changed.

Frozen outline
--------------

The RTL freeze rests on the record run, and the outline is frozen with it
(the later record run at ``7817c3b`` has the same RTL, netlist and outline):
die 1,672.80 x 1,194.48 um, 1,998,126 um² (the sign-off's ``die_area_um2``
1.99813e+06, core 1.97409e+06 um²), width / height 1.400, 51.8% of the free
area at the start (floorplan check: ``utilisation at the start 51.8% (target
52%, free 1089058 um2)``), keep-out from (1,338.24, 895.86) um.

Not run
-------

No views were committed and no release run was made. The flow's hold buffers
of these runs were not classed by endpoint. DRC is the kit's main deck;
density was not checked.
