# Ponderosa-VPE processing element

The processing element of an H.264-class encoder for 720p cameras: an RV32IM
control core driving a microcoded coprocessor with four ALU-multiply lanes, a
40-bit multioperand accumulator and a shifter-limiter, for motion-estimation
sums of absolute differences and integer transforms. It is one flat block,
`vpe`, on IHP SG13G2 at 118 MHz, with about 32,000 synthesized cells and nine
single-port SRAM macros. The chip places four copies.

![layout](doc/images/vpe_layout.png)

The picture is the signed-off layout, drawn by `make readme-picture`.

**Status.** The design is signed off: the whole sign-off run of `make signoff`
at commit `1a341de` gave SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable), and the project's own checks passed
on the same layout. The flow's own layout needed no timing ECO. The figures
below come from that run; its record is `runs/signoff-res-first.rst`, and
later commits change documents and records only. The RTL was frozen at commit
`92b064d`; the changes since then (`res_first`, the core reset taken on a
clock edge, the bridge's read capture) give their reasons in their commit
messages. One item stays open in `signoff/pending` as the project's own row:
the locked limits plan 64,000 cells where the requirements plan 32,000, which
loosens the size bar but is met either way. The design is one level, so there
is no flat timing across a hierarchy to check.

## Targets and results

| target | specification | measured | checked by |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.421 ns (`func`, slow); +0.54 ns at placement | sign-off slack, flow report |
| fabric clock | 75 MHz, asynchronous | met within the same run; crossings bounded by maximum delays | sign-off slack, crossings |
| scan shift | 25 MHz | setup +18.4 ns, hold +0.105 ns (fast) | sign-off slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.073 ns (`func`, fast) | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns, from the mean clock arrival | met; port registers within 58 ps of the mean | sign-off sdc, slack, clocks |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction, outside the transform schedule) | bench workload and unaligned, sign-off goals |
| size | about 32,000 cells, four lanes | 31,985 cells at synthesis (30,457 logic) | sign-off size, `runs/placement-repair.rst` |
| outline | width 1.4 x height, 52% of the free area at the start | 1,596.96 x 1,141.56 um (1.399), 51.8% | floorplan check |
| keep-out | north-east, 0.2 W x 0.25 H, no cells, no Metal1 to Metal5 | 319 x 285 um, empty | floorplan check, rules report |
| reserved tracks | one Metal5 track in four empty | 679 tracks, no shape | rules report |
| clock trunk | Metal4 and Metal5 only | no trunk wire below Metal4 away from a pin | rules report |
| padding | one site each side of cells with 5 or more signal pins | 10,825 cells, none unpadded | rules report |
| static IR drop | at most 3% a rail | 0.053% (0.64 mV) at 39.8 mW, fed at the TopMetal1 straps | sign-off ir |
| scan | eight chains within 10%, clock gating | 559 to 560 flops, 32 clock gates, shift simulation clean | floorplan check, scan simulation |
| DRC, LVS | no marker | clean (main and extra rules), LVS clean | sign-off drc, lvs |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists; 99.4% lines, 99.6% branches; mutants 90% (27 of 30), control 95% | sign-off bench, gatesim, coverage, mutants |

Known weaknesses: three mutants of the draw survive, and one of control
logic; they change only memory reads that nothing uses (an always-on microcode
enable, a result-buffer read during a write) or add a fetch after HALT, and no
output that the specification defines. Hold at the fast corner has 73 ps. The IR figure assumes ideal
supplies at every TopMetal1 strap; the chip's own drop to the straps adds to
it. A core reset now needs `clk_core` running and acts two edges after
`rst_core_n` falls, which keeps every memory's contents. The SRAM simulation
models in `tb/models` are the project's own, written from the kit's
behaviour, with a rule that scrambles a memory whose pins move off the clock
edge.

## Building

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the hand-off views in `build/vpe/views` (GDS, abstract LEF, Liberty per corner, netlist, SPEF, constraints) |
| `make eco` | the timing ECO on the routed database, where the final layout needs one |
| `make signoff` | all of the above from a clean checkout, the sign-off run and the project's own checks |
| `make ci` | the test command: the function checks, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off and the floorplan and scan check |

The test command is `make ci`, which `.ci/run` calls. The build folder is
`build/`. The project needs the installed `signoff`
command, which is the sign-off; only its verdict SIGNOFF PASS signs the design
off. The synthesis, place-and-route, simulation and equivalence programs, their
versions and the step each runs are listed in `tools/README.rst`. OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator and the IHP SG13G2
kit (`$PDK_ROOT`) are used where they are installed.

## Documents

| document | content |
| --- | --- |
| `doc/plan.rst` | the specification: units, memories, pipeline, floorplan, clocks and scan |
| `doc/interface.rst` | ports, resets, registers, microword, arbitration: what the testbench checks |
| `doc/floorplan.rst` | derivation of the die, channels, halos, reserved tracks, grid and abstract |
| `doc/integration.rst` | notes for the chip |
| `doc/design_review.rst` | review findings of the plan, their fixes and covering runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
