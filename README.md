# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Routed bank partition](runs/ddf_bank_route.png)

The picture is the routed bank partition (four table macros along the north edge, the forwarding and compare logic in the two pin channels and the band below them) from the run in `runs/partitions_route.rst`. The placed top is in `runs/ddf_top_place.png`.

## Targets and results

The bank partition has been routed to GDS and run through `signoff` in full. Its layout comes from the flow as committed at 0b5abd3, and its sign-off run is recorded in `runs/signoff.csv` (commit dd40f5b); both use the RTL of 52bf0b5. The signature partition was still in detailed routing when these figures were taken (layout flow of 0b5abd3), and the top was placed (RTL of 52bf0b5, partition views from the partitions' clock-tree databases) with its clock tree being built. The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

Bank partition (`ddf_bank`), full sign-off run: SIGNOFF OPEN, 24 checks passed, 3 open.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func | 0 ps | -15.5 ps (one path, entry to `rsp_live`) | sign-off run |
| setup at TT / FF, func | 0 ps | +183.6 / +239.0 ps | sign-off run |
| hold at FF / TT / SS | 0 ps | +10.1 / +22.5 / +42.7 ps | sign-off run |
| clock-pin slew at TT | 60 ps | 23.0 ps | sign-off run |
| port registers' clock | within 5% of the period or 30 ps | port skew 20.5 ps; skew over all flops 58.3 ps | sign-off run |
| DRC, LVS | clean | 0 violations, LVS clean | sign-off run |
| static IR drop | 0.5% in a partition | 0.37% (2.6 mV) | sign-off run |
| power | none stated | 22.4 mW, of which macros 19.4 mW | sign-off run, top workload |
| electrical | Liberty and SDC limits | fails: scan_en unbuffered (up to 8.8 ns of slew), no buffer at scan_out | sign-off run; flow fixed at 1c9e035, layout not rebuilt |
| gate-level simulation | every run passes | fails from random starts on assertions in other units' RTL | sign-off run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 14 of 20 (with the bank's own bench) | sign-off run |
| utilization | 52% | 45.9% placed | placement, `utilization_ddf_bank` in `signoff/pending` |
| cells | none stated | 2,464 synthesized, 3,268 placed | sign-off run |

Whole design:

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 840 ps | bank -15.5 ps routed (above); signature +17.2 ps placed and 0.0 ps after its tree and global-route repair; top -8.9 ps placed | `runs/partitions_route.rst`, top placement log |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated | 3.9 per million in four long RTL runs; 0 in the bench's workload; model 0 (revision A), about 16 (revision B) | `doc/model.rst`, Lost inserts in the RTL against the model |
| line and branch coverage | 90% | top 99.8% and 99.7%, both partitions 100%, no exclusions | `signoff run --only coverage` at each level |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, bank 29 and 14, signature passes | `signoff run --only mutants` |
| top channels | at most 12 um | 11.6 um widest | placed top |
| SLVT share | at most 25% of cells | 3.4% bank, 2.3% signature, 3.5% top at placement | placement runs |
| spares | 2.5% of cell area, within 20 um | 2.8 to 2.9%, farthest 9 um | placement runs |
| static IR drop | 2.5% (2.0% top, 0.5% per partition) | bank 0.37%; signature and top not measured | |
| cells (synthesized) | planned 116,000 | 46,052: `ddf_sig` 12,967, `ddf_bank` 2,464 each, top 23,229 | synthesis |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off, and the RTL is not frozen. The bank partition is routed to GDS, and its full `signoff` run is OPEN with three open items. The signature partition, the top's clock tree and routing, and the top's GDS and full run are not finished.

Closed:
- RTL of every unit at full size, lint clean. The stash has a second write port, so a new stash entry no longer cancels a kick write. This took the lost inserts at 90% from 686 to 3.9 per million (`doc/model.rst`), and its design review is rows T1 to T3 of `doc/design_review.rst`.
- Specification, interface note, design review, integration notes and the reference model.
- Self-checking top-level testbench (twelve runs) and a bench at the bank's own ports (four runs). Coverage and the mutation checks pass at every level and run in CI. The bank's mutation figure rests on its own bench, which is an extra bench and does not count at a release. The top's bench alone catches 22 of 30 and 10 of 20 there.
- Constraints for both modes, and `signoff run --early` at every level.
- Physical flow through placement at every level, and for the partitions through the clock tree, global and detailed routing, fill and GDS. Every stage reruns when the content of its inputs changes. `make signoff`, `make handoff` and `make flat-timing` are written (`flow/signoff.mk`), with failing cases for their checks in CI. Only the bank's sign-off run has been made with them.
- Four-state reset check and the revision B kept-net check, in CI.

Open (each with its figure in `signoff/pending`, where the project's own checks list theirs under keys without a colon):
- Bank: one setup path misses by 15.5 ps at SS. scan_en is unbuffered and scan_out has no port buffer (the flow is fixed, the layout not rebuilt). Gate-level runs fail because the other units' RTL assertions fire from a random start before a reset has acted. A guard for those assertions was written and linted, but it changes every level's synthesized netlist, so it waits for the next layout run. Placed utilization is 45.9% against 52%.
- Signature partition: detailed routing had not converged when these figures were taken (177 violations in its thirteenth pass, at 10:10 on the day of the run). No GDS or sign-off run.
- Top: placed with the new RTL (WNS -8.9 ps at SS) on views from the partitions' clock-tree databases. Its clock-tree script (`flow/cts_top.tcl`, with `flow/backend_top.mk` and a routing-rule check in `flow/final.tcl`) is still being developed; its last complete run read 415 ps of skew and 148 ps of clock-pin slew. Its routing, GDS, IR drop and full run are not done, and neither is flat timing.
- The bank's tree has 198 ps of insertion at SS once extracted against 250 ps on placement estimates, which a top tree built to the estimate will see as skew.
- The scan shift simulation has not been run on the routed netlists.
- Revision B is not started.
- Weaknesses: the scrubber's deadline is not proved against every traffic sequence. No directed case places a scrub or kick read exactly two cycles before a probe's write. The specification does not state when a chain takes and releases its stash claim, and no assertion holds that an entry is claimed by at most one chain. A configuration slot read ends a kick chain instead of repeating its step (rare, not measured). STASH_INS is checked only by an assertion.
- The locked `cells` figures are twice the requirements' estimates (`size_limits` in `signoff/pending`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench, coverage and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the failing cases of the floorplan, target, sign-off verdict and hand-off checks, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `17 passed, 0 failed` (commit 52f888c, about 17 minutes).

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes every level into `build/<level>/1_synth.v` |
| `make place` | floorplan, power grid, scan and placement at every level |
| `make views` | the partitions' abstracts and timing views, one corner a session |
| `make cts`, `make global`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and GDS of every level (a stage stops on overflow, router violations or timing too far off) |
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
