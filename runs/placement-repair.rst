Bridge read capture and placement repair
========================================

Three RTL changes of commits ``05d38a6`` (``res_first``, a core reset taken
on a clock edge) and ``f5a2a04`` to ``703fa94`` (bridge reads), and one flow
change of commit ``b81cd26`` (setup repair at placement), each run through
``make final`` on 6 or 8 threads from synthesis. Slacks are the flow's own
reports at the slow corner, and the last line is the ECO step's reading of the
sign-off's extraction.

Cause
-----

With ``res_first`` and the new reset synchronizer alone the final report read
-0.00 ns, and the worst path ran from the microcode macro's output across the
die into the bridge's read-data register through two multiplexers::

    u_ucode.u_macro/A_DOUT[4]   5.45  8.32 v   (clock-to-output, slow)
    _31169_/A1 (a22oi)                 10.01 v  (1.7 ns of wire and buffers)
    u_bridge.hold_rdata[4]/D           11.04 v
    slack (VIOLATED)                   -0.56    (with repair at placement)

The plan asks for a capture flop with no logic in front of every memory read.
The bridge now takes the microcode word from the microsequencer's raw capture
register, which lies beside the macro and loads its output every cycle, in a
new state one cycle later. The program memory (6.6 ns clock-to-output) then
became the worst path through the same multiplexer, -0.08 ns, so the program
and data memory reads are captured in registers of their own in the cycle
after the access, and the selection moves to the next cycle. Every AHB
transfer takes one more core cycle.

The placed design read -4.4 to -6.5 ns because the flow repairs timing only
after the clock tree. A setup repair with ideal clocks ahead of detailed
placement (``flow/scripts/place_repair.tcl``) takes 11 seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - repair at placement
     - placed WNS
     - after tree
     - global route
     - final
     - worst final path
   * - ``05d38a6``
     - no
     - -4.40
     - -4.64
     - +0.26
     - -0.00
     - microcode to bridge read data
   * - ``05d38a6``
     - yes
     - +0.37
     - -0.41
     - -0.62
     - -0.56
     - microcode to bridge read data
   * - ``f5a2a04``
     - no
     - -6.53
     - -6.79
     - +0.01
     - -0.08
     - program memory to bridge read data
   * - ``f5a2a04``
     - yes
     - +0.08
     - -0.18
     - -0.11
     - -0.10
     - program memory to bridge read data
   * - ``703fa94``
     - no
     - -4.38
     - -4.63
     - +0.43
     - +0.34
     -
   * - ``703fa94``
     - yes
     - +0.54
     - +0.13
     - +0.55
     - +0.49
     -

The "after tree" column is the tree step's report, read before the repair
that follows the tree. With both changes (commit ``b81cd26``) the ECO step
read setup +0.420 ns at the slow corner and hold +0.073 ns at the fast corner
on the sign-off's extraction, with no slew, capacitance or fanout miss, and
wrote no ECO database. The same flow repeated on 6 and on 8 threads gave the
same final DEF. The earlier layout needed an ECO to reach +0.073 ns
(``runs/signoff-eco.rst``).

Synthesis of ``703fa94`` gives 31,985 cells with 4,475 registers (31,817 and
4,407 before): 64 capture registers in the bridge, and the output register's
``res_first``. The final layout has 38,866 standard cells without fill, and
the die follows the derivation from the new cell area.

Not checked here: hold at placement (-0.58 ns before the tree, repaired after
it as before), and the whole sign-off, whose run is recorded separately.
