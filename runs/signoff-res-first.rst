Sign-off with res_first and the synchronized core reset
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``02249b5``, on eight
cores, with the build folder holding the layout of that commit's default
``make``, and again at commit ``1a341de``, whose bench also times the core's
waits after loads (the RTL, constraints, scripts and layout are those of
``02249b5``). It covers the RTL changes of commits ``05d38a6`` to ``703fa94``
(``res_first``, the core reset taken on a clock edge, the bridge's read
capture), the bench of commit ``d43a9da`` with its own SRAM models, and the
setup repair at placement of commit ``b81cd26``. It took 44 and 41 minutes,
most of it in DRC. Both runs gave the same figures, apart from the mutants, and
wrote the same runs/signoff.csv.

The timing ECO step read the sign-off's extraction of the flow's final layout
and found nothing to fix, so the flow's layout (variant ``base``) is the one
signed off::

    [INFO FLW-0960] before the ECO: setup_slow 0.420 hold_slow 0.213 setup_fast 1.306 hold_fast 0.073 slew 0 capacitance 0 fanout 0
    [INFO FLW-0961] nothing to fix, no ECO database written

Result
------

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    9 of 9 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS vpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - earlier sign-off (``d9191e5``, after its ECO)
     - this run
   * - setup, ``func``, slow corner
     - +0.073 ns
     - +0.421 ns (program memory to the bridge's capture register)
   * - hold, ``func``, fast corner
     - +0.123 ns
     - +0.073 ns (current-block write data to the macro's input)
   * - hold, ``shift``, fast corner
     - +0.132 ns
     - +0.105 ns
   * - port register skew, ``clk_core``, slow
     - 56 ps
     - 58 ps
   * - static IR drop, VDD and VSS
     - 0.05%
     - 0.047% and 0.053%
   * - power, workload, typical corner
     - 39.8 mW
     - 39.8 mW
   * - cells at synthesis (logic cells)
     - 31,817 (30,337)
     - 31,985 (30,457)
   * - standard cells in the layout, fill aside
     - 39,725
     - 38,866
   * - bench runs
     - 11
     - 12
   * - coverage, lines and branches
     - 99.4%, 99.6%
     - 99.4%, 99.6%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 at ``02249b5``; 27 of 30, 19 of 20 at ``1a341de``
   * - candidate_cycles, products_per_cycle
     - 32.00, 4.00
     - 32.00, 4.00; unaligned transform 3.20

The project's own checks ran after it in the same ``make signoff`` and
passed: the rules report (679 reserved tracks without a shape, no trunk clock
wire below Metal4 away from a pin, 10,825 padded cells), the floorplan and
scan check (eight chains of 559 to 560 flops), the scan shift simulation
through every chain, and the four-state reset check. Each bad case failed as
it must.

The hold margin at the fast corner is smaller than after the earlier ECO,
which had padded every end to 0.1 ns; the flow's own hold margin of 0.1 ns is
read on its nominal extraction. At ``02249b5`` four mutants survived, as in
the earlier run (an always-on microcode enable, a result-buffer read during a
write, a fetch after HALT, and extra load-use waits). The specification then
gained the core's load-use rule and the timing run a test of it, which
catches the last one at ``1a341de``; the others change no output that the
specification defines.

Not run: ``signoff run --release``; no ``[[fault]]`` entries are configured.
