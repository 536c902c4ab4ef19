# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Routed bank partition](runs/ddf_bank_route.png)

The picture is the routed bank partition (four table macros along the north edge, the forwarding and compare logic in the two pin channels and the band below them), drawn from its GDS of the second pass (`runs/second_pass.rst`; the third and fourth passes rebuilt it byte for byte). The routed signature partition of the third pass (`runs/third_pass.rst`) is in `runs/ddf_sig_route.png`, the placed top of the eleventh pass (its M8 and M9 straps over the whole die) in `runs/ddf_top_place.png`, and the top's final database of the fourteenth pass (`runs/fourteenth_pass.rst`; seven detailed-route passes and the ECO stage, 631 violations left) in `runs/ddf_top_route.png`, where the channels' cell outlines hide their wiring at that scale.

## Targets and results

The fourteenth pass (`runs/fourteenth_pass.rst`) built every level under make from an empty build folder on the flow of c3765c8 (`make -j3`, 4 hours 10 minutes), the top to its final database and GDS for the first time since the eighth pass, and then ran `make signoff RECORD=1` on that build; every step ran, and it ended `SIGN-OFF FAIL: flat-timing check-targets check-floorplan signoff-ddf_top_revb` (flat timing misses at every corner, the top's channel north of the signature partition is 13.50 um against 12 um, and B's run failed its `rtl` check, which is now listed). Both partitions signed off again (SIGNOFF PASS) with the figures of their records, and the top's run is SIGNOFF OPEN with six open checks, each miss listed in `signoff/pending` with this run's figure: setup -405.8 ps at SS, hold -7.2 ps at SS, port skew up to 55.8 ps, one register clock pin at 82.3 ps, 84 slew pins, 631 router violations, 168 LVS shorts and 8 DRC rule items. The drop fed at the bumps, read on a final top for the first time, passes (1.49% VDD, 1.33% VSS). The runs are recorded in `runs/signoff.csv` at 3ed7819. Revision B's respin had stopped on this top as reported (DRT-0300 at the same script line, reproduced with c3765c8's script); with 2be4f67's script it cleared A's stored access points, found pin access as A's stages do, routed the same way and wrote B, whose run is described under the top's table. B's sign-off run now builds B's sources first (df32b16), which it had not done on a clean build.

The thirteenth pass (`runs/thirteenth_pass.rst`) measured the top's static drop from the bumps with the sign-off command's `power` and `ir` checks on a scratch route (one detailed-route pass of the twelfth pass's tree-stage database): 1.49% VDD and 1.33% VSS of 2.0%, at 135.5 mW, 1.86% summed with the bank's 0.37%; no final top database has been read so. Those runs found that the tree stage left the eight trunk buffers' supply pins on no net (`global_connect` skips dont_touch cells), which the stage now mends. It also found that the partitions' timing views and measured insertion were written on ideal wires (extraction alone does not annotate the timer in this OpenROAD), so every earlier top run read the partitions without their inner wires; the views now read their SPEF back (bank insertion 240.0 ps against 186.2, signature 257.3 against 201.9), and the top was placed again on them. The tree stage now balances the gated and free branches in either direction and repairs no hold, the global-route stage routes the trunk alone again and repairs setup only, and hold is left to the ECO stage. Under make, on the flow of 94eaf8c (the pass's tree-stage run four and global-route run two), the tree stage ended at -123.3 ps of setup at SS (TNS -3.4 ns) and -121.1 ps of hold at FF, and the global-route stage at -79.4 ps of setup (14 endpoints) and -117.7 ps of hold. The scratch drop figures come from the sign-off command 1.6d on the flow of 85b4eee. That pass did not run the route, ECO and final stages; the fourteenth pass ran them on the same flow.

The twelfth pass (`runs/twelfth_pass.rst`) found why the top's tree route overflowed: all four banks' pins face the central channel, and with M2 50%, M3 30% and 10% above held back that channel had too little horizontal capacity, so the router sent nets round by the edge channels and across the banks (a 79 um net took 589 um of route), and setup read -1.36 ns at SS on those routes. The top now holds back M2 30%, M3 20% and 5% above (59b5d8b): a scratch global route of the placed top then ended with no overflow after 12 rounds (127 after 30 before, 418,617 um of wire against 467,704), and the tree stage's own tree route had none. The tree stage now repairs slew and capacitance before setup (59b5d8b), and renames its trunk buffers before the router first reads the design (85b4eee). Under make it then wrote its database for the first time since the eighth pass: setup -150.1 ps at SS, hold -104.7 ps at FF and 128 pins over the slew limit. Its hold repair inserted 35 buffers for 5,259 endpoints in about 50 minutes, since each buffer makes the estimator route its nets again globally, and the hold misses come from the gated tree's top nets, whose wire delay (up to 156 ps a net at FF) the free branch's padding buffers match at SS only. The global-route stage then ran on that database and was stopped at the start of its setup repair: the tree stage's database holds no wired net, where the tree route's kept database holds the wires of both trunk nets, so a later step of the stage drops the trunk's detailed route (which one was not found; in a scratch session on the kept tree-route database, estimates, extraction, legalization, a buffer insertion, `repair_design` and `global_connect` each left the wires in place). The global stage's fresh route then routed the trunk again, and on those routes the registers' mean insertion at SS read 931.4 ps against 775.3 ps, a tap's input 706.2 ps of slew at TT, setup -1,110.3 ps at SS and hold -330.8 ps at FF. No top final database was built in that pass.

The eleventh pass (`runs/eleventh_pass.rst`) rebuilt every level under plain make from an empty build folder. Both partitions signed off again (SIGNOFF PASS; the bank on its new 175-row outline, recorded at cf18a38, with its target check now passing). The top's static drop is now fed at the bumps in both top sign-off configurations, and its grid was widened for that feed (scratch solve at the partitions' pins: 1.46% VDD and 1.27% VSS, against 2.75% and 2.14% on the old grid; the top's own cells not included). A top wire on a reserved M7 track stops the final stage and revision B's respin, and `make signoff` builds and signs off revision B. The top's clock trunk is routed alone, globally and in detail, ahead of the signal nets and kept (0 violations; 243 um of global route for the two trunk nets, against 833 um amid the signal nets in the tenth pass), and the tree stage then balanced every partition's pin to its lead within tolerance, where the tenth pass's stopped at bank 0's tap. Its tree route overflowed by 815, and its first setup repair did not end (the twelfth pass found both causes, below).

The tenth pass (`runs/tenth_pass.rst`, flow of 7a6d9a0) found why the top's global route overflowed over the west banks: this OpenROAD's global router counts no M7 over a hardened block, though the partitions' abstracts stop at M6 (196,334 M7 resources on the placed top, 571,206 with the partitions read as core cells). Every global route and pin-access step of the top now reads the partitions as core cells (be74879, 7a6d9a0), and a scratch global route of the ninth pass's placed top then ended with 0 overflow under the held-back capacities (457,144 um of wire, M7 9.5% used), where it had overflowed by 6,047. The top's tree stage was run four times under make on that placement: its tree route's overflow went from 1,841 to 170, but the last run stopped at bank 0's clock tap, whose pin came about 185 ps later than the taps were built for, since the partition clock trunk took 833 um of route for a 138 um span. At the tenth pass's commits `make` therefore did not build the top past its tree (routed alone in a scratch session, the trunk took 163 um of guides). A fourth trial of the units in their channel sections (seeds left free) converged, and the placer took every unit back to where the free placement had put it.

The ninth pass (`runs/ninth_pass.rst`) changed the RTL at two places named by the eighth pass's reports (924b928: the stash's lowest free entry is registered a cycle ahead, and each bank has its own age-limit register), rebuilt both partitions on new outlines, spares, view slew limits and the signature partition's header hold budget, and signed both off (the bank recorded at 2bbc2b3). The top was rebuilt under make on them with a global-route capacity held back for pin access: its tree stage's global route overflowed by 11,441 and the stage stopped. Before the ninth pass, every level was synthesized from the RTL of 7ea2ece (the assertion guard). In the third pass (`runs/third_pass.rst`, flow of 5c3bfa7) the signature partition was rebuilt from its clock tree, with its profile macros clocked from the tree's root through a feed buffer, and signed off (SIGNOFF PASS, recorded in `runs/signoff.csv` at 9d56922). The bank was run again through make after each flow change and came out byte-identical to its second pass, signed off at 433240b. The top was rebuilt from its floorplan on the doubled M7 grid in the project's own build, with the bank's second-pass views and the signature partition's first-pass views through detailed routing, and its final stage by hand on the signature partition's new views; its full sign-off run is recorded at e1ce976. In the fourth pass (`runs/fourth_pass.rst`, flow of 3a23a5d) the top was rebuilt under make from its clock tree on both partitions' current views, with its tree balanced on a global route of its own and a repair on the route stage's fresh routes; its full sign-off run is recorded at 00937b8. The bank and the signature partition were rebuilt byte for byte and signed off again on their re-streamed GDS with the same figures, also recorded at 00937b8. In the fifth pass (`runs/fifth_pass.rst`) an ECO stage on the top's routed database was written and run (55b9728, `make eco`): its repair on the extracted wires reached -10.7 ps of setup at SS, +10.1 ps of hold at FF and no pin over the slew limit, but the router laid the changed nets out far around their guides in the north channel, and the final stage read -1,853.7 ps on its database. The stage was taken off the way to the final database; the three levels' final databases were rebuilt from their route stages under make with the same figures, both partitions were signed off again on their re-streamed GDS with the same figures, and the top's full sign-off run was repeated on its rebuilt GDS with `--record` (SIGNOFF OPEN, 24 passed, every miss listed in `signoff/pending`; `runs/signoff.csv` unchanged). In the sixth pass (`runs/sixth_pass.rst`, flow of 4e0eb3d) the top's route stage was run again under make with seven detailed-route passes instead of three: the router left 6,542 violations instead of 16,244, and the top's full sign-off run on the new GDS, recorded with `--record` at ce8d3fc, read 2,389 router shorts (4,175), 124 LVS shorts (439) and the same timing within a few picoseconds. A trial that kept the first global route's guides for the nets that the last repair left alone was not taken into the flow. In the seventh pass (`runs/seventh_pass.rst`, flow of 0019211) the top's ECO stage was put on the way to the final database, cut down to a hold repair and a slew repair of the nets to the clock gates' SE pins on the extracted routes, and the final stage now undoes threshold swaps that take hold below zero; the GDS of every level is streamed without write times. Both partitions were signed off again in full on their re-streamed GDS (SIGNOFF PASS, same figures), and the top's full sign-off run, recorded with `--record` at 06ee275, passes hold at every corner (+0.05 ps at FF) and reads 225 slew pins (340 before), with setup at SS as before and more router leftovers (7,181 against 6,542). A clean build (`make signoff` in a fresh clone) was started in the seventh pass. In the eighth pass (`runs/eighth_pass.rst`) it went on through the top's route stage, and its ECO stage then stopped on a pin that the router found without access point (DRT-1231). ce23a55 makes the ECO stage route that pin's net again, and the build went on from there through the final stage and GDS to the end of `make signoff`. Both partitions signed off again (SIGNOFF PASS, the same figures). The top's run is SIGNOFF OPEN with the seventh pass's five open checks: -169.5 ps of setup at SS (-156.0 before), hold +0.3 ps at FF, 2,607 router shorts, 225 LVS shorts and 16 DRC rule items. Flat timing, the target check and the project's other steps gave the seventh pass's results within a few picoseconds (scan shift, kept-net and four-state checks passed). The eighth pass also mended the top's grid at the die's north edge, the cause of the V7.M7.EN.1 markers, on a scratch grid stage (a637a97); that change was held back (d8f8aaa) so that the clean build would not rerun its top, and is in the flow again since 4214e34, though no top GDS has been drawn with it. A 320 ps slew limit in the partitions' views was tried from the top's grid stage to its global route and taken out again (a00893a); since 4214e34 the views carry each partition's own signed-off input slew as the limit. The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

Bank partition (`ddf_bank`), full sign-off run of the eleventh pass (`runs/eleventh_pass.rst`; 175 rows, rebuilt under make from synthesis with the flow of 73e16f5; recorded in `runs/signoff.csv` at cf18a38): SIGNOFF PASS, 28 checks passed. Rebuilt from an empty build folder in the fourteenth pass, its run in `make signoff RECORD=1` gave the same figures to the last digit (SIGNOFF PASS, 28 checks; recorded at 3ed7819).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | +8.4 / +189.9 / +249.8 ps | sign-off run |
| hold at SS / TT / FF | 0 ps | +33.9 / +21.7 / +14.9 ps | sign-off run |
| clock-pin slew; port skew at SS | 60 ps; 42 ps | 28.2 ps; 21.8 ps | sign-off run |
| DRC, LVS | clean | 0 violations, LVS clean (0 router violations) | sign-off run |
| static IR drop | 0.5% in a partition | 0.37% | sign-off run |
| power | none stated | 22.50 mW | sign-off run, top workload |
| electrical, gate-level simulation | Liberty and SDC limits; every run passes | passed | sign-off run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 14 of 20 (with the bank's own bench) | sign-off run |
| die area | goal 3,995 to 4,078 um2 | 4,058.3 um2 | sign-off run (goals) |
| utilization | 52% +-2 | 53.2% on the final database | target check of the eleventh pass |
| cells | none stated | 2,462 synthesized, 3,565 placed | sign-off run |

Signature partition (`ddf_sig`), full sign-off run of the ninth pass (header inputs with a -20 ps hold budget, 3% spares; flow of 4214e34; its record check passed against the third pass's record): SIGNOFF PASS, 29 checks passed. Rebuilt under make in the eleventh pass, its full sign-off run passed again with the same figures (29 checks, record check passed), and again from an empty build folder in the fourteenth pass's `make signoff RECORD=1` (SIGNOFF PASS, 28 checks, the record check not applicable while recording; recorded at 3ed7819).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | +7.7 / +121.2 / +179.0 ps | sign-off run |
| hold at SS / TT / FF | 0 ps | +21.6 / +14.6 / +9.2 ps | sign-off run |
| clock-pin slew at TT; port skew at SS | 60 ps; 42 ps | 25.3 ps; 18.8 ps | sign-off run |
| slew, capacitance | Liberty limits | passed | sign-off run |
| DRC, LVS | clean | DRC passed, LVS clean (0 router violations) | sign-off run |
| static IR drop | 0.5% in a partition | 0.26% | sign-off run |
| power | none stated | 23.13 mW | sign-off run, top workload |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 | sign-off run |
| die area | goal 8,465 to 8,933 um2 | 8,827.8 um2 | sign-off run (goals) |
| utilization | 46% | 45.8% on the final database | target check |
| cells | none stated | 13,001 synthesized, 12,572 at sign-off (buffers and ties aside) | sign-off run |

Top (`ddf_top`), full sign-off run of the fourteenth pass (`runs/fourteenth_pass.rst`): the top built under make from an empty build folder on the flow of c3765c8, whose inputs to A's stages are unchanged since, run in `make signoff RECORD=1 THREADS=8` and recorded in `runs/signoff.csv` at 3ed7819: SIGNOFF OPEN, 23 passed; routing, DRC, LVS, slack, clocks and electrical open, every miss listed in `signoff/pending`. Both partitions' runs of the same `make signoff` passed, so levels passed. The seventh pass's column is its run recorded at 06ee275 (flow of 0019211, RTL before 924b928; `runs/seventh_pass.rst`); the eighth pass's clean build read within a few picoseconds of it (`runs/eighth_pass.rst`).

| target | limit | fourteenth pass | seventh pass | run |
|---|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | -405.8 / -261.7 / -152.0 ps (176 of 14,777 endpoints at SS; `u_decision.has_free[0]` into `req_entry[216]`, whose data net from a BUFx12 over 85.9 fF reaches the pin with 1,243 ps of slew) | -156.0 / +21.4 / +108.0 ps (507 endpoints; a stash clock-gate copy's enable) | sign-off runs |
| hold at SS / TT / FF | 0 ps | -7.2 / +3.6 / +0.8 ps, func and shift (14 endpoints at SS, into the verdict FIFO's scan inputs) | +11.6 / +8.0 / +0.05 ps | sign-off runs |
| output hold | 0 ps | passed | passed | sign-off runs |
| slew, capacitance | Liberty limits | 84 pins over 320 ps at SS, 70 at TT, 74 at FF (worst 1,251 ps at `req_entry[216]`); no driver over | 225 pins at SS, 167 at TT, 165 at FF; 2 drivers over | sign-off runs |
| port buffers | every port buffered | passed | passed | sign-off runs |
| port skew; clock-pin slew at TT | 42 ps; 60 ps | 46.1 ps at SS, 52.3 at TT, 55.8 at FF (34 to 40 of 77 port registers over); 82.3 ps on one register (`u_engine.plan_next[0]`) | 28.4 ps at SS; 40.3 ps | sign-off runs |
| static IR drop | 2.0% for the top | 1.49% VDD, 1.33% VSS, fed at the bumps, worst at bank 3 | 1.57% VDD, 1.58% VSS, fed along every M9 strap (not from the bumps) | sign-off runs |
| power | none stated | 135.4 mW (113.1 mW in the macros) | 135.7 mW | sign-off runs |
| routing, LVS | clean | 23 of 27 router items fail (632 violations, 215 shorts); 168 LVS shorts | 35 of 39 (2,646 shorts); 204 LVS shorts | sign-off runs |
| DRC | clean | 8 of 11 rule items fail (22 markers on 78 of the die's 390 windows, most near x 191 um; no V7.M7.EN.1) | 17 of 20 (240 M4.AUX.3, 230 M4.S.2, 184 M4.S.1; V7.M7.EN.1 118) | sign-off runs |
| crossings, levels | clean; every level signed off | passed; passed | passed; passed | sign-off runs |
| detailed-route violations at the end of the flow | 0 | 631 (the route stage's seven passes left 41; the ECO stage's rerouted nets the rest) | 7,181 (route stage 6,542) | flow logs |
| bench, gate-level simulation, equivalence, coverage, mutants | every run passes | passed (mutants 27 of 30, 18 of 20) | passed (27 of 30, 18 of 20) | sign-off runs |
| cell area; cells placed | none stated | 5,916.9 um2; 34,769 | 6,105.0 um2; 38,878 | sign-off runs |

Revision B (`ddf_top_revb`), respun by `make revb-pnr` from the fourteenth pass's A (2be4f67's script, 41 minutes at 4 threads: 2 spare gates for the drop, a spare flop with 5 gates for STATUS bit 2, only the changed nets routed, 635 router violations left): its full sign-off run in `make signoff RECORD=1` read SIGNOFF FAIL, 23 passed, on its `rtl` check (1 of 6,922 registers, `u_sequencer.cleared`, not matched to B's RTL, with three generically named flops of the netlist left without a partner; the sequencer is the same in A and B, and A's run matched every register), with routing, DRC, LVS, slack, clocks and electrical open. Frozen (9 of 9: placement, base layers, netlist, ports, pins, outline, clock tree), equivalence, bench, gate-level simulation, coverage, mutants, drop and goals passed. Its slacks and leftovers are A's, but for its hold: -14.4 ps at FF and -6.3 ps at TT on B's STATUS bit 2 path (`spare_24_flop` into `access_rdata[2]`), which the respin routes but cannot buffer, and A's -7.2 ps at SS. With the `rtl` miss in `signoff/pending` beside B's other misses, B's run made once more on its own read SIGNOFF OPEN, 23 passed, with the same figures, recorded in `runs/signoff.csv` at 3ed7819. The XOR of every layer below M1 against A found no difference in 17 layers, each change stays within its gate limit (`make revb-gates`, 3 of 3), and B's netlist shifts all nine chains.

Whole design:

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 840 ps | bank +8.4 ps and signature +7.7 ps signed off (fourteenth pass's runs, the figures of their records); top, fourteenth pass's clean build: -123.3 ps after its tree on the tree's routes, -79.4 ps on its global routes after repair, -253.5 ps at the route stage, -443.4 ps extracted after the ECO stage's hold repair, -448.2 ps at the final stage before its threshold swaps and -405.8 ps after 2,169 swaps, the same at sign-off (hold -7.2 ps at SS); seventh pass -156.0 ps at sign-off after 3,887 swaps (hold +0.05 ps), eighth pass's clean build -169.5 ps | sign-off runs, flow logs of the fourteenth, seventh and eighth passes |
| flat timing, whole hierarchy | 0 ps | setup -405.8 / -261.7 / -152.0 ps, hold -7.2 / +3.6 / -1.9 ps at SS / TT / FF on the fourteenth pass's GDS set; the worst setup path is the top's own (into `req_entry[216]`); banks 0, 1 and 3 read their own runs' hold within 0.8 ps, bank 2 reads -1.9 ps at FF flat against +14.9 ps alone, the signature partition its own run's (seventh pass: setup -332.0 / -137.4 / +8.4, hold +11.6 / +2.1 / -5.5 ps) | `make flat-timing` in the fourteenth pass's `make signoff` |
| scan shift through every chain | every chain shifts | nine chains (3,393 to 8 flops) passed in 3,649 cycles on the fourteenth pass's routed netlists and on its revision B netlist (and on the third, fourth, sixth and seventh passes', and the eighth pass's clean build) | `make scan-shift-final`, `make scan-shift-revb` (`runs/fourteenth_pass.rst`) |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated | revision A 2.6 and revision B 104 per million in eight long RTL runs each (model with the RTL's engine 3.8 and 103; under the specification's rules 0 and 19); 0 in each bench's short workload run, which cannot bound B's rate | `doc/model.rst`, Lost inserts in revisions A and B (RTL of 1dc07a1) |
| line and branch coverage | 90% | top 99.6% and 99.5%, both partitions 100%, no exclusions | `signoff run --only coverage` at each level, in the CI run of a0d60b0 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, signature 29 and 19, bank 29 and 14 | `signoff run --only mutants` in the CI run of a0d60b0 |
| top channels | at most 12 um | widest 13.50 um on the fourteenth pass's top, between the signature partition's north edge and the die's (a miss, `targets_ddf_top` in `signoff/pending`); 10.8 um south of it; the seventh pass's top, before the ninth pass's partition outlines, 11.61 um | target and floorplan checks of the fourteenth pass |
| SLVT share | at most 25% of cells | 2.2% bank, 2.1% signature, 11.2% top (fourteenth pass's final databases) | target check of the fourteenth pass |
| spares | 2.5 to 3.5% of cell area, within 20 um | 3.09% bank, 3.00% signature, 3.16% top (fourteenth pass's final databases; reach 11.2, 8.2 and 9.5 um) | target check of the fourteenth pass |
| static IR drop | 2.5% (2.0% top, 0.5% per partition) | top, fed at the bumps: 1.49% VDD and 1.33% VSS on the fourteenth pass's final top; bank 0.37%, signature 0.26%; summed 1.86% | sign-off runs and target check of the fourteenth pass |
| cells (synthesized) | planned 116,000 | 46,310: `ddf_sig` 13,001, `ddf_bank` 2,462 each, top 23,461 (23,209 before 924b928) | synthesis |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off. The RTL is frozen at 7ea2ece (declared in the specification, "RTL freeze"): a later RTL change needs a reason from a report, a review or a failing test. Both partitions are signed off on layouts rebuilt from an empty build folder in the fourteenth pass, with the figures of the eleventh pass's bank (175 rows) and the ninth pass's signature partition, recorded at 3ed7819; before that they stood on their eleventh-pass layouts (bank recorded at cf18a38) and their ninth-pass layouts (bank recorded at 2bbc2b3), and before that the bank stood on its second-pass layout (433240b) and the signature partition on its third-pass layout (9d56922). The top was rebuilt from its clock tree in the fourth pass, from its route stage in the sixth (seven detailed-route passes) and from its ECO stage in the seventh; its sign-off run of the seventh pass was open on setup at SS (-156.0 ps; TT and FF pass), slew (225 pins at SS), two capacitance drivers and the router's leftovers (7,181 violations, 2,646 shorts, 204 LVS shorts, 17 DRC rule items); its hold (+0.05 ps at FF), output hold, IR drop (1.58%), port skew (28.4 ps), clock-pin slew, port buffers, crossings and levels passed. A `make signoff` from a fresh clone, started in the seventh pass, stopped in the eighth at the top's ECO stage on a router error (DRT-1231), which ce23a55 handles; resumed with it, the build reached GDS and ran every sign-off step (`runs/eighth_pass.rst`, The clean build). In the ninth pass the top, rebuilt on the new RTL and partitions with a global-route capacity held back for pin access, stopped in its tree stage (global-route overflow 11,441; `runs/ninth_pass.rst`). In the eleventh pass the whole design was rebuilt under plain make: both partitions signed off again, and the top, on a grid sized for the bump feed and with its clock trunk routed first, got through the trunk route and the partition balancing of its tree stage (`runs/eleventh_pass.rst`). Its first setup repair was stopped after about 100 minutes without having finished. In the twelfth pass the tree stage wrote its database under make (setup -150.1 ps at SS, hold -104.7 ps at FF; `runs/twelfth_pass.rst`); its global-route stage was stopped at the start of its setup repair, since the tree stage's database had lost the trunk's wires and the fresh route took the trunk round again (setup -1,110.3 ps at SS on those routes). In the fourteenth pass every level was built under make from an empty build folder and `make signoff RECORD=1` ran every step on that build (`runs/fourteenth_pass.rst`): both partitions signed off again, and the top's run is SIGNOFF OPEN on setup (-405.8 ps at SS), hold (-7.2 ps at SS), port skew, one clock pin's slew, 84 slew pins and the router's leftovers (631 violations, 168 LVS shorts, 8 DRC rule items); its drop from the bumps, crossings and levels pass. Revision B was respun from that top and run through its own sign-off (below).

RTL changes after the freeze, each with its report as the reason (`runs/ninth_pass.rst`, RTL changes): the stash's lowest free entry is registered a cycle ahead (355 of the eighth pass's 507 setup misses at SS ran through its priority), and each bank takes the age limit from its own register copy (flat timing's worst path at SS ran through the single register's 88.9 fF net). RTL changes from the first full pass's reports: none was made before the freeze. The reports read were these. The worst setup path at sign-off ends on a stash clock-gate copy's enable whose clock pin is reached 157 ps before the launching register's, a matter of the clock tree rather than of the path's ten cells. The flat worst path at SS and TT is a configuration register (`age_snapshot_limit[1]`) driven to all four banks by one inverter over 88.9 fF, a wire and buffering matter of the top. The ECO stage's hold buffers took the top's hold to +0.05 ps at FF in the seventh pass; in the fourteenth pass hold reads -7.2 ps at SS after the final stage's threshold swaps. The router's leftovers sit at the central crossing and north-east of the signature partition; whether the RTL's structure (one decision driving the issue registers of all four banks) should change for that congestion was not tried, and a change for it would now need that report as its reason. The eighth pass counted the seventh pass's 507 setup misses at SS by startpoint: 355 start at one register, `u_decision.to_stash7`, the stash's insert. That register reaches 105 clock-gate copy enables and 250 entry registers through the lowest-free-entry priority (`runs/eighth_pass.rst`, Where the top's setup misses start). This count is the report for an RTL change after the freeze, such as the lowest free entry registered a cycle ahead. No such change was made.

Closed:
- RTL of every unit at full size, lint clean. The stash has a second write port, so a new stash entry no longer cancels a kick write. This took the lost inserts at 90% from 686 to 3.9 per million (`doc/model.rst`), and its design review is rows T1 to T3 of `doc/design_review.rst`. The RTL assertions start only once a reset has acted, so gate-level runs from random or all-ones starts pass.
- Specification, interface note, design review, integration notes and the reference model.
- Self-checking top-level testbench (twelve runs) and a bench at the bank's own ports (four runs). Coverage and the mutation checks pass at every level and run in CI. The bank's mutation figure rests on its own bench, which is an extra bench and does not count at a release. The top's bench alone catches 22 of 30 and 10 of 20 there.
- Constraints for both modes, and `signoff run --early` at every level.
- The bank partition: rebuilt in the eleventh pass on a 175-row outline (die 4,058.3 um2, inside the locked goal of 3,995 to 4,078 um2), routed clean to GDS and signed off (SIGNOFF PASS, 28 checks, recorded at cf18a38); its target check passes (utilization 53.2%).
- The signature partition's header inputs carry a -20 ps hold budget for the top's part of their paths, and its ninth-pass layout signed off (29 checks; hold +9.2 ps at FF).
- The partitions' timing views and their measured clock insertion are written on the extracted wires, read back into the timer (0e03919). Until then the views stage extracted without reading back, which in this OpenROAD leaves the timer on ideal wires, so every earlier top run, and the top's own sign-off runs, read the partitions by views without their inner wires (the insertion at SS by which the top taps them: bank 186.2 ps then, 240.0 ps now; signature 201.9 and 257.3 ps). Flat timing reads the partitions' own netlists and SPEF and was not affected.
- The partitions' timing views give every data input a slew limit, the worst port slew of the partition's own sign-off conditions at each corner (bank 43.8 / 29.0 / 21.7 ps and signature partition 73.1 / 48.0 / 35.8 ps at SS / TT / FF, both set by `scan_en`).
- Spares are sized for 3% of each level's final cell area by the growth that the clean build measured: 3.08% bank and 3.00% signature partition on their ninth-pass databases.
- The top's grid runs its M7 straps to the die's edges (the V7.M7.EN.1 fix), in the flow since 4214e34; the fourteenth pass's top GDS has it, and its DRC run lists no V7.M7.EN.1 marker on the 78 windows that it checked.
- Revision B's sources: the RTL patch (`eco/revb.patch`, 1 gate for the drop at 12 and 5 for STATUS bit 2 by `make revb-gates`), the bench patch (`eco/revb_tb.patch`, twelve runs passing on B and its new tests failing on A), the specification, interface note and model for B, and the lost-insert figures of A and B side by side (`doc/model.rst`).
- `make handoff` builds the hand-off views of both revisions (`flow/handoff.mk`), tried on A's clean build; `doc/integration.rst` covers both revisions.
- The signature partition: its profile macros are clocked from the tree's root through a feed buffer, which took hold on the route stage's fresh routes from -24.7 to +9.0 ps and the last repair from 1,052 to 332 buffers. It routed clean in 14 passes (49 minutes) and is signed off (SIGNOFF PASS, 27 checks, `runs/signoff.csv` at 9d56922): setup +5.4 ps at SS, hold +6.4 ps at FF, drop 0.28%.
- Every input is buffered at its pin in placement, and every scan input by the stitch. The partitions' route stage repairs slew, capacitance, setup and hold on its fresh global routes, in a second round where the first leaves a miss; the final stage swaps the late port registers' clock cells before its setup swaps.
- The top's drop is fed at the bumps: both top sign-off configurations carry the grid stage's bump feed points as `power.sources`, and `make signoff` first checks that they are the points of the grid that was built (`scripts/power_sources.py`, with a failing case in CI). The grid is sized for that feed (M8 and M9 straps 1.8 um wide every 6 um for each rail, an M7 pair every 4 triples), and its channel part stops 0.8 um from each partition, so that the first rail beside a partition has its vias (`runs/eleventh_pass.rst`).
- A top wire on a reserved M7 track stops the final stage and revision B's respin stage (`flow/top_wire_rules.tcl`, with a failing case in CI); wires below M7 over a partition only warn there, since sign-off counts them.
- `make signoff` builds revision B's respin from A's final top and runs B's full sign-off, the base-layer XOR, the gate count of each change and B's scan shift. Its steps run in order, each even when one before it failed (`scripts/signoff_steps.sh`, with a failing case in CI): a level's build or B's respin that fails stops only the steps that read it, and is named in the closing `SIGN-OFF FAIL` line with them. B's sign-off run builds B's patched sources and their netlist first (df32b16). The respin clears the access points that A's final database keeps and finds pin access with the partitions read as core cells before its detailed route, as A's stages do (2be4f67): on the fourteenth pass's top, c3765c8's respin stopped with DRT-0300 at the reported line, and 2be4f67's routed the same three passes (635 violations left) and wrote B.
- The eleventh pass built every level under plain make from an empty build folder: both partitions to GDS and sign-off, and the top from synthesis on their views, with no stamp held back (`make -o`).
- The top's drop fed at the bumps, on a final database: 1.49% VDD and 1.33% VSS of 2.0% in the fourteenth pass's run (worst at bank 3), summed with the bank's 0.37% to 1.86% of 2.5% by the target check.
- Top hold repair: the ECO stage alone repairs hold at the top, on the extracted routes of the routed top, with the kit's delay cells and up to 10% of the cells (3,096 buffers in the fourteenth pass; +10.0 ps at FF and +10.2 ps at SS after it), and the final stage undoes threshold swaps that take hold at FF or TT below zero. Hold at SS is open (below).
- The top's tree stage builds its database under make (twelfth pass, `runs/twelfth_pass.rst`): its tree route has no overflow under the top's hold-back (M2 30%, M3 20%, 5% above), slew and capacitance are repaired on the tree route before setup, and the trunk's buffers are renamed before the router first reads the design. Its timing is open (below).
- The top's global routes and pin access read the partitions as core cells (`route_globally` and `as_core_cells` in `flow/routing_layers.tcl`), so the router counts M7 over them: the ninth pass's placed top then routed globally with 0 overflow in a scratch run under the held-back capacities, against 6,047 (`runs/tenth_pass.rst`).
- Each level's OpenROAD runs take a thread count of their own (bank 4, signature partition 6, top 10), and GDS are streamed without write times. In a fresh clone, `make signoff` repeated both partitions' final DEF, netlists, views and GDS byte for byte, and the top's synthesized netlist, floorplan database and placement DEF.
- The top's tree is balanced on a global route of its own: the free registers' branch is delayed at its head until it meets the gated registers' mean (519.2 and 524.5 ps at SS, where the third pass's tree script left them 146 ps apart on global routes of the same placement, in a scratch run). Hold at sign-off went from -116.5 to -34.9 ps and setup at SS from -338.6 to -153.1 ps in the fourth pass (third pass's run against the fourth's).
- The top's route stage routes every net afresh but the trunk, which keeps its wires and guides, and does not repair: setup is repaired in the global-route stage and hold in the ECO stage (`runs/thirteenth_pass.rst`). Its detailed route runs seven passes (6,542 violations left, against 16,244 after three; `runs/sixth_pass.rst`).
- The scan shift simulation through all nine chains passed on the third, fourth, sixth, seventh and fourteenth passes' routed netlists, and on the fourteenth pass's revision B netlist.
- Physical flow through GDS at every level. Every stage reruns when the content of its inputs changes. `make signoff`, `make handoff` and `make flat-timing` are written (`flow/signoff.mk`), with failing cases for their checks in CI.
- Four-state reset check and the revision B kept-net check, in CI.

Open. Misses of a sign-off run stand in `signoff/pending` with their figures (the project's own checks list theirs under keys without a colon). Neither partition has a sign-off miss left.
- Top port skew and clock-pin slew: 46.1 / 52.3 / 55.8 ps at SS / TT / FF against 42 ps (34 to 40 of 77 port registers over; the latest, `u_verdict_fifo.initial_left[2]`) and 82.3 ps at TT against 60 ps on `u_engine.plan_next[0]`'s clock pin in the fourteenth pass's run, where the seventh pass's read 28.4 ps and 40.3 ps. The final stage's own report reads 251.1 ps at TT on the input of the gated tree's buffer `clkbuf_1_1_0_clk_regs`, whose output net takes 150 ps at SS. Not read further.
- The top's ECO stage stops when the router finds a pin without access point (DRT-1231), on nets that the stage had not changed. Since ce23a55 it writes that pin's net to a file and stops, and make runs the repair step again, up to four times, with that net's wires destroyed too. The eighth pass's clean build needed one more run (`net5255`), the fourteenth pass's two (`_06874_`, `net6044`), and both then routed through. Why the router found no access point at those pins was not read.
- Top ECO stage (`flow/eco.tcl`), on the way to the final database since the seventh pass, repairs only hold and the slew of the nets to the clock gates' SE pins. The fifth pass's version, which also repaired slew on every net, resized drivers and repaired setup, reached -10.7 ps of setup at SS on its estimates, but its 2,664 changed nets came out far around their guides in the north channel and the final stage read -1,853.7 ps (`runs/fifth_pass.rst`). The seventh pass's SE-net repair took the sign-off slew misses from 340 to 225, but its rerouted nets added 213 router violations; the rest of the slew misses are data nets laid out around the full channels, whose drivers a repair on estimated wires judges as met (the fifth pass cleared 67 such pins with a buffer halfway along their 26 nets).
- The top's router leftovers: 631 violations at the end of the fourteenth pass's flow, where the route stage's seven passes had left 41 (from 19,261) and the ECO stage's reroute of the nets that its 3,096 hold buffers changed left the rest; 632 in the sign-off run (215 shorts, 168 of them on M2, 177 M2 end-of-line keep-outs), 168 LVS shorts and 8 DRC rule items, most at the central channel crossing near x 191 um. The seventh pass, before the global route held capacity back for pin access (M2 30%, M3 20%, 5% above) and counted M7 over the partitions, left 7,181 (2,646 shorts). Its V7.M7.EN.1 markers came from the grid, where pdngen trimmed the M7 VSS straps at the northmost M8 VSS strap (`runs/eighth_pass.rst`); the grid now draws them to the die's edges.
- Top timing: in the fourteenth pass's build, -123.3 ps of setup at SS after the tree, -79.4 ps on the global-route stage's routes after repair, -253.5 ps on the route stage's report, -422.6 ps on the extracted routes before the ECO stage and -443.4 ps after its hold repair, -448.2 ps at the final stage before the threshold swaps and -405.8 ps after them, the sign-off figure. The worst paths end on the stash request registers `req_entry[216]` and `req_entry[211]`, whose data net from `place2790` (a BUFx12 driving 85.9 fF) reaches them with 1,243 ps of slew after 413 ps of wire delay; 176 endpoints miss at SS, 6 at TT, 1 at FF. The route stage routes every net but the trunk afresh and does not repair, so the global-route stage's repair is not kept on its routes. The seventh pass, whose route stage still repaired, read -156.0 ps at sign-off on a stash clock-gate copy's enable.
- Top hold: -7.2 ps at SS in the fourteenth pass's run (14 endpoints, 30.9 ps in all, into the verdict FIFO's scan inputs, func and shift), +3.6 ps at TT and +0.8 ps at FF. The final stage undoes threshold swaps only where hold at FF or TT falls below zero, and its own report read +8.1 ps at SS before the swaps. Flat, hold at FF fails by 1.9 ps inside bank 2 (below).
- Target and floorplan checks: the top's channel between the signature partition's north edge and the die's is 13.50 um against 12 um (`targets_ddf_top`): the banks set the die's height, and the floorplan centres the shorter signature partition (since the ninth pass's outline) a grid step low, which leaves 10.80 um south of it. The top's spares (3.16%), SLVT share and utilization pass.
- The top's channels and its tree. The top's global routes hold back M2 30%, M3 20% and 5% above for pin access, and read the partitions as core cells so that the router counts M7 over them (`flow/routing_layers.tcl`). With M2 50%, M3 30% and 10% above, the tree route overflowed by 815 in the eleventh pass, because every bank's 199 pins sit on the edge that faces the central channel and that channel ran out of horizontal capacity (`runs/twelfth_pass.rst`); under the lighter hold-back the fourteenth pass's top left 168 M2 shorts at sign-off, against 1,618 in the eighth pass. The trunk is routed alone ahead of the signal nets in the tree stage (243 um of global route for both trunk nets), and again in the global-route stage, since the tree stage's database loses its wires (`flow/clock_trunk.tcl`). In the twelfth pass's tree stage the registers' mean insertion came out at 775.3 ps at SS with 311.6 ps of skew, the partition pins took 17 to 19 delay buffers each to lead the flops by their partitions' insertion, and hold at FF read -104.7 ps on paths from the free branch into registers behind clock gates: the gated tree's top nets are long wires (`clkbuf_0_clk` 51.3 fF, 155.9 ps of wire delay at FF), and the free branch is balanced to them at SS with ten BUFx12, which are fast at FF. The stage's hold repair made 35 buffers in about 50 minutes, each one routing its nets again globally; on placement estimates the same repair took under two minutes in a scratch session on the tree route's database, but hold read -270.8 ps on that route's estimates after it, so that does not serve the routed tree. After placement the worst setup paths run over long nets to the stash's entries, which lie along the whole north edge channel; the top's cells lie evenly over every channel (`runs/ninth_pass_place.png`), and the units' planned channel sections are not in the flow (three scratch placements with them held there failed in the placer, a fourth seeded there converged back to the free placement; `runs/ninth_pass.rst`, `runs/tenth_pass.rst`). Whether pin access found on core cells places every partition pin in the channel's routing cell was checked only for three header pins.
- Flat timing of the whole hierarchy (`flat_timing` in `signoff/pending`) on the fourteenth pass's GDS set: setup -405.8 / -261.7 / -152.0 ps and hold -7.2 / +3.6 / -1.9 ps at SS / TT / FF; the worst setup and SS hold paths are the top's own, and the FF hold miss lies inside bank 2 (-1.9 ps flat against +14.9 ps in its own run), which was not read further. On the seventh pass's GDS set: setup -332.0 / -137.4 / +8.4 ps and hold +11.6 / +2.1 / -5.5 ps at SS / TT / FF; on the clean build's, -338.6 / -143.1 / +3.3 and +12.3 / +0.7 / -6.1 ps, on the same paths. The worst setup path at SS and TT runs from the top's `age_snapshot_limit[1]` into the banks' `t1_limit[1]`: one inverter drives the value to all four banks over 88.9 fF, and its wire reaches bank 2's hold cell at SS after 358.3 ps with 1,071 ps of slew, which takes the cell itself to 433.8 ps. The bank's view gives its input pins no slew limit and a scalar setup time, so the top's own run neither judges that slew nor lets it lengthen the path inside the bank: the top's nets into the partitions' pins need a slew limit of their own, in the views or in the top's constraints. In a scratch session on the final database, 30 of the partitions' 781 input pins were over 320 ps (up to 1,238 ps on the banks' `age_limit` pins). The signature partition's worst flat hold at FF (-5.5 ps) is a header port path (`hdr_data[125]` into `u_sig/beat0[125]`), against +6.4 ps in its own run (-17.0 ps in the sixth pass). The eighth pass tried two fixes (`runs/eighth_pass.rst`), and neither is in the flow:
  - A 320 ps limit on every input of the views. From the top's grid stage to its global route on 4 threads, the placement parted from the seventh pass's at its first timing-driven repair. The tree then read -172.7 ps of setup at SS against -111.7, and the global route after its repair -83.7 ps against -15.0, with port registers up to 89.3 ps after the mean. The change was taken out again (a00893a), since one sample cannot tell the limit's effect from the tree's spread.
  - The ECO stage's SE-net repair widened to the nets on partition pins over the limit (scratch). `repair_design` left the banks' `age_limit[12]` and `[13]` at 1,018 and 1,216 ps, with their drivers unchanged, as an earlier scratch run had. Why was not read.
- `make signoff` from a clean checkout: in the fourteenth pass every level was built under make from an empty build folder in one go (`make -j3`, 4 hours 10 minutes on this machine), and `make signoff RECORD=1` then ran every step on that build, its respin of B included. One `make signoff` from an empty folder, builds and steps together, has not been run in one go. In the seventh and eighth passes a clean `make signoff` ran to its end over two sessions (`runs/eighth_pass.rst`).
- Revision B is not signed off. Its patch, bench, respin stage and sign-off configuration are written, and `make signoff` respun it from the fourteenth pass's A and ran its full sign-off (above, under the top's table): open on A's misses, on its own STATUS bit 2 path's hold (-14.4 ps at FF, -6.3 ps at TT; the respin adds no cell, so no hold buffer can go there) and on the `rtl` check's unmatched register, whose cause was not read. On a copy of the eighth pass's clean A build, the respin had passed the same frozen and equivalence checks, and setup and hold on its changed paths passed at SS and FF then. B loses 104 inserts per million at 90% occupancy in the RTL, against 2.6 in A (`doc/model.rst`). Release 1.0 of B is still to come.
- The respin stage (`flow/revb.tcl`) repeats three pieces of the top's ECO and final stages (the pin-access retry, the extraction and write steps, and the net renames) instead of sharing them.
- Weaknesses: in the top's tree stage, the tree route prints `EST-0026` (missing route to a pin) during its extra rounds until the message limit of 1,000 is reached; a scratch session that made the estimates from the eleventh pass's kept tree-route database found no such warning, so no net of that route was left without one, but the stage's own log cannot show it. The scrubber's deadline is not proved against every traffic sequence. No directed case places a scrub or kick read exactly two cycles before a probe's write. The specification does not state when a chain takes and releases its stash claim, and no assertion holds that an entry is claimed by at most one chain. A configuration slot read ends a kick chain instead of repeating its step (rare, not measured). STASH_INS is checked only by an assertion. The flow's partition insertion (mean over its scan flops) and sign-off's clock latency figure differ, and which one the top should use is not settled. OpenROAD reads its script in blocks while it runs, so a flow script changed in place during a run breaks that run. The signature partition's tree stage inserts about 800 hold buffers before routing; which endpoints need them was read only in part (309 flop data pins and 14 scan inputs below zero before the repair, in a scratch run).
- The locked `cells` figures are twice the requirements' estimates (`size_limits` in `signoff/pending`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench, coverage and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the failing cases of the floorplan, target, sign-off verdict, sign-off step order, hand-off, top wire-rule and bump feed-point checks, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `17 passed, 0 failed` at commit 9d56922 in 885 s, at 181dd93 in 984 s, at 00937b8 in 962 s, at e413b6b in 924 s, at 55b9728 in 814 s, at dff69e4 in 819 s, at 4e0eb3d in 1,058 s, at ce8d3fc in 1,062 s, at 1dbdaeb in 925 s, at a00893a in 989 s, at ce23a55 in 871 s, at 3ec2df5 in 802 s, at e9e425c in 1,353 s at cefff1a in 1,369 s (top coverage 99.6% and 99.5%, mutants 27 of 30 and 18 of 20 on the ninth pass's RTL), and, with the two new steps (`top-wire-rules-case`, `power-sources-case`), `19 passed, 0 failed` at cf18a38 in 541 s, at 85b4eee in 816 s and at 7778eac in 721 s on this machine, beside other runs, and, with the sign-off step-order case (`signoff-steps-case`), `20 passed, 0 failed` at 2be4f67 in 696 s, beside the build of every level, and at df32b16 in 676 s, beside B's sign-off run; a run at da7996b failed the bank's placement check, which ae98c44 mended. Between e9e425c and cefff1a the commits changed revision B's sign-off configuration, the README, `runs/`, and the flow's global-route, pin-access and tree steps of the top, which CI does not run.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes every level into `build/<level>/1_synth.v` |
| `make place` | floorplan, power grid, scan and placement at every level |
| `make views` | the partitions' abstracts and timing views, one corner a session |
| `make cts`, `make global`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and GDS of every level (a stage stops on overflow, and a partition also on timing too far off for detailed routing; violations left by the router go on to the GDS, where sign-off counts them) |
| `make eco` | the top's ECO stage on its routed database (`flow/eco.tcl`): hold repair and a slew repair of the nets to the clock gates' SE pins on extracted wires, and a new route of the changed nets, run again (up to four times) with the net of any pin that the router finds without access point; the top's final stage reads its database (`runs/seventh_pass.rst`, `runs/eighth_pass.rst`) |
| `make signoff` | every level to GDS, `signoff run` in full on the bank, the signature partition and the top (`RECORD=1` records the runs), flat timing and the project's own checks, then revision B's respin from A's final top, B's full sign-off run, the base-layer XOR against A, the gate count of each change and the scan shift of B's routed netlist; a step whose build failed is not run and counts as failed |
| `make handoff` | for revisions A and B: the top's GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC, and the partitions' views, into `build/handoff/A` and `build/handoff/B` |
| `make revb-gates`, `make revb-lint` | revision B's patched sources under `build/revb`, their lint, synthesis and the gate count of each change against A (limit 30) |
| `make revb-pnr`, `make revb-base-xor` | revision B's metal-only respin of A's final top into `build/ddf_top_revb`, and the XOR of every layer below M1 against A |
| `make flat-timing`, `make check-targets` | flat timing of the whole hierarchy in `sta`, and the targets that `signoff` does not measure |
| `make scan-shift`, `make check-hooks` | the scan shift simulation and the revision B kept-net check |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make bench` | the testbench under `signoff` |
| `make model` | the reference model's occupancy measurement |
| `make xcheck` | the four-state reset check (Icarus) on the synthesized netlists |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder. Each level's OpenROAD runs take the thread count of its recorded runs (`PNR_THREADS_ddf_bank`, `PNR_THREADS_ddf_sig`, `PNR_THREADS_ddf_top`: 4, 6 and 10), since the placer's and router's results differ between thread counts (the partitions repeat byte for byte at theirs; the top's detailed route did not repeat to the violation at 10 threads); `PNR_THREADS=N` sets one count for all.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench |
| `model/` | the reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement and view scripts, and their make rules |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, integration notes, design review, reference model |
| `runs/` | the runs table, run records and the layout picture |
| `scripts/` | CI steps, the floorplan and target checks, flat timing, scan shift and kept-net checks |
| `tests/cases/` | inputs that the project's own checks are tested with |
