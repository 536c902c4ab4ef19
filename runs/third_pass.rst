Third pass: the signature partition's macro clocks, and the top on the doubled M7 grid
======================================================================================

This pass took up the second pass's open items: the signature partition's detailed route, which had kept 3 violations from its 36th pass on, and the top, which had not yet been built on the doubled M7 straps or in the project's own build.

Flow changes
------------

======= ===========================================================================================================
commit  change
======= ===========================================================================================================
70c7988 The signature partition's detailed route stops after its 40th pass.
0116faf A macro more than 50 um from its nearest clock gate is hung on the tree's root net, through a BUFx12 halfway
        between the root buffer and the macro's own clock buffer.
5c3bfa7 That root net skips the tree builder's delay buffers on the clock port.
======= ===========================================================================================================

A clean-up route after a capped detailed route: a trial
-------------------------------------------------------

The second pass's route ended with 3 violations at the foot of the escape band, where passes 37 to 47 took up to 36 minutes each. A clean-up step was tried in a scratch session on the first pass's routed database of the same partition: the wires of the 82 nets on the cells in a 3 x 2 um box at (42, 53) um were destroyed and ``detailed_route`` was run again. Its first pass worked through the whole partition, with violations found as it went, not only over those nets:

============= =========== ============================
router pass   violations  time on 4 threads
============= =========== ============================
0             969         5 min 40 s
1             248         5 min 24 s
2             199         38 s
============= =========== ============================

The trial was stopped there. A clean-up of that kind costs about as much as the passes it would replace, so the flow caps the passes instead (70c7988).

Signature partition: hold at the profile macros
-----------------------------------------------

The second pass's last repair had inserted 986 hold buffers. A scratch session on that run's global-route database, with the route stage's fresh global route, read the worst hold endpoints: the 85 it listed were 84 write-data pins and one address pin of the profile macros (``u_profile_high.u_macro/wd_in[*]`` among them), whose Liberty view asks 50 ps of hold at every corner. The route stage's repair had reported 593 endpoints below zero, -24.7 ps at worst. The worst path at FF:

.. code-block:: text

   130.8  beat1[66]$_DFF_P_/CLK       (behind u_later_gate, leaf clkbuf_leaf_1_later_clock)
   202.9  u_profile_high.u_macro/wd_in[66]   after QN, a NOR2 and one buffer
    78.3  clkbuf_1_1__f_clk/Y
   141.8  clock_split_01708/Y          63.5 ps, most of it the wire from clkbuf_1_1__f_clk
   176.9  u_profile_high.u_macro/clk
   -24.7  slack, with 50 ps of library hold time

The tree stage hangs each macro on the branch that feeds its nearest clock gate, so that the macro is clocked ahead of its flops. In this partition that gate is 64 and 82 um from the two macros' clock pins. The global-route stage's clock-slew step then found that long branch slow, and handed the macros' clock buffers to a new BUFx12 (``clock_split_01708``) at their centre, in the escape band. On the route stage's fresh routes the wire to that buffer read 63.5 ps, and the macros were clocked 46 ps after the registers that write them.

The tree stage and the global-route stage were run in scratch folders from the second pass's placement, and each result was routed afresh as the route stage does:

================================================ =============== =============== ===============
fresh global routes, FF                          branch (second  root net, feed  root net, feed
                                                 pass)           at root buffer  halfway
================================================ =============== =============== ===============
macro clock pins (high / low)                    176.9 / n.r.    118.2 / 124.9   114.1 / 116.1
flops' mean clock arrival                        143.3           142.9           144.0
hold, worst                                      -24.7           +7.7            +9.0
clock-pin slew at TT, worst                      n.r.            59.6            43.2
pins over their slew limit                       29              58              16
================================================ =============== =============== ===============

(n.r.: not read in that run.) With the feed buffer beside the root buffer, the macros' own clock buffers saw 59.6 ps of slew at TT against the limit of 60, so the flow places it halfway (0116faf). The first run of that step stopped, because with balanced levels the clock port also drives the builder's delay buffer ``delaybuf_0_clk`` (5c3bfa7). The bank's macros lie 25 to 37 um from their gates, and its tree-stage database written with the new step in a scratch folder was byte-identical to the one in the build.

The signature partition was then rebuilt from its tree stage with the flow of 5c3bfa7, on 6 threads:

======================================== ================================ ============================
signature partition                      third pass                       second pass
======================================== ================================ ============================
after the tree, setup at SS / hold at FF 0.0 / +10.0 ps, 797 hold buffers 0.0 / +10.0 ps
global routes after repair               0.0 / +10.0 ps, no slew miss     0.0 / +10.1 ps
fresh global routes, hold at FF          +9.0 ps, 16 slew misses          -24.7 ps (593 endpoints), 29
last repair: buffers                     33 slew, 299 hold; one round     1,052 (986 hold); two rounds
last repair: hold at FF                  +12.9 ps                         +15.0 ps
detailed route                           0 violations after 14 passes     3 left, pass 36 to 49
detailed route time                      49 min                           over 4 h, stopped
final database, setup at SS / hold at FF +13.0 / +4.7 ps, no swap         not reached
final database, slew misses              0                                not reached
clock-pin slew at TT, worst              47.4 ps (a feed buffer)          not reached
======================================== ================================ ============================

The router's passes left 5,301, 1,558, 1,392, 480, 250, 113, 73, 50, 31, 15, 15, 1, 1 and 0 violations.

Its full sign-off run (recorded in ``runs/signoff.csv`` at 9d56922) ended ``SIGNOFF PASS ddf_sig: 27 passed``. A run before it had failed only because the three pending rows of the first routed run found nothing failing under them; they were removed (d09deee) and the run was made again.

===================================================== =================================================================
signature partition, sign-off run                     figure
===================================================== =================================================================
setup at SS / TT / FF, func                           +5.4 / +122.4 / +179.3 ps (``hdr_valid`` to ``hdr_ready`` at SS)
hold at SS / TT / FF                                  +20.1 / +13.0 / +6.4 ps (``hdr_data[61]`` to ``beat1[61]``)
clock-pin slew at TT; port skew at SS                 24.1 ps of 60; 21.0 ps of 42
static drop                                           0.28% VDD, 0.25% VSS (limit 0.5%)
power                                                 22.99 mW on the top's workload at TT
coverage; mutants                                     100% of lines and branches; 29 of 30, 19 of 20
===================================================== =================================================================

Bank partition
--------------

The route script's change (70c7988) touches only the signature partition's pass count, and the tree script's (0116faf, 5c3bfa7) only macros more than 50 um from their clock gate, so the bank was run again through make each time, on 4 threads. Both runs wrote a route database, final database, DEF, netlist, abstract, three timing views and insertion figure byte-identical to the second pass's (``md5sum``); the GDS and SPEF differ, and the SPEF carries its date in its header (the two were not compared further). Its sign-off run on the last of these, made with ``--record``, wrote the same figures, so ``runs/signoff.csv`` kept the bank's rows of 433240b: SIGNOFF PASS, 27 checks, setup +5.9 ps at SS, hold +17.0 ps at FF.

Top
---

The top was rebuilt from its floorplan in the project's own build on the doubled M7 grid (9ea86d4), with the bank's views of the second pass and the signature partition's views of the first pass, since the signature partition was rebuilt at the same time. Through the route stage it ran under make, with the signature partition's abstract held back (``make -o``) so that its rebuild would not start a second one. The signature partition's new views then changed the content of the top's placement inputs, and make would have rebuilt the top from placement, so the final stage and the GDS were run by hand with the make rules' own commands (final and swap scripts of 74ee5a1, unchanged since) on the new views. The top's stage stamps are therefore stale in the build.

===================================================== ==================================== ==============================
top                                                   third pass                           second pass
===================================================== ==================================== ==============================
placement                                             26,064 cells, 44.9%, 299 input        25,823 cells, 41.1%
                                                      buffers
after the tree, setup at SS / hold at FF              -3.3 / -33.0 ps, 57 slew misses      -5.3 / -18.0 ps, 23
global routes, before repair                          -289.4 / -109.0 ps, 457 slew misses  -381.6 / -107.4 ps, 432
global routes, after repair                           -64.1 / -86.7 ps, 98 slew misses     -42.3 / -41.3 ps, 79
route stage's fresh routes (0 overflow)               -228.5 / -121.2 ps, 120 slew misses  -219.0 / -43.1 ps, 127
detailed route, three passes (6 threads)              38,244, 19,199, 17,124 violations    36,823, 17,413, 15,943
final database, before / after 4,992 swaps            -393.8 / -338.6 ps at SS             -376.0 / -260.8 ps
hold at FF on the final database                      -154.0 ps                            -72.5 ps
===================================================== ==================================== ==============================

The worst hold after the tree runs from an ungated register (``response_entry[117]``, its clock pin at 215.8 ps at FF) into a register behind the engine's clock gate (``swap_stamp_next[5]``, 312.1 ps), and hold repair stopped there within its margin (RSZ-0064) after 180 buffers. The top's tree spreads its registers' clock arrivals over 472 ps at SS after the tree and 568 ps on the global routes, and the gated branches come out late. The doubled M7 straps took M7's global-route capacity from 207,748 to 189,234 tracks, while the top's signal demand on M7 stayed under 3%. Why this run ended worse than the second pass on hold (-33.0 against -18.0 ps after the tree, -154.0 against -72.5 ps at the end) was not found in this pass; its inputs differ in the grid and in the bank's views.

The final stage's extraction read -393.8 ps of setup at SS before its swaps and -338.6 ps after 4,992 threshold swaps (9 of them on late port registers' clock cells), -154.0 ps of hold at FF and 302 pins over their slew limit. It found no top wire on a reserved M7 track, and 11 wire shapes below M7 over a partition (20 in the second pass).

Its full ``signoff`` run (recorded in ``runs/signoff.csv``) ended ``SIGNOFF FAIL ddf_top (not signed off): 22 passed; failed: ir, slack, clocks; open: routing, drc, lvs, electrical``. IR and clocks failed only on their pending rows from the earlier passes, which found nothing failing under them, and both rows were removed. A run of ``--only slack,clocks,electrical`` on the same GDS with the new pending file read the slack and electrical misses as open under their rows.

======================= ============================== ==============================
sign-off item           third pass (recorded)          second pass (separate checkout)
======================= ============================== ==============================
setup at SS / TT / FF   -338.6 / -161.8 / -86.9 ps     -260.8 / -93.2 / -13.8 ps
hold at SS / TT / FF    -109.8 / -112.3 / -116.5 ps    -32.0 / -40.2 / -52.8 ps
output hold at FF       -40.0 ps (scan outputs)        passed
slew pins at SS (worst) 302 (892.4 ps)                 267 (742.6 ps)
capacitance             1 driver                       2 drivers
port skew at SS         31.2 ps (passed)               89.5 ps
clock-pin slew at TT    40.8 ps (passed)               passed
router items failing    31 of 35 (4,459 shorts)        31 of 35
LVS shorts              430                            396
DRC rule items failing  15 of 18                       17 of 20
IR drop                 1.57% VDD, 1.58% VSS (passed)  not valid (top power only)
power at TT             135.5 mW                       21.46 mW (top only)
levels                  passed                         failed (no partition runs)
======================= ============================== ==============================

The worst setup path is still ``u_decision.valid[6]`` into the issue registers (``req_entry[215]``), whose D pin sees 892 ps of slew. The worst hold at FF runs from a bank's response (``u_bank0/rsp_entry[42]``) into the top's ``response_entry[42]``. The drop with the doubled M7 straps, 1.58% on VSS, is near the 1.79% that sign-off's solver script had read on the first routed top with half the M7 resistance.

Checks of the whole hierarchy on the third pass's GDS
-----------------------------------------------------

``make flat-timing`` ran on the three levels' sign-off outputs of this pass (bank and signature partition as signed off, top as above); every loaded driver had parasitics.

====== ===================== ====================== ===============================================
corner setup WNS / TNS       hold WNS / TNS         hold inside each partition, flat / alone
====== ===================== ====================== ===============================================
SS     -338.6 / -38,371.3 ps -60.9 / -800.3 ps      banks 35.3 / 35.3, signature 21.8 / 20.1 ps
TT     -161.8 / -723.7 ps    -59.3 / -4,402.8 ps    not read
FF     -86.9 / -171.9 ps     -72.3 / -12,686.9 ps   banks 17.0 / 17.0, signature 9.0 / 6.4 ps
====== ===================== ====================== ===============================================

The worst flat hold at FF runs from the signature partition's ``pkt_data[40]`` into the top's ``u_packet_queue.arrival_data[40]``, as in the second pass, and at SS from the top's ``response_entry[121]`` into the engine's gated ``swap_stamp_next[9]``. Flat hold at the top reads better than the top's own run (-72.3 against -116.5 ps at FF), which times the partitions by their views.

The scan shift simulation (``scripts/scan_shift.py``, Icarus) ran on the three levels' final netlists of this pass, by hand with the command of ``make scan-shift-final``, whose prerequisites would have rebuilt the top from placement: 3,649 shift cycles through all nine chains (3,393, 3,393 and 8 flops at the top, 923 and 922 in the signature partition, 696 in each bank) passed in 14 minutes.

``scripts/check_targets.py`` gave its first result, on the final databases of this pass (the top's extract written by hand with the command of its make rule) and the sign-off runs' IR reports:

.. code-block:: text

   FAIL ddf_bank: utilization 56.1% is not within 2.0 points of 52.0%
   FAIL ddf_bank: spares take 2.41% of the cell area, outside (2.5, 3.5)
   PASS ddf_sig: utilization 45.3%, SLVT 2.1%, spares 2.68%, spare reach 8.2 um (flop)
   FAIL ddf_top: spares take 2.16% of the cell area, outside (2.5, 3.5)
   PASS ir_drop: top 1.58% + ddf_bank 0.40% = 1.98%
   CHECK TARGETS FAIL: 2 of 4 failed

The top's SLVT share is 18.2% and its widest channel 11.61 um. The bank placed at 48.5%; the tree, hold and slew repair take it to 56.1% on the final database, and the spares' share falls as the rest grows. Both misses stand in ``signoff/pending`` under ``targets_ddf_bank`` and ``targets_ddf_top``.

What follows
------------

- The top's tree: its gated branches come out late (472 ps of spread at SS after the tree), which sets both its hold misses and the failing hold repair. Read why this pass's top ended worse on hold than the second pass's.
- The top's channels and the issue registers' long nets at the crossing, at global route.
- The top's scan outputs: -40.0 ps of output hold at FF.
- A top run from placement on both partitions' current views, so that its stamps agree with the build again.
- ``make signoff`` from a clean checkout, now expected at seven to eight hours.
