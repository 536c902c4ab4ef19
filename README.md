# Banksia-DDF

Banksia-DDF is the duplicate-packet filter of one 400G pipe of a 3.2 Tb/s visibility packet broker. It takes a 512-bit header window every two cycles of a 1.19 GHz clock, masks it with one of 64 profiles, hashes it to a 48-bit signature and looks the signature up in a four-way cuckoo table of 4,096 entries with a 16-entry stash. Each packet gets one 32-bit verdict word that says whether the signature was seen within the age limit and whether it is now recorded. The block is built in ASAP7 with our own Yosys and OpenROAD flow, as a top level with one signature partition (`ddf_sig`) and four bank partitions (`ddf_bank`), and 18 SRAM macros.

![Placed top level](runs/ddf_top_place.png)

The picture is the placed top (signature partition on the west, the four banks round the channel crossing) from the placement run in `runs/ddf_top_place.rst`.

## Targets and results

Figures are from commit 94170f9 (RTL of 9219183) unless a row says otherwise; the partitions' placements are those of commit 532f14e, whose partition RTL is unchanged since. Timing is setup slack at SS 0.63 V 100 C with 5% OCV and 25 ps uncertainty, after placement on ideal clocks. The SRAM views are typical only and the top reads its partitions from placed-state views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `ddf_bank` | 840 ps, WNS at least -42 ps at placement | +65.3 ps | bank placement, `runs/README.rst` |
| core clock at SS, `ddf_sig` | 840 ps, WNS at least -42 ps at placement | +17.2 ps | sig placement, `runs/ddf_sig_place_crash.rst` |
| core clock at SS, `ddf_top` | 840 ps, WNS at least -42 ps at placement | -23.8 ps | top placement with the hook buffers kept, `runs/ddf_top_place_rtl_fix.rst` |
| throughput | at least 500 packets per 1,000 cycles | 500.1 | bench `+test=workload` at 89.5% occupancy |
| lost inserts at 90% occupancy | none stated; the plan expected none | 300 per million in the bench (seed 1); 0 in the reference model at `SLOTS` = 4 | bench `+test=workload`; `doc/model.rst` |
| utilization, `ddf_bank` / `ddf_sig` | 52% / 46% | 48.8% / 41.4% at placement, before the clock tree and hold buffers | placement runs |
| top channels | at most 12 um | met | `scripts/check_floorplan.py` on the placed top |
| SLVT share | at most 25% of cells | 3.4% bank, 2.3% sig, 3.5% top | placement runs |
| spares | 2.5% of cell area, within 20 um of any site | 2.86%, 2.77%, 2.76%; farthest row 8.8 um | placement runs |
| static IR drop | 2.5% per rail (2.0% top, 0.5% per partition) | not run yet | |
| hold at FF | no violation | +10.1 ps bank, +9.5 ps signature after their clock trees; the top not reached | `runs/ddf_bank_route_congestion.rst`, `runs/ddf_sig_route.rst` |
| clock-pin slew at TT | at most 60 ps | 73 ps bank, 42 ps signature after their clock trees | same runs |
| routing, DRC, LVS | clean | not reached | |
| cells (synthesized) | planned 116,000 in all | 44,666: `ddf_sig` 12,967, `ddf_bank` 2,464 each, top 21,843 | `runs/synthesis_first.rst` |
| slots per bucket | 3 to 5 | 4 (18 SRAMs) | `runs/synthesis_first.rst` |

## Status

The design is not signed off. Every level has been taken through placement, and both partitions through clock tree synthesis and global routing. Detailed routing, GDS and a full `signoff` run are not reached yet.

Closed:
- RTL of every unit, at full size, lint clean.
- Specification, interface note, design-review table, integration notes and the reference model with its occupancy figures.
- Self-checking top-level testbench, twelve runs (about 13 s together), all passing on the RTL; `signoff run --only lock,design,bench` passes at every level.
- Constraints for both modes at every level; `signoff run --early` passes on every level.
- Physical flow through placement at every level, with scan chains stitched by location, spares and the floorplan and scan target check.
- Revision B's three kept nets (drop, status read strobe, chain limit) are checked with their function on the top's netlist by `make check-hooks`, in CI, which fails on a netlist synthesized without keep. Placement keeps them with dont_touch.
- A four-state reset check (Icarus) on the synthesized netlists, in CI.

Open (each with its figure in `signoff/pending` where `signoff` judges it):
- Detailed routing, fill, GDS, hand-off views and a full `signoff` run at every level; IR drop, DRC and LVS are therefore not measured. The bank's global route overflows by 17 in the band where its signal pins enter, which needs a floorplan change (`runs/ddf_bank_route_congestion.rst`); the signature partition routes globally with no overflow but its incremental route after repair did not finish (`runs/ddf_sig_route.rst`). The bank's clock tree reads 73 ps of clock-pin slew at TT against the limit of 60 ps. The top has no clock tree yet.
- Revision B is not started.
- Mutation check: the top catches 25 of 30 (26 needed) and the bank 22 of 30 and 10 of 20 in control logic (26 and 14 needed); the remaining survivors change nothing at the top's ports, and a bench at the bank's own ports is the next step. The signature partition passes. Both misses are in `signoff/pending`.
- Coverage is measured (it passes at the top) but is not yet in CI, which takes it from RTL freeze on.
- The RTL loses 300 inserts per million at 89.5% occupancy in the bench's workload, where the reference model at the same `SLOTS` loses none. Drops are legal only when the stash holds 16 entries, so the bench accepts them; the difference between the engine and the model is not yet explained.
- Flat timing of the whole hierarchy is not written yet. The scan shift simulation (`make scan-shift`) passes on the placed netlists of the earlier top placement but is not in CI, because it needs every level placed and takes about 11 minutes.
- Weaknesses found by reasoning and by the bench authors: the scrubber's 2^13-tick deadline rests on chain 0's write slot and is not proved against every traffic sequence; RTL assertions can fire from a random start before a reset in RTL-level mutant runs; no directed case places a scrub or kick read exactly two cycles before a probe's write (finding R5 is covered by the RTL's structure and statistically); the bench reads the drop level only as a bound, since the stash level is not visible at the ports.
- The locked `cells` figures are twice the requirements' estimates, which loosens the size check (`signoff/pending`, `size_limits`).

## Building and testing

Tools needed on the machine: the `signoff` sign-off command, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, GNU make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

which runs `make ci`: RTL lint, the testbench and mutation checks at every level, synthesis, the bank's global placement with its floorplan check, the four-state reset check on the netlists and the revision B kept-net check, each with its failing case, the floorplan check's failing case, and the early constraint checks at every level. It prints `N passed, M failed` over its steps. A run from a fresh clone with an empty HOME ended `14 passed, 0 failed` (commit 6601420, about 20 minutes).

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesizes every level into `build/<level>/1_synth.v` |
| `make place` | floorplan, power grid, scan and placement at every level |
| `make views` | the partitions' abstracts and timing views, one corner a session |
| `make cts`, `make route` | clock trees and routing of the partitions (routing stops on overflow or missed timing) |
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
| `scripts/` | CI steps and the floorplan check |
| `tests/cases/` | inputs that the project's own checks are tested with |
