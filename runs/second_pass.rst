Second pass: input buffering, repair on the routes, and the checks of the whole hierarchy
=========================================================================================

This pass followed the misses of the first full sign-off runs: three unbuffered inputs, 52 slew misses and -2.9 ps of hold at FF in the signature partition, and at the top five unbuffered ports, 461 slew misses and -82.2 ps of hold with no repair after the route stage's fresh global route.

Flow changes
------------

================ =====================================================================================================
commit           change
================ =====================================================================================================
9107c2d, 24fd3f9 Placement buffers every input at its pin (``buffer_ports -inputs``); the scan stitch buffers each chain's
                 scan input. The global-route stage repairs slew and capacitance with a 20% margin. The route stage
                 repairs slew and capacitance (10% margin), setup and hold (15 ps in hand) on its fresh global routes.
                 Stage reports count pins over their slew and capacitance limits.
8ca756f          The top runs that repair too; its incremental route may end with overflow for the detailed router.
245711b, 44d113c The route stage's repair runs a second round when the first leaves a miss. The top skips it again
                 (see Top).
74ee5a1          The final stage swaps the late port registers' clock cells before its setup swaps.
9ea86d4          The top's M7 strap pairs every 7 triples instead of 14 (not yet run, see IR drop below).
================ =====================================================================================================

Bank partition
--------------

Rebuilt from placement. Placement inserted 118 input buffers; the bank placed at 48.5% with 2,809 cells and no setup miss.

===================================================== =================================================================
bank                                                  figure
===================================================== =================================================================
after the tree, setup at SS / hold at FF              0.0 / +10.1 ps
global routes, before / after repair: setup           -1.3 / 0.0 ps
global routes, before / after repair: hold at FF      -2.3 / +19.1 ps
fresh global routes: hold at FF                       +14.7 ps, so one repair round ran (+18.4 ps)
detailed route                                        2,333, 858, 726, 304, 142, 95, 21, 17, 9, 10, 0 violations; 39 min
                                                      on 4 threads
final database, extracted, setup at SS                -41.3 ps before the threshold swaps, 0.0 after
sign-off run (recorded)                               SIGNOFF PASS, 27 checks
sign-off setup at SS / TT / FF                        +5.9 / +166.7 / +230.9 ps
sign-off hold at SS / TT / FF                         +35.3 / +24.2 / +17.0 ps
port skew at SS; clock-pin slew at TT                 31.4 ps of 42; 22.5 ps of 60
static drop                                           0.40% VDD, 0.36% VSS (limit 0.5%)
power                                                 22.56 mW on the top's workload at TT
===================================================== =================================================================

The first final run of this pass read -13.5 ps of setup at SS after its swaps. The late-port step had swapped six clock cells to SLVT after the setup swaps, so the response registers behind their clock gate were clocked earlier than the swaps had assumed. With the late-port step first (74ee5a1) the same routed database ended at 0.0 ps in the flow and +5.9 ps at sign-off.

The bank's route stage ran the script of 8ca756f. A script edit during the run ended that session with a Tcl error after it had written its database (see Process below). The script of 44d113c adds a second repair round only when the first leaves a miss; here the first left none (setup met with no negative slack, hold +18.4 ps, no slew or capacitance miss), so the stage's stamps were brought to 44d113c without running it again.

Signature partition
-------------------

Rebuilt from placement. Placement inserted 293 input buffers and placed at 42.6% with 13,827 cells.

===================================================== =====================================================================
signature partition                                   figure
===================================================== =====================================================================
after the tree, setup at SS / hold at FF              0.0 / +10.0 ps
global routes, before repair                          -6.4 ps, hold +5.1 ps, 83 slew misses
global routes, after repair                           0.0 ps, hold +10.1 ps, no slew miss
fresh global routes                                   0.0 ps, hold -24.7 ps (593 endpoints), 29 slew misses
last repair, round 0                                  58 slew buffers, 910 hold buffers (max displacement 44.5 um):
                                                      hold -0.4 ps, 10 slew misses
last repair, round 1                                  8 slew buffers, 76 hold buffers: hold +15.0 ps, no miss
===================================================== =====================================================================

The detailed route started at 10:13 on 5 threads. Its passes left 7,249, 3,103, 2,585, 1,376, 1,094, 1,034, 1,009, 868, 777, 490, 295, 205, 101, 47 and 38 violations, then 14 to 8 over passes 16 to 35, and 3 from pass 36 on. The late passes run on one thread, up to 17 minutes each. The first routed run of this partition (first pass) ended clean after 43 passes in 1 h 47 min. This run's netlist carries the 1,052 buffers of the route stage's repair (66 for slew, 986 for hold), and at 14:20, 4 h 07 min after the detailed route started, it was in its 46th pass (the 45th by the router's count from zero) with 3 violations left. It was left running at landing. Its final stage, views and sign-off run were therefore not reached in this pass, and the partition's three pending items stand with the figures of the first routed run.

Top
---

The top was rebuilt from placement in a separate checkout, with the flow of 8ca756f and the partitions' views and GDS of the previous pass (bank of caf0bd1, signature partition of 21ced9c), because the partitions were being rebuilt at the same time. Placement inserted 299 input buffers; the top placed at 41.1% with 25,823 cells and -13.2 ps of setup.

===================================================== =================================
top                                                   figure
===================================================== =================================
after the tree, setup at SS / hold at FF              -5.3 / -18.0 ps, 23 slew misses
global routes, before repair                          -381.6 ps, hold -107.4 ps, 432 slew misses
global routes, after repair (changed nets estimated)  -42.3 ps, hold -41.3 ps, 79 slew misses
route stage's fresh global routes (0 overflow)        -219.0 ps, hold -43.1 ps, 127 slew misses
===================================================== =================================

The route stage of 8ca756f then ran its last repair at the top. ``repair_design`` inserted 38 buffers on 30 nets, and the first step of the setup repair (788 endpoints, WNS -140.8 ps on the estimates) stopped in the incremental router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (170, 49) usage=65535 limit=3300

A usage of 65,535 is a 16-bit counter taken below zero. The top now skips that repair again (44d113c), and its route stage was run again from the same global-route database with that script and the final stage of 74ee5a1.

The route stage's fresh global route had 0 overflow and read -219.0 ps of setup and -43.1 ps of hold at FF, with 127 slew misses. The detailed route's three passes on 10 threads left 36,823, 17,413 and 15,943 violations. The final stage found 20 wire shapes below M7 over a partition and none on the reserved M7 tracks.

================================================= ============================
top final database (flow's extraction)            figure
================================================= ============================
setup at SS, before threshold swaps               -376.0 ps
setup at SS, after 12 clock swaps and 3,295 swaps -260.8 ps (TNS -11,270.4 ps)
hold at FF                                        -72.5 ps
pins over their slew / capacitance limit          275 / 2
================================================= ============================

The GDS was streamed there with the first pass's partition GDS, and ``signoff run`` ran on it in full in that checkout, without ``--record``. It ended ``SIGNOFF FAIL ddf_top (not signed off): 20 passed; failed: ir, slack, levels, record; open: routing, drc, lvs, clocks, electrical``. Lock was not applicable there, since that checkout has no locked limits beside it.

======================= ============================== ==============================
sign-off item           second pass (this run)         first pass (recorded, 973ad76)
======================= ============================== ==============================
setup at SS / TT / FF   -260.8 / -93.2 / -13.8 ps      -373.8 / -197.4 / -124.7 ps
hold at SS / TT / FF    -32.0 / -40.2 / -52.8 ps       -80.7 / -78.9 / -82.2 ps
output hold at FF       passed                         -2.0 ps
slew pins at SS (worst) 267 (742.6 ps)                 461 (920 ps)
capacitance             2 drivers                      3 drivers
port buffers            passed                         5 ports
port skew at SS         89.5 ps                        105.2 ps
router items failing    31 of 35                       34 of 38
LVS shorts              396                            406
DRC rule items failing  17 of 20                       14 of 17
power at TT             21.46 mW (top only, see below) 134.0 mW
IR drop                 passed (top only, see below)   2.20%
======================= ============================== ==============================

The worst setup path is the same as in the first pass (``u_decision.valid[6]`` to ``req_entry[207]``). The worst hold at FF moved to the verdict FIFO's read pointer into ``vrd_data[23]``. That checkout held no sign-off run of either partition, so ``levels`` failed on both, power counted only the top's own cells (21.46 mW against 134.0 mW with the partitions), and the IR check, which draws that power, passed on a current that leaves the partitions out. The IR pass therefore does not stand, and the pending row stays. The record check failed because the figures differ from those recorded for the first pass.

Checks of the whole hierarchy on the previous GDS
-------------------------------------------------

``make flat-timing`` was run on the sign-off outputs of the GDS set that was current at the start of this pass (bank of caf0bd1, signature partition of 21ced9c, top of 973ad76):

====== ===================== ==================== =================================================
corner setup WNS / TNS       hold WNS / TNS       hold inside each partition, flat / alone
====== ===================== ==================== =================================================
SS     -574.3 / -16,012.4 ps -29.6 / -170.0 ps    banks 34.5 / 34.5, signature 11.4 / 11.4 ps
TT     -374.0 / -1,499.0 ps  -42.1 / -1,939.4 ps  banks 18.2 to 20.5 / 20.5, signature 2.3 / 2.3 ps
FF     -207.6 / -737.9 ps    -66.4 / -18,908.5 ps banks 0.7 to 4.9 / 4.9, signature -2.9 / -2.9 ps
====== ===================== ==================== =================================================

Every loaded driver had parasitics. The worst flat hold path runs from the signature partition's ``pkt_sig[20]`` register (its clock pin at 466.7 ps at SS) to ``u_packet_queue.arrival_sig[20]`` at the top (its clock pin at 620.3 ps): the top's register sits behind a clock gate and two more tree levels, 154 ps after the partition's launching flop, and the data path inside the partition is an inverter. The partitions' clock pins lead the top's mean register insertion by their own insertion, so registers behind the top's clock gates, which come out later than the mean, see the partitions' outputs early. Flat hold inside bank 1 and bank 3 (the mirrored copies) reads up to 4.2 ps worse than the bank alone at FF.

The scan shift simulation (``scripts/scan_shift.py``, Icarus) was run on the routed netlists of the same set: 3,649 shift cycles through all nine chains (3,393, 3,392 and 8 flops at the top, 922 and 922 in the signature partition, 696 in each bank) passed in 18 minutes. It was run by hand on copies of those netlists, not through ``make scan-shift-final``, whose prerequisites would have rebuilt the partitions' final stages.

``make check-targets`` was started on that set and stopped at once, because its prerequisites began to rebuild the bank's global-route stage. It has no result from this pass.

Port skew at the top: a trial
-----------------------------

Sign-off's port skew at the top was 105.2 ps against 42 ps, with the port registers late on their routed clock wires (+34 ps of the mean on the tree stage's estimates). A step that moves a late port register's clock pin one level up its tree, or its clock gate's pin, was tried in a scratch copy of the route stage on this pass's top database from the global-route stage. On the fresh global routes the 81 port registers lay from -457.0 to +100.5 ps of the mean at SS (the low end is the timebase clock's eight). The step moved 67 clock pins in three rounds, and the repair that follows then stopped with ``[ERROR EST-0104] inconsistent parasitics state``, both with the pins moved through odb and through the timer's ``disconnect_pin`` and ``connect_pin``. The step is not in the flow, and port skew stays open.

IR drop at the top
------------------

Sign-off's drop on the first routed top GDS was 2.20% on VDD, worst at bank 3's supply terminals, while the top's own cells dropped at most 3.8 mV (0.55%). Sign-off's solver script for that run was run again on the same database three times, each with one layer's resistance halved:

======================== =====================
resistance halved        worst drop on VDD
======================== =====================
none (sign-off's run)    15.4 mV, 2.20%
M7                       12.5 mV, 1.79%
V6 (M6 to M7 vias)       14.7 mV, 2.10%
M8                       15.2 mV, 2.17%
======================== =====================

The one-track M7 straps carry the banks' current from the M8 straps to the banks' M6 supply pins, so the top's grid now has twice as many M7 strap pairs (9ea86d4). The new grid passed the power-grid stage's reserved-track check and ``check_power_grid`` on both nets in a scratch run; no routed top has used it yet.

Process
-------

OpenROAD reads its script file in blocks as it runs. A script edited in place while a stage ran ended two sessions: the signature partition's route stage stopped with ``invalid command name "detailed_t"`` before its detailed route, and the bank's route stage stopped with ``invalid command name "ith"`` after writing its database. The signature partition's route stage was run again from the start. Scripts are now changed only in a separate checkout while runs are going.

What follows
------------

- Let the signature partition's detailed route end (it was left running), then its final stage, views and a recorded full sign-off run.
- Rebuild the top from its power grid on the partitions' second-pass views, with the doubled M7 straps, and run it through a recorded sign-off run in the project's own build.
- The top's channels: of the 15,943 violations left after three passes (the router's report, each marker counted at its centre), the north and south edge channels hold 6,737, the channel crossing (x 180 to 215, y 50 to 77 um) 4,282, the vertical channels elsewhere 2,543 and the central horizontal channel elsewhere 1,963. By 20 um tile, the worst lie at the crossing (x 200 to 220, y 60 to 80 um: 2,464), where the issue registers of all four banks and the decision meet, and at the signature partition's north-east corner (x 80 to 100, y 100 to 120 um: 2,180). The fresh global route's detours and the route stage's failing repair (GRT-0228) come from the same channels. Reducing the demand there (placement padding, the decision's fan-out into the issue multiplexers) is the next thing to judge at global route.
- Hold at the top's boundary: the partitions' clock pins lead the mean of the top's registers, while the registers that capture from the partitions sit behind clock gates and come out later.
- ``make signoff`` from a clean checkout: the signature partition's detailed route alone ran over 4 h in this pass, so a clean run, with the top after it, takes more than eight hours as the flow stands.
