Twelfth pass
============

This pass finds why the top's tree route overflowed and why the tree stage's setup repair did not end, mends both in the flow, and takes the top on from its tree stage under make. Every run below was made on this machine in this pass, on the eleventh pass's build folder (partitions, top synthesis, floorplan, grid and placement as built there; ``make -o`` kept the partitions' global-route and route stamps, whose hashed input ``flow/routing_layers.tcl`` changed only in lines that act on the top).

Why the tree route overflowed
-----------------------------

A scratch session on the eleventh pass's kept tree-route database (``5_cts_tree_route.odb``, estimates from its guides) read the routes of the nets that its congestion report names:

- ``net3766`` (2 pins, half-perimeter 79.0 um, both in the central channel) had 589.4 um of route, stepping between M4, M5 and M6 every few microns along the channel;
- ``clknet_5_31__leaf_clk_regs`` (2 pins, 46.6 um) went south down the channel between the east and west banks to y 27 um and back: 529.0 um;
- ``net2619`` (2 pins in the central channel, 83.1 um apart) had guides down to y 1.1 um, across bank 2 or bank 3 to the south edge channel.

Of the report's 805 cells, 630 have no capacity, and all but about 165 of the overflow lies inside the banks at 0 to 22 um from their edges, on about 25 nets. All four banks' 199 pins are M5 pins on the edge that faces the central channel (``ddf_bank.lef``), so every bank net turns horizontal in that channel, and with M2 50%, M3 30% and 10% above held back it had too little horizontal capacity: the router then sent nets round by the edge channels, over the banks on M7 (vertical only) and through cells of no horizontal capacity. The same session found no ``EST-0026`` warning when the estimates were made from the kept guides, so no net of that route was left without a route; the warnings of the stage's own log came during the router's extra rounds.

On those routes setup read -1,358.2 ps at SS before the tree was balanced, on paths whose wires the detours had lengthened (``place3766`` drives 91.1 fF, 688 ps of wire delay; the register tree's leaf net above took 421 ps), and 1,100 pins were over the 320 ps slew limit, up to 2,560 ps.

Three scratch global routes of the eleventh pass's placed top (``4_place.odb``, no tree, 30 extra rounds, 4 threads each) under three hold-backs:

=================================== ======== ====== ========== ===================== ==========
held back                           overflow rounds wire um    WNS at SS, ideal clk  slew pins
=================================== ======== ====== ========== ===================== ==========
M2 0.50, M3 0.30, M4-M7 0.10 (flow) 127      30     467,704    -854.0 ps             749
M2 0.30, M3 0.20, M4-M7 0.05        0        12     418,617    -504.7 ps             464
M2-M3 0.15, M4-M7 0.10              0        10     410,165    -582.8 ps             360
=================================== ======== ====== ========== ===================== ==========

The flow now takes the middle row (59b5d8b): it routes without overflow and still holds M2 back twice the partitions' share for pin access, which the eighth pass's route with nothing held back (1,618 M2 shorts among 7,418 violations) called for. Under it the tree stage's own tree route ended with no overflow after 18 rounds and wrote no congestion report.

Why the setup repair did not end
--------------------------------

On the middle row's tree route, before any balancing, setup read -726.8 ps at SS (TNS -297 ns, 696 pins over the slew limit). The worst paths end on the stash's request flops behind one buffer that drives 57 to 74 fF (``place2603``, 385.6 ps of wire delay and 1,155 ps of slew at ``req_entry[80]``'s D pin): placement had repaired slew and capacitance on its estimates only. The tree stage's setup repair had worked from such slews; it now runs ``repair_design`` on the tree route first (20% margins, as the global-route stage). In this pass's run it inserted 706 buffers on 299 nets (300 slew and 29 capacitance violations), and the first setup repair then went from -296.1 ps to -177.4 ps at SS (1,261 endpoints) in about 20 minutes.

The stage's trunk buffers are renamed for the trunk's extraction (eleventh pass). In the first run of this pass the rename came after the trunk's detailed route, and the setup repair stopped at its first phase change in a parasitic update, ``[ERROR DRT-0297] inst partition_clock6313 not found in db``: the detailed router kept the names it had read. Moved to just after the trunk's detailed route's pin access, the second run stopped in the detailed route itself on ``clock_root6312``, since pin access had read the design. The rename now comes before the router first reads the design, and the third run went through.

Tree stage under make
---------------------

The third run of the tree stage (``make build/ddf_top/5_cts.odb``, 10 threads, 02:11 to 04:11) wrote the stage's database. Its log, in order:

- clock gate copies 320; the trunk routed alone with 0 violations; the tree route with 0 overflow after 18 rounds;
- gated and free registers at SS: 4,405 and 2,497 flops, means 773.5 and 773.0 ps, after 10 delay buffers on the free branch (the eleventh pass's tree route: 698.0 and 712.6 ps with none);
- the extracted trunk +2.0 ps at the head's input and +29.3 to +36.7 ps at the taps against the estimates, as in the eleventh pass;
- each partition pin led the flops by 175.3 to 197.0 ps (banks, against 186.2, with 18 or 19 delay buffers each) and 214.4 ps (signature partition, against 201.9, 17 delay buffers);
- setup -567.5 ps at SS before repair (TNS -195.1 ns); ``repair_design`` then inserted 706 buffers on 299 nets and resized 31 cells;
- the first setup repair (no SLVT) went from -296.1 to -177.4 ps on 1,261 endpoints, the second (SLVT allowed) to -150.1 ps on 80;
- the hold repair found 5,259 endpoints at the loaded corners, inserted 35 hold buffers and resized 73 cells in about 50 minutes, and left -104.7 ps at FF.

The stage's report after legalization: setup -150.1 ps at SS (TNS -82.2 ns), hold -104.7 ps at FF (TNS -7.3 ns) and -59.8 ps at SS, 128 pins over their slew limit and none over capacitance; the registers' insertion at SS 663.9 to 975.5 ps (mean 775.3 ps, 311.6 ps of skew over 6,902 flops), at FF 381.0 to 579.9 ps (mean 449.0 ps); the partitions' pins 159.3 to 208.4 ps ahead of the flops at SS and 126.4 to 149.5 ps at FF; the worst clock pin at TT 513.2 ps of slew (``clkbuf_leaf_88_clk_regs/A``).

The worst hold path at FF (``5_cts_paths.rpt``) runs from ``response_entry[222]``, on the free branch, to ``u_engine.d2_victim[30]``, behind a clock gate. Its capture clock passes ``clkbuf_0_clk`` (51.3 fF, 155.9 ps of wire delay at FF) and ``clkbuf_1_1_0_clk`` (151.3 ps): the gated tree's top nets are long wires, whose delay is nearly the same at every corner, while the free branch is padded with ten BUFx12 that take 13 ps each at FF. The branches' means are matched at SS only, so at FF the gated registers come out late and the free registers' paths into them miss hold.

The hold repair is slow because each hold buffer makes the estimator route its nets again globally: two stack samples of the running stage, ten minutes apart, were both in ``RepairHold::makeHoldDelay`` -> ``EstimateParasitics::updateParasitics`` -> ``GlobalRouter::updateDirtyRoutes`` -> ``FastRouteCore::run``, in the router's overflow count over the whole grid. A scratch session on the tree route's database (before balancing, 4 threads) ran the same hold repair on placement estimates in 101 s (3,614 endpoints, 4,330 buffers), and with the estimates of the global routes it stopped after its first round of buffers with ``[ERROR GRT-0232] Routing congestion too high``. On placement estimates the clock arrivals differ from the routed tree's: that session's hold read +10.0 ps on placement estimates after its repair and -270.8 ps on the global routes again, so a hold repair on placement estimates does not serve the routed tree.

A scratch session on the stage's database listed the guides of the register trees' upper nets (``clknet_0`` to ``clknet_4``, from the tree route). Most span 1.3 to 2 times their half-perimeter, but the gated tree's root net ``clknet_0_clk`` (3 pins, 70.5 um of half-perimeter) has guides over 318.6 um: the tree route took the gated tree's first level round by a detour, where the trunk, routed alone first, took 243 um for both of its nets. The next change to weigh is to route the register trees' upper levels with the trunk, ahead of the signal nets.

Global-route stage
------------------

The global-route stage (``make build/ddf_top/6_global.odb``, 10 threads, from 04:13) routed the tree stage's database afresh with no overflow after 27 extra rounds (32.3% of the resources used) and then read, before its repair: setup -1,110.3 ps at SS (TNS -752.4 ns), hold -330.8 ps at FF, 310 pins over the slew limit and 3 over capacitance, the registers' insertion at SS 931.4 ps on average (775.3 ps in the tree stage's report) and the worst clock pin at TT ``u_bank2_clock_tap6316/A`` at 706.2 ps. Its ``repair_design`` inserted 181 buffers on 111 nets, after which setup read -454.8 ps on 2,953 endpoints; the stage was stopped at the start of its setup repair, once the cause below was seen, and no ``6_global.odb`` was written.

A tap's input is on the partition trunk, which the tree stage had routed alone. Reading the three databases in a scratch session: the tree route's database of this pass's third run (``5_cts_tree_route.odb``) holds the wires of both trunk nets (``clock_root6312`` and ``partition_clock6313``), and the stage's final database (``5_cts.odb``) holds no wired net at all. So a step of the tree stage after its tree route drops the trunk's detailed route, the global-route stage's fresh route routes the trunk again, as the tenth pass's tree route did, and the trunk's estimates then come from that detour. Which step drops the wires was not found: between the tree route and the end of the stage come the balancing buffers, the trunk's extraction and SPEF read, the slew, setup and hold repairs, two legalizations and ``global_connect``, and the trunk's cells are fixed and its nets marked do-not-touch. A scratch session on this run's kept tree-route database made estimates from its guides, extracted it, legalized it, inserted a buffer on a leaf net, ran ``repair_design``, legalized again and ran ``global_connect``, and both trunk nets kept their wires after each step; a second such session, which found pin access first as the stage does, kept them too, and its setup repair then stopped in the router's incremental update with ``[ERROR GRT-0232] Routing congestion too high``, as the scratch hold repair on global-route estimates had, so the repairs were not tried there. In the stage itself the global router still holds the tree route and the detailed router its own copy of the design (the stage's parasitic updates called into the detailed router, as the ``DRT-0297`` stops showed), which a fresh session does not reproduce.

Another scratch session routed the tree stage's database afresh (as the global-route stage does; 0 overflow, the same -1,110.3 ps and -330.8 ps) and repaired hold between ``global_route -start_incremental`` and ``-end_incremental``: 1,818 endpoints, 88 hold buffers in 1,336 s, hold -152.2 ps after it (worst over the loaded corners), with setup at -1,110.3 ps throughout. So in incremental mode the hold repair ran about 15 s a buffer, against about 85 s in the tree stage; with setup that far off, the repair's limits on setup let it make few buffers, so the two runs are not a like-for-like measure of its speed.

Checks
------

CI from a fresh clone at 85b4eee with an empty HOME (``bash .ci/run``, beside the top's runs): ``19 passed, 0 failed`` in 816 s.

Not done in this pass
---------------------

- The top has no database past its tree stage on this flow, so its sign-off run, the bump-fed ``ir`` figure, flat timing, the target check and revision B's respin and sign-off were not run. A scratch run of the sign-off command's power and drop checks on the placed top stopped at once (``extraction found no routed net``), as it must.
- Which step of the tree stage drops the trunk's wires was not found, and the global-route and route stages, which route every net afresh, do not keep a routed trunk.
- The hold repair on global-route estimates was not made faster; the hold misses at FF between the free and gated branches were not mended.
- The register trees' upper levels were not routed with the trunk.
- Whether the lighter hold-back on M2 leaves the detailed router more shorts was not seen; no top was routed in detail.
