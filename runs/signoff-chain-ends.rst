Sign-off with the chain-end budgets and the new abstract
========================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``d9b6c97``, in a clean
clone with an empty build folder, on eight cores. It covers the chain-end
budgets in ``shift`` and the hold step that serves them, the slew and memory
hold margins of the flow, the abstract that leaves the keep-out to the chip,
and the committed views that sign-off now rebuilds (``chain-ends-abstract.rst``
has the runs that led there). It took 31 minutes, 27 of them in sign-off, and
wrote runs/signoff.csv. The clone had no lock folder beside it, so the lock
check had nothing to compare.

The timing ECO step read the sign-off's extraction and found nothing to fix,
so the flow's layout (variant ``base``) is the one signed off::

    [INFO FLW-0960] before the ECO: setup_slow 0.349 hold_slow 0.309 setup_fast 1.292 hold_fast 0.050 slew 0 capacitance 0 fanout 0
    [INFO FLW-0961] nothing to fix, no ECO database written

Result
------

::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS vpe: 29 passed; not applicable: lock, frozen, levels, faults, record

    setup/func/slow_1p08V_125C 0.35063 ns, u_pmem.u_macro/A_DOUT[21] to u_bridge.pmem_capture[21]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.088433 ns, u_cop.u_lmem.bank_addr[21]$_DFFE_PP0P_/Q to u_cop.u_lmem.b_data[30]$_DFF_P_/SCD
    setup/shift/slow_1p08V_125C 14.91 ns, scan_lockup/Q to u_cpu.u_regfile.g_register[29].q[4]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C 0.088411 ns, u_cop.u_lmem.bank_addr[21]$_DFFE_PP0P_/Q to u_cop.u_lmem.b_data[30]$_DFF_P_/SCD
    output_hold/shift/fast_1p32V_m40C 1.2379 ns, u_cpu.e_op_a[10]$_DFFE_PP0P_/Q to scan_out[2]
    die_area_um2/min 1.823e+06 (at least 1.805e+06)
    die_area_um2/max 1.823e+06 (at most 1.841e+06)

.. list-table::
   :header-rows: 1

   * - figure
     - ``1a341de``
     - ``d9b6c97``
   * - setup, func, slow
     - +0.421 ns
     - +0.351 ns
   * - hold, func, fast
     - +0.073 ns
     - +0.088 ns
   * - hold, shift, fast (chain ends unconstrained before)
     - +0.105 ns
     - +0.088 ns
   * - cell area
     - 601,633 um2
     - 608,724 um2
   * - standard cells in the layout
     - 38,866
     - 39,504
   * - power of the workload (typical)
     - 39.8 mW
     - 40.1 mW
   * - IR drop, VDD / VSS
     - 0.053%
     - 0.047% / 0.058%
   * - mean clock arrival, clk_core slow / fast
     -
     - 2.435 / 1.061 ns
   * - port register skew (largest)
     - 58 ps
     - 56 ps

The project's own checks passed on the same layout, each bad case failing:
the rules report (679 reserved tracks with no shape, no trunk wire below
Metal4 away from a pin, 10,771 cells under the padding rule with none
unpadded, and the abstract with no breach), the floorplan and scan check at
floorplan and placement, the scan shift simulation (eight chains of 559 to 560
flops, every bit right), the four-state reset check, and the comparison of
the timing models with the layout.

Timing models against the layout
--------------------------------

``models-check`` timed 104 arcs, on the layout with the sign-off's extraction
and on a wrapper around each model, both with the 5% derate. Some lines of
its table (ns; setup and hold are required at the input against its clock
pin, max and min are clock to output)::

    ====== ====== ============== ===== ======== ======== ======== =======
    mode   corner port           value   layout    model     diff verdict
    ====== ====== ============== ===== ======== ======== ======== =======
    func   slow   ahb_hwdata[17] setup   0.3327   0.3325  -0.0002      ok
    func   slow   ahb_hwdata[17] hold   -0.1049  -0.1049  +0.0000      ok
    func   slow   pix_valid      setup   0.4105   0.4083  -0.0022      ok
    func   slow   pix_valid      hold    1.3466   1.3467  +0.0001      ok
    func   slow   res_valid      max     3.6325   3.6331  +0.0006      ok
    func   slow   res_valid      min     3.2244   3.2219  -0.0025      ok
    func   fast   ahb_hwdata[17] setup   0.1001   0.0999  -0.0002      ok
    func   fast   ahb_hwdata[17] hold   -0.0116  -0.0116  +0.0000      ok
    func   fast   pix_valid      setup   0.0012  -0.0006  -0.0018      ok
    func   fast   pix_valid      hold    0.6904   0.6904  +0.0000      ok
    func   fast   res_valid      max     1.5056   1.5057  +0.0001      ok
    func   fast   res_valid      min     1.3395   1.3395  +0.0000      ok
    shift  slow   scan_in[1]     setup   2.3217   2.3216  -0.0001      ok
    shift  slow   scan_in[1]     hold   -1.4379  -1.4379  +0.0000      ok
    shift  slow   scan_out[7]    max     4.3969   4.4003  +0.0034      ok
    shift  slow   scan_out[7]    min     3.8548   3.8546  -0.0002      ok
    shift  fast   scan_in[1]     setup   0.9167   0.9166  -0.0001      ok
    shift  fast   scan_in[1]     hold   -0.5886  -0.5886  +0.0000      ok
    shift  fast   scan_out[7]    max     1.7936   1.7937  +0.0001      ok
    shift  fast   scan_out[7]    min     1.5832   1.5831  -0.0001      ok
    largest difference: +0.0034 ns (shift slow scan_out[7] max)

Every arc agreed within the check's 10 ps or 1%; the largest difference was
3.4 ps, at ``scan_out[7]`` in ``shift`` at the slow corner. Without the derate
on both sides, the models' input checks read up to 0.33 ns more than the
layout's (``scan_in[6]``, slow), because the models hold the derate inside
their setup and hold arcs, where a chip's cell derate does not reach.

Not run: the release bars (``--release``), the lock comparison (no lock
folder beside the clone), and faults of the project's own.
