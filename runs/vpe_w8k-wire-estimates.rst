Wire estimates at the sign-off's capacitance (vpe_w8k)
=====================================================

The derivative's first full pass (``runs/vpe_w8k-first-pass.rst``) was to fix
1.3's worst setup path at its cause. That record traced the path to long,
weakly driven decode nets but changed no flow step for it. This record finds
why the flow's repair left those nets slow, gives the fix, and records the
runs of the derivative that followed: one that failed the clock slew limit,
the fix for that, and the record run of the layout that the derivative's
figures now come from.

.. list-table:: runs
   :header-rows: 1

   * - run
     - sources
     - layout
     - verdict
   * - 1.3 read again
     - working tree at ``eca0d90``, ``make vpe_lp-timing-eco`` at eight
       threads from an empty build folder
     - 1.3's layout (the timing ECO read setup +0.032 ns before its change,
       as in 1.3's records)
     - timed by hand, below
   * - 1.3 with the fix
     - the same tree with ``layer_rc.tcl`` (content of ``a24afd3``), 1.3's
       settings and ``LAYER_PARASITICS_FILE``, ``LAYER_RC_SCALES`` on the
       command line, eight threads
     - 1.3's netlist laid out again; not a release
     - ``signoff run signoff/vpe_lp.toml --only slack``: PASS, setup
       +0.351 ns, hold +0.075 ns
   * - second
     - ``a24afd3``, working tree; ``make signoff-w8k`` with ``--record``
       from an empty build folder, twelve threads
     - the derivative with the sign-off's capacitance in its flow
     - SIGNOFF FAIL: 28 passed, ``clocks`` failed (clock slew at the
       typical corner)
   * - quick
     - the tree of ``7817c3b`` (committed after the run): a build folder
       made from nothing with a first form of the hold, its stages 4 to 6
       made again with the form committed, then ``signoff run
       signoff/vpe_w8k.toml --only slack,clocks,electrical``
     - the capture registers held through the repair after the tree
     - PARTIAL: the three groups passed, setup +0.667 ns, hold +0.090 ns
   * - record
     - ``7817c3b``, working tree with documents changed only; ``make
       signoff-w8k`` with ``--record`` from an empty build folder, twelve
       threads
     - the same settings from nothing
     - see "Record run" below
   * - check
     - ``4736bda``, a clean clone outside the project's folder; ``make
       signoff-w8k`` without ``--record`` from an empty build folder, twelve
       threads
     - the same layout (final DEF equal byte for byte)
     - SIGNOFF PASS, 29 passed; ``record`` binding, 19 of 19 items

An experiment before these, in a build folder outside ``build/``, read the
sign-off extraction of the layout in ``build/vpe_w8k`` instead of its own,
since ``signoff/vpe_w8k.toml`` names that folder; its timing ECO figures
(setup -1.406 ns) came from a netlist and parasitics that did not belong
together and were discarded. Every run below was made in ``build/``.

The cause of 1.3's worst path
-----------------------------

The sign-off extracts each layout once and writes one SPEF for each corner
with the same resistances and the capacitances in units of 1.12 pF at the
slow corner, 1 pF at the typical and 0.88 pF at the fast (the
``*C_UNIT`` lines of ``parasitics/*.spef``; the wiring and node values are
the same in all three). The flow's own estimates, at placement and global
routing, take the platform's per-layer values for every corner.

1.3's layout, rebuilt as in the first row above, was timed in a session of
its own at the slow corner (the cell and memory Liberty of that corner, the
routed database, ``constraints/vpe_lp_func.sdc``, propagated clocks; an ad
hoc script of the timer's ``find_timing_paths``, not committed) once with the
sign-off's slow SPEF and once with its typical SPEF, which is the same
extraction at the nominal capacitance:

.. list-table::
   :header-rows: 1

   * - capacitance
     - worst setup
     - into the fetch, issue and loop counters
   * - 1.12 times (the sign-off's slow corner)
     - +0.032 ns, ``u_cop.u_useq.word_q[20]`` to ``fetch_left[0][4]``
     - +0.032 ns, the same path
   * - nominal
     - +0.414 ns, ``u_cpu.w_source[1]`` to ``u_cpu.u_fetch.count[0]``
     - +0.632 ns, the same path

So 0.60 ns of the path's loss is the 12% of capacitance that the flow did not
see: its four size-1 and size-2 stages drive 0.17 to 0.28 pF of decode wire
with slews near the repair's limit, where delay grows fastest with load.
The flow repaired that layout at global routing to +0.431 ns by its own
estimate, and its final report read +0.32 ns, both at the nominal
capacitance. The repair stopped short because it saw the path as met with
its 0.3 ns margin, not because its margin was too small. The gate's early edge
(63 to 80 ps by the balance step's measure, ``runs/vpe_w8k-first-pass.rst``)
and the on-chip variation over the tree that the two registers do not share
are the same at either capacitance.

The fix
-------

``flow/scripts/layer_rc.tcl`` sources the platform's wire values, reads the
same file to find each layer's and each wire kind's resistance and
capacitance, and sets them again for each corner named in
``LAYER_RC_SCALES`` with the capacitance scaled. A line of the platform's
file that sets capacitance in a form that the script does not read stops the
session (seen failing on a copy of the file with one such line added, and on
a one-corner session whose corner has no factor). The derivative's settings
in the Makefile give ``LAYER_PARASITICS_FILE`` (the flow's own variable for
a per-layer parasitics file) this script and ``LAYER_RC_SCALES="slow 1.12
fast 0.88"``, so that the repairs at placement, after the tree and after
global routing, the tree's shift hold repair (``shift_hold.tcl``) and the
placed SRAM report (``macro_report.tcl``) see each corner's wires as the
sign-off extracts them. Every other variant keeps the platform's values.

On 1.3's netlist (second row above) the fix took the counter path from
+0.032 to +0.537 ns (``issue_first[0]`` to ``fetch_left[2][8]``, timed as
above with the sign-off's slow SPEF), and the sign-off's slack check gave
setup +0.351 ns (the data memory's read into ``u_bridge.dmem_capture[2]``)
and hold +0.075 ns, with 43,117 cells in the layout against 42,534. That
layout is an experiment only: release 1.3 keeps its flow.

The second run: clock slew
--------------------------

The derivative's full run with the fix (sources of ``a24afd3``) passed
every check but ``clocks``::

    fail slew/func/typ_1p20V_25C: 196.18 ps (at most 150), u_cop.u_lmem.a_data[114]$_DFF_P_/CLK; 4 of 4497 pins over
    fail slew/shift/typ_1p20V_25C: 196.18 ps (at most 150), u_cop.u_lmem.a_data[114]$_DFF_P_/CLK; 4 of 4497 pins over

The four pins are the loads of one leaf of the tree, driven by an
``sg13g2_buf_2`` at (744, 890) um. Three of its registers stand beside it;
the fourth, ``u_cop.u_lmem.a_data[114]``, a read capture register of bank 3,
stood at (742, 654) um, 227 um away, with 0.08 pF of wire on the leaf.
Its place in each saved stage showed when it moved: at (742, 881) um in
``3_place.odb``, next to its bank's pins, and at (742, 654) um from
``4_cts.odb`` on. Between placement and the tree's database 631 cells moved
more than 50 um (52 in the first record run's flow, the largest of them
clock gates), and of the flip-flops only this one moved more than 23 um.
The legalization in that step reports no displacement, so the move came
from the repair after the tree, after the tree had built the register's
leaf.

``7817c3b`` holds the read capture registers where they stand through that
repair and its legalization, and frees them by name afterwards
(``CAPTURE_HOLD_AFTER_TREE=1`` in the derivative's settings;
``capture_place.tcl``, ``cts_post.tcl``). The first try freed them by the
same trace that had found them, and three that the repair had put behind new
buffers stayed held in the tree step's database; freeing them by name frees
all 319. On the layout so built no flip-flop moved more than 20 um from placement
to the final database, and the clocks, slack and electrical checks passed
(the "quick" row).

Record run
----------

``make signoff-w8k SIGNOFF_W8K_FLAGS=--record`` from an empty build folder,
with the sources of ``7817c3b`` at twelve threads (``CPUS=0-7,11-14
NUM_CORES=12 SIGNOFF_CORES=12``), routed the derivative to GDS, found nothing
for the timing ECO to fix, and gave SIGNOFF PASS with 29 checks passed
(``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable, and
``record`` not applicable in the run that writes it). Every project check of
the layout passed: rules report, floorplan and scan check on the floorplan,
placed and routed databases, scan shift simulation, four-state reset check,
models check, SDC view check (eight slacks equal to the sign-off's within
1 fs) and IR feed check. Its figures are in ``runs/signoff.csv`` as of
``7c18f5c``. Excerpt of the sign-off log::

    PASS  slack        39 of 39 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 983 s
    PASS  lvs          13 of 13 items passed, 1299 s
    PASS  clocks       16 of 16 items passed, 1481 s
    PASS  bench        16 of 16 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  gatesim      24 of 24 items passed, 2292 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  power        4 of 4 items passed, 2834 s
    PASS  ir           2 of 2 items passed, 2975 s
    SIGNOFF PASS vpe_w8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of its report::

    setup/func/slow_1p08V_125C pass 0.66659 ns (at least 0), u_pmem.u_macro/A_DOUT[2] to u_bridge.pmem_capture[2]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C pass 0.090474 ns (at least 0), u_cpu.u_mul.upper$_DFFE_PP0P_/Q to u_cpu.w_result[4]$_DFFE_PP0P_/SCD
    port_skew/func/slow_1p08V_125C/clk_core pass 0.056929 ns (at most 0.5), u_resout.res_data[27]$_DFFE_PP0P_/CLK at 2.608, mean 2.665; 0 of 211 port registers over
    total 27.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD pass 0.058083 % (at most 3), 0.697 mV at u_pixin.head_data[23]$_DFFE_PP_ (13.012, 779.171)
    cells    32338 cells (at most 96000), buffers and ties aside; 64000 planned

.. list-table:: figures against the first record run
   :header-rows: 1

   * - figure
     - first record (``7de30e5``, nominal capacitance)
     - this record (``7817c3b``)
   * - setup, slow (ns)
     - +0.505 (the multiplier's result into the core's write-back)
     - +0.667 (the program memory's read into the bridge's capture)
   * - hold, fast (ns)
     - +0.086
     - +0.090
   * - standard cells in the layout
     - 42,023
     - 43,135 (cell area 648,615 um2 against 637,072)
   * - buffers the flow added for setup (placement, after the tree, after
       global routing)
     - 1,160, none, none
     - 1,439, 690, 1,679
   * - the flow's hold buffers
     - 981
     - 943
   * - ``clk_core`` port registers from the mean, slow
     - 70 ps
     - 57 ps (211 registers; 40 ps at the fast corner)
   * - ``clk_core`` mean arrival, slow (ns)
     - 2.84
     - 2.67
   * - power, workload (mW)
     - 27.49
     - 27.60 (tree 5.21, flip-flops 7.29, other cells 3.25, memories 11.86)
   * - IR drop, worse rail
     - 0.051% (VDD)
     - 0.058% (VDD; VSS 0.052%)
   * - lines, branches, mutants
     - 99.47%, 95.40%, 26 of 30 and 19 of 20
     - the same
   * - global routing after its repairs
     - 360 edges over by 469 tracks, tightest 135%, 0.2% of the die over
       100%
     - 283 edges over by 380 tracks, tightest 135% at the same west-edge
       gcell, 0.2% of the die over 100%; detailed routing ended with no
       violation

A check run, ``make signoff-w8k`` without ``--record`` in a clean clone at
``4736bda`` (documents changed only since ``7817c3b``, and the record of
``7c18f5c``) from an empty build folder at the same twelve threads, took
2,755 s and exited 0. Its final DEF equals the record run's byte for byte and
its GDS equals it but for the header dates. The sign-off gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vpe_w8k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable there because the clone stood where the locked
files are not beside it. Every project check of the layout passed again
(rules report, floorplan and scan check three times, scan shift simulation,
four-state reset check, models check on 104 arcs, SDC view check on 8
slacks, IR feed check).

Synthesis is unchanged (33,791 cells, 32,338 logic), and the floorplan and
global placement databases equal the first record run's byte for byte: the
die is 1,672.80 x 1,194.48 um at 51.9% by the floorplan step's count, with
63 spare groups and 410 spares. The fix acts from the repair of the resize
step on, whose databases differ; the placed figures below come from
``make vpe_w8k-macro-report-placed STAGE=3_place``, which now times with the
slow corner's capacitance too.

The microsequencer's counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make vpe_w8k-timing-points`` on the 108 D pins of ``u_useq.fetch_left``,
``issue_left`` and ``loop_count`` (the list taken from the final DEF) gives
+1.971 ns or more at the slow corner (``fetch_left[0][7]``) and +0.230 ns or
more of hold at the fast corner. The gated branches of ``clk_core`` lay
within 49 ps of the mean arrival of its 4,384 registers after the tree, so
the balance step added nothing (``4_gate_balance.txt``).

SRAM reads and inputs
~~~~~~~~~~~~~~~~~~~~~

``make vpe_w8k-macro-report`` on the routed layout, from its own views
(ns)::

    # setup slack (ns) at slow
    macro                      read   enable  address     data  advance
    u_bank0.u_macro           1.040    5.786    6.015    6.685    0.138
    u_bank1.u_macro           1.047    5.359    5.794    6.516    0.129
    u_bank2.u_macro           1.047    5.670    5.970    5.462    0.147
    u_bank3.u_macro           0.986    5.759    6.057    4.566    0.046
    u_curblk.u_macro          1.893    6.286    6.816    6.709    0.102
    u_dmem.u_macro            0.895    6.482    6.755    5.846    0.127
    u_pmem.u_macro            0.663    5.793    5.667    5.783    0.085
    u_resbuf_ram.u_macro      1.341    1.584    2.285    1.371    0.035
    u_ucode.u_macro           1.079    5.877    6.257    5.452    0.065

Hold at the fast corner is +0.124 ns or more at every SRAM input (bank 2's
address) and +1.643 ns or more at every read. Every output of the four banks
drives the D pin of a capture register and nothing else (an ad hoc session
on the final database, not committed), and the capture registers lie 22.4 to
58.4 um from their pins, centre to pin (the same session with
``capture_place.tcl``'s trace; 22.4 to 53.8 um on the first record run's
layout by the same measure). The program memory's read, +0.663 ns against
+0.782 ns, is now the block's worst path; its outputs pass through logic
before the fetch unit's and the bridge's capture registers.

At placement (``3_place``, slow corner, ideal clocks, the slow corner's
capacitance) the banks' reads have 1.147 to 1.156 ns, the program memory's
0.781, the data memory's 0.855, and every input 1.146 ns or more (the
result buffer's enable).

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

The timing ECO added no buffer. The flow's own hold repair inserted 943
buffers, named ``hold`` and a number: 4 at detailed placement, 687 after the
tree, 50 in the shift mode's repair and 203 after global routing (944 by
the repair's messages; one was taken out again). ``make
vpe_w8k-hold-classes`` puts each under the class of the worst hold path
through it at the fast corner with the sign-off's extraction, one session for
each mode (``hold_classes/func_fast.txt`` and ``shift_fast.txt`` in the
reports)::

    # cells whose names match hold[0-9]+, by the class of the worst hold path through each (func)
    memory u_curblk                    143      2191.8
    memory u_bank2                     138      1925.1
    memory u_bank0                     103      1556.8
    memory u_bank3                      95      1440.6
    scan inputs                         93       718.5
    memory u_resbuf_ram                 79       981.6
    from pixel ports                    79       573.4
    memory u_bank1                      73      1085.0
    no timed path                       50       811.0
    to result ports                     46       355.6
    memory u_dmem                       15       174.2
    memory u_pmem                       15       177.8
    memory u_ucode                      11       121.6
    registers u_cop.u_lmem               1        14.5
    registers u_regs                     1        14.5
    registers u_cop.u_ag0                1        14.5
    total                              943     12156.5

The 50 with no timed path in the functional mode are the shift mode's
buffers on the chain inputs, which the shift session puts under ``from
scan_in``. So 672 of the 943 pad SRAM inputs (the current block and the
banks most), 143 pad scan and chain inputs, and the rest pad the pixel and
result ports. The memories' inputs are repaired with 0.15 ns of hold
uncertainty where the flops have 0.05 (``cts_post.tcl``), which is where most
of them come from; whether fewer would do was not tried. The worst hold
endpoint is +0.090 ns, on a scan input.

Power
~~~~~

The sign-off table (``make vpe_w8k-power-breakdown`` on it)::

    group          cells  internal mW  switching mW  leakage mW  total mW      %
    clock tree      1957        2.893         2.313       0.001     5.206   18.9
    sequential      4529        6.470         0.817       0.003     7.290   26.4
    combinational  36649        0.922         2.323       0.005     3.250   11.8
    macro              9       11.792         0.064       0.001    11.858   43.0
    total          43144       22.076         5.517       0.010    27.603  100.0

The four banks take 4.614 mW (1.121 to 1.186 mW each), the microcode memory
2.518, the current block 2.509, the program memory 2.021, the result buffer
0.111 and the data memory 0.085 mW. The 1,112 cells more than the first
record cost 0.08 mW of combinational power. At placement (``make
vpe_w8k-power-report STAGE=3_place``, typical corner, ideal clocks) the
block takes 22.13 mW (22.08 on the first record run's placed database), the
banks 4.595 mW.

Earlier layouts
---------------

``make vpe_lp-final``, ``make final`` and ``make vpe133-final`` were run in
two clean clones, one at ``eca0d90`` and one at ``a24afd3`` (the commit with
``layer_rc.tcl`` and the changed shift hold, SRAM report and hold class
scripts), one after the other on three threads. For each of the three, every
database from the floorplan to the final one, the final DEF, netlist and SPEF
were equal byte for byte, and the final GDS equal once the dates in its
library and structure headers were zeroed (338 structures, 342 with the
spares); the same comparison found a copy with one bit flipped different.
``7817c3b`` adds a setting that only the derivative sets and procedures that
only it calls; the earlier variants export ``CAPTURE_HOLD_AFTER_TREE=0`` and
an empty ``LAYER_PARASITICS_FILE``, which the flow reads as unset. The same
three flows in a clean clone at ``7817c3b``, on three threads, gave files
equal to those at ``a24afd3`` by the same comparison; the grade's flow, which
places its memories' capture registers at their pins, freed its 192 in
placement and held none after the tree.

Not run
-------

The 0.3 ns setup margin of the flow was set to cover the capacitance that it
now models; a smaller margin might save some of the 3,800 setup buffers and
was not tried. Why the repair after global routing started from -0.424 ns,
0.89 ns below the end of the repair after the tree (0.06 ns in the first
record run), was not traced. DRC is the kit's main deck; density was not
checked. No views were committed and no release run was made.
