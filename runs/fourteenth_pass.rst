Fourteenth pass
===============

A ``make signoff`` from a clean checkout of c3765c8 stopped in revision B's respin stage (``flow/revb.tcl``) with DRT-0300 ("Preferred access point is not found"), and ``make`` then ran no level's sign-off at all, since every step of the target waited on B's GDS. This pass mends both, and for the first time since the eighth pass builds the top to its final database. Every run below was made on this machine in this pass, from an empty build folder (the build folder of earlier passes was not on this machine).

Sign-off steps
--------------

``make signoff`` took every level's GDS and B's GDS as prerequisites, so any failed build ended ``make`` before its first step. Each level's build (``final-ddf_bank``, ``final-ddf_sig``, ``final-ddf_top``) and B's respin (``revb-pnr``) are now steps of their own, and ``scripts/signoff_steps.sh`` runs every step in order: a step that needs a failed step is not run and counts as failed, and the closing ``SIGN-OFF FAIL`` line names every failed step. ``make signoff-steps-case`` holds it to a small makefile whose build step fails (in CI since f0fbe5f).

B's sign-off run (``signoff-ddf_top_revb``) came before ``revb-gates``, the first step that made B's patched sources (``build/revb/tree``) and their synthesized netlist, so on a clean build B's run found none of them: its design, bench, coverage, mutants, gate-level, size, equivalence, rtl, macros, power and drop checks ended in errors in this pass's first run of it. Since df32b16 the target builds B's netlist, and with it the patched sources, first.

The respin's detailed route
---------------------------

DRT-0300 is raised while the router writes pin access back to the database, on an instance terminal whose chosen access point has no stored counterpart. The respin ran ``detailed_route`` straight on A's final database, which keeps the access points of A's ECO route, with the final stage's threshold swaps made since (``swapMaster`` resets neither an instance's pin-access index nor its terminals' stored points), and with pin access last found with the partitions read as core cells. A's route and ECO stages run ``as_core_cells pin_access`` ahead of their detailed routes; the respin did not. The exact path inside the router to the stop was not traced.

The respin (2be4f67) now clears every stored access point after its global route and finds pin access with the partitions read as core cells, as A's stages do, before its detailed route.

Both scripts were run on this pass's A final database, each on 4 threads, side by side:

- c3765c8's ``flow/revb.tcl`` (a scratch copy, run by a scratch make rule outside the repository): three detailed-route passes (673, 635 and 635 violations), then ``[ERROR DRT-0300] Preferred access point is not found`` and ``Error: revb_old.tcl, 311 DRT-0300``, the line of the reported stop. So the stop was reproduced on the top.
- 2be4f67's ``flow/revb.tcl`` under ``make revb-pnr``: "stored access points cleared: 19459, preferred ones on 121259 terminals", pin access in 3 minutes 47 seconds, the same three passes with the same counts (673, 635, 635), and then B's database, DEF, netlist, SPEF and GDS (41 minutes in all). So the change passes the point where the old script stopped, and does not change the route.

Two scratch cases made before the top existed (a small ASAP7 design with the kit's 64x256 SRAM abstract as a hardened block, and the bank's final database with a spare NAND's output joined to a gate's input) did not reproduce the stop with either script.

The clean build
---------------

``make -j3`` from an empty build folder on the flow of c3765c8, whose inputs to A's stages are unchanged at 2be4f67 and df32b16, started at 03:29 and wrote the top's GDS at 07:38 (bank final by about 03:45, signature partition by about 04:15; top placement 04:23, tree 05:22, global route 05:37, route 06:23, ECO 07:35, final 07:38).

- Tree stage: setup -123.3 ps at SS (TNS -3,430.3 ps), hold -121.1 ps at FF, the thirteenth pass's run four to the picosecond.
- Global-route stage: no overflow; after its repair -79.4 ps of setup (TNS -366.7 ps) and 100 slew pins, hold -117.7 ps at FF.
- Route stage: seven detailed-route passes from 19,261 to 41 violations (38 minutes of detailed route); -253.5 ps of setup and -111.8 ps of hold on its report.
- ECO stage: run three times, since the router twice found a pin without access point (DRT-1231, on the nets ``_06874_`` and ``net6044``, whose wires the next run destroyed too). On the extracted routes before the repair: -422.6 ps of setup at SS, -94.3 ps of hold at FF. It inserted 3,096 hold buffers and 13 slew buffers (slew pins 172 to 38); hold +10.0 ps at FF and +10.2 ps at SS, setup -443.4 ps; its rerouted nets left 631 violations.
- Final stage: -448.2 ps of setup extracted before its threshold swaps, -405.8 ps after 2,169 swaps in four passes (TNS -9,027.1 ps); 40 swaps undone for hold, which then read +0.8 ps at FF, +3.6 ps at TT and -7.2 ps at SS (the stage undoes swaps only for FF and TT; +8.1 ps at SS before the swaps).

The layout picture of this final database is ``runs/ddf_top_route.png``.

Sign-off runs
-------------

With the sign-off command 1.6d. The first runs were started by hand (``make signoff-ddf_bank`` and ``signoff-ddf_sig`` at THREADS=4 once the partitions were built; ``make signoff-ddf_top`` at THREADS=4 once the top was). Then ``make signoff RECORD=1 THREADS=8`` ran every step on the same build and recorded the levels' runs in ``runs/signoff.csv``; its results are below.

- Bank: SIGNOFF PASS, the figures of the eleventh pass's record to the last digit (setup +8.404 ps, hold +14.915 ps, 22.50 mW, 568.68 um2 of cells).
- Signature partition: SIGNOFF PASS; setup +7.7 ps at SS, hold +9.2 ps at FF, 23.13 mW, 2,503.5 um2 of cells (the ninth pass's figures; the record held the third pass's, within 2%).
- Top: SIGNOFF OPEN after the pending rows took this build's misses (the first run, before them, read SIGNOFF FAIL on slack, clocks and record). Setup -405.8 / -261.7 / -152.0 ps at SS / TT / FF (176 endpoints at SS), all worst paths from ``u_decision.has_free[0]`` into ``req_entry[216]``, whose data net from ``place2790`` (a BUFx12 driving 85.9 fF) reaches the pin with 1,243 ps of slew after 413 ps of wire. Hold -7.2 ps at SS (14 endpoints, into the verdict FIFO's scan inputs), +3.6 ps at TT, +0.8 ps at FF. Port skew 46.1 / 52.3 / 55.8 ps against 42 ps; one register clock pin at 82.3 ps against 60 ps at TT. 84 slew pins at SS, no capacitance driver. 215 router shorts, 632 router violations, 168 LVS shorts, 8 of 11 DRC rule items (22 markers, on 78 of 390 windows; no V7.M7.EN.1). Static drop fed at the bumps 1.49% VDD and 1.33% VSS of 2.0%, at 135.4 mW; the drop from the bumps has now been read on a final top database. Bench, gate-level simulation, equivalence, coverage, mutants (27 of 30 and 18 of 20), crossings, levels, power, port buffers and output hold pass.
- Revision B: see below.

Project steps: flat timing fails at every corner (setup -405.8 / -261.7 / -152.0 ps, hold -7.2 / +3.6 / -1.9 ps; the FF hold miss is inside bank 2, -1.9 ps flat against +14.9 ps in the bank's own run). The target check fails on the top's channel north of the signature partition, 13.50 um against 12 um (the banks set the die's height, and the floorplan centres the shorter partition a grid step low: 10.80 um south of it, 13.50 um north); its utilization (50.4%), SLVT share (11.2%), spares (3.16%) and the drop sum (1.49% + 0.37% = 1.86%) pass. The floorplan check fails on the same channel at placement. The scan shift through all nine chains, the kept-net check, the bump feed points and the four-state reset check pass.

Revision B
----------

Built by ``make revb-pnr`` from this A: 2 spare gates for the drop and a spare flop with 5 gates for STATUS bit 2, only the changed nets routed, 635 router violations left. ``make revb-gates`` passed (3 of 3), the XOR of every layer below M1 against A found none of 17 layers different, and the scan shift of B's netlist passed.

B's first sign-off run, made by hand before B's sources existed, passed frozen (9 of 9) and ended in errors on every check that reads the sources (see Sign-off steps). Its run in ``make signoff RECORD=1`` read SIGNOFF FAIL, 23 passed: frozen, equivalence, bench, gate-level simulation, coverage, mutants, drop and goals passed; routing, DRC, LVS, slack, clocks and electrical were open on the rows written from the first run; and the ``rtl`` check failed: 1 of 6,922 registers' next states differ from the RTL (``u_sequencer.cleared``), and three flops of the final netlist have no partner (``_38156_``, ``_38157_``, ``_38158_``, which synthesis left with generic names; the sequencer's FSM keeps six of its state bits by name). The sequencer's RTL is the same in A and B, the three flops carry the same names in A's final netlist, and A's run in the same ``make signoff`` matched every register. Why B's run did not was not read. The miss is listed in ``signoff/pending`` as ``ddf_top_revb:rtl:registers``, and B's run was made once more on its own (``make signoff-ddf_top_revb RECORD=1 THREADS=8``): SIGNOFF OPEN, 23 passed, with the same unmatched register and the same figures, which are B's record.

B's slacks are A's but for hold: -14.4 ps at FF and -6.3 ps at TT on B's STATUS bit 2 path (``spare_24_flop`` into ``access_rdata[2]``), which the respin routes but cannot buffer, since it adds and moves no cell; on a copy of the eighth pass's A the same path had passed.

make signoff
------------

``make signoff RECORD=1 THREADS=8`` on this build ran every step in order: the four builds were up to date, and the run ended ``SIGN-OFF FAIL: flat-timing check-targets check-floorplan signoff-ddf_top_revb``. The bump feed points, both partitions' runs (PASS), the top's run (OPEN), the scan shift, the kept-net check, the four-state reset check, B's respin, B's gate counts, the XOR and B's scan shift passed. ``runs/signoff.csv`` holds the levels' recorded figures of this run (B's first row set among them).
