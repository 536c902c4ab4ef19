Fourth pass: the top's tree balanced on global routes, and the top's last repair
================================================================================

This pass took up the third pass's first open item, the top's clock tree, whose gated branches came out late and set both of the top's hold misses, and the top's route stage, which had gone to detailed routing unrepaired since the second pass.

Scratch runs on the top's tree
------------------------------

Each run below started from the top's placement database of the build (written at the end of the third pass's session, on both partitions' current views) in a scratch folder. It ran the top's tree script of the third pass (unchanged since 893f507) up to its timing repair, so before any hold buffer, with one change each, and then a global route with the flow's routing layers. Arrivals are those of the top's 6,786 scan flops on ``clk``, at SS unless stated.

The tree as the third pass built it:

========================================== ========================= =========================
figure                                     placement estimates       global routes
========================================== ========================= =========================
flops' mean arrival at SS                  472.8 ps                  542.6 ps
1st and 99th percentile at SS              400.1 and 548.2 ps        410.2 and 645.7 ps
flops' mean arrival at FF                  254.1 ps                  302.9 ps
partition clock pins at SS                 263.9 to 278.8 ps         260.1 to 279.4 ps
setup at SS, hold at FF, unrepaired        -215.7 and -88.3 ps       -263.7 and -162.7 ps
========================================== ========================= =========================

On the global routes the flops fall into two groups. The tree builder hangs the 362 clock gates (65 in the netlist, 297 copies made by the tree stage) on one tree and the 2,381 free registers on another, and balances the two with 107 delay buffers on placement estimates:

========================================== ========= ============ ========== ============
registers, global routes, SS               flops     5th pct.     mean       95th pct.
========================================== ========= ============ ========== ============
free (no clock gate above them)            2,381     414.2 ps     448.1 ps   485.2 ps
behind a clock gate                        4,405     552.4 ps     593.7 ps   635.1 ps
========================================== ========= ============ ========== ============

The gated registers came out 146 ps after the free ones, and the partition pins, which hang on short branches of their own, kept their arrivals, so a partition's registers were clocked up to 146 ps early against the top's gated registers. The third pass's worst hold paths at FF (a bank's response into the top's ``response_entry``) and its hold repair's stop within margin (RSZ-0064) follow from that.

What was tried on the same placement:

================================================== ================================================================
change                                             result
================================================== ================================================================
``-balance_levels``                                no effect: the option is obsolete in this OpenROAD (CTS-0132)
``-obstruction_aware``                             the same tree, figure for figure
``-macro_clustering_size 12``, diameter 30 um      placement 99th pct. 526.0 ps; global routes 697.6 ps, setup -365.8 ps
clock nets on M4 to M7 (in place of M5 to M7)      global routes: mean 546.3 ps, 99th pct. 641.6 ps
clock nets on M2 to M7                             global routes: mean 557.2 ps, 99th pct. 645.0 ps
a second full global route in the same session     ran clean; mean 542.6 then 536.5 ps, with 13 tap buffers added
================================================== ================================================================

The global routes of the clock nets were 16,688 um long against 11,339 um of half-perimeter for the 729 nets whose lengths were read, and the longest detour was the trunk net from a wire buffer to the root of the clock gates' tree (225.7 um routed for 70.9 um). The routing layers did not change that, so the tree is balanced on its routes rather than on estimates.

A test of the balancing step on the first run's tree, in a scratch session on its global routes, put 6 BUFx12 at the head of the free registers' branch and brought their mean to 590.2 ps against the gated registers' 593.7 ps.

Flow changes
------------

======= ===========================================================================================================
commit  change
======= ===========================================================================================================
2445795 The top's tree stage legalizes the tree and routes it globally, then delays the free registers' branch at
        its head on the root net, one BUFx12 at a time, until their mean arrival at SS lies within half a buffer's
        delay of the gated registers' mean. The partition taps, the port registers, the useful-skew step and the
        stage's repair then read those global routes.
3a23a5d The top's route stage repairs slew, capacitance, setup and hold on its fresh global routes without the
        incremental router, legalizes, and routes every net afresh again before detailed routing.
======= ===========================================================================================================

The route stage's change touches only the top, whose repair was skipped before. The bank and the signature partition were run again through make from their route stage, on 4 and 6 threads as before: both wrote final databases, DEF and netlists, and then abstracts, timing views and insertion figures, byte-identical to the third pass's (``md5sum``).

Top
---

The top ran under make from its tree stage on the placement of the build (both partitions' current views), on 10 threads, with the flow of 3a23a5d: 69 minutes for the tree stage, 25 for the global-route stage, 71 for the route stage and 5 for the final stage.

====================================================== ======================================== ====================================
top                                                    fourth pass                              third pass
====================================================== ======================================== ====================================
after the tree: setup at SS / hold at FF               -111.7 / -27.5 ps (hold TNS -65.6 ps),   -3.3 / -33.0 ps, 180 hold buffers,
                                                       31 hold buffers, on the tree's global    on placement estimates
                                                       routes
after the tree: top's registers on clk at SS           455.2 to 591.1 ps, mean 521.2 ps         not read on global routes
after the tree: the same at FF                         247.7 to 329.8 ps, mean 282.3 ps         not read on global routes
partition pins' lead on the flops at SS                188.8 to 211.4 ps (200.2 and 201.9 ps     within 15 ps, on placement estimates
                                                       asked), 6 or 7 delay buffers each
global routes, before repair                           -221.9 / -68.7 ps, 454 slew misses       -289.4 / -109.0 ps, 457
global routes, after repair                            -15.0 / -39.2 ps, 87 slew misses         -64.1 / -86.7 ps, 98
route stage's fresh routes                             -301.3 / -56.5 ps, 130 slew misses       -228.5 / -121.2 ps, 120
last repair, on those routes                           -51.3 / -37.8 ps (44 slew buffers,       skipped
                                                       1 hold buffer, RSZ-0064)
fresh routes after the last repair                     -308.7 / -30.3 ps, 152 slew misses       none
====================================================== ======================================== ====================================

The first two starts of the tree stage stopped in the new step, before 2445795: the global router prints the overflow line that the step reads only with ``-verbose``, and the walk from a register to the root net must pass through clock gates. The third start ran through. The balancing step put 3 BUFx12 at the head of the free registers' branch (gated mean 519.2 ps, free mean 524.5 ps on the tree's global routes). The partition taps then took 6 or 7 delay buffers each, and the tree stage took 69 minutes, against 25 in the third pass, because its repairs read global routes.

On the route stage's two global routes the clock's mean arrival at the top's registers moved from 573.1 to 515.1 ps, and the worst clock-pin slew at TT from 228.3 ps (``clkbuf_0_clk/A``) to 130.9 ps (``wire6183/A``). A scratch session that routed the global-route stage's database afresh read the trunk nets of the tree far longer than their half-perimeters: the partition clock net (six pins) 348.3 um for 138.0 um, and the net into the root of the clock gates' tree 244.5 um for 70.9 um. The repair on the first of the two routes is therefore partly lost on the second, and the setup miss at SS after it (-308.7 ps) is the route's, not the repair's.

Detailed routing ran its three passes in 39.5 minutes on 10 threads: 37,497, 18,275 and 16,244 violations (third pass: 38,244, 19,199 and 17,124). The final stage's extraction read -386.6 ps of setup at SS before its swaps and -153.5 ps after 3,792 threshold swaps, -38.0 ps of hold at FF, 328 pins over their slew limit, no top wire on a reserved M7 track and 13 wire shapes below M7 over a partition.

Sign-off
--------

The bank and the signature partition were run again in full on their re-streamed GDS (the stream writes its date, so the files differ from the third pass's), each with ``--record``. Both ended ``SIGNOFF PASS`` with 27 checks and wrote the same figures to ``runs/signoff.csv``.

The top's full run (recorded in ``runs/signoff.csv``) ended ``SIGNOFF FAIL ddf_top (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, electrical``. Slack failed only on the pending row for output hold, which found nothing failing under it; the row was removed, and a run of ``--only slack,electrical`` on the same GDS with the new pending file read both as open.

======================= ================================== ==============================
sign-off item           fourth pass (recorded)             third pass (recorded)
======================= ================================== ==============================
setup at SS / TT / FF   -153.1 / +24.9 / +119.8 ps         -338.6 / -161.8 / -86.9 ps
setup endpoints at SS   508 of 14,588                      721 of 14,588
hold at SS / TT / FF    -31.1 / -34.9 / -34.8 ps           -109.8 / -112.3 / -116.5 ps
hold endpoints at FF    20 of 14,585                       528 of 14,585
output hold             passed                             -40.0 ps at FF
slew pins at SS (worst) 321 (1,615 ps at ``_21498_/A``)    302 (892.4 ps)
capacitance             2 drivers                          1 driver
port skew at SS         28.7 ps (passed)                   31.2 ps (passed)
clock-pin slew at TT    40.8 ps (passed)                   40.8 ps (passed)
router items failing    30 of 34 (4,175 shorts)            31 of 35 (4,459 shorts)
LVS shorts              439                                430
DRC rule items failing  16 of 19                           15 of 18
IR drop                 1.57% VDD, 1.58% VSS (passed)      1.57%, 1.58% (passed)
power at TT             135.4 mW                           135.5 mW
mutants                 27 of 30, 18 of 20                 27 of 30, 18 of 20
levels                  passed                             passed
======================= ================================== ==============================

The worst setup path at SS runs from the decision's ``to_stash7`` register into the enable of a stash entry's clock-gate copy; the worst hold path at every corner is a scan hop from ``head_kind[0]`` into the verdict FIFO's ``initial_left[0]``. The worst slew pin, ``_21498_/A``, sits behind ``req_entry[77]``, whose output drives 86.3 fF against a limit of 46.08 fF: a channel net that the route stage's second global route laid out after its repair.

Excerpts of the sign-off run's worst paths (its timing reports; clock buffers left out, times in ns):

.. code-block:: text

   setup, func, SS
     0.5608  u_decision.to_stash7$_DFF_P_/CLK
     0.6147  .../QN, then place4340, place4339 (BUFx12f, 50.9 fF)
     0.8907  _26585_/Y (OR4x1, 158 ps), then three OR3 and an OR5
     1.2080  rebuffer6304/Y (BUFx12f, 38.0 fF)
     1.2850  u_stash.g_entry[11].u_gate.u_icg_copy_148/ENA (230.8 ps of slew)
     1.2439  the same gate's CLK, 157 ps before the launching register's clock
    -0.1531  slack, after 92.1 ps of clock-gate setup time

   hold, func, FF
     0.2786  head_kind[0]$_DFF_P_/CLK (behind u_packet_queue.u_head_gate)
     0.3260  u_verdict_fifo.initial_left[0]$_SDFFE_PP0P_/SI, after QN and one BUFx2
     0.3499  the capturing register's CLK, 71 ps later
    -0.0348  slack

Checks of the whole hierarchy on the fourth pass's GDS set
----------------------------------------------------------

``make flat-timing`` ran on the three levels' sign-off outputs of this pass; every loaded driver had parasitics.

====== ===================== ====================== =================================================
corner setup WNS / TNS       hold WNS / TNS         hold inside each partition, flat / alone
====== ===================== ====================== =================================================
SS     -293.1 / -23,820.4 ps -31.1 / -99.0 ps       banks 35.3 / 35.3, signature -5.8 / 20.1 ps
TT     -113.9 / -314.9 ps    -34.9 / -398.3 ps      banks 24.2 / 24.2, signature -13.5 / 13.0 ps
FF     +21.2 / 0.0 ps        -34.8 / -1,920.4 ps    banks 17.0 / 17.0, signature -16.3 / 6.4 ps
====== ===================== ====================== =================================================

Flat setup at SS reads 140 ps worse than the top's own run: its worst path runs from ``req_entry[77]`` through ``_21498_`` (678 ps at 1.6 ns of input slew) and a hold buffer inside bank 1 into that bank's write-data register, where the top's run times the bank by its view's input pin. The worst flat hold at FF inside the signature partition (-16.3 ps) ends on ``u_sig/beat0[118]`` from the header port ``hdr_data[118]``, so it is a port path through the top, not a path of the partition's own; in the third pass the same figure was +9.0 ps. Neither was read further in this pass.

``scripts/check_targets.py`` on the final databases of this pass:

.. code-block:: text

   FAIL ddf_bank: utilization 56.1% is not within 2.0 points of 52.0%
   FAIL ddf_bank: spares take 2.41% of the cell area, outside (2.5, 3.5)
   PASS ddf_sig: utilization 45.3%, SLVT 2.1%, spares 2.68%, spare reach 8.2 um (flop)
   FAIL ddf_top: utilization 53.1%, SLVT 14.6%, widest channel 11.61 um, spares 2.13%, spare reach 10.0 um (inv)
   FAIL ddf_top: spares take 2.13% of the cell area, outside (2.5, 3.5)
   PASS ir_drop: top 1.58% + ddf_bank 0.40% = 1.98%
   CHECK TARGETS FAIL: 2 of 4 failed

The scan shift simulation (``scripts/scan_shift.py``, Icarus) ran on the three levels' final netlists of this pass, by hand with the command of ``make scan-shift-final`` (the build's stamps agree with it now, but a dry run of make lists every stage, so the command was run alone): 3,649 shift cycles through all nine chains (3,393, 3,393 and 8 flops at the top, 923 and 922 in the signature partition, 696 in each bank) passed in 943 seconds.

What follows
------------

- The top's clock trunk: its nets are detoured on every global route, so its arrivals move by tens of picoseconds from one route to the next. Route the trunk first and hold it, or give it tracks of its own in the channels, so that the tree balanced on one route stays balanced on the next.
- The nets that the route stage's second global route lays out after its repair (``req_entry[77]`` at 86.3 fF): a slew repair on that route before detailed routing.
- The hold misses left (20 endpoints at FF, scan hops and engine registers), and the header port's hold into the signature partition in flat timing.
- The router's leftovers at the channel crossing (16,244 violations after three passes).
- ``make signoff`` from a clean checkout, the RTL freeze, and the target-check misses, as before.
