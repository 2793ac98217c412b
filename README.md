# Ponderosa-VPE processing element

The processing element of an H.264-class encoder for 720p cameras: an RV32IM
control core driving a microcoded coprocessor with four ALU-multiply lanes, a
40-bit multioperand accumulator and a shifter-limiter, for motion-estimation
sums of absolute differences and integer transforms. It is one flat block,
`vpe`, on IHP SG13G2 at 118 MHz, with about 32,000 synthesized cells and nine
single-port SRAM macros. The chip places four copies.

![layout](doc/images/vpe_layout.png)

The picture is the signed-off layout, drawn by `make readme-picture`.

**Status.** The design is signed off and released. Release 1.0 is commit
`cf4a3b7`: `make signoff` from a clean checkout at that commit, with `signoff
run --release` as its sign-off step, gave SIGNOFF PASS (31 checks passed;
frozen, levels and faults not applicable), with the lock and record checks
binding, and the project's own checks passed on the same layout. The flow's
own layout needed no timing ECO. Its record is `runs/release-1.0.rst`, and
`doc/release_notes.rst` says what 1.0 contains. The figures below come from
the run at `d9b6c97` (`runs/signoff-chain-ends.rst`), whose layout is the
release's and whose figures the release run matched exactly. The commits
between the two change the sign-off configuration's bounds on the chain ends,
documents and records, not the layout; commits after `cf4a3b7` change
documents and records only. The RTL was frozen at commit `92b064d`;
the changes since then give their reasons in their commit messages. One item
stays open in `signoff/pending` as the project's own row: the locked limits
plan 64,000 cells where the requirements plan 32,000, which loosens the size
bar but is met either way. The design is one level, so there is no flat
timing across a hierarchy to check.

## Targets and results

| target | specification | measured | checked by |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.351 ns (`func`, slow) | sign-off slack |
| fabric clock | 75 MHz, asynchronous | met within the same run; crossings bounded by maximum delays | sign-off slack, crossings |
| hold | 50 ps uncertainty, slow and fast corners | +0.088 ns (`func` and `shift`, fast) | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns, from the mean clock arrival | met; port registers within 56 ps of the mean | sign-off sdc, slack, clocks |
| scan shift | 25 MHz; chain ends 0 to 20 ns from the clock pin, clock pins up to 5 ns apart | setup +14.3 ns, hold +0.088 ns, `scan_out` held 1.24 ns past the edge | sign-off slack, sdc |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction, outside the transform schedule) | bench workload and unaligned, sign-off goals |
| size | about 32,000 cells, four lanes | 31,976 cells at synthesis (30,457 logic), 39,504 standard cells in the layout | sign-off size |
| outline | width 1.4 x height, 52% of the free area at the start; die area 1,805,000 to 1,841,000 um2 | 1,596.96 x 1,141.56 um (1.399), 1,823,034 um2, 51.8% | sign-off goals, floorplan check |
| keep-out | north-east, 0.2 W x 0.25 H, no cells, no Metal1 to Metal5; left to the chip in the abstract | 319 x 285 um, empty; abstract's outline and obstructions leave it open | floorplan check, rules report |
| reserved tracks | one Metal5 track in four empty | 679 tracks, no shape; an open strip on each in the abstract | rules report |
| clock trunk | Metal4 and Metal5 only | no trunk wire below Metal4 away from a pin | rules report |
| padding | one site each side of cells with 5 or more signal pins | 10,771 cells, none unpadded | rules report |
| static IR drop | at most 3% a rail | 0.047% on VDD, 0.058% on VSS at 40.1 mW, fed at the TopMetal1 straps | sign-off ir |
| scan | eight chains within 10%, clock gating | 559 to 560 flops, 32 clock gates, shift simulation clean | floorplan check, scan simulation |
| DRC, LVS | no marker | clean: main rules in the release run, extra rules in the run at `d9b6c97` on the same layout; LVS clean | sign-off drc, lvs |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists; 99.4% lines, 99.6% branches; mutants 90% (27 of 30), control 95% | sign-off bench, gatesim, coverage, mutants |
| hand-off views | abstract, Liberty, netlist, SPEF, SDC | committed abstract and models equal the rebuilt ones; models within 3.4 ps of the layout on 104 arcs | sign-off rebuilt, models check |

Known weaknesses: three mutants of the draw survive, and one of control
logic. They change only memory reads that nothing uses (an always-on microcode
enable, a result-buffer read during a write) or add a fetch after HALT, and no
output that the specification defines. Hold at the fast corner has 88 ps. The
IR figure assumes ideal supplies at every TopMetal1 strap, and the chip's own
drop to the straps adds to it. The timing models hold the block's 5% on-chip
variation inside their setup and hold arcs, so a chip timed with another
derate reads input checks off by the difference. A core reset needs
`clk_core` running and acts two edges after `rst_core_n` falls, which keeps
every memory's contents. The SRAM simulation models in `tb/models` are the
project's own, written from the kit's behaviour, with a rule that scrambles a
memory whose pins move off the clock edge.

## Building

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the hand-off views in `build/vpe/views` (GDS, abstract LEF, Liberty per mode and corner, netlist, SPEF at both corners, constraints) |
| `make views-commit` | copies the rebuilt abstract and timing models into `views/`, which sign-off compares with the rebuilt ones |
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
| `doc/integration.rst` | notes for the chip: views, pins, clocks, budgets, power, keep-out, resets, test |
| `doc/release_notes.rst` | what a release contains, its sign-off run and its known weaknesses |
| `doc/design_review.rst` | review findings of the plan, their fixes and covering runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `views/` | the committed abstract and timing models, generated by `make views` |
