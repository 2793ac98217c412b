# Ponderosa-VPE processing element

The processing element of an H.264-class encoder for 720p cameras: an RV32IM
control core driving a microcoded coprocessor with four ALU-multiply lanes, a
40-bit multioperand accumulator and a shifter-limiter, for motion-estimation
sums of absolute differences and integer transforms. It is one flat block,
`vpe`, on IHP SG13G2 at 118 MHz, with about 32,000 synthesized cells and nine
single-port SRAM macros. The chip places four copies.

![layout](doc/images/vpe_layout.png)

The picture is the signed-off layout of release 1.1, drawn by `make
readme-picture FLOW_VARIANT=functional_eco`.

**Status.** The design is signed off and released. Release 1.1 is commit
`5262b4a` and release 1.0 is commit `cf4a3b7`. `make signoff` from a clean
checkout at `5262b4a` signed off both: release 1.0 with its own configuration
(`signoff/vpe.toml`), which gave SIGNOFF PASS on the layout that the flow
rebuilt unchanged, and release 1.1 with `signoff run signoff/vpe_eco.toml
--release`, which gave SIGNOFF PASS with the lock, record and frozen checks
binding (32 checks passed; levels and faults not applicable). The project's
own checks passed on both layouts, and `.ci/run` passed at the same commit.
Its record is `runs/release-1.1.rst`, and `doc/release_notes.rst` says what
each release contains. The figures below come from that run; the commits after
`5262b4a` change documents, records and comments only. One item stays open in
`signoff/pending` as the project's own row: the locked limits plan 64,000
cells where the requirements plan 32,000, which loosens the size bar but is
met either way. The design is one level, so there is no flat timing across a
hierarchy to check.

**What 1.1 changes.** A core write to a configuration register while the
coprocessor is busy is refused and sets `STATUS` bit 4, and `ID` reads
`0x0001_0104` (interface specification, Configuration writes). The change is a
functional ECO on the routed 1.0 database: the 1.0 RTL, layout scripts and
configuration are unchanged (only the timing-repair stage's make target and
folder were renamed to the timing ECO), the RTL, model and testbench changes are patches
in `eco/`, and `make functional-eco` brings the resynthesized logic into the
1.0 layout without moving a 1.0 cell. 1.1 also fixes the two findings of the
review of the 1.0 hand-off (`doc/design_review.rst`): the SDC views now
stand alone (H1), and the IR check feeds the grid only where the chip's
TopMetal2 straps cross the block's straps (H2).

## Targets and results of release 1.1

| target | specification | measured | checked by |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.118 ns (`func`, slow; 1.0: +0.351 ns) | sign-off slack |
| fabric clock | 75 MHz, asynchronous | met within the same run; crossings bounded by maximum delays | sign-off slack, crossings |
| hold | 50 ps uncertainty, slow and fast corners | +0.087 ns (`func` and `shift`, fast) | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns, from the mean clock arrival | met; port registers within 69 ps of the mean | sign-off sdc, slack, clocks |
| scan shift | 25 MHz; chain ends 0 to 20 ns from the clock pin, clock pins up to 5 ns apart | setup +14.3 ns, hold +0.087 ns | sign-off slack, sdc |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction, outside the transform schedule) | bench workload and unaligned, sign-off goals |
| size | about 32,000 cells, four lanes | 32,000 cells at synthesis (30,504 logic), 39,775 standard cells in the layout | sign-off size |
| outline | width 1.4 x height, 52% of the free area at the start; die area 1,805,000 to 1,841,000 um2 | 1,596.96 x 1,141.56 um (1.399), 1,823,025.66 um2, 51.8% at the start | sign-off goals, floorplan check |
| keep-out | north-east, 0.2 W x 0.25 H, no cells, no Metal1 to Metal5; left to the chip in the abstract | 319 x 285 um, empty; abstract's outline and obstructions leave it open | floorplan check, rules report |
| reserved tracks | one Metal5 track in four empty | 679 tracks, no shape; an open strip on each in the abstract | rules report |
| clock trunk | Metal4 and Metal5 only | no trunk wire below Metal4 away from a pin | rules report |
| padding | one site each side of cells with 5 or more signal pins | 10,801 cells, none unpadded | rules report |
| static IR drop | at most 3% a rail | 0.049% on VDD, 0.061% on VSS at 40.2 mW, fed at the chip's TopMetal2 crossings (1.0, fed along the straps: 0.047% and 0.058%) | sign-off ir |
| scan | eight chains within 10%, clock gating | 559 to 560 flops, 32 clock gates, shift simulation clean | floorplan check, scan simulation |
| DRC, LVS | no marker | clean (the kit's main DRC deck; density not checked); LVS clean | sign-off drc, lvs |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists, `config_busy` among them; 99.4% lines, 99.6% branches; mutants 90% (27 of 30), control 95% (19 of 20) | sign-off bench, gatesim, coverage, mutants |
| equivalence | layout equal to the 1.1 RTL | the ECO's layout proved equal to the resynthesized 1.1 netlist; RTL check passed | sign-off equiv, rtl |
| hand-off views | abstract, Liberty, netlist, SPEF, SDC | committed 1.1 abstract and models equal the rebuilt ones; models within 3.4 ps of the layout on 104 arcs; SDC views time the layout alone within 1.1 ps of sign-off | sign-off rebuilt, models check, SDC check |

| ECO figure (frozen check) | 1.1 target | measured |
| --- | --- | --- |
| 1.0 cells moved | 0 | 0 |
| 1.0 cells resized | none set | 0 |
| cells added | at most 790 (2% of the 39,504 cells of 1.0) | 666 (the patch's 440, electrical and setup repair) |
| cells removed | none set | 395, the gates that the change left unread, each named in the frozen table |
| nets rerouted | at most 2,400 (6% of the 39,976 nets of 1.0) | 1,995 |

Known weaknesses: setup slack at the slow corner fell from +0.351 ns in 1.0
to +0.118 ns in 1.1, on paths through cells that the ECO placed between the
bus decode and the configuration registers. Sign-off allows twelve bench runs,
so the two random runs of 1.0 (seeds 1 and 2) are one run in 1.1, with both
seeds and a core reset between them. Three mutants of the draw survive, and
one of control logic, as in 1.0: they change only memory reads that nothing
uses or add a fetch after HALT. A mutant of the new decode (`offset[1]` stuck
at 0 in `offset >= AG0_PTR`) changes nothing, because `AG0_PTR` is 8; the
release run proved it so, while in one development run the proof did not
finish and it counted as a survivor. The patch's list of changed registers
(`eco/registers.txt`) is read from the RTL change, and the equivalence check
of the layout against the 1.1 netlist, not the patch finder, proves it
complete. Hold at the fast corner has +0.087 ns. The IR figure
rests on an assumed chip grid, stated in the integration notes, and the
chip's own drop to its straps adds to it. The timing models hold the block's
5% on-chip variation inside their setup and hold arcs, so a chip timed with
another derate reads input checks off by the difference. A core reset needs
`clk_core` running and acts two edges after `rst_core_n` falls, which keeps
every memory's contents. The SRAM simulation models in `tb/models` are the
project's own, written from the kit's behaviour, with a rule that scrambles a
memory whose pins move off the clock edge.

## Building

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the hand-off views of 1.0 in `build/vpe/views` (GDS, abstract LEF, Liberty and SDC per mode and corner, netlist, SPEF at both corners) |
| `make views-commit`, `make views-commit-eco` | copy the rebuilt abstract and timing models of 1.0 into `views/` and of 1.1 into `views/1.1/`, which sign-off compares with the rebuilt ones |
| `make timing-eco` | the timing ECO on the routed 1.0 database, where the final layout needs one |
| `make functional-eco` | release 1.1: applies `eco/` to a copy, synthesizes it, finds the patch and brings it into the routed 1.0 database |
| `make power-sources` | the IR check's feed points at the chip's strap crossings, from the 1.1 abstract |
| `make signoff` | all of the above from a clean checkout, the sign-off runs of 1.0 and 1.1 and the project's own checks on both layouts |
| `make ci` | the test command: the function checks of 1.0 and 1.1, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off and the floorplan and scan check |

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
| `eco/` | the RTL, model and testbench changes of release 1.1 as patches, and the registers that the change reaches |
| `signoff/` | the sign-off configurations of 1.0 and 1.1, the locked limits, the generated frozen table and IR feed points, and the list of open items |
| `views/` | the committed abstract and timing models of 1.0, and of 1.1 in `views/1.1/`, generated by `make views` |
