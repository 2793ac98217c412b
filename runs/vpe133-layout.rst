Layout of the speed grade vpe133
================================

The grade is the 1.1 sources (the patched copy that ``make functional-eco``
makes) synthesized and laid out anew with a 7.5 ns core clock and 0.225 ns
setup uncertainty, in the outline of the 1.1 abstract. These runs were made
in the working tree with ``make vpe133-final``, at eight threads, between
commits ``da5ebbe`` and ``2de41ec``. Slacks are at the slow corner. The
placement figures are the flow's placement estimate with ideal clocks, after
its setup repair; the final figures are the flow's own extraction with
propagated clocks. The class tables group failing endpoints by start and end
register with bit indices dropped, the rule of ``make path-classes``; those
of the first two runs were listed by a one-off script with that rule before
``path_classes.tcl`` was committed.

First layout with the 1.0 settings
----------------------------------

The constraints were 1.0's with the core period and uncertainty changed, and
the flow settings were 1.0's apart from the outline. Synthesis at 7.5 ns gave
32,204 cells, against 32,000 for 1.1 at 8.474 ns, and the outline of 1.1 put
the start at 52.1% of the free area.

.. list-table:: placed, 203 failing endpoints, WNS -0.825 ns, TNS -44.3 ns
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - result writer pointer to the registers' result count
     - 9
     - -0.825
   * - program memory to the fetch slots
     - 96
     - -0.328
   * - program memory to the bridge's capture register
     - 32
     - -0.325
   * - data memory to the bridge's capture register
     - 32
     - -0.180
   * - data memory to the core's capture register
     - 32
     - -0.170
   * - result writer pointer to the ring room flag
     - 1
     - -0.128
   * - multiplier operands to ``w_result``
     - 1
     - -0.006

.. list-table:: final, 207 failing endpoints, WNS -0.386 ns, TNS -57.8 ns
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - program memory to the fetch slots
     - 96
     - -0.386
   * - data memory to the bridge's capture register
     - 32
     - -0.366
   * - program memory to the bridge's capture register
     - 32
     - -0.360
   * - data memory to the core's capture register
     - 32
     - -0.350
   * - a chain end to ``scan_out[7]``
     - 1
     - -0.173
   * - lane products to the accumulator's lane sum
     - 2
     - -0.135
   * - multiplier operands to ``w_result``
     - 8
     - -0.123
   * - ``rst_fabric_n`` to the core side's synchronizers (recovery)
     - 4
     - -0.111

The worst path reads the program memory with its clock at 2.85 ns, takes
6.79 ns in the macro, and passes two inverters and the enable's two NAND
gates (0.34 ns) before the flop's setup. The repair after the tree reported
that the miss was over 4% of the period and left 231 endpoints. The result
writer's paths into the registers closed once the tree was built. The
``scan_out`` miss is finding G3 of the review, and the reset recovery became
G4 (``doc/design_review.rst``): the AHB input budget starts 6.7 ns after the
fabric clock's mean arrival of 0.55 ns, and the one-core-period bound then
leaves 0.05 ns for the input buffer and the recovery time.

Planned earlier clocks
----------------------

The clock plan (``macro_clock_plan.tcl``) timed each memory at placement and
gave the program memory an advance of 0.67 ns and the data memory 0.52 ns,
the amounts that bring their reads to 0.35 ns; every other memory already had
0.40 ns or more. After the tree, ``macro_clock.tcl`` fed each of the two from
the upstream tree net that came nearest: 0.603 ns for the program memory and
0.536 ns for the data memory. ``scan_out`` was bounded from the mean clock
arrival in the same run. The final report then had four failing endpoints,
WNS -0.091 ns, all the reset recovery of G4.

Capture registers at the pins and the reset bound
-------------------------------------------------

``capture_place.tcl`` held the 128 capture registers of the program memory
and the 64 of the data memory at the macros' output pins through global
placement. That took the wire out of the reads: at placement the program
memory's reads rose from -0.328 to -0.021 ns and the data memory's from
-0.180 to +0.016 ns, so the plan asked for only 0.37 and 0.33 ns. The
grade's constraints bound the release of ``rst_fabric_n`` at the core side's
synchronizers to one fabric period, as at the fabric side (G4).

.. list-table:: clock plan at placement (ns)
   :header-rows: 1

   * - memory
     - read
     - enable
     - address
     - data
     - advance planned
     - advance built
   * - program
     - -0.021
     - +5.541
     - +5.150
     - +5.539
     - 0.37
     - 0.377
   * - data
     - +0.016
     - +5.662
     - +5.896
     - +5.581
     - 0.33
     - 0.347
   * - result buffer
     - +0.634
     - +0.886
     - +2.175
     - +1.674
     - 0
     - 0.005
   * - banks 0 to 3, current block, microcode
     - +0.672 to +1.222
     - +5.197 or more
     - +5.845 or more
     - +5.145 or more
     - 0
     - within 0.031

The input slack is the worst setup slack of the macro's enables, address and
data pins, with each pin's table values. The data memory's enables, which
come from the core's E stage through the address adder and bus decode, kept
+5.66 ns, so its advance was set by its reads (G2). The result buffer, whose
inputs come from logic, needed no advance.

The final report read WNS +0.104 ns with no failing endpoint. Sign-off's own
extraction of that layout, read by the timing ECO, gave +0.091 ns setup at
the slow corner and +0.067 ns hold at the fast corner, and nothing to fix.
Its first sign-off run failed two checks, both fixed in ``42e7c02``: the
power check, because the workload ran the core clock at 8.474 ns, and the sdc
check, because ``scan_out`` had no minimum output delay. That run was stopped
in DRC to lay out the next change.

Chain ends at their pins
------------------------

The stitch ended each chain on the nearest ungated register of its own
flops, so the chains of the northern bands ended 500 to 1,577 um from their
``scan_out`` pins on the south edge. With ``SCAN_END_ANY_CHAIN = 1`` it takes
the nearest such register of any chain: a trial layout had every chain end
279 to 311 um from its pin (the nearest ungated registers, east of the data
memory), chains of 553 to 561 flops, and a final WNS of +0.13 ns.

.. list-table:: summary (final report)
   :header-rows: 1

   * - run
     - failing endpoints
     - WNS (ns)
     - TNS (ns)
   * - 1.0 settings at 7.5 ns
     - 207
     - -0.386
     - -57.8
   * - clock plan, ``scan_out`` from the mean arrival
     - 4
     - -0.091
     - -0.36
   * - captures at the pins, reset bound
     - 0
     - +0.104
     - 0
   * - chain ends at the pins
     - 0
     - +0.13
     - 0
