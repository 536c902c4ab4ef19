Eighth pass: the clean build, the top's grid edge, and two tries at the partitions' input slew
==============================================================================================

This pass saw the clean build of the seventh pass through to the end of ``make signoff``, after a fix to the top's ECO stage that the build called for (ce23a55). It also found the cause of the top's V7.M7.EN.1 markers and wrote the grid script's fix (a637a97), held back until the clean build had ended (d8f8aaa). It tried two ways to limit the slew at the partitions' input pins: one was taken out again (a00893a) and one stayed a scratch run. Last, it counted where the top's setup misses at SS start. The RTL, the constraints and every other stage are as in the seventh pass.

The clean build
---------------

The seventh pass had started ``make -j2 signoff THREADS=10`` in a fresh clone and had left it in the top's route stage. This pass brought the clone to 256bcfe (records only since 0019211) and started the same command again. make resumed at the top's route stage.

- **Route stage** (10 threads, 2 hours 31 minutes). Its global routes repeated the sixth pass's figure for figure: -301.3 ps of setup at SS and -56.5 ps of hold at FF on the first, -308.7 ps and -30.3 ps on the second. The detailed router did not repeat: 37,595 violations after its first pass (37,668 in the sixth pass) and 6,951 after its seventh (6,542).
- **ECO stage** (10 threads), against the seventh pass's run on the sixth pass's routed top:

  - extracted: -387.4 ps of setup at SS and -33.2 ps of hold at FF (-404.2 and -33.4);
  - SE-net repair: 19 buffers and 3 resized cells (18 and 4); hold repair: 377 endpoints and 628 buffers (397 and 649);
  - 650 cells changed and 1,293 nets routed again (671 and 1,334);
  - 11,071 router violations after the first pass (10,682).

  In the router's second pass, at 40%, the run stopped: ``[ERROR DRT-1231] Pin u_stash.g_entry\[13\].entry_sig\[25\]$_DFF_P_/SE does not have access point``. make stopped with it, so no final database or GDS of the top was written, and no sign-off step ran.

The pin is a stash flop's SE pin in the die's top row of cells (x 93.4 um, y 123.39 um). To see what had changed around it, a scratch copy of the stage (4 threads) was stopped after its legalization and its database written. The pin's net, ``net5255`` (a ``BUFx16f`` driving 14 scan-enable pins and no clock gate), is the route stage's: the stage had not changed it. Neither cell beside the flop in its row had moved. The kit's notes on ASAP7 name this failure for ECOs on routed blocks: destroy such nets' wires too and route again.

ce23a55 does that in the ECO stage. The detailed route runs under ``tee`` and ``catch``. On DRT-1231 the stage writes the net of each pin named to ``build/ddf_top/6_eco_no_access.txt`` and stops. make then runs the repair step again, up to four times, and each run destroys those nets' wires together with the changed nets'. The parsing was run once on a forced DRT-1231 in a scratch session on the legalized database, and it wrote ``net5255``. The new stage has not yet routed through a DRT-1231.

a637a97's grid change would have sent the clone's top back to its grid stage, so d8f8aaa put the grid script back as it was (see the next section). The clone was brought to ce23a55, and ``make -j2 signoff THREADS=10`` was started again. make ran the top's ECO stage again, and then the final stage, the GDS and the sign-off steps.

In the second run the ECO stage routed ``net5255`` again along with the 1,293 changed nets. It made the same repairs as the first run (the same figures to the decimal). The router passed and left 11,194, 7,626 and 7,418 violations after its three passes (the seventh pass's stage: 10,682, 7,508 and 7,181), in 16 minutes. The first run's log is ``6_eco_1.log``. No further pin stopped the router.

The final stage (its log, 10 threads), against the seventh pass's:

====================================== ======================== ========================
figure                                 clean build              seventh pass
====================================== ======================== ========================
extracted, before swaps: setup SS      -399.8 ps                -416.5 ps
extracted, before swaps: hold FF       +9.4 ps                  +9.7 ps
threshold swaps; undone for hold       3,879; 5                 3,887; 5
after: setup SS (TNS)                  -169.5 ps (-23,037.0 ps) -156.0 ps (-23,386.1 ps)
after: hold FF, TT                     +0.3 ps, +8.5 ps         0.0 ps, +8.0 ps
after: pins over the slew limit        232                      242
====================================== ======================== ========================

The GDS of the top was streamed at 21:20, and the sign-off steps of ``make signoff`` followed.

- ``signoff-ddf_bank`` and ``signoff-ddf_sig``: ``SIGNOFF PASS`` with 27 checks each. Every figure in their reports equals the seventh pass's runs, and their ``record`` check, which compares a run with ``runs/signoff.csv``, passed. (The bank's final database differs from the build's in some bytes; its DEF, netlist, views and GDS do not.)
- ``signoff-ddf_top``: ``SIGNOFF OPEN ddf_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical``. Every miss is under a row of ``signoff/pending``, as in the seventh pass. The run was made without ``--record``: ``runs/signoff.csv`` keeps the seventh pass's runs.

============================== ================================================ ============================================
figure                         clean build (flow of ce23a55)                    seventh pass (flow of 0019211)
============================== ================================================ ============================================
setup at SS / TT / FF, func    -169.5 / +15.5 / +111.0 ps (508 endpoints;       -156.0 / +21.4 / +108.0 ps (507)
                               ``u_decision.to_stash7`` into stash entry 11's
                               gate copy ``u_icg_copy_148``, as before)
hold at SS / TT / FF           +12.3 / +8.5 / +0.3 ps, func and shift           +11.6 / +8.0 / +0.05 ps
pins over the slew limit       225 at SS, 170 at TT, 165 at FF (worst 1,639 ps  225, 167, 165 (worst 1,664 ps, same pin)
                               at ``_21498_/A``)
drivers over their cap limit   2 (``req_entry[77]`` 87.5 fF,                    2 (87.9 fF, 50.2 fF)
                               ``response_live[15]`` 50.3 fF)
router items failing; shorts   35 of 39; 2,607 (1,618 on M2)                    35 of 39; 2,646 (1,671 on M2)
LVS shorts                     225                                              204
DRC rule items failing         16 of 19 (246 M4.AUX.3, 204 M4.S.2, 200 M4.S.1,  17 of 20 (240, 230, 184; 118)
                               V7.M7.EN.1 118)
IR drop                        1.58%                                            1.58%
power (TT, workload)           135.7 mW                                         135.7 mW
port skew at SS; clock slew TT 28.0 ps; 40.4 ps                                 28.4 ps; 40.3 ps
cell area; cells placed        6,103.6 um2; 38,858                              6,105.0 um2; 38,878
============================== ================================================ ============================================

- ``flat-timing``: setup -338.6 / -143.1 / +3.3 ps and hold +12.3 / +0.7 / -6.1 ps at SS / TT / FF. The seventh pass read -332.0 / -137.4 / +8.4 and +11.6 / +2.1 / -5.5 ps. The worst setup path is again ``age_snapshot_limit[1]`` into bank 2's ``t1_limit[1]``, and the worst hold path at FF is again ``hdr_data[125]`` into ``u_sig/beat0[125]``. Hold inside the signature partition reads 19.0 / 0.7 / -6.1 ps flat against 20.1 / 13.0 / 6.4 ps in its own run, and inside the banks it equals their own runs. Each corner's step fails on these misses, as in the seventh pass.
- ``check-targets``: the same misses as before: the bank's utilization of 56.1% and its spares at 2.41%, and the top's spares at 2.11%. The top reads 53.6% utilization, 14.5% SLVT and an 11.61 um widest channel. The summed drop is 1.98%, which passes.
- ``check-floorplan``: passed at every level.
- ``scan-shift-final``: all nine chains (3,393 to 8 flops) shifted in 3,649 cycles. ``check-hooks-final``: the revision B nets were proved on the top's final netlist. ``xcheck``: passed.

``make signoff`` then ended with ``SIGN-OFF FAIL: flat-timing check-targets`` at 22:18: every step ran, and these two failed on the misses above. The flat timing misses now have a row of their own in ``signoff/pending`` (``flat_timing``), which they had lacked.

The clean build ran over two sessions. Its clone moved from af0cfa5 to 0019211, 256bcfe and ce23a55, and make reran only what each commit changed. From the top's route stage on, its stages ran under ce23a55's flow, which differs from 0019211's only in the ECO stage's new step. No single run from an empty build folder to the end has been made. On this machine that takes about eight hours: about one and a half for synthesis and the partitions, about five for the top, and about one for the sign-off steps at 10 threads (in this run, from the GDS at 21:20: bank 6 minutes, signature partition 7, top 28, the project's steps 17).

The grid's north edge
---------------------

The seventh pass's sign-off DRC listed 118 V7.M7.EN.1 markers on the top's grid along the die's north edge. The grid stage's database shows the cause. pdngen trims each M7 strap at its last connection:

- the VDD straps end at y 123.621 um, past the last M8 VDD strap;
- the VSS straps end at y 123.880 um, flush with the top edge of the northmost M8 VSS strap (122.280 to 123.880 um).

pdngen's M7-to-M8 arrays there are 21 cuts tall with 0 nm of M7 enclosure in the via's own layers. The top cut ends 4 nm below the strap's edge, so it keeps 4 nm of M7 beyond it, where the deck's V7.M7.EN.1 wants 11 nm on two opposite sides (the M7 strap is as wide as the cut). Every other array has the strap running on past it.

a637a97 gives the M7 straps ``-extend_to_boundary``. A grid stage run in scratch with the change (the build's floorplan database, 1 thread, 54 s):

- drew every M7 strap from y 0 to 125.280 um;
- passed the stage's own checks (no supply shape on a reserved M7 track, ``check_power_grid`` on both nets);
- wrote the same bump feed points as before (``bumps.json`` identical).

The top's I/O pins are on M4 and M5, so none meets the longer straps. The build's grid stage then ran under make with the change (below). No routed database or DRC run has it yet.

d8f8aaa took the change out of the flow again, so that the clean build's clone, which follows this branch, would not run its top from the grid stage. The top's next rebuild is to take a637a97's grid script back (``git show a637a97:flow/pdn_ddf_top.tcl``).

A slew limit in the partitions' timing views (tried, taken out)
---------------------------------------------------------------

The views that ``write_timing_model`` writes give the partitions' input pins no ``max_transition``, so the top's repairs see no limit at those pins. Flat timing in the seventh pass read 1,071 ps of slew at a bank's hold cell at SS. a637a97 added ``max_transition : 320`` (the cells' own ``default_max_transition``) to every input pin and bus of each corner's view. The new views differed from the old in those lines only (131 in the bank's, 302 in the signature partition's), and the abstracts and insertion figures were unchanged.

The top then ran under make from its grid stage to its global-route stage, on 4 threads (``make PNR_THREADS=4 build/ddf_top/6_global.odb``). The build's other 10 threads were taken by the clean build. Placement's log was the seventh pass's line for line up to the first timing-driven ``repair_design`` inside global placement, which now saw the new limits (area +34.380 um2 against +34.423). From there the placement went its own way.

===================================================== ======================= ======================
figure (SS setup, FF hold)                            views with the limit    seventh pass (clean
                                                      (4 threads)             build, 10 threads)
===================================================== ======================= ======================
placement: HPWL after legalization; slack (estimates) 294,226 um; -4.6 ps     297,418 um; +2.6 ps
after the tree: setup WNS / TNS                       -172.7 / -20,307.3 ps   -111.7 / -9,042.2 ps
after the tree: hold at FF                            -52.7 ps                -27.5 ps
after the tree: mean insertion at SS; port registers  553.1 ps; -476.7 to     520.7 ps; -435.7 to
                                                      +107.4 ps of the mean   +25.8 ps
after the tree: pins over the slew limit              313                     383
global route, after its repair: setup, hold at FF     -83.7 ps, -58.1 ps      -15.0 ps, -39.2 ps
global route, after its repair: slew pins; port regs  72; up to +89.3 ps      87; up to +34.1 ps
===================================================== ======================= ======================

The worst path after the tree is the seventh pass's kind, a ``read_select`` register into ``u_engine.candidate_index``. Its launching register is now clocked 177 ps after the capturing one at SS (99 ps before). So the loss is in the tree's spread over the new placement, not in the partitions' nets. One sample cannot tell whether the limit causes such a tree or only moved the placement to one. By the rule of judging a change at global route, a00893a took the limit out again, and the views are as before. The build's views were written again without it and equal the seventh pass's. The build's top databases from the grid stage to the global-route stage are this trial's and are not on any record. The next ``make`` runs the top again from its grid stage.

Slew at the partitions' inputs in the ECO stage (scratch, stopped)
------------------------------------------------------------------

A copy of ``flow/eco.tcl`` (not in the repository) was run on the clean build's routed top and its ECO extraction, on 4 threads. The copy's SE-net repair also freed the nets on partition input pins over 310 ps at the extracted wires, under a design-wide 320 ps limit. It found 25 such nets. ``repair_design`` then reported 23 slew violations where the make run's found 20, and it inserted the same 19 buffers. Pins over the limit after the repair were 215 against the make run's 185: the partitions' pins were almost all still over. The run was stopped before routing.

A diagnostic session (2 threads) on the same database freed only the four ``age_snapshot_limit`` nets into the banks' ``age_limit[1]``, ``[12]`` and ``[13]``. ``repair_design`` brought ``age_limit[1]`` to 320 ps on estimates. It left ``[12]`` and ``[13]`` at 1,018 and 1,216 ps, with their drivers (``INVx5``) unchanged, and no ``dont_touch`` on them or their nets. The earlier scratch run had left the same two alone. Why was not read. The same session showed that ``get_nets`` cannot find nets whose database names carry escaped brackets, such as ``age_limit\[0\]``: the ECO stage's ``set_dont_touch [get_nets $held]`` warns on such nets (STA-0361) and leaves them free. In the stage that matters only if the repair touches them.

Where the top's setup misses start
----------------------------------

The seventh pass's sign-off run at SS (func) lists 507 endpoints below zero. Counted by startpoint in its ``sta.tsv``:

- 355 start at one register, ``u_decision.to_stash7``: 105 clock-gate copy enables of the stash's entries (worst -156.0 ps) and 250 stash entry registers (worst -89.5 ps);
- 48 and 32 start at ``response_live`` and ``read_select`` and end in the engine (worst -143.2 ps);
- 27 start at the engine's ``d3_action`` and 15 at ``response_live`` and end in the top's own registers;
- the rest are single paths: 13 from ``u_decision.valid``, 6 from ``probe_named_index``, 4 from ``req_index``, one into bank 1's ``req_entry[13]`` (-73.1 ps).

``to_stash7`` becomes the stash's ``insert`` (``valid[7] & to_stash7``). In the stash, ``insert`` goes through the lowest-free-entry priority over ``held`` to ``insert_here[e]``. Each of those drives an entry's gate enable and the select of every bit of its signature and stamp, across the north channel. On the worst path the last buffer drives 38.1 fF over four gate copies, and the enable arrives with 238 ps of slew. ICGx1's setup at SS then reads 92.8 ps, where its table gives about 65 ps at 40 ps of slew. The decision's own worst path (``swap_fresh[1]`` into ``duplicate[4]``, -155.6 ps) crosses the die twice, through two buffers of 27 and 34 fF and a ``BUFx16f`` of 173 ps.

What would answer these was not tried:

- the lowest free entry registered a cycle ahead, so that ``insert`` meets one AND gate an entry;
- ``to_stash7`` copied per half of the north channel;
- the enables' nets buffered near each gate copy in the tree stage.

Each is an RTL or tree-stage change, with this count as its report.

What follows
------------

- The top rebuilt from its grid stage with the edge fix, at 10 threads, and signed off.
- The stash's insert path (above), with the count of 355 endpoints as the report for an RTL change after the freeze.
- Partition input slew: the views' limit judged on more than one placement, or a repair that reaches ``age_snapshot_limit[12]`` and ``[13]``.
- The tree's spread: a small change in placement moved the top's worst setup after the tree by 61 ps and its port registers by 82 ps.
