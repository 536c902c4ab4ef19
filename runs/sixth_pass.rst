Sixth pass: the top's route stage, kept guides and longer detailed routing
==========================================================================

This pass took up the fifth pass's open items on the top: its last repair is lost when the route stage routes every net afresh after it, the SE pins of the tree stage's clock-gate copies go unbuffered, and the router left 16,244 violations after three passes. It changed only the top's route stage (4e0eb3d) and did not touch the top's tree, placement or global-route stage, nor either partition's results.

Kept guides: a trial
--------------------

The route stage routes every net afresh once (``-301.3 ps`` of setup at SS on the fourth pass's routes), repairs on those routes (``-51.3 ps``), and then routes every net afresh again, which read ``-308.7 ps``: the second route undoes the repair. The trial (scratch run ``r1``, 10 threads, from the build's global-route database of the fourth pass) changed only the route stage's last round:

- ``repair_design`` with ``scan_en`` free of its case analysis (slew misses on the first routes after the repair: 7, against 152 after the fourth pass's round);
- cells that the repair left alone locked while the changed ones were legalized;
- the second global route's guides given only to the nets that the repair changed (3,250 cells new, resized or moved, 38 nets with other pins on unchanged cells: 6,470 nets); the other nets got back the guides of the first route (335,451 guides), on which the repair had been judged (``flow/changed_nets.tcl``).

The router's three passes left 39,832, 20,541 and 19,000 violations (fourth pass: 37,497, 18,275 and 16,244). The final stage on that database:

========================== ======================== =========================
figure                     kept guides (trial)      fourth pass
========================== ======================== =========================
setup at SS before swaps   -433.2 ps (TNS -47.9 ns) -386.6 ps (TNS -106.8 ns)
setup at SS after swaps    -376.7 ps (TNS -9.6 ns)  -153.5 ps (TNS -22.0 ns)
hold at FF after swaps     -61.6 ps                 -38.0 ps
pins over slew / cap limit 166 / 1                  328 / 2
========================== ======================== =========================

Total slack and the slew misses improved, but the worst path did not. The worst path of the clock's group at SS shows where the time went: the clock trunk net ``net6170`` (the root's wire buffer into ``clkbuf_0_clk``) was routed 224.0 um for 70.6 um of half-perimeter, 83 um of it on M4 and none on M7, and ``clkbuf_0_clk`` took 168.7 ps at SS; the data end, ``req_entry[208]``, arrived with 1,093.5 ps of slew behind 85.5 fF. The global routes that the repair was judged on (-50.8 ps) are not what the router builds in the full channels; the kept guides of the unchanged nets and the new guides of the changed ones were laid by two different routes, and the router's leftovers rose by 2,756. The trial was not taken into the flow. OpenROAD's ``read_guides`` in this version warns that it cannot estimate parasitics from guides (GRT-0008), so the kept guides could not be judged before detailed routing.

A scratch session on the trial's extracted database listed the worst hold endpoints at FF with the setup slack of the same endpoint at SS. The top ones capture a bank's response into the engine (``u_engine.d2_victim[*]``, ``swap_stamp_next[*]``, from ``response_entry[*]``) at -61.6 to -46.0 ps of hold with 33 to 88 ps of setup slack at SS, too little for a hold buffer. This fits the route stage's hold repair, which stopped within margin (RSZ-0064) after one buffer with ``u_engine.d2_victim`` endpoints as its worst, but the repair's own reasons were not read; the others (``u_packet_queue.arrival_*`` from the signature partition's outputs) have over 600 ps of setup slack.

Longer detailed routing
-----------------------

The route stage's passes after the router's third rip up only around violations, and on the fourth pass's routed top the router's iteration 3 had taken 15,766 violations to 9,893. 4e0eb3d lets the top's detailed route run to its iteration 6 (seven passes) and changes nothing else in what the stage does; the partitions' passes are as before.

The stage ran under make from the global-route stage's database of the fourth pass (10 threads). Its global routes repeated the fourth pass's figure for figure: -301.3 ps of setup at SS and -56.5 ps of hold at FF on the first, -51.3 ps after the setup repair, and -308.7 ps and -30.3 ps on the second. The detailed router did not repeat its figures exactly (37,668, 18,415 and 16,161 violations after the first three passes, against 37,497, 18,275 and 16,244), so at 10 threads its figures do not repeat to the violation (here they came out about 1% apart).

================ ============ =================
router pass      violations   minutes (10 thr.)
================ ============ =================
1 (iteration 0)  37,668       15.5
2                18,415       16.0
3                16,161       12.6
4                9,458        20.8
5                7,850        19.2
6                6,941        18.7
7 (iteration 6)  6,542        19.2
================ ============ =================

Detailed routing took 2 hours 2 minutes, and the last pass removed 399 violations. Binned by place as in the fifth pass, 2,940 of the 6,542 lie at the crossing of the central channels (x 180 to 220 um, y 60 to 80 um; 4,625 of 16,244 in the fourth pass) and 2,486 north-east of the signature partition (x 80 to 100 um, y 100 to 140 um; 3,498 before): elsewhere on the die 1,116 are left against 8,121, so the passes after the third cleared the rest of the die far faster than these two places.

The final stage on that database (make, 10 threads), against the fourth pass's:

===================================== ========================= =========================
figure                                seven passes              three passes (fourth)
===================================== ========================= =========================
setup at SS before swaps              -405.1 ps (TNS -112.1 ns) -386.6 ps (TNS -106.8 ns)
setup at SS after swaps               -156.6 ps (TNS -23.2 ns)  -153.5 ps (TNS -22.0 ns)
hold at FF after swaps                -36.8 ps                  -38.0 ps
pins over slew / cap limit            356 / 2                   328 / 2
wire shapes below M7 over a partition 19                        13
===================================== ========================= =========================

The clock's trunk nets came out closer to their half-perimeter on this route than in the trial (``net6170`` 80.7 um for 70.6 um; the longest, ``net6184``, 183.5 um for 88.5 um), so how far the router detours a trunk net differs from route to route.

Sign-off and the project's own checks
--------------------------------------

The top's GDS was streamed again and its full sign-off run was made with ``--record`` (``make signoff-ddf_top THREADS=12 RECORD=1``, 31 minutes): ``SIGNOFF OPEN ddf_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical``, with every miss under a row of ``signoff/pending``.

============================== =============================================== ===============================================
figure                         sixth pass (seven router passes)                fourth pass (three)
============================== =============================================== ===============================================
setup at SS / TT / FF, func    -155.7 / +23.6 / +108.6 ps (509 endpoints)      -153.1 / +24.9 / +119.8 ps (508)
hold at SS / TT / FF           -29.6 / -33.4 / -33.3 ps (21 at FF)             -31.1 / -34.9 / -34.8 ps (20 at FF)
pins over the slew limit at SS 340 (worst 1,653 ps at ``_21498_/A``)           321 (worst 1,615 ps, same pin)
drivers over their cap limit   2 (``req_entry[77]`` 86.6 fF)                   2 (same register)
router items failing; shorts   35 of 39; 2,389 (1,532 on M2)                   30 of 34; 4,175
LVS shorts                     124                                             439
DRC rule items failing         16 of 19 (218 M4.AUX.3, 196 M4.S.2, 152 M4.S.1) 16 of 19 (912 M4.AUX.3, 674 M4.S.1, 562 M4.S.2)
IR drop VDD / VSS              1.57% / 1.58%                                   1.57% / 1.58%
power (TT, workload)           135.5 mW                                        135.4 mW
port skew at SS; clock slew TT 28.2 ps; 41.0 ps                                28.7 ps; 40.8 ps
============================== =============================================== ===============================================

The worst setup path at SS is the fourth pass's (``u_decision.to_stash7`` into a stash entry's clock-gate copy enable), and the worst hold path at every corner is the same scan hop (``head_kind[0]`` into the verdict FIFO's ``initial_left[0]`` SI). The DRC deck ran, as in the fourth pass, on 78 of the die's 390 windows.

A scratch session on the final database listed the worst hold endpoints at FF with their setup slack at SS: the scan hop (-36.8 ps in the flow's extraction, 677.9 ps of setup slack), ``u_engine.own_read_index[2]`` (-36.4 ps, 173.0 ps), 19 of the next 23 are the top's response registers behind a bank's outputs (``response_entry``, ``response_hit``, ``response_live``, ``response_stale`` from ``u_bank*/rsp_*``, -31.1 to -13.8 ps, 635 to 672 ps of setup slack); the others are ``req_index[30]`` (-28.1 ps, 30.8 ps of setup slack), ``u_packet_queue.arrival_valid`` from the signature partition (-18.7 ps, 348.9 ps) and two verdict FIFO registers from the ``vrd_ready`` port (-15.3 and -13.8 ps, 143 to 150 ps). Nearly all of them have room for hold buffers; on the route stage's global routes they were within its 15 ps margin, so the misses come from the difference between those routes and the detailed ones. Sign-off's own hold report at FF lists the scan hop (-33.3 ps), ``u_engine.own_read_index[2]`` and ``[7]``, ``req_index[30]`` and ``req_entry[176]`` as its worst; it times the banks by their views, and whether it also fails the response registers was not read.

The scan shift simulation (``scripts/scan_shift.py`` on the three final netlists, the command of ``make scan-shift-final`` run by hand) passed through all nine chains in 3,649 cycles. ``make check-targets`` on the final databases: the bank's utilization (56.1%) and spares (2.41%) and the top's spares (2.13%) fail as before; the top's SLVT share is 14.9% (14.6% before), its widest channel 11.61 um, and the summed drop 1.98% passes.

``make flat-timing`` ran on the three levels' sign-off outputs (the partitions' of the fifth pass, the top's of this pass); every loaded driver had parasitics.

====== ===================== ====================== =================================================
corner setup WNS / TNS       hold WNS / TNS         hold inside each partition, flat / alone
====== ===================== ====================== =================================================
SS     -313.2 / -24,908.4 ps -29.6 / -123.3 ps      banks 35.3 / 35.3, signature -7.8 / 20.1 ps
TT     -112.5 / -343.0 ps    -33.4 / -372.1 ps      banks 24.2 / 24.2, signature -13.2 / 13.0 ps
FF     +19.1 / 0.0 ps        -33.3 / -2,120.0 ps    banks 17.0 / 17.0, signature -17.0 / 6.4 ps
====== ===================== ====================== =================================================

The worst flat setup path at SS is the fourth pass's, ``req_entry[77]`` into bank 1's write-data register (-313.2 ps, against -293.1 ps). The next ones, and the worst at TT (-112.5 ps), run from the top's ``age_snapshot_limit[1]`` into the banks' ``t1_limit[1]`` registers, a configuration value that one register sends to all four banks; the top's own run times these by the banks' view input pins and reads TT as passing. The worst flat hold inside the signature partition at FF (-17.0 ps) ends on ``u_sig/beat0[118]`` from the header port, as in the fourth pass (-16.3 ps). None of these was read further.

Partitions
----------

4e0eb3d changed ``flow/route.tcl``, which the partitions' route stages read, and added ``flow/changed_nets.tcl`` to their inputs. For the partitions the change replaces the first global route's inline overflow check with a procedure that runs the same command and the same check; their last repair and pass counts are unchanged. Their route, final, GDS and view stages were therefore marked current (``make -n`` to write the new stamps, then ``make -t``) and not run again; their databases, views and sign-off runs are those of the fifth pass. A clean build runs them in full.

The ECO stage (``make eco``, not on the way to the final database) now takes the same procedures from ``flow/changed_nets.tcl``, so threshold swaps no longer count as changed cells there either. It was not run again after that change; ``build/ddf_top/6_eco.odb`` is the fifth pass's.

A hold ECO on the routed top (scratch)
--------------------------------------

After the records above were committed, a scratch run (``e6``, 10 and 12 threads, not on the make path) tried the ECO stage's script on this pass's routed database with its repair cut down to hold alone: ``repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -allow_setup_violations`` on the extracted wires, with no slew, driver or setup repair (a copy of ``flow/eco.tcl``; the copy is not in the repository). It found 397 endpoints under the 10 ps margin at FF and inserted 647 hold buffers, which took hold at FF from -33.4 to +10.1 ps with setup unchanged (-404.2 ps at SS before swaps). The 1,291 changed nets were routed again with every other net's guides kept: 8,442, 7,186 and 6,968 violations after the router's three passes (6,542 before), in 18 minutes (the first figure read 8,539 here until the seventh pass, taken from a progress line of the router's first pass instead of its end). The final stage on that database read:

========================== ====================== =======================
figure                     hold ECO (scratch)     this pass's final stage
========================== ====================== =======================
setup at SS before swaps   -404.1 ps              -405.1 ps
hold at FF before swaps    +10.1 ps               -36.9 ps
setup at SS after swaps    -155.6 ps              -156.6 ps
hold at FF after swaps     -4.0 ps (one endpoint) -36.8 ps
pins over slew / cap limit 358 / 2                356 / 2
========================== ====================== =======================

In this one run, then, hold buffers went in where the fifth pass's slew and setup repairs did not: a hold buffer's detour only adds to its margin. The final stage's setup swaps then took one endpoint to -4.0 ps. No sign-off run was made on this database, and the stage is not in the flow.

What follows
------------

- The router's leftovers now sit almost only at the central crossing and north-east of the signature partition, where the channels are full on M2 to M6. More passes take off a few hundred each; the places themselves need fewer wires or more room (the bank's ports spread along its inner edges rather than at its corner, or cells moved out of the crossing).
- Hold: the scratch hold ECO above is the next step: make it the ECO stage's mode on the way to the final database, keep the final stage's setup swaps from taking hold below zero, and sign it off.
- The top's slew misses (340 at SS) are still led by the issue registers' channel nets and the clock-gate copies' SE pins.
