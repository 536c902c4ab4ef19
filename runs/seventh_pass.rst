Seventh pass: the top's ECO stage on the way to the final database, and a clean build started
=============================================================================================

This pass took up the sixth pass's open items on the top's hold and slew. It changed the top's ECO stage and put it between the route stage and the final stage (6ad5a7e, 0019211), made the final stage undo threshold swaps that take hold below zero (6ad5a7e), streamed GDS without write times (b6fab12), and gave each level's OpenROAD runs a thread count of their own (af0cfa5). It did not touch the RTL, the constraints, or the top's stages up to its route stage, whose database is the sixth pass's.

The ECO stage
-------------

The stage (``flow/eco.tcl``, ``make eco``) reads the route stage's database, extracts it in a session of its own, and repairs on the extracted wires, with placement estimates for the nets that it changes. Where the fifth pass's version of the stage repaired slew on every net, resized drivers and repaired setup, and the router then laid its 2,664 changed nets far around their guides (``runs/fifth_pass.rst``), this version makes two repairs only:

- Slew on the 24 nets that reach a clock gate's SE pin: ``repair_design`` with ``scan_en`` free of its case analysis and every other net held by ``dont_touch``. The tree stage copies clock gates next to their registers, and each copy's SE pin joins the net of its original, which placement had buffered for the original's place.
- Hold: ``repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -allow_setup_violations``, the repair of the sixth pass's scratch run ``e6``.

The changed cells alone are legalized, and the changed nets are routed globally and then in detail (three router passes), with every other net's guides kept. Both versions below ran under make on 10 threads from the sixth pass's routed top.

======================================= =========================== ===========================
figure                                  hold repair alone (6ad5a7e) hold and SE slew (0019211)
======================================= =========================== ===========================
extracted route: setup SS, hold FF      -404.2 ps, -33.4 ps         -404.2 ps, -33.4 ps
extracted route: pins over slew limit   355                         355
SE-net repair                           (none)                      18 buffers, 4 resized; 189
                                                                    pins left on estimates
hold repair                             397 endpoints, 647 buffers  397 endpoints, 649 buffers
after the repairs: hold FF, setup SS    +10.1 ps, -404.2 ps         +10.1 ps, -404.2 ps
cells changed; nets routed again        647; 1,291                  671; 1,334
router violations after three passes    8,442, 7,186, 6,968         10,682, 7,508, 7,181
final stage, before swaps: setup SS     -404.1 ps                   -416.5 ps
final stage, before swaps: hold FF      +10.1 ps                    +9.7 ps
threshold swaps; undone for hold        3,902; 5                    3,887; 5
final stage, after: setup SS (TNS)      -155.6 ps (-22,831.0 ps)    -156.0 ps (-23,386.1 ps)
final stage, after: hold FF, TT         +0.3 ps, +8.5 ps            0.0 ps, +8.0 ps
final stage, after: slew pins           358                         242
wire shapes below M7 over a partition   19                          19
======================================= =========================== ===========================

The sixth pass's final stage, on the route stage's database, read -405.1 ps before and -156.6 ps after its swaps, -36.8 ps of hold at FF and 356 slew pins. The stage took 27 minutes (extraction 1.5 minutes), the final stage 5 and the GDS under one.

The hold repair came out the same in both runs and in the scratch run ``e6``: the same 397 endpoints and, without the SE-net buffers, the same 647 buffers and router figures. (The sixth pass's record first gave ``e6``'s first router figure as 8,539, a progress line of that pass; it ended at 8,442.)

The final stage's threshold swaps had taken one endpoint to -4.0 ps of hold at FF in ``e6``. The final stage now searches the paths that miss hold at FF or TT after its swaps and puts each swapped cell on them back to its own cell, for up to four rounds; here one round undid five swaps and the next found none. The partitions' final stages ran again with this step (their inputs changed): no swap was undone; the signature partition's final database, DEF, netlist and views and the bank's views came out byte-identical (the bank's final database had been overwritten before it could be compared).

The SE-net repair took the extracted slew misses from 355 to 242, where the estimates after it read 189; the rerouted SE nets took the router's leftovers from 6,968 to 7,181. Binned by place as in the sixth pass (the same script on both reports), the route stage's 6,542 lie 2,942 at the central crossing, 2,486 north-east of the signature partition and 1,114 elsewhere, and the ECO stage's 7,181 lie 3,121, 2,531 and 1,529.

Only the second version went on to sign-off. The first version's sign-off run was stopped after its first checks, so no sign-off figure exists for it.

GDS without write times
-----------------------

KLayout writes the time into every cell's header, so each GDS streamed again from an unchanged DEF was a new file, and sign-off's record of a level, which its top's check ``levels`` compares, no longer held. ``flow/gds.py`` now writes no times: two streams of the bank's final DEF came out byte-identical. The three levels' GDS were streamed again with it, and both partitions were signed off again in full on them with ``--record`` (``make signoff-ddf_bank`` and ``make signoff-ddf_sig``, 3 threads each, side by side): ``SIGNOFF PASS`` with 27 checks each, and ``runs/signoff.csv`` came out unchanged.

Sign-off and the project's own checks
--------------------------------------

The three levels' GDS were streamed again (the top's from this pass's final stage) and the top's full sign-off run was made with ``--record`` after both partitions' runs (``make signoff-ddf_top THREADS=6 RECORD=1``, 51 minutes beside the clean build): ``SIGNOFF OPEN ddf_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical``, with every miss under a row of ``signoff/pending``. A first start of this run, with ``signoff/pending`` still holding the sixth pass's hold row, reported that nothing failed under that row any more; it was stopped, the row was removed, and the run was started again.

============================== =============================================== ===============================================
figure                         seventh pass (ECO stage)                        sixth pass
============================== =============================================== ===============================================
setup at SS / TT / FF, func    -156.0 / +21.4 / +108.0 ps (507 endpoints)      -155.7 / +23.6 / +108.6 ps (509)
hold at SS / TT / FF           +11.6 / +8.0 / +0.05 ps, func and shift         -29.6 / -33.4 / -33.3 ps (21 at FF)
pins over the slew limit       225 at SS, 167 at TT, 165 at FF                 340 at SS
                               (worst 1,664 ps at ``_21498_/A``)               (worst 1,653 ps, same pin)
drivers over their cap limit   2 (``req_entry[77]`` 87.9 fF,                   2 (``req_entry[77]`` 86.6 fF)
                               ``response_live[15]`` 50.2 fF)
router items failing; shorts   35 of 39; 2,646 (1,671 on M2)                   35 of 39; 2,389 (1,532 on M2)
LVS shorts                     204                                             124
DRC rule items failing         17 of 20 (240 M4.AUX.3, 230 M4.S.2, 184 M4.S.1; 16 of 19 (218 M4.AUX.3, 196 M4.S.2, 152 M4.S.1)
                               V7.M7.EN.1 118)
IR drop VDD / VSS              1.57% / 1.58%                                   1.57% / 1.58%
power (TT, workload)           135.7 mW                                        135.5 mW
port skew at SS; clock slew TT 28.4 ps; 40.3 ps                                28.2 ps; 41.0 ps
cell area                      6,105.0 um2                                     6,052.7 um2
============================== =============================================== ===============================================

Hold passes at every corner in both modes, but only just at FF (+0.05 ps, where the flow's extraction read 0.0 ps): the final stage's hold step undoes swaps only below zero, and the ECO's 10 ps margin is what the swaps then spend.

The worst setup path at SS is the sixth pass's, ``u_decision.to_stash7`` into stash entry 11's clock-gate copy enable: the copy's clock pin is reached at 405.6 ps and the launching register's at 562.7 ps, so 157 ps of the clock's skew counts against the path, and the enable arrives with 238 ps of slew, which takes the gate's setup time to 92.8 ps. The data path itself, register to enable, is 726 ps through ten cells and their buffers.

The DRC deck ran on 78 of the die's 390 windows, as before. Its new item, V7.M7.EN.1, is not the ECO's: its markers (118, all at y 123.86 um, x 90 to 95 um, inside one drawn window) sit on the power grid's V7 vias where the M7 VSS lines (32 nm wide, 1.344 um apart) end flush with the M8 VSS strap along the die's north edge (both end at y 123.880 um), so the vias there have no M7 enclosure on either pair of sides; the grid is unchanged since the sixth pass, whose run did not list the item, so its windows cannot have covered this spot; the fault is likely to stand along the whole north edge, and only the top's grid script (an M7 line end past the strap, or a via array held off the strap's edge) mends it. A scratch session on the final database listed the special wires there; nothing else was checked.

The scan shift simulation (``make scan-shift-final``, 16 minutes) passed through all nine chains in 3,649 cycles on this pass's final netlists. ``make check-hooks-final`` proved the three revision B nets on the top's final netlist, and ``make check-floorplan`` passed at every level.

``make check-targets`` on the final databases: the bank's utilization (56.1%) and spares (2.41%) and the top's spares (2.11%; 2.13% before) fail as before; the top's utilization is 53.6%, its SLVT share 14.5% and its widest channel 11.61 um, and the summed drop is 1.98%.

``make flat-timing`` ran on the three levels' sign-off outputs of this pass; every loaded driver had parasitics.

====== ===================== ====================== =================================================
corner setup WNS / TNS       hold WNS / TNS         hold inside each partition, flat / alone
====== ===================== ====================== =================================================
SS     -332.0 / -25,123.8 ps +11.6 / 0.0 ps         banks 35.3 / 35.3, signature 21.8 / 20.1 ps
TT     -137.4 / -395.8 ps    +2.1 / 0.0 ps          banks 24.2 / 24.2, signature 2.1 / 13.0 ps
FF     +8.4 / 0.0 ps         -5.5 / -9.0 ps         banks 17.0 / 17.0, signature -5.5 / 6.4 ps
====== ===================== ====================== =================================================

(Sixth pass: setup -313.2, -112.5 and +19.1 ps, hold -29.6, -33.4 and -33.3 ps.) The top's hold misses are gone flat too; what is left at FF is the signature partition's header port paths (``hdr_data[125]`` into ``u_sig/beat0[125]``, -5.5 ps; ``hdr_data[119]``, ``hdr_desc[5]``), against -17.0 ps in the sixth pass. The worst flat setup path at SS and at TT now runs from the top's ``age_snapshot_limit[1]`` into bank 2's ``t1_limit[1]`` (the same register into bank 0 next): the top's ``INVx4`` that drives the value to all four banks carries 88.9 fF. A second flat session at SS with the input pins in the report split the step: the wire from that inverter to bank 2's hold cell ``hold784`` takes 358.3 ps and arrives with 1,071 ps of slew, and the hold cell then takes 433.8 ps. The bank's timing view gives its input pins no slew limit and a scalar setup time (-64.9 ps at TT for this pin), so the top's own run neither judges the slew at them nor lets it lengthen the path inside the bank: top nets into the partitions' pins need a slew limit of their own, in the views or in the top's constraints. A scratch session on the final database and its extraction (all three corners loaded, the worst of them read) found 30 of the partitions' 781 input pins over 320 ps: up to 1,238 ps on the banks' ``age_limit[13]``, ``[1]`` and ``[12]`` (banks 0 and 2), and 434 to 542 ps on some ``req_index`` and ``req_valid`` pins.

A clean build
-------------

``make signoff`` was started in a fresh clone of af0cfa5, with an empty build folder (``make -j2 signoff THREADS=10``; each level's OpenROAD runs on its own thread count: bank 4, signature partition 6, top 10). When the signature partition's route stage had ended, the run was stopped (its next stage, the partition's short final stage, was cut off and ran again), the clone was brought to 0019211 (the ECO stage and the GDS change), and ``make -j2 signoff THREADS=10`` was started again in it; make reran only what those commits changed. At this pass's landing:

- the synthesized netlists of all three levels, both partitions' final DEF, netlists, timing views and abstracts, and their GDS were byte-identical to the build's (``md5sum``), so the partitions' sign-off runs above hold for them;
- the top's floorplan database and placement DEF were byte-identical to the build's, and its clock-tree stage's log was the build's line for line but for run times (its database file differs from the build's in some bytes, as the bank's route-stage database does while the bank's final DEF is identical);
- the top's global-route stage printed the build's figures (-15.0 ps of setup at SS and -39.2 ps of hold at FF after its repair);
- at landing the run was in the top's route stage, which took 2 hours 32 minutes in the sixth pass, so its GDS are due about three hours after landing and its sign-off steps after that.

The run was left going at landing. Its results stay in the clone's build folder, and a clean build from its first stage to the end of ``make signoff`` has not yet been seen through in one session: on this machine the top's stages take about five hours and the three sign-off runs about one and a half.

What follows
------------

- SE-net repair: the rerouted SE nets add router leftovers. A tree for them built in the tree stage, where the copies are made, would route with the rest.
- Setup: the worst path ends on a clock-gate copy's enable, whose clock pin is reached 157 ps before the launching register's; the enable paths into the stash's gate copies need either earlier launching registers or a gate clocked later.
- The router's leftovers at the crossing and north-east of the signature partition, as in the sixth pass.
- The top's grid: the V7 vias where the M7 VSS lines end flush with the M8 strap along the north edge break V7.M7.EN.1; the fix is in the grid script and rebuilds the top from its grid stage.
- Slew limits on the top's nets into the partitions' pins (the views carry none), so that the flow repairs and sign-off judges nets such as ``age_snapshot_limit[1]``'s. A second scratch session on the final database tried the ECO stage's SE-net pattern on the 24 nets behind the 30 pins: a 320 ps limit on the design, every other net held, ``repair_design``. It inserted 6 buffers and resized 2 cells, and on placement estimates of the changed nets 8 pins stayed over, among them the four on ``age_snapshot_limit[12]`` and ``[13]`` (1,031 to 1,238 ps), which the repair left as they were; why was not read. Nothing was routed, and flat timing was not run on it.
- Flat hold at FF on the signature partition's header port paths (-5.5 ps), which its own run passes with +6.4 ps.
- The clean build's sign-off steps, in the next session, from the clone's build folder.
