ddf_bank routing: clock tree built, global route stopped on overflow
====================================================================

The bank went through clock tree synthesis and timing repair at SS, TT and FF in one session, and then stopped at global routing with 17 overflow. Detailed routing, fill and the GDS were not reached, so no sign-off run was made on this partition.

Clock tree
----------

The tree was built from the placed database with LVT buffers and its wires estimated on M5. The four table macros were taken off the clock net before the build and then hung on the ungated branches that feed the nearest clock gates, so they are clocked ahead of the flops and their inputs need no hold buffers. Two faults of the first tree were mended in the script:

* The builder left leaf buffers of the ``t3`` gate in the east pin channel while their flops sat in the west one, 40 um away. Those clock pins read 87 ps of slew at TT against the limit of 60 ps. Every tree buffer driven by another buffer is now moved to the centre of the pins it drives.
* Each macro clock pin first read 156 ps of slew at TT at the end of a 25 to 35 um branch. A BUFx4 is now placed beside each macro clock pin.

The insertion delay came out at 241 ps at SS on the first tree, so the bank's fixed target is 250 ps, met within 10 ps with one padding buffer at the root.

.. code-block:: text

   clock insertion at SS: 241.2 ps against 250 ps, 1 padding buffers
   [INFO RSZ-0032] Inserted 804 hold buffers.
   setup at SS: WNS 0.0 ps, TNS 0.0 ps
   hold at FF: WNS 10.1 ps, TNS 0.0 ps
   clock at SS: insertion 208.2 to 274.1 ps, mean 242.5 ps, skew 65.9 ps over 696 flops
   port flops at SS: 197, from -30.0 to +11.1 ps of the mean
   clock-pin slew at TT: worst 73.2 ps at clkbuf_3_0_0_t3_clk/A over 821 pins

================================== =============== ===============
after clock tree synthesis          first tree      kept tree
================================== =============== ===============
setup WNS at SS                     0.0 ps          0.0 ps
hold WNS at FF                      -1.8 ps         +10.1 ps
skew over all flops at SS / FF      104 / 58 ps     66 / 37 ps
port flops from the mean at SS      -36 to +18 ps   -30 to +11 ps
hold buffers                        858             804
worst clock-pin slew at TT          156 ps          73 ps
================================== =============== ===============

Both trees took BUFx2 for hold, and the kit's delay cells came later (see below). The remaining slew is at the inputs of the ``t3`` leaf buffers, because the ``t3`` gate's flops lie in both pin channels and its trunk now spans the two. All figures are estimates from placement wires and the typical-only macro views.

Global route
------------

The first attempt held back 35% of M2 and 30% of M3. It overflowed, and the router then took the clock tree's double-spacing rule off one net per round of rip-up (GRT-0273) without converging. It was stopped after 63 extra iterations, and a second attempt with less held back behaved the same way. The script now removes that rule from every net before routing, holds back 15% of M2 and M3 and 10% above, and keeps clock nets on M4 to M6. The router then finished its 30 extra iterations with 148 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               30370         12240           40.30%             3 /  0 / 50
   M3               37951         21054           55.48%             1 /  0 /  1
   M4               31473         11903           37.82%             3 /  0 / 41
   M5               60860         12895           21.19%             0 /  3 / 24
   M6               69496         23951           34.46%             2 /  0 / 32
   Total           230150         82043           35.65%             9 /  3 / 148

Of the 102 congested cells in that report, 98 lay between x = 50 and 60 um and y = 0 and 20 um, in the 4 um band between the macros and the south edge where all 199 signal pins enter. The window from x = 48 to 62 um held 110 of the 804 hold buffers. The kit's delay cells (``HB*xp67``, barred by the platform's ``*xp*`` rule) are now freed for hold repair, and the tree's repair then placed 319 ``HB4xp67`` in place of 804 ``BUFx2``. The overflow fell to 17:

.. code-block:: text

   M2               30370         10859           35.76%             2 /  0 /  6
   M4               31473          9797           31.13%             1 /  0 /  4
   M6               69496         20492           29.49%             1 /  0 /  7
   Total           230150         69043           30.00%             4 /  0 / 17
   Error: route.tcl, 42 global routing left 17 overflow, see build/ddf_bank/logs/6_congestion.rpt

All 17 lie in one column of cells at x = 57.6 um, y = 0 to 6 um, where wires from the pins west of the second pin channel turn east into it under the corner of the third macro. With 10% held back on M2 and M3, 5% above and 50 extra iterations the total stayed at 17, so the stage stops there as intended.

================================== =============== =============== ===============
global route                        first           no clock NDR    delay cells
================================== =============== =============== ===============
hold cells from the tree's repair   804             804             319
total overflow                      no result       148             17
congested cells in the pin corner   not reported    98 of 102       6 of 6
================================== =============== =============== ===============

Detailed routing, tried outside the flow
----------------------------------------

To see what lies beyond the overflow, a scratch session routed the same database in detail despite it. The router stopped after 36 s with DRT-0255 on six nets, all at pins of the westernmost macro (``g_macro[0]``, mirrored, pins facing the first channel):

.. code-block:: text

   Failed to find a path between pin g_macro\[0\].u_sram.u_macro/rd_out[20] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net g_macro\[0\].u_sram.rdata\[20\] in worker of routeBox ( 15960 7980 ) ( 19950 11970 ).

The other three macros were not named. The cause was not found in the time left. It may lie in how the M5 straps and the macro grid's M4 to M5 connections fall on this macro's pins (the grid stage warns PDN-0110 along its pin edge).

Next
----

* The floorplan should give the request bus a wider entry: a deeper band south of the macros, or signal pins spread over more of the south and east edges.
* The pin access fault at ``g_macro[0]`` must be found before detailed routing can finish, whatever the overflow.
* The clock tree still shows 73 ps of slew at TT on the inputs of the ``t3`` leaf buffers, whose trunk spans both pin channels. A buffer for each channel's half of that trunk would bring it under 60 ps.

Not run: detailed routing in the flow, antenna check, fill, the GDS, the routed views and ``signoff run signoff/ddf_bank.toml``.
