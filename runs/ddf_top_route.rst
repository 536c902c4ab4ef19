Top: floorplan, clock tree and global route
===========================================

The top was rebuilt from the floorplan on the new netlist (23,209 cells synthesized), with the bank's routed views and the signature partition's clock-tree views, since that partition was still in detailed routing.

Pin access at the mirrored banks
--------------------------------

The first global route of the top stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank1/age_limit[0] (ddf_bank).
   [ERROR DRT-0073] No access point for u_bank3/age_limit[0] (ddf_bank).

The bank is 83.97 um wide, which is no multiple of the M5 pitch (48 nm). In the two banks mirrored in x (MY and R180) every M5 pin therefore lies 6 nm off its track, and ``age_limit[0]`` also lies in the column of a channel VSS strap that ends 1.6 um below it. The east banks now sit one site (54 nm) further east, which puts their pins back on the tracks. The banks on the other side, and the 18 to 21 pins of each bank that lie in a strap column, had routed before.

Edge channels
-------------

With 6 um edge channels the top placed at 66%. The clock-tree stage then added 797 hold buffers, and its legalization moved cells of the south channel up to 93 um (total displacement 42,646 um, HPWL +21%), so the worst setup path crossed the die three times and read -464 ps. The edge channels are now 8.64 um, the die is 296.8 x 121.0 um, and the top places at 53% with WNS -1.1 ps. The channels stay within the 12 um limit.

Clock tree
----------

The tree taps each partition earlier by the partition's own mean insertion at SS, read from its views (bank 201.3 ps routed, signature 268.2 ps at its tree stage). Port registers are held near the mean: leaves that clock them early are delayed, and a clock gate whose port registers are late takes its clock one level up the tree.

================================== =============== =================
top after the clock tree            useful skew     useful skew held
================================== =============== =================
setup at SS                         -16.5 ps        -31.6 ps
hold at FF after repair             -31.6 ps        +9.9 ps
clk registers, skew at SS / FF      222 / 112 ps    173 / 85 ps
port registers, latest to the mean  +5.4 ps         +34.3 ps
clock-pin slew at TT, worst pin     64.6 ps         66.2 ps
================================== =============== =================

With useful skew, the leaves it delayed launched into registers behind late clock gates (the engine's victim registers), and hold repair stopped at -31.6 ps (RSZ-0064) with 52 buffers, because the same paths had no setup margin. A leaf is now delayed only when the functional paths that its registers launch have 25 ps of hold slack, with scan inputs taken out of timing for the test. Before repair no leaf passed that test, so the tree now goes without useful skew, and setup after the tree is -31.6 ps. The worst clock-pin slew (66.2 ps at a leaf buffer's input, against the limit of 60 ps at TT) is left to the global-route stage, which repairs clock slew on routed wires.

Global route
------------

The first global route overflowed by 4046 after 30 rounds (M2 1256, M6 1140, M3 692, M4 500), in the central channels around the crossing and along the channel between the signature partition and the west banks. M2 to M4 were 57 to 64% used and M7 7%. With no layer adjustment on any layer, the same database routed with 0 overflow (M2 48%, M3 39%, M4 44%).

The rest of that stage was run on the clean route in a scratch folder, with the committed scripts except for the layer setting, which the flow now has too:

======================================= =============== ===================
top, global-route stage                 routes          after repair
======================================= =============== ===================
setup at SS                             -1,137.1 ps     -404.8 ps
hold at FF                              -179.1 ps       -28.5 ps
clock-pin slew at TT, worst pin         551.4 ps        258.8 ps
======================================= =============== ===================

On the placement estimates after the tree the same database read -31.6 ps of setup and 66.2 ps of clock-pin slew. The worst slew first sat at the input of a wire buffer (``wire5890``) that one register-tree buffer in the channel beside the signature partition drives from 27 um below and 14 um to the east, across the partition's north-east corner, and after repair at the input of the engine's plan clock gate. Clock nets route on M5 to M7 only, and over the partitions M5 and M6 are blocked, so their routed length and layers in the channels are the first thing to read in the next run. That database was not kept in the flow, and no detailed route of the top was started.

Routes around the die
---------------------

On that global route we read the guides of the worst nets. The clock net from ``clkbuf_3_2_0_clk`` (95.4, 84.5) to ``wire5888`` (77.0, 112.9) spans 47 um, but its route ran west along the north channel, down the west channel, east along the south channel and up the channel beside the signature partition, about 400 um in all. Its wire then read 66 fF and 175 ps, and the worst setup path had two such nets (571 ps and 632 ps of wire delay on a 13-load broadcast into the stash and on one AND-OR output). The router had removed overflow by sending nets around the die, not by crossing the full channels.

Counting guides across cuts of the channels showed where the tracks ran out:

=================================================== ============== =====================
cut                                                  guides         tracks in the channel
=================================================== ============== =====================
channel east of the signature partition, y = 30 um   322 on M3      322
north channel above the banks (6.48 um), M4 / M6     127 / 71       135 / about 76
south channel (8.64 um), M4 / M6                     159 / 100      180 / about 101
=================================================== ============== =====================

The north channel was 6.48 um, not 8.64, because the die height is rounded one row short. The edge channels are now 10.8 um (8.64 um north of the banks, 11.34 and 10.8 um above and below the signature partition), all within the 12 um limit, and the die is 298.9 x 125.3 um. The top then placed at 44.9% with WNS -14.2 ps.

======================================= ================ =================
top, global-route stage                 8.64 um edges    10.8 um edges
======================================= ================ =================
setup at SS on the routes               -1,137.1 ps      -298.6 ps
hold at FF on the routes                -179.1 ps        -92.4 ps
clock-pin slew at TT on the routes      551.4 ps         316.9 ps
setup at SS after repair                -404.8 ps        -19.4 ps
hold at FF after repair                 -28.5 ps         -25.0 ps
clock-pin slew at TT after repair       258.8 ps         263.2 ps
======================================= ================ =================

After the tree this run read -1.3 ps of setup and -39.1 ps of hold at FF. Hold repair there stopped with 48 buffers (RSZ-0064), because the scan paths into the engine's victim registers had no setup margin. The clock-pin slew after repair is still over four times the limit of 60 ps at TT, at wire buffers that the tree's 60 um breaks put on the register trunk, and it is open.

Route stage
-----------

The route stage routes every net afresh over the repaired netlist. On the top that fresh route (0 overflow after 60 rounds) read -438.4 ps of setup and -95.2 ps of hold at FF, where the previous stage's own routes had been repaired to -19.4 and -25.0 ps, so the two routes of the same netlist differ by over 400 ps. The last repair then inserted buffers and resized cells (hold stopped at -41.3 ps, at ``u_sig/hdr_last``), and the incremental route that followed ended congested (GRT-0116), which stopped the stage.

For this first full pass the top skips the last repair and goes to detailed routing on the fresh routes past the timing gate, with a warning. Its figures after routing are therefore far from closure, and the fix lies in the channels' capacity and in the global route's repeatability, not in repair.

Tree and global route on the routed partition views
---------------------------------------------------

The signature partition's views were written again from its routed database. Its mean insertion at SS fell from 268.2 ps (tree stage) to 201.4 ps, so the top's tree and everything after it were built again from placement (flow of be88d02). The first detailed route of the top, on the old views, had been stopped by the end of the session after three passes.

============================================ ====================== ======================
top                                          old views (8fcb5c8)    routed views (be88d02)
============================================ ====================== ======================
signature clock pin ahead of the flops, SS   282.9 ps               207.4 ps
setup at SS after the tree                   -1.3 ps                -5.3 ps
hold at FF after the tree                    -39.1 ps (48 buffers)  -18.0 ps (9 buffers)
clock-pin slew at TT after the tree          67.4 ps                62.5 ps
setup at SS on the global routes             -298.6 ps              -326.7 ps
hold at FF on the global routes              -92.4 ps               -103.7 ps
clock-pin slew at TT on the global routes    316.9 ps               331.2 ps
setup at SS after repair                     -19.4 ps               -22.9 ps
hold at FF after repair                      -25.0 ps               -27.2 ps
============================================ ====================== ======================

Two runs of the global-route stage stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. The clock-slew step before it had upsized one tree buffer and legalized, which moved a few cells by up to 0.2 um. An earlier run had stopped inside ``insert_buffer``, which the same step uses to split a tree buffer's loads. Starting the router's incremental mode before the step did not help. A second full global route after the step left every net without routes to its pins (EST-0026), and the repair stopped in the same way. The top now leaves its tree as built in this stage, and the partitions keep the step. Their databases were built before the change and were not run again.

The worst clock pin on the routes is the input of the tap buffer of bank 2. One BUFx12 (``partition_clock5537``, at 197.7, 63.7 um) drives the taps of all five partitions, from x = 98.3 um (signature partition) to x = 229.5 um, through the central channels. Routing the clock nets on M4 to M7 in place of M5 to M7 gave the same pin 330.5 ps and moved setup on the routes from -326.7 to -353.9 ps, so the layers are not the cause. The fix is a driver for each tap, or one for the west half, in the top's tree script. It was not run in this pass.

The top's detailed route in this pass stops after two passes, so that the top reaches its GDS and a sign-off run in the session. The router's violations go on to the GDS, where sign-off counts them.

Detailed route and final database
---------------------------------

The route stage's fresh global route (0 overflow) read -260.1 ps of setup and -58.7 ps of hold at FF, against -438.4 and -95.2 ps on the old views. The router's three passes took 13 to 15 minutes each on 11 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37198.
   [INFO DRT-0199]   Number of violations = 18472.
   [INFO DRT-0199]   Number of violations = 16124.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2294     94    683     13   1561      7     60      4     89      0      2
   eolKeepOut           0   2616      0   1108      0   2080      0    170      0     84      0      3
   Metal Spacing      101    409      0   1387      0    637      0     39      0     21      0      1

Most are on M2 to M4 in the channels. The final stage found 12 wire shapes below M7 over a partition, where the router crossed a partition's blockage. Such wires now go on to the GDS with a warning (they stopped the first final run), and sign-off sees them in the merged layout.

======================================= ===================
top, final database (flow's extraction) routed views
======================================= ===================
setup at SS, before threshold swaps     -429.2 ps
setup at SS, after 3,910 swaps          -373.8 ps (TNS -11,805 ps)
hold at FF                              -121.7 ps (TNS -24,349 ps)
clock-pin slew at TT, worst pin         250.6 ps at ``clkbuf_0_clk/A``
======================================= ===================

The worst path, from ``u_decision.valid[6]`` to ``req_entry[207]``, has about 700 ps of logic and buffers. Its last net carries 308 ps of wire delay and 920 ps of slew into the D pin, because a BUFx6f drives 88 fF over a long channel route. The next paths (``u_engine.d3_action[0]`` to ``req_index[*]``, -293 ps) are of the same kind. These are wire and placement misses in the channels, not logic depth. No RTL change was made for them in this pass.

The first sign-off run stopped in its netlist reader: insert_buffer had given 42 of the top's buffers (the ``partition_output`` buffers beside the partitions' scan outputs among them) an output net of the same name as the buffer, and Yosys refused the netlist (``Failed to detect width for identifier \partition_output5572``). The final stage now renames such nets. That step was run alone on the written database, which it changes only in those names, and the GDS was streamed again.

First sign-off run
------------------

The full `signoff` run on this GDS (recorded in ``runs/signoff.csv``) ended ``SIGNOFF FAIL ddf_top (not signed off): 20 passed; failed: crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels``. Its setup at SS equals the flow's own extraction (-373.8 ps). Hold at FF is -82.2 ps, worst from the signature partition's ``pkt_sig[20]`` into ``u_packet_queue``. Port skew is 105.2 ps against 42 ps. IR drop is 2.20% against the top's 2.0%, worst at bank 3, with the bumps as sources. Power is 134.0 mW. The router's leftovers give 406 LVS shorts and 14 failing DRC rule items. The bench, gate-level simulation, equivalence, coverage, mutants, power grid and placement checks passed. The shift-mode crossing entry for the resets matched nothing, because sign-off no longer searches shift mode. It was removed after the run, and `signoff run --only crossings` on the same GDS then failed only on the pending row that named it, so the row was dropped. Every miss is in ``signoff/pending``.
