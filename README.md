# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Routed bank partition](runs/ddf_bank_route.png)

The picture is the routed bank partition (four table macros along the north edge, the forwarding and compare logic in the two pin channels and the band below them), drawn from its GDS of the second pass (`runs/second_pass.rst`; the third pass rebuilt it byte for byte). The routed signature partition of the third pass (`runs/third_pass.rst`) is in `runs/ddf_sig_route.png`, the placed top in `runs/ddf_top_place.png`, and the top's routed database of the third pass (three detailed-route passes, violations left) in `runs/ddf_top_route.png`, where the channels' cell outlines hide their wiring at that scale.

## Targets and results

Every level was synthesized from the RTL of 7ea2ece (the assertion guard). In the third pass (`runs/third_pass.rst`, flow of 5c3bfa7) the signature partition was rebuilt from its clock tree, with its profile macros clocked from the tree's root through a feed buffer, and signed off (SIGNOFF PASS, recorded in `runs/signoff.csv` at 9d56922). The bank was run again through make after each flow change and came out byte-identical to its second pass, signed off at 433240b. The top was rebuilt from its floorplan on the doubled M7 grid in the project's own build, with the bank's second-pass views and the signature partition's first-pass views through detailed routing, and its final stage by hand on the signature partition's new views; its full sign-off run is recorded at e1ce976. The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

Bank partition (`ddf_bank`), full sign-off run of the second pass (repeated in the third pass with the same figures): SIGNOFF PASS, 27 checks passed.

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
| utilization | 52% | 48.5% placed (the floorplan check allows 46 to 54% before the clock tree); 56.1% on the final database, in `signoff/pending` | placement, target check |
| cells | none stated | 2,462 synthesized, 2,809 placed | sign-off run, placement |

Signature partition (`ddf_sig`), full sign-off run of the third pass (flow of 5c3bfa7, recorded at 9d56922): SIGNOFF PASS, 27 checks passed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | +5.4 / +122.4 / +179.3 ps | sign-off run |
| hold at SS / TT / FF | 0 ps | +20.1 / +13.0 / +6.4 ps | sign-off run |
| clock-pin slew at TT; port skew at SS | 60 ps; 42 ps | 24.1 ps; 21.0 ps | sign-off run |
| slew, capacitance | Liberty limits | 0 pins over (worst 305.7 ps of 320 at SS) | sign-off run |
| DRC, LVS | clean | DRC passed, LVS clean (0 router violations after 14 passes) | sign-off run |
| static IR drop | 0.5% in a partition | 0.28% VDD, 0.25% VSS | sign-off run |
| power | none stated | 22.99 mW | sign-off run, top workload |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 | sign-off run |
| utilization | 46% | 42.6% placed; 45.3% on the final database | placement, target check |
| cells | none stated | 13,001 synthesized, 12,572 at sign-off (buffers and ties aside) | sign-off run |

Top (`ddf_top`), full sign-off run of the third pass in the project's own build (flow of 5c3bfa7 through detailed routing, final stage by hand on the signature partition's new views, recorded in `runs/signoff.csv` at e1ce976): SIGNOFF FAIL, 22 checks passed. Slack failed, routing, DRC, LVS and electrical are open (listed in `signoff/pending`), and ir and clocks failed only because their pending rows from the second pass found nothing failing under them (removed since). Both partitions' runs passed, so levels passed.

| target | limit | third pass | second pass (separate checkout) | run |
|---|---|---|---|---|
| setup at SS / TT / FF, func | 0 ps | -338.6 / -161.8 / -86.9 ps (721 of 14,588 endpoints at SS) | -260.8 / -93.2 / -13.8 ps | sign-off runs |
| hold at SS / TT / FF | 0 ps | -109.8 / -112.3 / -116.5 ps (528 endpoints at FF, bank responses into `response_entry`) | -32.0 / -40.2 / -52.8 ps | sign-off runs |
| output hold | 0 ps | -40.0 ps at FF on the partitions' scan outputs (7 of 43 outputs) | passed | sign-off runs |
| slew, capacitance | Liberty limits | 302 pins over 320 ps at SS (worst 892.4 ps), 1 driver over | 267 pins (worst 742.6 ps), 2 drivers | sign-off runs |
| port buffers | every port buffered | passed | passed | sign-off runs |
| port skew; clock-pin slew at TT | 42 ps; 60 ps | 31.2 ps at SS; 40.8 ps | 89.5 ps; passed | sign-off runs |
| static IR drop | 2.0% for the top | 1.57% VDD, 1.58% VSS, worst at bank 3 and bank 2 (doubled M7 straps) | not valid (no partition power); 2.20% in the first pass | sign-off runs |
| power | none stated | 135.5 mW (113.2 mW in the macros) | 21.46 mW (top only) | sign-off runs |
| routing, LVS | clean | 31 of 35 router items fail (4,459 shorts); 430 LVS shorts | 31 of 35; 396 shorts | sign-off runs |
| DRC | clean | 15 of 18 rule items fail (939 M4.AUX.3, 750 M4.S.1, 570 M4.S.2 among them) | 17 of 20 | sign-off runs |
| crossings, levels | clean; every level signed off | passed; passed | passed; failed (no partition runs there) | sign-off runs |
| detailed-route violations after three passes | 0 | 17,124 | 15,943 | flow logs |
| bench, gate-level simulation, equivalence, coverage, mutants | every run passes | passed (mutants 27 of 30, 18 of 20) | passed | sign-off runs |

Whole design:

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 840 ps | bank +5.9 ps and signature +5.4 ps signed off (433240b, 9d56922); top, third pass: -3.3 ps after its tree, -64.1 ps on its global routes after repair, -228.5 ps on the route stage's fresh routes and -338.6 ps at sign-off after 4,992 threshold swaps (hold -116.5 ps at FF) | sign-off runs, flow logs of the third pass |
| flat timing, whole hierarchy | 0 ps | setup -338.6 / -161.8 / -86.9 ps, hold -60.9 / -59.3 / -72.3 ps at SS / TT / FF on the third pass's GDS set; hold inside each partition flat equals or exceeds its own run | `make flat-timing`, `runs/third_pass.rst` |
| scan shift through every chain | every chain shifts | nine chains (3,393 to 8 flops) passed in 3,649 cycles on the third pass's routed netlists, in 14 minutes | `scripts/scan_shift.py` (run by hand, see `runs/third_pass.rst`) |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated | 3.9 per million in four long RTL runs; 0 in the bench's workload; model 0 (revision A), about 16 (revision B) | `doc/model.rst`, Lost inserts in the RTL against the model |
| line and branch coverage | 90% | top 99.6% and 99.5%, both partitions 100%, no exclusions | `signoff run --only coverage` at each level, in the CI run of a0d60b0 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, signature 29 and 19, bank 29 and 14 | `signoff run --only mutants` in the CI run of a0d60b0 |
| top channels | at most 12 um | widest 11.61 um on the third pass's final top; 10.8 um west and south, 8.6 um north of the banks, 11.3 um above the signature partition | target check of the third pass; top floorplan of 8fcb5c8 |
| SLVT share | at most 25% of cells | 3.2% bank, 2.1% signature, 18.2% top on the final databases of the third pass | target check of the third pass |
| spares | 2.5% of cell area, within 20 um | 2.41% bank, 2.68% signature, 2.16% top on the final databases (reach 12.8, 8.2 and 10.3 um); bank and top under (in `signoff/pending`) | target check of the third pass |
| static IR drop | 2.5% (2.0% top, 0.5% per partition) | top 1.58% (third pass, doubled M7 straps) and bank 0.40%: 1.98% summed over the levels; signature 0.28% | sign-off runs, target check of the third pass |
| cells (synthesized) | planned 116,000 | 46,058: `ddf_sig` 13,001, `ddf_bank` 2,462 each, top 23,209 | synthesis |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off, and the RTL is not frozen. Both partitions are signed off: the bank on its second-pass GDS (433240b; rebuilt byte for byte in the third pass) and the signature partition on its third-pass GDS (9d56922). The top was rebuilt to GDS in the third pass and its sign-off run fails on setup (-338.6 ps at SS), hold (-116.5 ps at FF), output hold on the scan outputs, slew and the router's leftovers (17,124 violations after three passes); its IR drop (1.58%), port skew (31.2 ps), clock-pin slew, port buffers, crossings and levels pass.

Closed:
- RTL of every unit at full size, lint clean. The stash has a second write port, so a new stash entry no longer cancels a kick write. This took the lost inserts at 90% from 686 to 3.9 per million (`doc/model.rst`), and its design review is rows T1 to T3 of `doc/design_review.rst`. The RTL assertions start only once a reset has acted, so gate-level runs from random or all-ones starts pass.
- Specification, interface note, design review, integration notes and the reference model.
- Self-checking top-level testbench (twelve runs) and a bench at the bank's own ports (four runs). Coverage and the mutation checks pass at every level and run in CI. The bank's mutation figure rests on its own bench, which is an extra bench and does not count at a release. The top's bench alone catches 22 of 30 and 10 of 20 there.
- Constraints for both modes, and `signoff run --early` at every level.
- The bank partition: routed clean to GDS and signed off (SIGNOFF PASS, 27 checks, `runs/signoff.csv` at 433240b). Run again through make after each flow change of the third pass, it came out byte-identical.
- The signature partition: its profile macros are clocked from the tree's root through a feed buffer, which took hold on the route stage's fresh routes from -24.7 to +9.0 ps and the last repair from 1,052 to 332 buffers. It routed clean in 14 passes (49 minutes) and is signed off (SIGNOFF PASS, 27 checks, `runs/signoff.csv` at 9d56922): setup +5.4 ps at SS, hold +6.4 ps at FF, drop 0.28%.
- Every input is buffered at its pin in placement, and every scan input by the stitch. The route stage repairs slew, capacitance, setup and hold on its fresh global routes, in a second round where the first leaves a miss; the final stage swaps the late port registers' clock cells before its setup swaps.
- The top's grid with doubled M7 straps: sign-off drop 1.57% VDD and 1.58% VSS against the top's 2.0%, and 1.98% summed with the bank's own against 2.5% (target check).
- Top port skew: 31.2 ps at SS against 42 ps in the third pass's run.
- The scan shift simulation through all nine chains passed on the third pass's routed netlists.
- Physical flow through GDS at every level. Every stage reruns when the content of its inputs changes. `make signoff`, `make handoff` and `make flat-timing` are written (`flow/signoff.mk`), with failing cases for their checks in CI.
- Four-state reset check and the revision B kept-net check, in CI.

Open. Misses of a sign-off run stand in `signoff/pending` with their figures (the project's own checks list theirs under keys without a colon). Neither partition has a sign-off miss left.
- Top, third pass (`runs/third_pass.rst`): built on the bank's second-pass views and, through detailed routing, the signature partition's first-pass views; its final stage and GDS were run by hand on the signature partition's new views, because make would have started the top again from placement. The top's stamps in the build are therefore stale, and its next run starts from placement.
- Top timing: after the tree -3.3 ps of setup and -33.0 ps of hold at FF (hold repair stops within its margin, RSZ-0064); on the route stage's fresh routes -228.5 and -121.2 ps; at sign-off -338.6 and -116.5 ps. The worst setup path runs from the decision into the issue registers (`req_entry`), whose D pins see up to 892 ps of slew on long channel nets; the worst hold paths run from the banks' responses into `response_entry`. The top's tree spreads its registers' clock arrivals over 472 ps at SS after the tree, and its gated branches come out late. This run ended worse than the second pass on hold, and the cause was not found.
- Top route stage: a repair on the fresh global routes stopped in the incremental router with GRT-0228 in the second pass, so the top skips it and goes to detailed routing with its fresh routes, which stops after three passes.
- Top output hold: -40.0 ps at FF from the partitions' scan outputs to the top's scan output ports.
- Target check (first result, third pass): the bank's final utilization is 56.1% against 52% +-2 (48.5% at placement), and the spares take 2.41% (bank) and 2.16% (top) of the cell area against 2.5 to 3.5%.
- Flat timing of the whole hierarchy on the third pass's GDS set: setup -338.6 / -161.8 / -86.9 ps and hold -60.9 / -59.3 / -72.3 ps at SS / TT / FF. Its worst hold at FF runs from the signature partition's `pkt_data[40]` into the top's `u_packet_queue.arrival_data[40]`, and at SS from the top's `response_entry[121]` into the engine's gated `swap_stamp_next[9]`.
- Not run: `make signoff` from a clean checkout. In this pass the signature partition ran from its tree stage to GDS in 70 minutes and the bank's route, final and view stages in 40, while the top took 3 h 40 min from its floorplan to GDS on 5 to 10 threads, and the three levels' sign-off runs about 80 minutes; a clean run is therefore expected to take seven to eight hours, and it was not started.
- RTL freeze is not declared. The top's worst paths run from the decision through the arbiter's issue multiplexers into `req_entry` over long channel nets, and its worst hold paths are set by its tree; whether the RTL's structure (one decision driving the issue registers of all four banks) should change for the channels' congestion is not settled.
- Revision B is not started.
- Weaknesses: the scrubber's deadline is not proved against every traffic sequence. No directed case places a scrub or kick read exactly two cycles before a probe's write. The specification does not state when a chain takes and releases its stash claim, and no assertion holds that an entry is claimed by at most one chain. A configuration slot read ends a kick chain instead of repeating its step (rare, not measured). STASH_INS is checked only by an assertion. The flow's partition insertion (mean over its scan flops) and sign-off's clock latency figure differ, and which one the top should use is not settled. OpenROAD reads its script in blocks while it runs, so a flow script changed in place during a run breaks that run. The signature partition's tree stage inserts about 800 hold buffers before routing; which endpoints need them was read only in part (309 flop data pins and 14 scan inputs below zero before the repair, in a scratch run).
- The locked `cells` figures are twice the requirements' estimates (`size_limits` in `signoff/pending`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench, coverage and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the failing cases of the floorplan, target, sign-off verdict and hand-off checks, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `17 passed, 0 failed` at commit 9d56922 in 885 s and at 181dd93 in 984 s, beside the top's flow runs. The commit that records this changes only the README.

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
