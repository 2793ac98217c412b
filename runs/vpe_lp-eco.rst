Metal-only change vpe_lp-eco
============================

Release 1.4 adds the doorbell overrun bit and ``ID`` revision 2 to the
signed-off 1.3 layout with its spare cells, in the metal and via layers only.
This record covers the timing read ahead of the change, the trial of its late
term, the mappings that were routed, the layout that was kept and its bench. The start database is the signed-off 1.3 layout
(``build/vpe_lp/vpe/results/ihp-sg13g2/vpe/timing_eco/6_final.odb``, release
commit ``cda57f3``, rebuilt by ``make vpe_lp``). Slacks come from the sign-off
runs named in each section (``signoff run signoff/vpe_lp-eco.toml --only
...``) or from ``make vpe_lp-timing-points`` and ``make
vpe_lp-eco-timing-points``, which time the pins in ``lp-eco/points.txt`` and
``lp-eco/leaf_points.txt`` on a layout's own views and sign-off extraction,
setup at the slow corner and hold at the fast corner, one corner a session.

Timing first
------------

The change reaches the doorbell flag's next state (its decode nets feed the
overrun register), the read data register's bit 5 (``STATUS`` select) and
the bridge's answer bits 8 and 9 (``ID`` select). On 1.3 the late family is
the core's bus decode, with 0.6 to 0.9 ns of setup slack at the nets the
change taps. The ``ID`` paths start at the held address and have 4.5 ns.

.. list-table:: 1.3 slack at the reached pins (ns)
   :header-rows: 1

   * - pin
     - net or register
     - setup, slow
     - hold, fast
   * - ``u_regs.doorbell_flag`` D
     - doorbell flag
     - 1.714
     - 0.270
   * - ``u_regs.bus_rdata[5]`` D
     - read data bit 5
     - 0.704
     - 0.287
   * - ``u_bridge.hold_rdata[8]``, ``[9]`` D
     - answer bits 8 and 9
     - 4.804, 4.524
     - 0.353, 0.344
   * - ``_30154_`` X (``_00893_``), ``fanout5321`` X
     - core store to the control registers
     - 0.861, 0.871
     - 0.501, 0.548
   * - ``_30215_`` Y (``_00954_``)
     - offset is ``DOORBELL``
     - 0.720
     - 0.991
   * - ``_31341_`` Y (``_02080_``)
     - offset is ``STATUS``, a NOR2 of drive 1
     - 0.627
     - 0.967
   * - ``_42661_`` Y
     - read strobe
     - 0.612
     - 0.590

Mappings
--------

Each mapping was routed by ``make vpe_lp-eco-metal-eco`` in 25 s and timed
by the sign-off's slack and electrical checks (``--out
build/signoff/lpe-timing`` or ``trial-timing``).

.. list-table:: routed mappings (setup at the slow corner, ns)
   :header-rows: 1

   * - run
     - mapping
     - worst setup
     - read data bit 5
     - what it showed
   * - full, A
     - ``STATUS`` term with a NAND2 in the group 200 um east (230 um from the
       select's driver), a multiplexer behind the read data's last gate
     - not timed
     - 
     - the first routes failed on dont_touch spares and on an output pin
       shut in by Metal2 wires; the script then clears dont_touch around the
       move and reroutes wires over used spare pins
   * - trial 1
     - the ``STATUS`` term alone, as A, reading the doorbell flag
     - -0.026 (``bus_rdata[14]``)
     - -0.022
     - the select's NOR2 drove 83 fF with a 1.07 ns slew, 0.52 ns later; the
       select must be tapped near its driver. Frozen (no cell changed, 9
       nets rerouted), equivalence with the trial RTL, routing and antenna
       passed
   * - full, B
     - select tapped by the nearest group's AND-OR-invert as a NAND2, 75 um
       from its driver
     - +0.005 (``bus_rdata[5]``)
     - +0.005
     - the multiplexer behind the late NAND3 and its 190 um of wire cost the
       read path 0.70 ns
   * - trial 2, full C
     - the term into the NAND3's hold input through the multiplexer, whose
       other input stays tied low; the late input keeps its wire
     - +0.031, +0.028 (``u_useq.fetch_left``)
     - +0.361, +0.341
     - the read path keeps one stage of slack; the store decode, tapped at
       its AND2 of drive 1, lost 0.33 ns
   * - full D (kept)
     - C, with the store decode taken after its 4x buffer
     - +0.028 (``u_useq.fetch_left``)
     - +0.340
     - the store decode is back to 0.81 ns

Trial 1 and mappings B to D each answer the cause that the run before
showed. The worst setup of D, +0.028 ns, is the 1.3 path in the
microsequencer, 2 ps worse than on 1.3 through small changes of extracted
capacitance along the tree, and 0.31 ns below the next changed path.

.. list-table:: the reached pins on 1.3 and on 1.4 (slack, ns)
   :header-rows: 1

   * - pin
     - setup 1.3
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - ``u_regs.doorbell_flag`` D
     - 1.714
     - 1.658
     - 0.270
     - 0.298
   * - ``u_regs.bus_rdata[5]`` D
     - 0.704
     - 0.340
     - 0.287
     - 0.381
   * - ``u_bridge.hold_rdata[8]`` D
     - 4.804
     - 4.297
     - 0.353
     - 0.495
   * - ``u_bridge.hold_rdata[9]`` D
     - 4.524
     - 3.911
     - 0.344
     - 0.481
   * - overrun register D (``spare_14_dfrbpq_1``)
     - 
     - 1.744
     - 
     - 0.240
   * - store decode (``fanout5321`` X)
     - 0.871
     - 0.810
     - 0.548
     - 0.531
   * - ``STATUS`` select (``_31341_`` Y)
     - 0.627
     - 0.335
     - 0.967
     - 1.005

The kept mapping
----------------

``lp-eco/connections.txt`` lists 42 connections: 39 on 13 spares in four groups
and three moved register or gate inputs. Spare group 14, 36 um from the
clock leaf and beside ``u_regs``, holds the overrun register and its next
state (inverter, NAND2, AND-OR-invert as a NAND2, NOR2, multiplexer); group 24
gives the store decode's NAND2 and the ``STATUS`` select's AND-OR-invert;
group 15 the term's NOR2 and multiplexer; group 8 the ``ID`` select's
inverter, NOR2 and NAND2. The log of the change::

    metal ECO: 5 nets over used spare pins routed anew: _07444_ {u_regs.doorbell_value\[12\]} net1895 net3275 net5091
    metal ECO: 3 nets lose their wire with their last load: _08519_ _08525_ spare_14_tie1_low
    metal ECO: 13 spare cells used, 37 nets to route
    metal ECO route: 43565 nets held, 37 nets to route

The bound on rerouted nets in ``signoff/vpe_lp-eco.toml`` follows from this:
32 nets routed because a pin on them changed, 5 routed anew because their
Metal1 or Metal2 wire or a Via1 or Via2 lay within 0.4 um of a used spare pin,
and 3 that lose their wire with their last load, 40 in all. The sign-off's
frozen check counts 39; which of the 40 it does not count was not read.

The clock leaf
--------------

The overrun register's clock joins ``clknet_leaf_33_clk_core_trunk_3_3_net``,
the nearest free-running leaf below the last buffer level with fewer than
eight sinks. It had three (``u_regs.ring_margin[3]`` to ``[5]``) and has four.
Its sinks were retimed at both corners:

.. list-table:: sinks of the leaf (ns)
   :header-rows: 1

   * - sink
     - clock arrival 1.3 / 1.4, slow
     - setup 1.3 / 1.4
     - clock arrival 1.3 / 1.4, fast
     - hold 1.3 / 1.4
   * - ``ring_margin[3]``
     - 3.346 / 3.378
     - 0.952 / 0.928
     - 1.293 / 1.304
     - 0.271 / 0.273
   * - ``ring_margin[4]``
     - 3.346 / 3.378
     - 0.931 / 0.900
     - 1.293 / 1.304
     - 0.287 / 0.289
   * - ``ring_margin[5]``
     - 3.346 / 3.378
     - 0.915 / 0.888
     - 1.293 / 1.304
     - 0.289 / 0.292
   * - overrun register
     - - / 3.379
     - - / 1.744
     - - / 1.304
     - - / 0.240

The leaf's arrival moves 32 ps later at the slow corner and 11 ps at the fast
one, from the extra wire and pin, and no sink loses hold. No spare buffer was
needed for hold at the new register.

Masks
-----

``make vpe_lp-eco-mask-diff`` compares the GDS of 1.4 with that of 1.3 layer
by layer. The layers that differ are Metal2, Via1, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 (GDS 10, 19, 29, 30, 49, 50, 66 and 67). Metal1, the
base layers and TopVia1 to TopMetal2 are unchanged. The sign-off's frozen
check holds TopMetal1 and TopMetal2 and counts a Via1 as a change on Metal1,
whose own shapes do not change. The tapped nets are routed anew as a whole,
so their old Metal4 and Metal5 wire goes too; keeping their wires and routing
only the new branches would have held the change to Via1 to Metal3, and was
not tried.

Bench
-----

The patched bench holds the change's cases in three of the twelve runs,
since the sign-off allows no more. ``config_busy`` checks the overrun set by
a doorbell taken while the flag is set (``STATUS`` 0x28), kept by a read,
kept by a core ``DOORBELL`` write with bit 5 clear (0x20), cleared with bit 5
set, not set when the flag was clear (0x08), and the ``ID`` value. Its timing
trials land the host write from three core cycles before to two after the
core's ``DOORBELL`` write, with the data's bit 5 clear or set and the overrun
already set or not. At the same cycle they read exactly 0x08, 0x08, 0x28 and
0x08 (finding E1). The landing cycle is calibrated from port timing alone: a
mark record, six probe reads of ``DOORBELL`` and the data phase's fabric edge,
with every trial required to agree on the offset. ``core_reset`` sets the bit
and resets the core during a pixel descriptor and a data memory write, and
checks that the first access after the reset reads 0x08. ``fabric_reset``
writes ``DOORBELL`` in the first cycle after a fabric reset while the flag is
set (0x28) and checks that a second fabric reset leaves the bit.

``signoff run signoff/vpe_lp-eco.toml --only lock,design,bench`` passed 12
of 12 runs on the patched RTL (``PASS bench 16 of 16``). The same bench on
the 1.3 RTL, from a scratch configuration outside the repository, failed 4
runs (``FAIL bench 12 of 16``): ``boot`` on the ``ID`` reads, ``config_busy``
on the ``ID``, the overrun sequence and the timing trials, ``core_reset`` and
``fabric_reset`` on bit 5 and the ``ID``. An RTL variant in which the set wins
over the core write fails only the three same-cycle trials, and one without
the bit's reset fails ``core_reset`` and ``fabric_reset``. The same-cycle
landing is inferred from the calibrated offset, not observed, since one bus
cycle cannot both write and read. In four-state simulation the locked bench
reports ``pix_ready`` unknown twice in the first 13 ns, on 1.3 as on 1.4;
the sign-off's two-state runs do not.

Commands
--------

::

    make vpe_lp-timing-points POINTS=lp-eco/points.txt
    make lpe-trial
    signoff run signoff/vpe_lp-eco.toml -D eco=vpe_lp_trial --only frozen,equiv,routing,antenna,goals --out build/signoff/trial-logic
    signoff run signoff/vpe_lp-eco.toml -D eco=vpe_lp_trial --only slack,electrical --out build/signoff/trial-timing
    make vpe_lp-eco-metal-eco
    signoff run signoff/vpe_lp-eco.toml --only slack,electrical,frozen --out build/signoff/lpe-timing
    make vpe_lp-eco-signoff-views
    make vpe_lp-eco-timing-points POINTS=lp-eco/points.txt
    make vpe_lp-eco-timing-points POINTS=lp-eco/leaf_points.txt
    make vpe_lp-eco-mask-diff

Record run
----------

The first record run (``make signoff-1.4`` with ``SIGNOFF_LPE_FLAGS=--record``
in the working tree on ``e936ff8``, with ``build/vpe_lp_eco`` rebuilt from
nothing) rebuilt the change, its views and its own checks, all of which
passed, but the sign-off's size, equivalence and netlist simulation checks
failed on a missing synthesis netlist, because the target did not synthesize
the changed RTL. ``signoff-1.4`` now runs ``make lpe-synth`` first. After it,
``signoff run signoff/vpe_lp-eco.toml --record`` on the same layout (working
tree on ``91b2525``) gave SIGNOFF PASS (31 passed) and wrote the 16 rows of
``runs/signoff.csv``, which the release run matched (``runs/release-1.4.rst``).

Not checked
-----------

The goals check of the trial failed only on figures that its ``--only`` list
does not measure (die area, power, the bench's figures). The first full run
of mapping A was not timed. Routing the new branches alone, with the tapped
nets' wires kept, was not tried.
