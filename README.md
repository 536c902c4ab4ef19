# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Routed bank partition](runs/ddf_bank_route.png)

The picture is the routed bank partition (four table macros along the north edge, the forwarding and compare logic in the two pin channels and the band below them) from the run in `runs/partitions_route.rst`. The placed top is in `runs/ddf_top_place.png`, and its first routed database (three detailed-route passes, violations left) in `runs/ddf_top_route.png`, where the channels' cell outlines hide their wiring at that scale.

## Targets and results

Every level was synthesized from the RTL of 7ea2ece (the assertion guard). The bank partition was routed to GDS with the flow of db3fbe1 and passed a full `signoff` run, recorded in `runs/signoff.csv` (commit caf0bd1); the later flow changes leave its database as it is. The signature partition was rebuilt with no rows in the escape band beside its macros' data buses (27b0935). Its detailed route then ended clean after 43 passes in 1 h 47 min, and its full `signoff` run on that GDS (flow of a59c6b3, recorded in `runs/signoff.csv` at 21ced9c) failed on two checks (`runs/ddf_sig_escape_band.rst`). The top was built again from placement on the signature partition's routed views and taken through its tree, global route and three detailed-route passes to its final database and GDS (flow of be88d02 to the current commit, `runs/ddf_top_route.rst`). The partitions' databases were built before the last changes to the routing and final scripts and were not run again, so `make` would rebuild them from their route stage. The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

Bank partition (`ddf_bank`), full sign-off run: SIGNOFF PASS, 27 checks passed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | +13.4 / +173.4 / +231.8 ps | sign-off run |
| hold at SS / TT / FF | 0 ps | +34.5 / +20.5 / +4.9 ps | sign-off run |
| clock-pin slew at TT, port registers' clock | 60 ps; within 5% of the period | passed | sign-off run |
| DRC, LVS | clean | 0 violations, LVS clean | sign-off run |
| static IR drop | 0.5% in a partition | 0.39% (2.7 mV) | sign-off run |
| power | none stated | 22.4 mW, of which macros 19.4 mW | sign-off run, top workload |
| electrical, gate-level simulation | Liberty and SDC limits; every run passes | passed | sign-off run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 14 of 20 (with the bank's own bench) | sign-off run |
| utilization | 52% | 47.6% placed (the floorplan check allows 46 to 54% before the clock tree) | placement |
| cells | none stated | 2,462 synthesized, 3,453 placed | sign-off run |

Signature partition (`ddf_sig`), full sign-off run: SIGNOFF FAIL, 25 checks passed, slack and electrical failed (flow of a59c6b3).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func | 0 ps | +8.1 ps | sign-off run |
| hold at FF | 0 ps | -2.9 ps, 3 of 4,151 endpoints (in `signoff/pending`) | sign-off run |
| slew at SS | 320 ps (Liberty) | 52 pins over, worst 418.4 ps (in `signoff/pending`) | sign-off run |
| port buffers | every input buffered | hdr_last, hdr_valid and scan_in[0] unbuffered (in `signoff/pending`) | sign-off run |
| clock-pin slew at TT, port skew | 60 ps; 42 ps | 23.5 ps; 25.0 ps at SS | sign-off run |
| DRC, LVS | clean | 0 violations, LVS clean | sign-off run |
| static IR drop | 0.5% in a partition | 0.26% | sign-off run |
| power | none stated | 22.6 mW | sign-off run, top workload |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 | sign-off run |
| cells | none stated | 13,001 synthesized | sign-off run |

Top (`ddf_top`), first full sign-off run on its first routed GDS (three detailed-route passes, flow of bf4fd32, sign-off configuration of bf4fd32): SIGNOFF FAIL, 20 checks passed, and crossings, routing, IR, DRC, LVS, slack, clocks, electrical and levels failed. The crossings miss was a shift-mode entry that matched nothing, since sign-off no longer searches shift mode. It was removed, and `signoff run --only crossings` on the same GDS then failed only on the stale pending row, which was dropped. The other misses are in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | -373.8 / -197.4 / -124.7 ps (214 of 14,553 endpoints at SS) | sign-off run |
| hold at SS / TT / FF | 0 ps | -80.7 / -78.9 / -82.2 ps (1,358 endpoints at FF) | sign-off run |
| slew, capacitance | Liberty limits | 461 pins over 320 ps at SS (worst 920 ps), 3 drivers over their capacitance limit | sign-off run |
| port skew | 42 ps | 105.2 ps at SS, 59 of 77 port registers over | sign-off run |
| routing, LVS | clean | router rules fail on 34 of 38 items; LVS 406 shorts | sign-off run |
| DRC | clean | 14 of 17 rule items fail (986 M4.AUX.3, 726 M4.S.1, 540 M4.S.2 among them) | sign-off run |
| static IR drop | 2.0% at the top | 2.20% VDD, 2.18% VSS, worst at bank 3 | sign-off run, bumps as sources |
| power | none stated | 134.0 mW | sign-off run, top workload |
| bench, gate-level simulation, equivalence, coverage | every run passes | passed | sign-off run |

Whole design:

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 840 ps | bank +13.4 ps signed off; signature +8.1 ps at its sign-off run (hold -2.9 ps at FF); top -5.3 ps after its tree, -22.9 ps on its global routes after repair, -260.1 ps on the route stage's fresh routes and -373.8 ps on its final database after threshold swaps, hold -121.7 ps at FF (flow's extraction, runs of be88d02 to bf4fd32) | sign-off runs, flow logs |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated | 3.9 per million in four long RTL runs; 0 in the bench's workload; model 0 (revision A), about 16 (revision B) | `doc/model.rst`, Lost inserts in the RTL against the model |
| line and branch coverage | 90% | top 99.6% and 99.5%, both partitions 100%, no exclusions | `signoff run --only coverage` at each level, in the CI run of a0d60b0 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, signature 29 and 19, bank 29 and 14 | `signoff run --only mutants` in the CI run of a0d60b0 |
| top channels | at most 12 um | 11.6 um inner, 10.8 um west and south, 8.6 um north of the banks, 11.3 um above the signature partition | top floorplan of 8fcb5c8 |
| SLVT share | at most 25% of cells | 7.7% bank, 5.3% signature, 8.9% top synthesized | synthesis |
| spares | 2.5% of cell area, within 20 um | 2.6% at the top, farthest 8.6 um | placement runs |
| static IR drop | 2.5% (2.0% top, 0.5% per partition) | bank 0.39%; signature 0.26%; top 2.20% on its first routed GDS | sign-off runs |
| cells (synthesized) | planned 116,000 | 46,058: `ddf_sig` 13,001, `ddf_bank` 2,462 each, top 23,209 | synthesis |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off, and the RTL is not frozen. The bank partition is signed off. The signature partition is routed clean to GDS and its full sign-off run fails on three listed items. The top has a first routed database and GDS, with 16,124 router violations left after three passes and setup 374 ps short at SS, and its first full sign-off run (SIGNOFF FAIL, 20 checks passed) is recorded in `runs/signoff.csv`.

Closed:
- RTL of every unit at full size, lint clean. The stash has a second write port, so a new stash entry no longer cancels a kick write. This took the lost inserts at 90% from 686 to 3.9 per million (`doc/model.rst`), and its design review is rows T1 to T3 of `doc/design_review.rst`. The RTL assertions start only once a reset has acted, so gate-level runs from random or all-ones starts pass.
- Specification, interface note, design review, integration notes and the reference model.
- Self-checking top-level testbench (twelve runs) and a bench at the bank's own ports (four runs). Coverage and the mutation checks pass at every level and run in CI. The bank's mutation figure rests on its own bench, which is an extra bench and does not count at a release. The top's bench alone catches 22 of 30 and 10 of 20 there.
- Constraints for both modes, and `signoff run --early` at every level.
- The bank partition: routed to GDS and signed off (SIGNOFF PASS).
- The top: routed to GDS on the partitions' routed views and run through `signoff` in full once (SIGNOFF FAIL, 20 checks passed, flow of bf4fd32). Its routed database is a first pass with router violations left.
- Physical flow through placement at every level, and for the partitions through the clock tree, global and detailed routing, fill, threshold swaps and GDS. The final stage reads the extracted parasitics back for each corner; before that fix its SS timing saw pin loads only (`runs/partitions_route.rst`). Every stage reruns when the content of its inputs changes. `make signoff`, `make handoff` and `make flat-timing` are written (`flow/signoff.mk`), with failing cases for their checks in CI.
- Four-state reset check and the revision B kept-net check, in CI.

Open. Misses of a sign-off run stand in `signoff/pending` with their figures (the project's own checks list theirs under keys without a colon). The bank has none left.
- Signature partition: routed clean, and its full sign-off run fails on hold at FF (-2.9 ps on three scan inputs), on 52 pins over the 320 ps slew limit at SS, and on three unbuffered inputs. All three stand in `signoff/pending`. The final stage repairs neither slew nor hold on extracted wires yet (sign-off run of a59c6b3).
- Top (runs of be88d02 to bf4fd32, `runs/ddf_top_route.rst`): built again from placement on the signature partition's routed views, whose insertion (201.4 ps) is 67 ps under the tree-stage estimate that the previous pass used. After the tree setup is -5.3 ps and hold at FF -18.0 ps. On the global routes after repair they are -22.9 and -27.2 ps, and on the route stage's fresh routes -260.1 and -58.7 ps. The detailed route stops after three passes in this first pass (37,198, 18,472 and 16,124 violations, most on M2 to M4 in the channels), and 12 wire shapes cross a partition's blockage below M7. The final database reads -373.8 ps of setup at SS after 3,910 threshold swaps and -121.7 ps of hold at FF on the flow's extraction. The worst paths end on long channel nets (308 ps of wire on the worst path's last net), not on logic depth.
- Top clock: clock-pin slew is 250.6 ps at TT on the final database against 60 ps. One BUFx12 feeds the tap buffers of all five partitions over 131 um of channel. Routing the clock on M4 to M7 instead of M5 to M7 did not change the worst pin (`runs/ddf_top_route.rst`). A driver per tap is the next change to the top's tree script.
- Global-route stage: on the top, the clock-slew step's resized tree buffer left `repair_design` to stop with EST-0104 (inconsistent parasitics state), also with the router in incremental mode, so the top leaves its tree as built there.
- Signature partition ECO: one round of slew, hold and port-buffer repair on a copy of its routed database was tried and stopped after 10 router passes with 373 violations, because the router searched the whole block again (`runs/ddf_sig_eco.rst`). Nothing of it is in the flow. The trial found that the flow has no port-buffering step, which is why three inputs are unbuffered.
- Not run in this pass: `make signoff` from a clean checkout, flat timing of the whole hierarchy and the target check. The scan shift simulation on the routed netlists ran for 16 minutes without finishing and was stopped at landing, so it has no result. The partitions' databases were built before the last changes to the global-route, route and final scripts, and were not run again.
- RTL freeze is not declared. The top's first routed run shows its worst paths on channel wires, but it is 374 ps short at SS with a dirty route, and whether the RTL's structure adds to the channels' congestion is not settled.
- Revision B is not started.
- Weaknesses: the scrubber's deadline is not proved against every traffic sequence. No directed case places a scrub or kick read exactly two cycles before a probe's write. The specification does not state when a chain takes and releases its stash claim, and no assertion holds that an entry is claimed by at most one chain. A configuration slot read ends a kick chain instead of repeating its step (rare, not measured). STASH_INS is checked only by an assertion. The flow's partition insertion (201 ps for the bank, mean over its scan flops) and sign-off's clock latency figure (250.5 ps at SS) differ, and which one the top should use is not settled.
- The locked `cells` figures are twice the requirements' estimates (`size_limits` in `signoff/pending`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench, coverage and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the failing cases of the floorplan, target, sign-off verdict and hand-off checks, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `17 passed, 0 failed` at commit bf4fd32 in 1,209 s, beside the top's sign-off run. The later commits change the records, the pending list and the top's sign-off configuration (one crossing entry removed), and CI was not run on them.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes every level into `build/<level>/1_synth.v` |
| `make place` | floorplan, power grid, scan and placement at every level |
| `make views` | the partitions' abstracts and timing views, one corner a session |
| `make cts`, `make global`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and GDS of every level (a stage stops on overflow, and a partition also on timing too far off for detailed routing; violations left by the router go on to the GDS, where sign-off counts them) |
| `make signoff` | every level to GDS, `signoff run` in full on the bank, the signature partition and the top (`RECORD=1` records the runs), then flat timing and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff/` |
| `make flat-timing`, `make check-targets` | flat timing of the whole hierarchy in `sta`, and the targets that `signoff` does not measure |
| `make scan-shift`, `make check-hooks` | the scan shift simulation and the revision B kept-net check |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make bench` | the testbench under `signoff` |
| `make model` | the reference model's occupancy measurement |
| `make xcheck` | the four-state reset check (Icarus) on the synthesized netlists |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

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
