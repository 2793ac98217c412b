run,commit,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,util_pct,cells,area_um2,note
full-flow-scan,7e4eeb7,2026-12-19,final,0.201,0.000,0.084,0,0,51.8,38650,597217,default make with scan swap and stitch and shared tie cells; wns at slow and hold at fast by the flow's extraction; util at the start; cells and area are standard cells without fill
eco-force,7e4eeb7,2026-12-19,eco final,0.201,0.000,0.123,0,0,51.8,39421,602853,ECO_FORCE=1 round on full-flow-scan with nothing to fix; 771 hold buffers pad 27 ends to the 0.1 ns margin; detailed route clean
signoff-full1,518565b,2026-12-19,signoff,0.177,0.000,-2.169,0,0,51.8,38650,597217,whole sign-off run; hold is shift mode (func hold 0.071 at fast); drc and lvs clean; see signoff-full1.rst
scan-ports-shift-hold,518565b,2026-12-20,final,0.106,0.000,0.049,0,0,51.8,39230,599735,sign-off figures (setup at slow and hold at fast in func); scan ports buffered at the stitch; shift crossings bounded; slew and capacitance repaired to 80% of the limits and setup to 0.3 ns; drc is the router's count
synthesis-count,3bdc84b,2026-12-20,synthesis,,,,,,,31817,999787,cell count at synthesis: 31817 cells (4407 registers); 1679 a lane; placed WNS before repair -5.62 ns; see synthesis-count.rst
signoff-base,3bdc84b,2026-12-20,signoff,-0.233,-0.342,0.067,0,0,51.8,38764,597417,whole sign-off of the flow's final layout: fails setup and slew only; see signoff-eco.rst
signoff-eco,d9191e5,2026-12-20,signoff,0.073,0.000,0.123,0,0,51.8,39725,604676,ECO against the sign-off's extraction: 960 hold buffers and 3 resized cells; SIGNOFF PASS; see signoff-eco.rst
placement-repair,b81cd26,2026-12-20,final,0.494,0.000,0.089,0,0,51.8,38866,601633,flow's final report with setup repair at placement and the bridge's read capture; placed WNS +0.54 ns; see placement-repair.rst
signoff-res-first,02249b5,2026-12-20,signoff,0.421,0.000,0.073,0,0,51.8,38866,601633,whole sign-off of the flow's final layout with no ECO needed; SIGNOFF PASS; see signoff-res-first.rst
signoff-res-first,1a341de,2026-12-20,signoff,0.421,0.000,0.073,0,0,51.8,38866,601633,the same layout with the bench that times the core's load-use waits; mutants 27 of 30; SIGNOFF PASS; see signoff-res-first.rst
shift1,1a341de,2026-12-20,slack,0.421,0.000,-2.601,0,-,51.8,38866,601633,layout of 1a341de timed with the chain-end budgets in shift; hold is the worst shift end (slow); see chain-ends-abstract.rst
shift2,uncommitted,2026-12-20,slack,0.118,0.000,0.002,0,-,51.8,-,-,shift hold step with a 0.1 ns margin; working tree before 710bc1c; setup lost on nets that detour round the microcode memory; see chain-ends-abstract.rst
shift3,uncommitted,2026-12-20,slack,0.390,0.000,0.043,0,-,51.8,-,-,slew repaired to half its limit and chain ends to 0.4 ns; working tree before 51321ec; hold at the result memory's data; see chain-ends-abstract.rst
shift4,51321ec,2026-12-20,slack,0.351,0.000,0.088,0,-,51.8,39504,608724,memory inputs repaired with 0.1 ns more hold; see chain-ends-abstract.rst
signoff-chain-ends,d9b6c97,2026-12-20,signoff,0.351,0.000,0.088,0,0,51.8,39504,608724,make signoff --record from a clean clone; SIGNOFF PASS; see signoff-chain-ends.rst
release-lock,7191439,2026-12-20,signoff,0.351,0.000,0.088,0,-,51.8,39504,608724,make signoff with --release from a clean clone beside the lock; lock failed on the chain-end budgets set against the pin outside the locked limits; stopped after the timing checks passed; see release-1.0.rst
release-early,94c82e4,2026-12-20,signoff,0.351,0.000,0.088,0,0,51.8,39504,608724,make signoff with --release from a clean clone beside the lock; SIGNOFF PASS but CI's early run failed the scan_out bound at this commit; see release-1.0.rst
release-1.0,cf4a3b7,2026-12-20,signoff,0.351,0.000,0.088,0,0,51.8,39504,608724,make signoff with --release from a clean clone beside the lock; SIGNOFF PASS with lock and record binding; see release-1.0.rst
functional-eco-so1,24dca99,2026-12-20,signoff,-2.235,-33.240,0.088,0,0,51.8,39702,610306,release 1.1 functional ECO on the 1.0 layout; working tree; patch of 440 cells without setup repair; frozen failed on the swept gates; see functional-eco-1.1.rst
functional-eco-so2,71efeb9,2026-12-20,signoff,0.118,0.000,0.087,0,0,51.8,39775,610859,the same with setup repair of the new logic and the swept gates in the frozen table; every check passed but rebuilt (1.1 views not yet committed) and record; see functional-eco-1.1.rst
record-1.1-first,117d07e,2026-12-20,eco layout,-,-,-,-,-,51.8,-,-,first make signoff-1.1 --record from a clean clone; the ECO's layout was written but the make rule looked for FLW-97 and stopped before sign-off; fixed in caf2edc; see release-1.1.rst
record-1.1,caf2edc,2026-12-20,signoff,0.118,0.000,0.087,0,0,51.8,39775,610859,make signoff-1.1 with --record for the ECO configuration from a clean clone; SIGNOFF PASS; all project checks passed; see release-1.1.rst
release-1.1,5262b4a,2026-12-20,signoff,0.118,0.000,0.087,0,0,51.8,39775,610859,make signoff with --release on the ECO configuration from a clean clone beside the lock; 1.0 rebuilt and SIGNOFF PASS with its record; 1.1 SIGNOFF PASS with lock record and frozen binding; see release-1.1.rst
vpe133-first,da5ebbe,2026-12-20,final,-0.386,-57.838,-,-,0,52.1,-,-,grade vpe133 at 7.5 ns with 1.0's settings; flow's extraction; 207 failing endpoints led by the program and data memory reads; see vpe133-layout.rst
vpe133-clock-plan,da5ebbe,2026-12-20,final,-0.091,-0.363,-,-,-,52.1,-,-,planned earlier clocks of the program and data memories (0.603 and 0.536 ns built) and scan_out from the mean arrival; only the bus reset's recovery at four synchronizers fails; see vpe133-layout.rst
vpe133-captures,a3896b4,2026-12-20,final,0.104,0.000,-,-,-,52.1,-,-,capture registers at the memory pins and the bus reset bounded to one fabric period; sign-off extraction +0.091 setup and +0.067 hold; its first sign-off failed power and sdc and was stopped in drc; see vpe133-layout.rst
vpe133-chain-ends,2de41ec,2026-12-20,final,0.130,0.000,-,-,-,52.1,-,-,trial layout in a scratch folder with chain ends on the registers nearest their scan_out pins (279 to 311 um); see vpe133-layout.rst
record-1.2,e0548e7,2026-12-20,signoff,0.066,0.000,0.076,0,0,52.1,40228,613222,make signoff-1.2 with --record in the working tree with build/vpe133 rebuilt; SIGNOFF PASS; all project checks of the grade passed; see release-1.2.rst
release-1.2,341bbc3,2026-12-20,signoff,0.066,0.000,0.076,0,0,52.1,40228,613222,make signoff with --release on the ECO and grade configurations from a clean clone beside the lock; 1.0 PASS with its record; 1.1 PASS with lock record and frozen binding; vpe133 PASS with lock and record binding; every project check passed; see release-1.2.rst
vpe133-signoff-first,a3896b4,2026-12-20,signoff,0.091,0.000,0.067,-,-,52.1,-,-,first sign-off of the grade on the vpe133-captures layout; power failed (workload at 8.474 ns) and sdc failed (scan_out without a minimum output delay); stopped in drc; slacks as the timing ECO read them; fixed in 42e7c02; see vpe133-layout.rst
ci-grade-first,9e16e4c,2026-12-20,early,-,-,-,-,-,52.1,-,-,first CI run with the grade; its early sign-off failed constrained (scan_out setup budget with hold cut) and sdc (no port budget for scan_out); fixed in 67b9de2; see release-1.2.rst
vpe_lp-bare,a7bbe0c,2026-12-20,final,0.420,0.000,-,-,-,51.7,-,-,vpe_lp flow with spare cells and gate enable timing on the unpatched 1.1 sources; a sign-off trial stopped on tie nets named like their cells; see vpe_lp-layout.rst
vpe_lp-fabric,3a1c598,2026-12-20,place,-0.07,-0.21,-,-,-,-,-,-,"patches 20 to 29 (result output, pixel input, bridge, bus slave); 27.62 mW at placement by the power report against 29.97 for 1.0; see vpe_lp-layout.rst"
vpe_lp-coprocessor,3a1c598,2026-12-20,final,0.35,0.000,-,-,-,-,-,-,and patches 30 to 33; 25.18 mW placed and 33.18 routed; a sign-off trial stopped on arrays read as memories; see vpe_lp-layout.rst
vpe_lp-lanes,3a1c598,2026-12-20,final,-0.09,-0.18,-,-,-,-,-,-,and patches 34 and 40 to 49; 23.95 mW placed and 30.34 routed; see vpe_lp-layout.rst
vpe_lp-all,8d0380e,2026-12-20,final,0.32,0.000,-,-,-,53.5,-,-,the full series with the core (10 to 19); 20.76 mW placed and 25.82 routed; 85 gates; see vpe_lp-layout.rst
vpe_lp-signoff-first,8d0380e,2026-12-20,signoff,0.033,0.000,0.092,0,0,53.5,-,638450,first sign-off of vpe_lp; failed sdc (chain-end bounds against a 3.2 ns insertion) and rebuilt and record; the floorplan check and the SDC view check failed; power 26.115 mW; see vpe_lp-layout.rst
vpe_lp-signoff-second,a026c11,2026-12-20,signoff,0.031,0.000,0.131,0,0,53.5,43447,645418,forced timing ECO (922 hold buffers); every check but record passed; power 26.187 mW; see vpe_lp-layout.rst
record-1.3,bf01c85,2026-12-20,signoff,0.031,0.000,0.131,0,0,53.5,43447,645418,make signoff-1.3 with --record in the working tree with build/vpe_lp rebuilt; SIGNOFF PASS; 26.187 mW; all project checks of vpe_lp passed; see release-1.3.rst
ci-lp-first,bf01c85,2026-12-20,early,-,-,-,-,-,53.5,-,-,make ci in a clean clone with vpe_lp on seven cores; 31 steps passed in 20 minutes; see release-1.3.rst
release-1.3,cda57f3,2026-12-21,signoff,0.031,0.000,0.131,0,0,53.5,43447,645418,make signoff with --release on the ECO grade and vpe_lp configurations from a clean clone beside the lock; 1.0 PASS with its record; 1.1 PASS with lock record and frozen binding; vpe133 and vpe_lp PASS with lock and record binding; every project check passed; 106 minutes; see release-1.3.rst
ci-1.3,cda57f3,2026-12-21,early,-,-,-,-,-,53.5,-,-,.ci/run in a clean clone with an empty HOME on three cores; 31 steps passed in 24 minutes; see release-1.3.rst
lpe-trial-1,5977288,2026-12-21,eco signoff,-0.026,-0.048,0.131,0,0,53.5,43447,645418,working tree on 5977288; trial of the STATUS term alone (lp-eco/trial) on the 1.3 layout; select tapped 230 um from its NOR2 driver; frozen equiv routing antenna passed; setup failed on bus_rdata[14]; see vpe_lp-eco.rst
lpe-mapping-b,5977288,2026-12-21,eco signoff,0.005,0.000,0.131,0,0,53.5,43447,645418,working tree on 5977288; full change with the select tapped by the nearest group and a multiplexer behind the read data's last gate; see vpe_lp-eco.rst
lpe-mapping-c,16a0599,2026-12-21,eco signoff,0.028,0.000,0.131,0,0,53.5,43447,645418,term on the hold input of the read data's last gate (trial 2 +0.031); store decode tapped at its AND2 lost 0.33 ns; see vpe_lp-eco.rst
lpe-mapping-d,01119ce,2026-12-21,eco signoff,0.028,0.000,0.131,0,0,53.5,43447,645418,kept mapping: store decode after its 4x buffer; 23 layout and logic checks passed with --only; 39 nets rerouted; see vpe_lp-eco.rst
ci-1.4,17c213b,2026-12-21,early,-,-,-,-,-,53.5,-,-,.ci/run in a clean clone with an empty HOME on three cores while the release run held twelve; 33 steps passed in 25 minutes; the bench of 1.4 on its RTL on the flow's cores (809 s); see release-1.4.rst
release-1.4,17c213b,2026-12-21,signoff,0.028,0.000,0.131,0,0,53.5,43447,645418,make signoff with --release on the ECO grade vpe_lp and vpe_lp-eco configurations from a clean clone beside the lock; all five PASS with lock and record binding (frozen on 1.1 and 1.4); every project check passed; 134 minutes; see release-1.4.rst
record-1.4-first,e936ff8,2026-12-21,signoff,0.028,0.000,0.131,0,0,53.5,43447,645418,working tree on e936ff8 with the bench patches; make signoff-1.4 with --record and build/vpe_lp_eco rebuilt from nothing; 28 passed but size equiv and gatesim failed on a missing synthesis netlist; signoff-1.4 now synthesizes first; see vpe_lp-eco.rst
record-1.4,91b2525,2026-12-21,signoff,0.028,0.000,0.131,0,0,53.5,43447,645418,working tree on 91b2525; lpe-synth then signoff run signoff/vpe_lp-eco.toml --record on the layout and views of record-1.4-first; SIGNOFF PASS 31 passed; 16 rows written to signoff.csv; 26.198 mW; every project check of the layout passed; see release-1.4.rst
w8k-banks-only,f711daa,2026-12-21,place,0.392,0.000,-,-,-,51.8,-,-,working tree; vpe_w8k flow on the 1.4 RTL with only the four banks swapped to 512 x 32; placement estimate; 410 spares in all eighths; see vpe_w8k-floorplan.rst
w8k-first,2b68a73,2026-12-21,final,0.390,0.000,0.070,-,138,51.8,41996,636965,working tree; derivative RTL; die 1671.84 x 1194.48; 138 Metal1 rail ends off the manufacturing grid at the keep-out's west edge; see vpe_w8k-floorplan.rst
w8k-keepout-grid,2b68a73,2026-12-21,final,0.459,0.000,0.075,-,0,51.8,41989,635497,working tree; die widened to 1672.80 so that the keep-out's west edge lies on a site; slack electrical sdc and constrained passed with --only (setup 0.415 hold 0.083); see vpe_w8k-floorplan.rst
w8k-signoff-first,019df40,2026-12-21,signoff,0.415,0.000,0.083,-,0,51.8,41989,635497,working tree; make signoff-w8k on the first layout of the derivative's RTL; 29 passed and record ERROR (no recorded figures yet); 26.957 mW; bank reads +0.506 to +0.974 with buffers ahead of banks 1 and 3; see vpe_w8k-first-pass.rst
w8k-record,7de30e5,2026-12-21,signoff,0.505,0.000,0.086,-,0,51.8,42023,637072,working tree with documents changed only; make signoff-w8k with --record from an empty build folder; capture registers held at the memory pins; SIGNOFF PASS 29 passed; 17 rows written to signoff.csv (b54c6a5); 27.491 mW; every project check passed; see vpe_w8k-first-pass.rst
w8k-check,8dbe2de,2026-12-21,signoff,0.505,0.000,0.086,-,0,51.8,42023,637072,clean clone; make signoff-w8k without --record from an empty build folder at twelve threads; same layout as w8k-record (final DEF equal); SIGNOFF PASS 30 passed with record binding 19 of 19; every project check passed; 3780 s; see vpe_w8k-first-pass.rst
w8k-balance-10ps,7de30e5,2026-12-21,cts,-,-,-,-,-,51.8,-,-,working tree; the record run's placed database taken through the tree with a 10 ps balance tolerance at three threads; one sg13g2_buf_1 before each of 15 gates moved their branches to 45 to 97 ps late; see vpe_w8k-first-pass.rst
lp-balance-3t,7de30e5,2026-12-21,final,0.32,0.000,-,-,-,53.5,-,-,working tree; vpe_lp with the balance step at three threads; gates within 27 ps after the tree and nothing added; worst fetch counter +0.685 on the flow's extraction; see vpe_w8k-first-pass.rst
lp-reread-8t,17c213b,2026-12-21,eco final,0.032,0.000,0.004,-,-,53.5,-,-,clean clone; make vpe_lp-timing-eco at eight threads; timing ECO read setup 0.032 and fast hold 0.004 before its change as in 1.3; the fetch counter path read with the sign-off extraction; see vpe_w8k-first-pass.rst
lp-nominal-cap,eca0d90,2026-12-21,final (timed),0.032,0.000,0.004,-,-,53.5,42534,-,working tree; 1.3 rebuilt by make vpe_lp-timing-eco at eight threads; timed at the slow corner with the sign-off's typical SPEF (nominal capacitance) the fetch counter path has +0.632 against +0.032 with its slow SPEF (1.12 times); hold is the timing ECO's fast reading; see vpe_w8k-wire-estimates.rst
lp-rc-8t,a24afd3,2026-12-21,signoff slack,0.351,0.000,0.075,-,-,53.5,43117,-,working tree with the content of a24afd3; 1.3's netlist with its settings and layer_rc.tcl at eight threads; signoff run --only slack passed; the fetch counter path +0.537; an experiment not a release; see vpe_w8k-wire-estimates.rst
w8k-signoff-rc,a24afd3,2026-12-21,signoff,0.575,0.000,0.086,-,0,51.8,42795,649650,working tree; make signoff-w8k with --record from an empty build folder at twelve threads; SIGNOFF FAIL 28 passed; clocks failed: clock slew 196 ps at the typical corner (limit 150) on a leaf whose capture register the repair after the tree moved 227 um; 27.661 mW; see vpe_w8k-wire-estimates.rst
w8k-quick-hold,7817c3b,2026-12-21,signoff slack clocks electrical,0.667,0.000,0.090,-,-,51.8,-,-,the tree of 7817c3b before its commit; stages 4 to 6 built again with the capture registers held through the repair after the tree; the three groups passed; see vpe_w8k-wire-estimates.rst
w8k-record-rc,7817c3b,2026-12-21,signoff,0.667,0.000,0.090,0,0,51.8,43135,648615,working tree with documents changed only; make signoff-w8k with --record from an empty build folder at twelve threads; SIGNOFF PASS 29 passed; figures written to signoff.csv (7c18f5c); 27.603 mW; every project check passed; see vpe_w8k-wire-estimates.rst
earlier-layouts-3t,a24afd3,2026-12-21,final,-,-,-,-,-,-,-,-,clean clones at eca0d90 and a24afd3; make vpe_lp-final final vpe133-final at three threads; databases DEF netlist SPEF equal and GDS equal but for header dates; see vpe_w8k-wire-estimates.rst
earlier-layouts-7817c3b,7817c3b,2026-12-21,final,-,-,-,-,-,-,-,-,clean clone at 7817c3b; make vpe133-final vpe_lp-final final at three threads; databases DEF netlist SPEF equal to those at a24afd3 and GDS equal but for header dates; see vpe_w8k-wire-estimates.rst
w8k-check-rc,4736bda,2026-12-21,signoff,0.667,0.000,0.090,0,0,51.8,43135,648615,clean clone outside the project's folder; make signoff-w8k without --record from an empty build folder at twelve threads; same layout as w8k-record-rc (final DEF equal); SIGNOFF PASS 29 passed with record binding 19 of 19 (lock not applicable there); every project check passed; 2755 s; see vpe_w8k-wire-estimates.rst
lpf-first,05bcf53,2026-12-22,cts,-,-,-,-,-,-,-,-,vpe_lp-fix and vpe_w8k with rst_fabric_n straight into u_fabric_ready; the repair after the tree worked on u_fabric_ready.stage1 at -0.0 ns (the port's 6.7 ns input budget inside the crossing's one-period bound); both stopped; see vpe_lp-fix.rst
lpf-second,05bcf53,2026-12-22,signoff,0.449,0.000,0.077,0,0,53.8,-,-,fabric_up register; signoff run without --record; 26 passed; bench coverage mutants gatesim failed on 1.4's doorbell expectations (bench patch held only the ID) and record had no row; see vpe_lp-fix.rst
w8k-second,05bcf53,2026-12-22,signoff,0.791,0.000,0.075,0,0,50.9,-,-,the same sources on the derivative; 24 passed; bench failed also its core-reset run (a read one answer behind after a short core reset) and goals failed die_area_um2 2.0234e6 (die sized anew 1672.80 x 1209.60); see vpe_lp-fix.rst
lpf-record-first,ba41129,2026-12-22,signoff,0.452,0.000,0.081,0,0,53.8,42859,650147,make signoff-lpf SIGNOFF_LPF_FLAGS=--record at six threads; come-up handshake before the review; replaced by lpf-record; SIGNOFF PASS 30 passed; timing ECO found nothing; every project check passed; 26.45 mW; see vpe_lp-fix.rst
w8k-record-first,ba41129,2026-12-22,signoff,0.507,0.000,0.112,0,0,52.0,44379,663018,make signoff-w8k SIGNOFF_W8K_FLAGS=--record at six threads on the mended sources in the frozen outline; timing ECO inserted 1042 hold buffers for 2 endpoints at -0.043 ns; SIGNOFF PASS 29 passed; every project check passed; 28.56 mW; replaced by w8k-record-mended; see vpe_lp-fix.rst
limits-1.0-1.4,d6b5f3f,2026-12-22,signoff,-,-,-,-,-,-,-,-,layouts of 1.0 to 1.4 rebuilt at four threads; signoff run --only lock size goals bench placement power frozen with the limits of 075e0f5; PARTIAL for each with every check run passed; 30457 to 32244 logic cells at most 48000; see vpe_lp-fix.rst
records-stopped,5032e83,2026-12-22,signoff,-,-,-,-,-,-,-,-,both record runs on the bridge with cleared return synchronizers; crossings failed on two unlisted crossings of rst_fabric_n into u_fabric_down_seen; stopped; see vpe_lp-fix.rst
ci-scan-en,c61d43f,2026-12-22,place,-,-,-,-,-,-,-,-,CI failed w8k-floorplan: scan_en tree largest fanout 9 at eight threads; the derivative's record run at six threads had the same node and was stopped; see vpe_lp-fix.rst
lpf-record,c61d43f,2026-12-22,signoff,0.437,0.000,0.096,0,0,53.6,43544,653003,make signoff-lpf SIGNOFF_LPF_FLAGS=--record at six threads; return synchronizers cleared by their own reset; SIGNOFF PASS 30 passed; timing ECO found nothing; every project check passed; 26.52 mW; see vpe_lp-fix.rst
w8k-record-mended,48ab439,2026-12-22,signoff,0.582,0.000,0.091,0,0,51.9,43105,653088,make signoff-w8k SIGNOFF_W8K_FLAGS=--record from an empty build folder at six threads; frozen outline; one scan enable node split; timing ECO found nothing; SIGNOFF PASS 29 passed; every project check passed; 27.35 mW; see vpe_lp-fix.rst
