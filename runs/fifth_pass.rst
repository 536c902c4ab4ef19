Fifth pass: an ECO stage on the top's routed database
=====================================================

This pass took up the fourth pass's open items on the top's slew misses (the nets laid out by the route stage's last global route) and its router leftovers. It did not touch the top's tree, placement or route stage: the top's new ECO stage starts from the fourth pass's routed database (``build/ddf_top/6_route.odb``, flow of 3a23a5d).

Where the router's leftovers lie
--------------------------------

The fourth pass's router report (``6_route_drc.rpt``, 16,244 violations after three passes) was binned by location. Two places hold a third of them: the crossing of the two central channels (x 180 to 220 um, y 60 to 80 um: 4,625) and the corner north-east of the signature partition, where the north edge channel meets the channel between the signature partition and bank 0 (x 80 to 100 um, y 100 to 140 um: 3,498; most at x 88 to 98, y 114 to 122). Pictures of the two places drawn from the fourth pass's DEF show both channels filled wall to wall: M6 across the whole north channel turning into M5 down the west inner channel, and M2 to M6 over the whole crossing. M7, the only layer that crosses the partitions, carried 3,851 um of the top's 414,972 um of wire. The top's global route holds nothing back on any layer (``flow/routing_layers.tcl``), so it reads no overflow where the detailed router cannot fit the wires.

Scratch runs on the routed database
-----------------------------------

Each run read the fourth pass's routed top in a scratch folder.

- ``detailed_route`` run again on the routed database (8 threads): its first three passes route only nets without wires, so they changed nothing (15,766 violations each, 7.3 minutes each); the fourth pass (the router's iteration 3, rip-up near violations) took 22 minutes and left 9,893. The run was stopped there.
- Repairs on the extracted wires, with the incremental global router started first (4 threads): ``repair_design`` ran, and the setup repair stopped at once with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``.
- The same repairs without the incremental router: ``repair_design`` took 338 pins over their slew limit to 236, the setup repair -265.5 ps to -74.3 ps and the hold repair -34.9 ps to +10.1 ps at FF (4 threads). 187 of the 236 slew misses were the SE pins of the clock-gate copies that the tree stage made, on ``scan_en``, which functional mode holds at 0 by case analysis and the repair passes over.
- With ``scan_en`` free during ``repair_design``: 83 pins left; with the drivers of those nets taken up one drive strength for four rounds: 67 (the rest are BUFx24 and other largest cells on nets of 100 to 160 um of half-perimeter, routed on M2 to M4); with a BUFx12f halfway between the driver and the late loads of each such net (26 nets): none, and setup at SS went from -254.7 to -168.8 ps before the setup repair.
- A global route on the routed database, after the repair and legalization, routed only the nets without wires and cleared the guides of every other net; the router's first pass then read over 1.6 million violations and stopped with ``checkConnectivity break, net scan_en`` (the stage's first make run, 10 threads).
- The incremental global router started after the repair, with one pin of each changed net taken off and put back while it ran, left 834 of the 2,592 changed nets without guides (the stage's second make run stopped on its own check).
- The global route with every other net's guides saved before it and put back after it, on a routed database with 40 buffers resized (4 threads): 80 nets routed, 387,869 guides put back, and the router's first pass ran through with 17,212 violations (15,766 before) and no connectivity error.

The ECO stage
-------------

55b9728 added the stage (``flow/eco.tcl``, ``make eco``) between the top's route and final stages. It reads the route stage's database and:

1. names apart the nets that share an instance's name (extraction wrote their inner nodes as ``NAME:N``, which the parasitics reader took for pins: the fourth pass's final stage warned on 1,001 of them);
2. extracts in a session of its own and reads the parasitics for each corner in a second session;
3. repairs slew and capacitance with ``scan_en`` free of its case analysis, takes the drivers of nets still over a limit up one drive strength (four rounds), splits nets whose largest driver still misses with a BUFx12f halfway to the late loads, and repairs setup and then hold (margin 10 ps);
4. legalizes only the new and resized cells;
5. removes the wires of every net on a new, resized or moved cell and of every net whose pins changed, routes those nets globally with every other net's guides put back after the global route, and runs the router's first three passes.

The stage's make runs before the one kept, each stopped when it went wrong (10 threads):

- A plain global route after the repair routed only the nets without wires and cleared the guides of every other net (80 nets routed, in a scratch run with 40 buffers resized). With those guides put back from a copy taken before it (387,869 guides in the scratch run), the router's first pass there ran through with 17,212 violations (15,766 before) and no connectivity error.
- Before that was known, the stage's first make run read over 1.6 million violations in the router's first pass and stopped with ``checkConnectivity break, net scan_en``.
- The incremental global router, started after the repair with one pin of each changed net taken off and put back while it ran, left 834 of the 2,592 changed nets without guides; the stage stopped on its own check.
- With the guides put back, the router's first pass still read over 700,000 violations at 30% of the die. That run had kept the wires of 72 nets whose pins had changed on cells that were not changed (pin swaps, removed buffers, cloned drivers), and had extracted in the same session as the router, which alters the wires in the database (the final stage writes its database before extracting for that reason). Both were changed at once for the run kept, so which of the two caused the violations was not read apart.

The run kept (``make build/ddf_top/6_eco.odb``, 10 threads, from the fourth pass's routed database):

====================================================== ======================== ===================== ===========================
step                                                   setup at SS (WNS)        hold at FF (WNS)      pins over slew / cap limit
====================================================== ======================== ===================== ===========================
routed, extracted                                      -386.2 ps                -34.9 ps              338 / 2
slew and capacitance repair, scan_en free              -265.5 ps                -34.9 ps              83 / 0
drivers up one drive strength (25, 20, 13, 11 cells)   -254.7 ps                -34.9 ps              67 / 0
26 nets split halfway                                  -168.8 ps                -34.9 ps              0 / 0
setup repair                                           -10.7 ps (TNS -34.0 ps)  -34.9 ps              0 / 0
hold repair                                            -10.7 ps                 +10.1 ps              0 / 0
====================================================== ======================== ===================== ===========================

The repair changed, added or moved 1,230 cells, and 72 nets changed their pins on unchanged cells: 2,664 nets lost their wires. The global route for them left 11 overflow, and 362,288 guides were put back on the other nets. The router's three passes took 23.4 minutes and left 35,067, 15,285 and 14,641 violations (the route stage's three passes had left 16,244).

The final stage on that database (extracted, the fourth pass's flow otherwise):

============================== ============================ ==============================
figure                         on the ECO stage's database  fourth pass (route stage's)
============================== ============================ ==============================
setup at SS before swaps       -1,913.4 ps                  -386.6 ps
setup at SS after swaps        -1,853.7 ps                  -153.5 ps
hold at FF after swaps         +1.8 ps                      -38.0 ps
pins over slew / cap limit     543 / 14                     328 / 2
wire shapes below M7 over a    11                           13
partition
============================== ============================ ==============================

The worst path at SS runs from ``read_select[6]`` through ``place4644`` (BUFx10, 113.7 fF), ``rebuffer5814`` (714.3 ps) and ``place4638`` (134.3 fF) into ``_23599_`` (1,113.6 ps) and on to ``u_engine.candidate_index[11]``. A session on the ECO stage's database read those two nets' wires: ``net4644`` routed 531.5 um for 122 um of half-perimeter, and ``net4638`` 717.1 um for 99 um, both along the north channel (y 116 to 121 um). So the router laid the changed nets out in the full north channel far around their guides, and the repair made on the extracted wires was lost.

The stage was taken off the way to the final database in the commit that records this pass: the top's final stage reads the route stage's database again, and ``make eco`` still builds the stage. The final stage was run again from the route stage's database under make (10 threads).

Rebuilt levels and sign-off
---------------------------

55b9728 changed the final stage's first line (it reads the database that ``ROUTED_STAGE`` names) and the partitions' make rule, so the partitions' final stages ran again under make (bank on 4 threads, signature partition on 6): their final databases, DEF, netlists, abstracts, timing views and insertion figures came out byte-identical to the fourth pass's (``md5sum``), and their GDS were streamed again. Both partitions were then signed off in full on those GDS, each with ``--record`` (2 threads each): ``SIGNOFF PASS`` with 27 checks, and ``runs/signoff.csv`` came out unchanged.

The commit that records this pass changed, besides the top's make rule, only comments: the final stage's first line and the ECO stage's heading. The partitions' final stages and the top's ECO stage were marked current with ``make -t`` rather than run again, since the commit before had run them with the same commands (the partitions' came out byte-identical). They are the only stages of this pass not run again after their scripts changed.

The top's final stage ran again from the route stage's database (10 threads): its figures are the fourth pass's to the tenth of a picosecond (-386.6 ps before and -153.5 ps after 3,792 threshold swaps, -38.0 ps of hold at FF, 328 pins over the slew limit, 13 wire shapes below M7 over a partition), and the layout picture drawn from its DEF is byte-identical to the fourth pass's.

The top's full sign-off run was repeated on that GDS with ``--record`` (``make signoff-ddf_top THREADS=12 RECORD=1``, 27 minutes): ``SIGNOFF OPEN ddf_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical``, every miss under a row of ``signoff/pending``, and ``runs/signoff.csv`` came out unchanged, so its figures are the fourth pass's (setup -153.1 ps at SS, hold -34.9 ps at TT and -34.8 ps at FF, 321 slew pins, 4,175 router shorts, 439 LVS shorts, 16 of 19 DRC rule items failing). Flat timing and the scan shift were not run again: the netlists and parasitics are the fourth pass's. ``make check-targets`` on the rebuilt final databases gave the fourth pass's figures: the bank's utilization (56.1%) and spares (2.41%) and the top's spares (2.13%) fail, the signature partition and the summed IR drop (1.98%) pass.

What follows
------------

- The ECO on the routed top needs room for the nets it changes: of the 2,664 nets that it routed again, those along the north channel came out up to seven times their half-perimeter. Fewer changes there (a repair that keeps to resizing where the channel is full), tracks held back for them, or the router's search-and-repair passes after the first three are the next things to try, judged on the final stage's extraction.
- The SE pins of the clock-gate copies on ``scan_en``: the tree stage that makes the copies should buffer their enables, with ``scan_en`` free of its case analysis during that repair.
- The router's leftovers at the crossing and at the north-east corner of the signature partition: both channels are full on M2 to M6 while M7 is nearly empty, and the top's global route holds nothing back, so it cannot see it.
- ``make signoff`` from a clean checkout, the RTL freeze and the target-check misses, as before.
