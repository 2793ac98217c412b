# Ponderosa-VPE processing element

The processing element of an H.264-class encoder for 720p cameras: an RV32IM
control core driving a microcoded coprocessor with four ALU-multiply lanes, a
40-bit multioperand accumulator and a shifter-limiter, for motion-estimation
sums of absolute differences and integer transforms. It is one flat block,
`vpe`, on IHP SG13G2, with about 32,000 synthesized cells and nine
single-port SRAM macros, in three variants that place in the same site:
118 MHz (release 1.1), 133 MHz (`vpe133`, release 1.2) and 118 MHz with
gated clocks (`vpe_lp`, release 1.3), the last also with a metal-only change
(`vpe_lp-eco`, release 1.4). The chip places four copies. Release 1.4 with
three function faults mended, `vpe_lp-fix`, is laid out anew in the same
site and signed off, and not yet released. A derivative, `vpe_w8k`, doubles
the search window to 8 KiB on four 512 x 32 banks in an outline of its own;
it is built on the mended sources, signed off, and to be released as 1.5.

![layout](doc/images/vpe_layout.png)

The picture is the layout of `vpe_lp-fix`, in the site of 1.1 to 1.4, from
its record run at `c61d43f`, drawn by `make readme-picture
BUILD=build/vpe_lp_fix FLOW_VARIANT=vpe_lp_fix`. The picture of release 1.3's
layout that stood here is in the history at `2cad4d3`.

**Status.** Releases 1.0 to 1.4 are signed off and released.
Release 1.4 (`vpe_lp-eco`, the metal-only change on 1.3) is commit `17c213b`,
release 1.3 (`vpe_lp`) commit `cda57f3`, release 1.2 (`vpe133`) commit
`341bbc3`, release 1.1 commit `5262b4a` and release 1.0 commit `cf4a3b7`.
`make signoff SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release
SIGNOFF_LP_FLAGS=--release SIGNOFF_LPE_FLAGS=--release` from a clean checkout
at `17c213b` rebuilt and signed off all five in 134 minutes: release 1.0 with
`signoff/vpe.toml`, 1.1, the grade, `vpe_lp` and `vpe_lp-eco` with
`--release`, each SIGNOFF PASS with the lock and record checks binding (and
the frozen check for 1.1 and 1.4), and the project's own checks passed on
every layout. Its record is `runs/release-1.4.rst`. The commits after
`17c213b` add the derivative `vpe_w8k` and change shared flow scripts (die
sizing, floorplan, spare cells, the tree's post-step, the SRAM report): most
changes sit behind settings that only the derivative sets, the spare-cell
placement is shared with `vpe_lp`, and the floorplan step now reports the west
column of every variant. `make vpe_lp-final`, `make final` and `make vpe133-final`
in clean clones at `17c213b` and at `1005486`, at seven threads each, gave
the same databases, DEF, netlist and SPEF byte for byte, and the same GDS
but for its header dates (`runs/vpe_w8k-first-pass.rst`, Earlier layouts);
1.1 and 1.4 are ECOs on those databases by unchanged scripts. The same three
flows in clean clones at `eca0d90` and `a24afd3` (the wire-estimate script and
the changed shift hold, SRAM report and hold class scripts), at three threads
each, again gave equal databases, DEF, netlist and SPEF and GDS equal but
for header dates (`runs/vpe_w8k-wire-estimates.rst`), and so did they at
`7817c3b`, which adds a setting that only the derivative sets.
`.ci/run` passed in a clean clone with an empty HOME at `48ab439`, in 32
steps and 28 minutes on 15 cores, beside the two record runs (it had passed
at `40bcd97`, before the return synchronizers' reset and the split of the
scan enable's tree, and at `87dbb80` in 22 minutes); the commits after `48ab439` change records and documents only.
Since `7de30e5` CI
leaves the flows of the grade and `vpe_lp` to `make signoff` (Building).
Three function faults found after release, two of them in every release and
one in 1.4, are listed in the release notes and mended in `vpe_lp-fix`.
`signoff/pending` is empty. The locked limits plan 32,000 cells, so the size
bar is 48,000 logic cells, and give `vpe_w8k` its outline as a goal. On the
layouts of 1.0 to 1.4 rebuilt from the sources of `d6b5f3f` (the later
commits add a flow setting that only the derivative sets), with the limits of
`075e0f5`, `signoff run
--only lock,size,goals,bench,placement,power,frozen` passed every check it
ran for each release, with 30,457 to 32,244 logic cells and the release's
goals (`runs/vpe_lp-fix.rst`, Limits of 1.0 to 1.4); `vpe_lp-fix` and
`vpe_w8k` passed them in their record runs. The design is one level, so there
is no flat timing across a hierarchy to check. `doc/release_notes.rst` says
what each release contains.

**Status of `vpe_lp-fix`.** Signed off, not released. `make signoff-lpf
SIGNOFF_LPF_FLAGS=--record` with the sources of `c61d43f` (working tree,
documents changed only; the later split of the scan enable's tree changes
nothing in this layout) at six threads gave SIGNOFF PASS with
`signoff/vpe_lp-fix.toml` (30 checks passed; `frozen`, `levels`, `faults`
not applicable, and `record` not applicable in the run that writes it), and
every project check of its layout passed, the reset-domain check and its bad
case among them. The figures below come from that run
(`runs/vpe_lp-fix.rst`). Its views are committed in `views/vpe_lp-fix/`.
Open: no release run was made, and its layout was not rebuilt in a clean
clone to check the record.

**Status of `vpe_w8k`.** Signed off on the mended sources, not released.
`make signoff-w8k SIGNOFF_W8K_FLAGS=--record` from an empty build folder with
the sources of `48ab439` (working tree, documents changed only) at six
threads routed the derivative
to GDS and gave SIGNOFF PASS with `signoff/vpe_w8k.toml` (29 checks passed;
`frozen`, `rebuilt`, `levels`, `faults` not applicable, and `record` not
applicable in the run that writes it), and every project check of its layout
passed, the reset-domain check among them. The figures below come from that
run (`runs/vpe_lp-fix.rst`, Record runs). Its RTL is that of the freeze
(`w8k/rtl.patch` of `2b68a73`) on the mended base of `vpe_lp-fix`, and its
outline is the frozen one, 1,672.80 x 1,194.48 um (1,998,126 um2), which the
limits now hold as a goal and which the flow now takes as given, since a die
sized from the mended netlist came out four rows taller and failed that goal.
The timing ECO found nothing to fix. Open: its views are not committed and no
release run was made. The earlier record runs at `7817c3b` and `7de30e5`, on
1.4's sources, and their check runs in clean clones are in
`runs/vpe_w8k-wire-estimates.rst` and `runs/vpe_w8k-first-pass.rst`, with the
floorplan's in `runs/vpe_w8k-floorplan.rst`; the review's findings W1 to W4
and their covering runs are in `doc/design_review.rst`.

**What `vpe_lp-fix` is.** Release 1.4 with three function faults mended,
each at its cause, and `ID` revision 3 (`0x0001_0304`) so that firmware can
tell its doorbell rule from 1.4's (specification, Mended release 1.4
vpe_lp-fix; release notes, Faults found after release). Ring room now counts
the word that issues in the cycle, so the least `RING_MARGIN`, 9, keeps the
ring at 256 words or less. A core `DOORBELL` write with bit 5 set clears the
overrun bit alone and leaves the flag of an unread doorbell, and a host write
that meets it while the flag is set sets the bit. Neither reset clears a
register of the other domain: each side of the bridge sees the other's reset
state through its own two-stage synchronizer and comes up after its reset
only once the other side has seen it in reset. The sources are 1.4's with
the patches in `lp-fix/`; the design is synthesized and laid out anew with
the flow of `vpe_lp` in the outline and pins of 1.1, with spare cells, its
wire estimates at the sign-off's capacitance, and a timing ECO only where the
routed layout fails. Each fault has a case that fails on 1.4's RTL, in the
bench for the first two and in the project's reset-domain check of the
netlist for the third, which zero-delay simulation cannot show
(`runs/vpe_lp-fix.rst`).

**What `vpe_w8k` is.** The function of `vpe_lp-fix` with a search window of 8 KiB
(80 x 80 pixels): 13-bit window addresses, pointer and signed steps written
in full, a 10-bit pixel address and 11-bit pixel count so that one descriptor
loads the whole window in 1,024 beats, the result writer's pointers and steps
one bit wider, and `ID` reading `0x0002_0004` (specification, Derivative
vpe_w8k; interface specification). Firmware built for 1.4 must be rebuilt,
since steps are written as 13-bit values (integration notes). The sustained
workload keeps 1,089 candidates a macroblock, a +/-16 search centred on a
predicted vector; a full +/-32 search is a bench case. The RTL, model and
bench changes are the patches in `w8k/`, applied to a copy of the
`vpe_lp-fix` sources; the layout is built anew in `build/vpe_w8k` with 1.3's methods (clock
gates timed at placement, 410 spare cells set from the memory places, the
gated branches balanced after the tree), the read capture registers held at
their memories' pins through placement and again through the repair after
the tree, and wire estimates with the sign-off's capacitance at each
corner.

![vpe_w8k layout](doc/images/vpe_w8k_layout.png)

The picture is the routed layout of the record run of `vpe_w8k` at `48ab439`, drawn by
`make vpe_w8k-readme-picture README_PICTURE=vpe_w8k_layout`: the four banks
in the north-west with the thin current-block memory below them, the
microcode memory under it, the program and data memories along the south
edge, the result buffer on the east edge and the keep-out in the north-east
corner, which holds no cell and no Metal1 to Metal5 shape (rules report,
floorplan and scan check).

**What 1.4 is.** Release 1.3 with a metal-only change, signed off as
`vpe_lp-eco`: `STATUS` bit 5 flags a doorbell that the host wrote while the
core had not yet taken the last one, and `ID` reads `0x0001_0204` (interface
specification, Doorbell). Everything else is 1.3's, cycle for cycle at the
ports. The change is a table of spare connections (`lp-eco/connections.txt`)
applied by `make vpe_lp-eco-metal-eco` to a copy of the signed-off 1.3
database: 13 of its 325 spares (the overrun register and twelve gates in four
groups beside `u_regs` and the bridge) are reconnected, their tie connections
cut, and the 37 changed nets routed in a session that holds every other wire,
so that no cell is added, removed, moved or resized and only Via1 to Metal5
change. A trial of the late `STATUS` term and three mappings, each timed at
both corners, settled where the change taps the late bus decode
(`runs/vpe_lp-eco.rst`). The review's findings E1 to E5 are in
`doc/design_review.rst`.

![change](doc/images/vpe_lp-eco_change.png)

The picture shows the routed nets of the change (green) over the cells around
`u_regs` and the bridge, drawn by `make vpe_lp-eco-eco-picture` from the
layout of the record run.

**What 1.3 is.** The 118 MHz block of 1.1, cycle for cycle at the ports,
laid out anew with the clocks of its idle registers gated, at 26.2 mW on the
sign-off workload against 40.2 mW for 1.1, 35% less (the goal is at most
32.0 mW; specification, Power recovery vpe_lp). It is built from the 1.1
sources with the patch series in `lp/`, one patch per unit, which adds 53
clock gates to the 32 of 1.1, each on an early enable with the exact load
condition kept on the register's multiplexer. The configuration registers gate
on a store in the core's execute stage, and the lanes' multiply stages on the
microword's fields. Each gate's enable is timed at placement with the branch
delay measured below the 1.1 gates and again after the tree. The layout
carries 325 spare cells (50 groups of six gates, and a flip-flop in every
other group) for a later metal-only change, and its abstract equals 1.1's.
The review's findings P1 to P7 and how each is covered are in
`doc/design_review.rst`.

**What 1.2 is.** The 1.1 function, cycle for cycle at the ports, with the core
clock at 7.5 ns (specification, Speed grade vpe133). It is built from the 1.1
sources (the 1.0 RTL with the patches in `eco/`), synthesized and laid out
anew in its own build folder and flow variant, in the outline of the 1.1
abstract; its abstract equals 1.1's in outline, pins and obstructions, and
only its timing views differ. No RTL change was needed. The program and data
memories, whose reads bind the cycle, get capture registers at their output
pins and a planned earlier clock (0.41 and 0.38 ns at the slow corner),
capped by the slack of their own inputs, and the scan chains end next to
their `scan_out` pins (findings G1 to G4 of the grade's review,
`doc/design_review.rst`).

**What 1.1 changes.** A core write to a configuration register while the
coprocessor is busy is refused and sets `STATUS` bit 4, and `ID` reads
`0x0001_0104` (interface specification, Configuration writes). The change is a
functional ECO on the routed 1.0 database: the 1.0 RTL, layout scripts and
configuration are unchanged, the RTL, model and testbench changes are patches
in `eco/`, and `make functional-eco` brings the resynthesized logic into the
1.0 layout without moving a 1.0 cell. 1.1 also fixes the two findings of the
review of the 1.0 hand-off (`doc/design_review.rst`): the SDC views stand
alone (H1), and the IR check feeds the grid only where the chip's TopMetal2
straps cross the block's straps (H2).

## Targets and results of vpe_lp-fix

Figures from its record run (`make signoff-lpf SIGNOFF_LPF_FLAGS=--record`,
sources of `c61d43f`, six threads; figures committed in `63be7d3`).

| target | specification | `vpe_lp-fix` | checked by |
| --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.437 ns (the program memory's read into the fetch slot; 1.4: +0.028 ns) | sign-off slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.096 ns (fast); the timing ECO found nothing to fix | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns from the mean arrival | met; `clk_core` port registers within 114 ps of the mean at the slow corner | sign-off sdc, slack, clocks |
| scan shift | 25 MHz | setup +14.4 ns, hold +0.096 ns | sign-off slack |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction) | bench, sign-off goals |
| size | about 32,000 cells, four lanes | 33,828 cells at synthesis (32,202 logic, at most 48,000); 43,544 standard cells in the layout | sign-off size |
| outline | 1.1's, die area 1,805,000 to 1,841,000 um2; 52% of the free area at the start | 1,596.96 x 1,141.56 um, 1,823,025.66 um2; 53.6% at the start, over the 52% target: the outline is fixed by the 1.1 abstract and the mended design has more cells (33,828 at synthesis against 1.1's 32,000); the floorplan check passes it only under its drop-in rule of at most the target plus 3 points; abstract equal to 1.1's | sign-off goals, floorplan check, abstract comparison |
| power | at most 32.0 mW on the workload, typical corner | 26.52 mW (tree 5.20, flip-flops 7.21, other cells 3.41, memories 10.71) | sign-off power |
| static IR drop | at most 3% a rail | 0.055% | sign-off ir |
| scan, spare cells | eight chains within 10%; spares in every part of the core | 559 to 562 flops, shift simulation clean; 325 spares, unused, tied and open, in 8 of 8 bands | floorplan and scan check, scan simulation |
| resets | each domain sees the other's reset only through its own synchronizers | no reset reaches a register of the other domain | reset-domain check and its bad case |
| DRC, LVS | no marker | clean (main deck), antenna clean | sign-off drc, lvs, antenna |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists, with the cases of the first two faults in the ring and `config_busy` runs; 99.47% lines, 95.43% branches; mutants 27 of 30, control 19 of 20 | sign-off bench, gatesim, coverage, mutants |
| equivalence | layout equal to its RTL | passed | sign-off equiv, rtl |
| views | abstract, Liberty, netlist, SPEF, SDC | committed abstract and models equal the rebuilt ones; models within 4.6 ps on 104 arcs; SDC views equal to sign-off | sign-off rebuilt, models check, SDC check |

Known weaknesses of `vpe_lp-fix`: the starting utilization is 53.6%, over
the 52% target, because the outline is fixed by the 1.1 abstract and the
mended design has more cells than 1.1. Every mask changes, since the ring
comparison could not be made in metal alone, so a chip whose base layers
carry 1.3 or 1.4 needs a full mask set. The third fault is shown by the
project's reset-domain check of the netlist and not by simulation. The
come-up handshake that its mend needed was found by the benches' zero-delay
reset cases, which reach the order of the synchronizers' outputs but not a
capture window, and the reset of its return synchronizers by a review worked
by hand and in a model that the project does not keep (design review, M1 to
M3); no project test reproduces those cases. The check's sources are the two resets; in scan
mode the raw `rst_core_n` port also reaches the core domain, and its cone is
not checked. After a core reset of fewer than eight core cycles a new
transfer can get ERROR for up to seven fabric cycles, against three in 1.4.
The four survivors of 1.4's mutants that remain (divider `count[5]`,
`cop_ucode_en`, the result buffer's `~write`, `!halt`) are reasoned in 1.3's
and 1.4's records, not proved.

## Targets and results of vpe_w8k

Figures from its record run on the mended sources (`make signoff-w8k
SIGNOFF_W8K_FLAGS=--record` from an empty build folder, sources of
`48ab439`, six threads; figures committed in `8181e0c`), with the earlier
record run on 1.4's
sources (at `7817c3b`) for comparison.

| target | specification | `vpe_w8k` | at `7817c3b` | checked by |
| --- | --- | --- | --- | --- |
| core clock | 118 MHz (8.474 ns), slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.582 ns (the program memory's read into the bridge's capture) | +0.667 ns, the same path | sign-off slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.091 ns (fast); the timing ECO found nothing to fix | +0.090 ns | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns from the mean arrival | met; `clk_core` port registers within 98 ps of the mean at the slow corner | 57 ps | sign-off sdc, slack, clocks |
| scan shift | 25 MHz | setup +14.8 ns, hold +0.091 ns | +14.3 ns, +0.090 ns | sign-off slack |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle, on the +/-16 workload centred on predicted vectors | 32.00 cycles, 4.00 products; the full +/-32 search 32.00 cycles a candidate; 3.20 products with an unaligned prediction | the same | bench, sign-off goals |
| size | about 32,000 cells (at most 48,000 logic cells), four lanes | 33,798 cells at synthesis (32,259 logic); 43,105 standard cells in the layout | 33,791 (32,338); 43,135 | sign-off size |
| outline | 1,978,000 to 2,018,000 um2, the frozen outline | 1,672.80 x 1,194.48 um, 1,998,126 um2, 51.9% at the start | the same outline, 51.8% | sign-off goals, floorplan check |
| memories | four 512 x 32 banks; west column for the microcode memory and the microsequencer | nine macros placed where the plan put them | the same | floorplan check, `doc/floorplan.rst` |
| spare cells | at least 300, in every eighth of the core's height | 410 in 63 groups, all eight eighths, unused, tied and open | the same | floorplan and scan check |
| power | at most 32.0 mW on the workload, typical corner | 27.35 mW (tree 4.98, flip-flops 7.31, other cells 3.21, memories 11.85) | 27.60 mW | sign-off power |
| static IR drop | at most 3% a rail, fed at the chip's TopMetal2 crossings over the outline | 0.052% | 0.058% | sign-off ir, IR feed check |
| scan | eight chains within 10%, clock gating | 562 to 564 flops, scan enable tree of largest fanout 8, shift simulation clean; spares outside the chains | 560 to 563 | floorplan and scan check, scan simulation |
| resets | each domain sees the other's reset only through its own synchronizers | no reset reaches a register of the other domain | not checked | reset-domain check |
| DRC, LVS | no marker | clean (main deck), antenna clean | the same | sign-off drc, lvs, antenna |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists; 99.47% lines, 95.43% branches; mutants 27 of 30, control 19 of 20 | 99.47%, 95.40%; 26 of 30, 19 of 20 | sign-off bench, gatesim, coverage, mutants |
| equivalence | layout equal to its RTL | passed | passed | sign-off equiv, rtl |
| views | abstract, Liberty, netlist, SPEF, SDC | built and checked (models within 3.7 ps on 104 arcs, SDC views equal to sign-off); not committed | the same | models check, SDC check |

Known weaknesses of `vpe_w8k`: an earlier layout of the mended sources
(`runs/vpe_lp-fix.rst`, First record runs) missed hold at two endpoints and
took 1,042 hold buffers from the timing ECO, which repairs to the flow's hold
margin; whether a later change of the netlist or placement brings that back
was not studied. The repair at placement can leave a node of the scan enable's
tree one load over the fanout limit, which a step before legalization now
splits. The SRAM read slacks, the counters' slack and the flow's hold buffers by class
were read on the layout at `7817c3b` (`runs/vpe_w8k-wire-estimates.rst`) and
not again on this one. The IR feed points keep 1.1's offsets of the chip's
straps (57.87 and 145.01 um), not derived again for the new outline. The
mutants that survive are four of 1.4's five (divider `count[5]`,
`cop_ucode_en`, the result buffer's `~write`, `!halt`; `loop_a_exit` is now
caught), each reasoned in 1.3's and 1.4's records, not proved. In four-state runs the simulator reports
`pix_ready` unknown before reset, as on the 1.4 bench. The bridge's unit
bench builds only for trees whose bridge has a scan enable (1.3 and later).
The flow's setup margin of 0.3 ns, set to cover the capacitance that the flow
now models, was not lowered, and the SRAM inputs' 0.15 ns hold uncertainty in
the flow was not revisited. Why the repair after global routing starts below
the end of the repair after the tree was not traced.

## Targets and results of releases 1.4, 1.3, 1.2 and 1.1

The 1.4 column comes from the record run of `vpe_lp-eco` (`make
signoff-1.4` steps in the working tree after `91b2525`, with
`build/vpe_lp_eco` rebuilt from nothing and `signoff run
signoff/vpe_lp-eco.toml --record`; its SRAM read figure from `make
vpe_lp-eco-macro-report` on that layout), which the release run at
`17c213b` matched on all 18 recorded figures. The 1.3 column comes from the record run of `vpe_lp` (working tree
at `bf01c85`, with its build folder rebuilt from nothing,
`runs/vpe_lp-layout.rst`; its SRAM read figure from `make
vpe_lp-macro-report` on that layout), which the release run at `cda57f3`
matched on all 18 recorded figures, the 1.2 column from the release run of
1.2 (`runs/release-1.2.rst`) and the 1.1 column from the release run of 1.1
(`runs/release-1.1.rst`; its SRAM read figure was read later by `make
macro-report` from that run's layout).

| target | specification | 1.4, `vpe_lp-eco` | 1.3, `vpe_lp` | 1.2, `vpe133` | 1.1 | checked by |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 1.2: 133 MHz (7.5 ns); 1.1: 118 MHz (8.474 ns); slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.028 ns | setup slack +0.031 ns | setup slack +0.066 ns | +0.118 ns (1.0: +0.351 ns) | sign-off slack |
| SRAM reads | within the core period | +0.391 ns or more (program memory) | +0.391 ns or more (program memory) | +0.177 ns or more (data memory), program memory +0.301 ns | +0.351 ns or more | `make macro-report` on the release layouts |
| fabric clock | 75 MHz, asynchronous | met | met; crossings bounded by maximum delays | met; crossings bounded by maximum delays | met | sign-off slack, crossings |
| hold | 50 ps uncertainty, slow and fast corners | +0.131 ns (fast) | +0.131 ns (fast) | +0.076 ns (fast) | +0.087 ns | sign-off slack |
| port budgets | AHB 6.7 ns, pixel 3.8 ns, result 3.4 ns, from the mean clock arrival | met; within 178 ps | met; port registers within 178 ps of the mean | met; port registers within 43 ps of the mean | met; within 69 ps | sign-off sdc, slack, clocks |
| scan shift | 25 MHz; chain ends 0 to 20 ns from the clock pin, clock pins up to 5 ns apart | setup +14.2 ns, hold +0.133 ns | setup +14.2 ns, hold +0.133 ns | setup +14.4 ns, hold +0.076 ns | +14.3 ns, +0.087 ns | sign-off slack, sdc |
| throughput | at most 32 cycles a candidate, at least 4 products a cycle | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction) | the same as 1.1 | 32.00 cycles, 4.00 products (3.20 with an unaligned prediction) | the same | bench workload and unaligned, sign-off goals |
| size | about 32,000 cells, four lanes | 1.3's 43,447 cells, none added, removed, moved or resized; the changed RTL synthesizes to 33,756 (32,068 logic) | 33,832 cells at synthesis (32,244 logic), 43,447 standard cells in the layout, 645,418 um2 | 32,245 cells at synthesis (31,121 logic), 40,228 standard cells in the layout | 32,000 (30,504), 39,775 | sign-off size |
| outline | width 1.4 x height, 52% of the free area at the start; die area 1,805,000 to 1,841,000 um2; the grade in 1.1's outline | 1.3's; abstract equal to 1.3's and 1.1's | 1.1's outline, 53.5% at the start, over the 52% target because the outline is fixed by the 1.1 abstract and the cells are 4% more (the floorplan check's drop-in rule, at most the target plus 3 points, was set after the first run failed the 52 +/- 1% rule); abstract equal to 1.1's | 1,596.96 x 1,141.56 um, 52.1% at the start; abstract equal to 1.1's | 1,596.96 x 1,141.56 um (1.399), 1,823,025.66 um2, 51.8% | sign-off goals, floorplan check, abstract comparison |
| keep-out | north-east, 0.2 W x 0.25 H, no cells, no Metal1 to Metal5; left to the chip in the abstract | the same | the same | 319 x 285 um, empty | the same | floorplan check, rules report |
| reserved tracks | one Metal5 track in four empty | the same | 679 tracks, no shape | 679 tracks, no shape; an open strip on each in the abstract | the same | rules report |
| clock trunk | Metal4 and Metal5 only | the same | no trunk wire below Metal4 away from a pin, the nets into and out of 85 clock gates included | no trunk wire below Metal4 away from a pin | the same | rules report |
| padding | one site each side of cells with 5 or more signal pins | the same | 10,516 cells, none unpadded | 10,785 cells, none unpadded | 10,801 cells, none unpadded | rules report |
| power | 1.3: at most 32.0 mW on the workload at 8.474 ns, typical corner | 26.20 mW: tree 4.86, flip-flops 7.21, other cells 3.42, memories 10.71 | 26.19 mW: tree 4.85, flip-flops 7.21, other cells 3.42, memories 10.71; 85 clock gates | 44.9 mW | 40.2 mW (tree 8.42, flip-flops 17.60) | sign-off power, `make power-report` |
| clock gates, spare cells | 1.3: gates on idle register groups; spares for a metal-only change, tied and open, in every part of the core | 85 gates; 13 spares in use, 312 left (24 flip-flops) | 85 gates (53 new); 325 spares (300 gates, 25 flip-flops) with 100 tie cells | 32 gates; none | 32 gates; none | floorplan and scan check, rules report |
| static IR drop | at most 3% a rail, fed at the chip's TopMetal2 crossings | 0.040% at 26.2 mW | 0.040% on the worse rail at 26.2 mW | 0.054% on VDD, 0.056% on VSS at 44.9 mW | 0.049%, 0.061% at 40.2 mW | sign-off ir |
| scan | eight chains within 10%, clock gating | 1.3's chains; the overrun register, a spare, outside them and listed | 559 to 561 flops, shift simulation clean; 325 spare cells outside the chains | 553 to 561 flops, ends 279 to 311 um from their pins, shift simulation clean | 559 to 560 flops | floorplan check, scan simulation |
| DRC, LVS | no marker | clean (main deck) | clean (main deck) | clean (the kit's main DRC deck; density not checked) | clean | sign-off drc, lvs |
| function | bench, coverage, mutants | 12 runs pass on RTL and netlists, the change's cases in three of them; 99.5% lines, 95.4% branches; mutants 26 of 30, control 19 of 20 | 12 runs pass on RTL and netlists; 99.5% lines, 95.3% branches; mutants 26 of 30, control 19 of 20 | 12 runs pass on RTL and netlists at 7.5 ns; 99.4% lines, 99.6% branches; mutants 87% (26 of 30), control 95% (19 of 20) | the same runs at 8.474 ns; mutants 27 of 30 | sign-off bench, gatesim, coverage, mutants |
| equivalence | layout equal to its RTL | passed (the changed RTL) | passed (the patched RTL) | passed | passed (against the 1.1 netlist) | sign-off equiv, rtl |
| hand-off views | abstract, Liberty, netlist, SPEF, SDC | committed abstract and models equal the rebuilt ones; models within 3.5 ps on 104 arcs; SDC views equal to sign-off | committed abstract and models equal the rebuilt ones; models within 3.5 ps on 104 arcs; SDC views equal to sign-off | committed abstract and models equal the rebuilt ones; models within 3.5 ps of the layout on 104 arcs; SDC views time the layout alone within 0.5 ps of sign-off | the same checks; within 3.4 ps and 1.1 ps | sign-off rebuilt, models check, SDC check |
| metal-only change | 1.4: no cell added, removed, moved or resized; rerouted nets at most as derived; masks listed | 39 nets rerouted (at most 40); Via1 to Metal5 change, Metal1 and the top metals keep their shapes | - | - | - | - | sign-off frozen and goals, `make mask-diff` |

The ECO figures of release 1.1 (frozen check): 0 cells of 1.0 moved or
resized, 666 cells added (at most 790), 395 removed and named in the frozen
table, 1,995 nets rerouted (at most 2,400).

Known weaknesses of 1.4: setup slack is +0.028 ns, on 1.3's path in the
microsequencer, 2 ps less than on 1.3 through small changes of extracted
capacitance along the tree; the change's own paths keep +0.34 ns or more, and
the `STATUS` select, tapped at a NOR2 of drive 1, lost 0.29 ns. The overrun
register is a spare flip-flop outside the scan chains, so its faults are found
by function tests only. The tapped nets were routed anew as a whole, so eight
masks change (Via1 to Metal5); routing only their new branches could have
held the change to Via1 to Metal3 and was not tried. The bench places a host
write in the same cycle as a core `DOORBELL` write by an offset calibrated
from port timing, so that landing is inferred, not observed. The project's own
unit bench of the bridge (`tests/io/vpe_bridge_tb.sv`) did not elaborate on
1.4 and expected 1.0's `ID`; it has since been brought up to the current
bridge and runs from `make -f tests/checks.mk bridge-unit` and in CI on 1.4 and `vpe_w8k`.

Known weaknesses of 1.3: setup slack is +0.031 ns, on the microsequencer's
loop counter, whose registers sit behind a gate and take the edge early (the
next endpoint has +0.158 ns); read again later on a rebuilt 1.3 layout, the
gate's branch is only 80 ps early, and the cause is long decode nets driven
by size-1 and size-2 cells, which the flow repaired against the nominal
capacitance where the sign-off's slow corner has 1.12 times it: with the
nominal capacitance the path has +0.632 ns (`runs/vpe_w8k-first-pass.rst`,
`runs/vpe_w8k-wire-estimates.rst`). 1.3 keeps its flow; the derivative's
flow takes the fix. The result registers also sit behind a gate, so
the port registers lie up to 178 ps from the mean clock arrival. The timing
ECO, which always runs on `vpe_lp`, adds 922 hold buffers, none of them on a
result output: they pad scan, SRAM and input paths that the flow's own
constraints judge 0.1 ns harder at SRAM pins, while the routed layout met the
sign-off's hold by +0.092 ns without them (`runs/vpe_lp-hold-buffers.rst`). The clock insertion delay
at the slow corner is 3.20 ns against 2.44 ns for 1.1. Branch coverage is
95.3%: 24 of the 26 arms not reached hold a gated register's value, which a
gate that opens only on the load condition never lets happen. The mutant
`count[5]` inverted in the divider survives and changes nothing (the divider
counts 0, 31, 30 to 1 instead of 32 to 1, the same 32 steps), which is
reasoned, not proved. A mutant that holds a gate's enable high would change
only power, which no bench run can see. The power report's own figures are
within 0.5% of the sign-off check on 1.1's layout, and at placement they
carry no clock tree. No SRAM read skip was built.

Known weaknesses of 1.2: the grade's setup slack is +0.066 ns, on one path from the
microsequencer into address generator 0, and 20 endpoints lie under +0.2 ns.
The grade bounds two things differently from the 118 MHz grade, each with its
reason in its constraints and in the review: the release of the bus reset at
the core side's synchronizers (one fabric period) and `scan_out` (from the
mean clock arrival). In 1.1 setup slack at the slow corner fell from +0.351 ns
in 1.0 to +0.118 ns, on paths through cells that the ECO placed between the
bus decode and the configuration registers. Sign-off allows twelve bench runs,
so the two random runs of 1.0 (seeds 1 and 2) are one run in 1.1 and 1.2, with
both seeds and a core reset between them. Three mutants of the draw survive,
and one of control logic, as in 1.0: they change only memory reads that
nothing uses or add a fetch after HALT. A mutant of 1.1's decode (`offset[1]`
stuck at 0 in `offset >= AG0_PTR`) changes nothing, because `AG0_PTR` is 8;
the 1.1 release run proved it so, while in other runs, the grade's record run
among them, the proof did not finish and it counted as a survivor. The patch's
list of changed registers (`eco/registers.txt`) is read from the RTL change,
and the equivalence check of the layout against the 1.1 netlist, not the patch
finder, proves it complete. The IR figures rest on an assumed chip grid,
stated in the integration notes, and the chip's own drop to its straps adds to
them. The timing models hold the block's 5% on-chip variation inside their
setup and hold arcs, so a chip timed with another derate reads input checks
off by the difference. A core reset needs `clk_core` running and acts two
edges after `rst_core_n` falls, which keeps every memory's contents. The SRAM
simulation models in `tb/models` are the project's own, written from the
kit's behaviour, with a rule that scrambles a memory whose pins move off the
clock edge.

## Building

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the hand-off views of 1.0 in `build/vpe/views` (GDS, abstract LEF, Liberty and SDC per mode and corner, netlist, SPEF at both corners) |
| `make views-commit`, `make views-commit-eco` | copy the rebuilt abstract and timing models of 1.0 into `views/` and of 1.1 into `views/1.1/`, which sign-off compares with the rebuilt ones |
| `make timing-eco` | the timing ECO on the routed 1.0 database, where the final layout needs one |
| `make functional-eco` | release 1.1: applies `eco/` to a copy, synthesizes it, finds the patch and brings it into the routed 1.0 database |
| `make vpe133`, `make vpe133-STEP` | release 1.2: the grade's synthesis, layout and views in `build/vpe133`, or one step of them with the grade's settings (for example `make vpe133-place`) |
| `make views-commit-grade` | copy the grade's rebuilt abstract and timing models into `views/vpe133/` |
| `make vpe_lp`, `make vpe_lp-STEP` | release 1.3: the patched sources' synthesis, layout with spare cells, forced timing ECO and views in `build/vpe_lp`, or one step of them (for example `make vpe_lp-place`); `make views-commit-lp` copies its abstract and models into `views/vpe_lp/` |
| `make vpe_lp-eco-metal-eco`, `make vpe_lp-eco-STEP` | release 1.4: the metal-only change on a copy of the signed-off 1.3 database in `build/vpe_lp_eco` (after `make vpe_lp` and `make lpe-synth`), or a step with its settings (for example `make vpe_lp-eco-signoff-views`); `make views-commit-lpe` copies its abstract and models into `views/vpe_lp-eco/`; `make lpe-trial` maps the trial of the late term in `build/vpe_lp_trial` |
| `make vpe_lp-fix`, `make vpe_lp-fix-STEP`, `make signoff-lpf` | the mended 1.4: `lp-fix/` applied to a copy of the 1.4 sources, its synthesis, layout with spare cells in the outline of 1.1, timing ECO where the routed layout fails, and views in `build/vpe_lp_fix`, or one step with its settings (for example `make vpe_lp-fix-place`, `make vpe_lp-fix-reset-domains`); `make signoff-lpf` signs it off with its project checks (`SIGNOFF_LPF_FLAGS` passes `--record`), and `make views-commit-lpf` copies its abstract and models into `views/vpe_lp-fix/` |
| `make vpe_w8k`, `make vpe_w8k-STEP`, `make signoff-w8k` | the derivative: `w8k/` applied to a copy of the `vpe_lp-fix` sources, its synthesis, layout with spare cells, timing ECO where the routed layout fails hold, and views in `build/vpe_w8k`, or one step with its settings (for example `make vpe_w8k-place`, `make vpe_w8k-macro-report`, `make vpe_w8k-power-report STAGE=3_place`, `make vpe_w8k-hold-classes` for the flow's hold buffers by endpoint class); `make signoff-w8k` signs it off with its project checks (`SIGNOFF_W8K_FLAGS` passes `--record`) |
| `make -f tests/checks.mk reset-domains NETLIST=...`, `... reset-domains-bad` | the reset-domain check of a synthesized netlist (each domain's reset reaches the other domain only at a synchronizer's first stage), and its bad case, which plants faults into a copy of a netlist that passes |
| `make -f tests/checks.mk bridge-unit`, `... bridge-unit-bad` | the bridge's unit bench on a source tree (`BRIDGE_SRC`, 1.4's by default) with the `ID` of that design (`BRIDGE_ID`), and its bad case, which expects 1.0's `ID` on 1.4 and must fail |
| `make vpe_lp-eco-timing-points POINTS=...`, `make vpe_lp-eco-mask-diff`, `make vpe_lp-eco-eco-picture` | arrival and slack at the listed pins at both corners (prefix `vpe_lp-` for 1.3), the GDS layers that differ from 1.3, and the picture of the change |
| `make power-report STAGE=...` | power by group, unit and clock gate of a saved stage, from the bench's workload simulated on its netlist (prefix `vpe_lp-` for 1.3); `make power-breakdown` gives the same tables for a sign-off power table |
| `make lp-branch-delays` | the expected delay below a clock gate by region, measured on the routed 1.1 layout, which `vpe_lp` times its gates' enables with at placement |
| `make path-classes`, `make macro-report` | failing or near-critical paths of a saved stage by class, and each SRAM's read and input slacks and clock advance (prefix `vpe133-` for the grade) |
| `make power-sources` | the IR check's feed points at the chip's strap crossings, from the 1.1 abstract |
| `make signoff` | all of the above from a clean checkout, the sign-off runs of 1.0, 1.1, the grade, `vpe_lp`, `vpe_lp-eco`, `vpe_lp-fix` and `vpe_w8k`, and the project's own checks on every layout (not yet run as a whole with `vpe_lp-fix` and `vpe_w8k` in it); `make signoff-1.3` and `make signoff-1.4` run those of `vpe_lp` and `vpe_lp-eco` alone (`SIGNOFF_LP_FLAGS` and `SIGNOFF_LPE_FLAGS` pass `--record` or `--release`) |
| `make ci` | the test command: the function checks of 1.0, 1.1, 1.4 and `vpe_lp-fix` (the benches of 1.4 and `vpe_lp-fix` on their RTL), the benches of the grade, `vpe_lp` and `vpe_w8k` on their RTL, the flows of 1.0 and `vpe_w8k` through placement with the checks on unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, equivalence of the placed netlists with their RTL, the early sign-offs and the floorplan and scan checks (spare cells included), the synthesis of `vpe_lp-fix` and the reset-domain check on its netlist and the derivative's with its bad case, and the bridge's unit bench on 1.4, `vpe_lp-fix` and `vpe_w8k`. It leaves out the flows of the grade and `vpe_lp`, whose sources no longer change (`make signoff` builds them to GDS), coverage and mutants of every RTL after 1.1, and every check of a routed layout |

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
| `doc/plan.rst` | the specification: units, memories, pipeline, floorplan, clocks, scan, the speed grade, the power recovery, the metal-only change, the mended 1.4 `vpe_lp-fix` and the derivative `vpe_w8k` with its RTL freeze |
| `doc/interface.rst` | ports, resets, registers, microword, arbitration: what the testbench checks |
| `doc/floorplan.rst` | derivation of the die, channels, halos, reserved tracks, grid and abstract |
| `doc/integration.rst` | notes for the chip: views, pins, clocks, budgets, power, keep-out, resets, test |
| `doc/release_notes.rst` | what a release contains, its sign-off run and its known weaknesses |
| `doc/design_review.rst` | review findings of the plan, their fixes and covering runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the RTL, model and testbench changes of release 1.1 as patches, and the registers that the change reaches |
| `lp/` | the clock-gating patches of release 1.3 (`vpe_lp`), one per unit, applied after `eco/` |
| `lp-fix/` | the mended 1.4, `vpe_lp-fix`: its RTL, model and bench patches, applied after `lp-eco/` |
| `w8k/` | the derivative `vpe_w8k`: its model, RTL and bench patches, applied after `lp-fix/` |
| `lp-eco/` | release 1.4: the RTL, model and testbench patches applied after `lp/`, the spare connections of the metal-only change (`connections.txt`), the pins it times and the trial of its late term (`trial/`) |
| `signoff/` | the sign-off configurations of 1.0, 1.1, the grade, `vpe_lp` (`vpe_lp.toml`), `vpe_lp-eco` (`vpe_lp-eco.toml`, with its frozen table against 1.3), `vpe_lp-fix` (`vpe_lp-fix.toml`) and `vpe_w8k` (`vpe_w8k.toml`, with its IR feed points `vpe_w8k.power.toml`), the locked limits, the generated frozen table of 1.1 and IR feed points, and the list of open items (empty) |
| `views/` | the committed abstract and timing models of 1.0, of 1.1 in `views/1.1/`, of the grade in `views/vpe133/`, of `vpe_lp` in `views/vpe_lp/`, of `vpe_lp-eco` in `views/vpe_lp-eco/` and of `vpe_lp-fix` in `views/vpe_lp-fix/`, generated by `make views`, `make vpe133`, `make vpe_lp`, `make signoff-1.4` and `make signoff-lpf` |
| `constraints/` | the constraints of each mode, `vpe_*.sdc` for 1.0 and 1.1, `vpe133_*.sdc` for the grade, `vpe_lp_*.sdc` for `vpe_lp` and `vpe_lp-eco`, and `vpe_w8k_*.sdc` for the derivative |
