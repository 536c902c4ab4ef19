# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Routed bank partition](runs/ddf_bank_route.png)

The picture is the routed bank partition (four table macros along the north edge, the forwarding and compare logic in the two pin channels and the band below them), drawn from its GDS of the second pass (`runs/second_pass.rst`). The placed top is in `runs/ddf_top_place.png`, and its routed database of the second pass (three detailed-route passes, violations left) in `runs/ddf_top_route.png`, where the channels' cell outlines hide their wiring at that scale.

## Targets and results

Every level was synthesized from the RTL of 7ea2ece (the assertion guard). In the second pass (`runs/second_pass.rst`) the partitions were rebuilt from placement with input buffering, margined repair of slew, capacitance and hold on the routes, a second repair round where the first leaves a miss, and the final stage's clock swaps ahead of its setup swaps (flow of 9107c2d to 44d113c). The bank's full `signoff` run on that GDS passed (recorded in `runs/signoff.csv` at 433240b). The signature partition was rebuilt the same way, and its detailed route had not ended at landing, so its latest sign-off run is still that of its first routed GDS (flow of a59c6b3, recorded at 21ced9c). The top was rebuilt from placement in a separate checkout with the flow of 8ca756f (route stage of 44d113c, final stage of 74ee5a1), on the partitions' views and GDS of the first pass, and run through `signoff` there; that run is not recorded in `runs/signoff.csv`. The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

Bank partition (`ddf_bank`), full sign-off run of the second pass: SIGNOFF PASS, 27 checks passed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | +5.9 / +166.7 / +230.9 ps | sign-off run |
| hold at SS / TT / FF | 0 ps | +35.3 / +24.2 / +17.0 ps | sign-off run |
| clock-pin slew at TT; port skew at SS | 60 ps; 42 ps | 22.5 ps; 31.4 ps | sign-off run |
| DRC, LVS | clean | 0 violations, LVS clean | sign-off run |
| static IR drop | 0.5% in a partition | 0.40% VDD, 0.36% VSS | sign-off run |
| power | none stated | 22.56 mW | sign-off run, top workload |
| electrical, gate-level simulation | Liberty and SDC limits; every run passes | passed | sign-off run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 14 of 20 (with the bank's own bench) | sign-off run |
| utilization | 52% | 48.5% placed (the floorplan check allows 46 to 54% before the clock tree) | placement |
| cells | none stated | 2,462 synthesized, 2,809 placed | sign-off run, placement |

Signature partition (`ddf_sig`), full sign-off run of its first routed GDS: SIGNOFF FAIL, 25 checks passed, slack and electrical failed (flow of a59c6b3). The second pass's rebuild has no sign-off run yet.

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

Top (`ddf_top`), full sign-off run on the second pass's GDS, in the separate checkout (flow of 8ca756f, route stage of 44d113c, final stage of 74ee5a1, partitions of the first pass, not recorded): SIGNOFF FAIL, 20 checks passed. Slack, IR, levels and record failed, and routing, DRC, LVS, clocks and electrical are open (listed in `signoff/pending`). That checkout held no sign-off run of the partitions, so levels failed on both, and the top's power (21.46 mW) and IR drop counted no partition power; the IR pass there does not stand. The first pass's recorded run (`runs/signoff.csv`, 973ad76) read 134.0 mW and 2.20% drop.

| target | limit | second pass | first pass (recorded) | run |
|---|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | -260.8 / -93.2 / -13.8 ps (219 of 14,553 endpoints at SS) | -373.8 / -197.4 / -124.7 ps | sign-off runs |
| hold at SS / TT / FF | 0 ps | -32.0 / -40.2 / -52.8 ps (302 endpoints at FF) | -80.7 / -78.9 / -82.2 ps | sign-off runs |
| output hold | 0 ps | passed | -2.0 ps at FF on hdr_ready | sign-off runs |
| slew, capacitance | Liberty limits | 267 pins over 320 ps at SS (worst 742.6 ps), 2 drivers over | 461 pins (worst 920 ps), 3 drivers | sign-off runs |
| port buffers | every port buffered | passed | five ports unbuffered | sign-off runs |
| port skew | 42 ps | 89.5 ps at SS, 58 of 77 port registers over | 105.2 ps | sign-off runs |
| routing, LVS | clean | 31 of 35 router items fail; 396 LVS shorts | 34 of 38; 406 shorts | sign-off runs |
| DRC | clean | 17 of 20 rule items fail (949 M4.AUX.3, 712 M4.S.1, 506 M4.S.2 among them) | 14 of 17 | sign-off runs |
| crossings | clean | passed | passed after one entry was removed | sign-off runs |
| detailed-route violations after three passes | 0 | 15,943 | 16,124 | flow logs |
| bench, gate-level simulation, equivalence, coverage, mutants | every run passes | passed | passed | sign-off runs |

Whole design:

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 840 ps | bank +5.9 ps signed off (second pass, 433240b); signature +8.1 ps at its first routed run's sign-off (21ced9c; hold -2.9 ps at FF); top, second pass (flow of 8ca756f with the route stage of 44d113c and the final stage of 74ee5a1): -5.3 ps after its tree, -42.3 ps on its global routes after repair, -219.0 ps on the route stage's fresh routes and -260.8 ps on its final database after 3,295 threshold swaps, hold -72.5 ps at FF (flow's extraction) | sign-off runs, flow logs of the second pass |
| flat timing, whole hierarchy | 0 ps | setup -574.3 / -374.0 / -207.6 ps, hold -29.6 / -42.1 / -66.4 ps at SS / TT / FF, on the first pass's GDS set | `make flat-timing`, `runs/second_pass.rst` |
| scan shift through every chain | every chain shifts | nine chains (3,393 to 8 flops) passed in 3,649 cycles, on the first pass's routed netlists | `scripts/scan_shift.py`, `runs/second_pass.rst` |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated | 3.9 per million in four long RTL runs; 0 in the bench's workload; model 0 (revision A), about 16 (revision B) | `doc/model.rst`, Lost inserts in the RTL against the model |
| line and branch coverage | 90% | top 99.6% and 99.5%, both partitions 100%, no exclusions | `signoff run --only coverage` at each level, in the CI run of a0d60b0 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, signature 29 and 19, bank 29 and 14 | `signoff run --only mutants` in the CI run of a0d60b0 |
| top channels | at most 12 um | 11.6 um inner, 10.8 um west and south, 8.6 um north of the banks, 11.3 um above the signature partition | top floorplan of 8fcb5c8 |
| SLVT share | at most 25% of cells | 7.7% bank, 5.3% signature, 8.9% top synthesized | synthesis |
| spares | 2.5% of cell area, within 20 um | 2.6% at the top, farthest 8.6 um | placement runs |
| static IR drop | 2.5% (2.0% top, 0.5% per partition) | bank 0.40% (second pass, recorded at 433240b); signature 0.26% (first routed run, recorded at 21ced9c); top 2.20% on its first routed GDS (recorded at 973ad76; the second pass's run counted no partition power) | sign-off runs |
| cells (synthesized) | planned 116,000 | 46,058: `ddf_sig` 13,001, `ddf_bank` 2,462 each, top 23,209 | synthesis |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off, and the RTL is not frozen. The bank partition is signed off on its second-pass GDS. The signature partition's second-pass rebuild was still in detailed routing at landing, so its pending items stand with the figures of its first routed run. The top was rebuilt to GDS in the second pass in a separate checkout, on the partitions' views of the first pass, and its sign-off run there fails on setup (-260.8 ps at SS), hold (-52.8 ps at FF), slew, port skew and the router's leftovers (15,943 violations after three passes).

Closed:
- RTL of every unit at full size, lint clean. The stash has a second write port, so a new stash entry no longer cancels a kick write. This took the lost inserts at 90% from 686 to 3.9 per million (`doc/model.rst`), and its design review is rows T1 to T3 of `doc/design_review.rst`. The RTL assertions start only once a reset has acted, so gate-level runs from random or all-ones starts pass.
- Specification, interface note, design review, integration notes and the reference model.
- Self-checking top-level testbench (twelve runs) and a bench at the bank's own ports (four runs). Coverage and the mutation checks pass at every level and run in CI. The bank's mutation figure rests on its own bench, which is an extra bench and does not count at a release. The top's bench alone catches 22 of 30 and 10 of 20 there.
- Constraints for both modes, and `signoff run --early` at every level.
- The bank partition: rebuilt from placement with the flow of this pass, routed clean to GDS and signed off (SIGNOFF PASS, 27 checks, `runs/signoff.csv` at 433240b).
- Every input is buffered at its pin in placement, and every scan input by the stitch. The route stage repairs slew, capacitance, setup and hold on its fresh global routes, in a second round where the first leaves a miss; the final stage swaps the late port registers' clock cells before its setup swaps.
- Flat timing of the whole hierarchy (`make flat-timing`) and the scan shift simulation through all nine chains were run for the first time, on the GDS set of the first pass (`runs/second_pass.rst`). The scan shift passed; flat timing fails at each corner on the top's paths.
- Physical flow through placement at every level, and for the partitions through the clock tree, global and detailed routing, fill, threshold swaps and GDS. Every stage reruns when the content of its inputs changes. `make signoff`, `make handoff` and `make flat-timing` are written (`flow/signoff.mk`), with failing cases for their checks in CI.
- Four-state reset check and the revision B kept-net check, in CI.

Open. Misses of a sign-off run stand in `signoff/pending` with their figures (the project's own checks list theirs under keys without a colon). The bank has none left.
- Signature partition: rebuilt from placement with input buffering (293 buffers) and the route stage's repair in two rounds (hold +15.0 ps at FF on the global routes, no slew miss). Its detailed route had 3 violations left from its 36th pass on and was still running at landing (its 46th pass, over 4 h), so its final database, views and sign-off run are not reached. Its first routed run's sign-off misses (hold -2.9 ps at FF, 52 slew pins, three unbuffered inputs) stay in `signoff/pending`.
- Top, second pass (`runs/second_pass.rst`): rebuilt from placement with the flow of 8ca756f and 44d113c in a separate checkout, on the partitions' views and GDS of the first pass, because the partitions were being rebuilt at the same time. After the tree setup is -5.3 ps and hold at FF -18.0 ps; on the global routes after repair -42.3 and -41.3 ps; on the route stage's fresh routes -219.0 and -43.1 ps with 127 slew misses. The final database reads -260.8 ps of setup at SS after 3,295 threshold swaps and -72.5 ps of hold at FF on the flow's extraction, and 20 wire shapes below M7 cross a partition. Its sign-off run passes port buffers, output hold and crossings, and fails on the items in `signoff/pending`.
- Top, route stage: a repair on the fresh global routes stopped in the incremental router with GRT-0228 (edge usage 65,535, a counter below zero), so the top skips that repair and goes to detailed routing with its fresh routes. The top's detailed route stops after three passes; the third left 15,943 violations, most on M2 to M4 in the channels.
- Top port skew: a step that moves late port registers up their clock trees on the routes stopped the following repair with EST-0104 in a trial, and is not in the flow.
- Top IR drop: the grid now has twice the M7 straps (9ea86d4); on the first routed GDS, halving the M7 resistance in sign-off's solver script took the drop from 2.20% to 1.79%. No top run has used the new grid.
- Top clock: sign-off's clock-pin slew check passed on the first routed top (38.5 ps at TT over 6,793 register clock pins). The flow's own figure (216.7 ps at TT in this pass) counts every pin on a clock net, the inputs of tree and tap buffers among them, and is not a sign-off figure.
- Flat timing on the first pass's GDS set: setup -574.3 / -374.0 / -207.6 ps and hold -29.6 / -42.1 / -66.4 ps at SS / TT / FF. Its worst hold path runs from the signature partition into a top register behind a clock gate, which is clocked 154 ps after the partition's launching flop. The partitions' clock pins lead the mean of the top's registers, not its gated branches.
- Not run in this pass: `make signoff` from a clean checkout (the signature partition's detailed route alone ran over 4 h in this pass, and the top follows it), and the target check (`make check-targets` was stopped at once, because it began to rebuild the bank). Flat timing and the scan shift were not run on the second pass's GDS.
- RTL freeze is not declared. On the first pass's final top database the worst path runs from the decision through the arbiter's issue multiplexers into `req_entry`: 1,023 ps from clock pin to data pin, of which 627 ps is the wire delay of four channel nets at the crossing. Whether the RTL's structure (one decision driving the issue registers of all four banks) should change for the channels' congestion is not settled.
- Revision B is not started.
- Weaknesses: the scrubber's deadline is not proved against every traffic sequence. No directed case places a scrub or kick read exactly two cycles before a probe's write. The specification does not state when a chain takes and releases its stash claim, and no assertion holds that an entry is claimed by at most one chain. A configuration slot read ends a kick chain instead of repeating its step (rare, not measured). STASH_INS is checked only by an assertion. The flow's partition insertion (200 ps for the bank, mean over its scan flops) and sign-off's clock latency figure (250.5 ps at SS on the first pass's bank) differ, and which one the top should use is not settled. OpenROAD reads its script in blocks while it runs, so a flow script changed in place during a run breaks that run; two runs of this pass stopped so.
- The locked `cells` figures are twice the requirements' estimates (`size_limits` in `signoff/pending`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench, coverage and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the failing cases of the floorplan, target, sign-off verdict and hand-off checks, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `17 passed, 0 failed` at commit cd04f69 in 1,047 s (and at 44d113c in 1,329 s, beside the partitions' and the top's flow runs). The commit that records this changes only the README.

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
