Integration notes
=================

Banksia-DDF is delivered as one hard block, ``ddf_top``, for each 400G pipe of the packet broker, and the chip places eight copies. The block holds one signature partition (``ddf_sig``) and four bank partitions (``ddf_bank``), and it is handed over as a whole with its own GDS, abstract and timing models. Two revisions ship. Revision A is the block as designed, and revision B is a metal-only respin of A's routed top that waits for a customer's approval of its lost-insert rate. Both have the same outline, pins and layers below M1, so the chip can take either one.

The ports, formats and registers are specified in the Interface note, and the internal structure in the Specification. Figures below name the run they come from. The clean build is the eighth pass's ``make signoff`` from a fresh clone (flow of ce23a55, run without ``--record``), and the seventh pass's sign-off runs are recorded at 06ee275. Both predate the RTL change of 924b928 (the stash's lowest free entry registered a cycle ahead, and an age-limit register for each bank) and the flow changes of 4214e34 (the bank's outline, spares, the partitions' input slew limits, the signature partition's header hold budget and the top's M7 straps). The next build will therefore move the outline, the pin positions and every figure here.

Outline and pins
----------------

In the clean build the block is a rectangle of 298.944 x 125.280 um (37,451.7 um2). Its signal pins sit on the die edge, grouped so that the header parser abuts the west edge and the far side of the pipe meets the east edge.

========== ===== ====== ====== ======
port       dir   width  edge   layer
========== ===== ====== ====== ======
hdr_valid  in    1      west   M4
hdr_ready  out   1      west   M4
hdr_data   in    256    west   M4
hdr_desc   in    32     west   M4
hdr_last   in    1      west   M4
vrd_valid  out   1      east   M4
vrd_ready  in    1      east   M4
vrd_data   out   32     east   M4
clk        in    1      north  M5
rst_n      in    1      north  M5
scan_en    in    1      north  M5
scan_in    in    9      north  M5
scan_out   out   9      north  M5
tb_clk     in    1      south  M5
tb_rst_n   in    1      south  M5
========== ===== ====== ====== ======

The 291 header pins lie between y 35.7 and 63.6 um on the west edge, and the 34 verdict pins between y 61.0 and 64.2 um on the east edge. The north pins lie between x 167.8 and 227.7 um (``clk`` at 227.7 um), and the two south pins at x 167.8 and 167.9 um. These positions are read from revision A's abstract in the hand-off run on the clean build. The supply pins are the M9 straps, running the full height, 1.8 um wide on a 6 um pitch for each rail in the current flow's grid (that build's were 1.6 um wide on a 10 um pitch).

Routing layers and the reserved M7 tracks
-----------------------------------------

The block routes signals on M1 to M7, and M8 and M9 carry only its power straps. The chip runs its pipe-to-pipe buses over the block on every third M7 track, and the block's flow keeps its own signal and power wires off those tracks over the whole die.

- The reserved tracks are the first of each triple, 1,557 tracks at x = 0.016 + 0.192 k um (k = 0 to 1,556), each 32 nm wide.
- The abstract leaves them open over the full height. On M7 it blocks only the two free tracks of each triple, from x = 0.064 + 0.192 k to 0.160 + 0.192 k um, which keeps the M7 spacing of 32 nm to a wire on a reserved track.
- Every other layer that the block uses (M1 to M6, M8 and M9) is blocked over the whole outline, as in the partitions' abstracts.

Clocks
------

========= ======== ======== ====== ===================================================
clock     func     shift    pin    notes
========= ======== ======== ====== ===================================================
clk       840 ps   10 ns    north  core clock of every level
tb_clk    3.2 ns   10 ns    south  timebase, asynchronous to ``clk``, may come from any source
========= ======== ======== ====== ===================================================

The block's own tree is long. At SS the timing models (below) give ``clk`` a clock tree path of 582.5 ps late and 421.4 ps early from its pin to the block's registers. The chip's tree must therefore reach the block's ``clk`` pin earlier than the registers that talk to the block, by about that insertion, as the top does for its partitions. Port budgets are counted from the mean clock arrival at the top's own registers, not from the pin.

Resets
------

Both resets are active low and may be driven asynchronously. Each is synchronized inside the block and acts only while its clock runs. The two are independent.

=========== ========= ============== ==============================================================
reset       clock     minimum low    after it rises
=========== ========= ============== ==============================================================
rst_n       clk       8 cycles       the table and the profiles are cleared, and ``hdr_ready``
                                     rises within 400 cycles
tb_rst_n    tb_clk    4 cycles       ticks restart with a full tick, and traffic is not disturbed
=========== ========= ============== ==============================================================

Each minimum is specified and derived in the Interface note, Clocks and resets, and in the Specification, Reset and clear. During a core reset ``hdr_ready`` is low within 6 ``clk`` cycles and ``vrd_valid`` within 7, so the block accepts no beat while its logic is in reset.

After ``hdr_ready`` rises, every profile reads zero, so every probe would hash to the same signature. Software must write the profiles it uses (configuration opcode 0x04) and the age limit before it sends traffic.

Port budgets
------------

==================================== ===== ===================================== ============================
ports                                mode  outside the block                     driver and load at sign-off
==================================== ===== ===================================== ============================
``hdr_*`` in and out                 func  340 ps of 840                         ``BUFx2_ASAP7_75t_R``, 4 fF
``vrd_*`` in and out                 func  420 ps of 840                         ``BUFx2_ASAP7_75t_R``, 10 fF
scan ports of chains 0, 1 and 3 to 8 func  420 ps of 840 against ``clk``         ``BUFx2_ASAP7_75t_R``, 4 fF
scan ports of chain 2                func  1,600 ps of 3.2 ns against ``tb_clk`` ``BUFx2_ASAP7_75t_R``, 4 fF
every data port                      shift 5 ns of 10 ns                         ``BUFx2_ASAP7_75t_R``, 4 fF
``rst_n``, ``tb_rst_n``              both  840 ps to the synchronizer, no hold   ``BUFx2_ASAP7_75t_R``
                                           check
``scan_en``                          both  held low in func, high in shift       ``BUFx2_ASAP7_75t_R``
==================================== ===== ===================================== ============================

Every header input reaches a flop inside ``ddf_sig`` next to the west edge through its pin buffer, and every verdict output comes from a flop next to the east edge. The block's constraints set these budgets by reference to the register nearest the mean clock arrival (the sign-off tool's ``at_mean_arrival``), so the delay inside the block follows from its own tree at each corner.

Hand-off views
--------------

``make handoff`` builds each revision's views into ``build/handoff/A/`` and ``build/handoff/B/`` (make variable ``HANDOFF_OUT``). Revision A is read from ``build/ddf_top`` and B from ``build/ddf_top_revb`` (``HANDOFF_A`` and ``HANDOFF_B``), and the partitions' views from ``build/ddf_bank/views`` and ``build/ddf_sig/views`` (``HANDOFF_PARTITION_BUILD``). The target fails when any view is missing or empty. Nothing it builds is committed. On the clean build, revision A's views took 7 minutes on 2 threads, about 1 minute for the abstract and the SPEF and 2 minutes for each corner's model. B's have not been built yet.

============================ =================================================================
file                         contents
============================ =================================================================
``ddf_top.gds``              the block's GDS, with both partitions' layouts inside
``ddf_top.lef``              abstract, with the reserved M7 tracks left open
``ddf_top.v``                the final netlist of that revision's database
``ddf_top.spef``             parasitics extracted from that database
``ddf_top_<corner>.lib``     timing model of the whole block at SS, TT and FF, functional mode
``ddf_top.<mode>.sdc``       the block's constraints of both modes, as signed off
``<partition>.lef``          abstracts of ``ddf_bank`` and ``ddf_sig``
``<partition>_<corner>.lib`` the partitions' timing views at SS, TT and FF
============================ =================================================================

The partitions' views are the ones that revision A was built and signed off with, and B keeps them.

We extract one SPEF, because the kit's extraction rules hold a single process corner. On the clean build it equals the top's sign-off extraction but for its date line. The netlist and the SPEF come from the same database, and in OpenSTA every driver with a load is annotated (831 drivers without parasitics are spare cells and unconnected partition outputs). The SDC files source the sign-off tool's port-budget script (``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file.

Timing models
^^^^^^^^^^^^^

Each model is written by ``write_timing_model`` in an OpenROAD session of its own corner, on the revision's final database and its extracted SPEF, with the partitions read by their views of that corner. With several corners loaded, the fast model would get the slow clock-to-output and hide hold misses. The models are written from the functional constraints without their driving cell, because ``write_timing_model`` adds the driving cell's delay to every arc. The session times the database with propagated clocks and the functional SDC's 5% derates.

Revision A's models, from the hand-off run on the clean build:

====== ============= =================== ================= ================== ================== ================
corner conditions    ``clk`` insertion,  ``tb_clk``        worst input setup  worst input hold   that session's
                     late / early        insertion         at the pin         at the pin         setup / hold
====== ============= =================== ================= ================== ================== ================
SS     0.63 V, 100 C 582.5 / 421.4 ps    45.4 / 44.1 ps    -129.9 ps          370.3 ps           -169.5 / +12.3 ps
                                                           (``hdr_valid``)    (``vrd_ready``)
TT     0.70 V, 25 C  445.5 / 318.9 ps    34.5 / 33.5 ps    -126.0 ps          288.2 ps           +15.5 / +8.5 ps
                                                           (``hdr_valid``)    (``hdr_data``)
FF     0.77 V, 0 C   368.9 / 179.1 ps    28.3 / 27.5 ps    -115.0 ps          244.3 ps           +111.0 / +0.3 ps
                                                           (``vrd_ready``)    (``hdr_data``)
====== ============= =================== ================= ================== ================== ================

Insertion is the rising edge's clock tree path. Setup and hold are taken over every input's rise and fall tables at ``clk``. The last column is the worst internal slack of the session that wrote the model, which equals the clean build's sign-off run at each corner. A model shows only port paths, so the top's internal setup miss at SS (below) is not visible in it.

Note these points before use:

- ``scan_en`` has no timing arc, because the functional constraints hold it low. Shift mode has no model, so the chip's scan timing is checked with the netlist, the SPEF and ``ddf_top.shift.sdc``.
- The scan ports have functional arcs, against ``clk`` for chains 0, 1 and 3 to 8 and against ``tb_clk`` for chain 2.
- ``rst_n`` and ``tb_rst_n`` have a setup arc only, since their hold check is removed.
- Every data input carries a ``max_transition``, the worst slew that the block's own sign-off drove into any of its inputs at that corner through ``BUFx2_ASAP7_75t_R`` (91.2 ps at SS, 60.0 ps at TT and 44.4 ps at FF). The model's setup and hold times are scalars, so a slower edge would not lengthen them. At SS the limit is set by ``scan_en``, whose pin loads 11.5 fF. The header and verdict inputs saw only 12 to 34 ps at SS. The clock pins carry no limit.
- ``VDD`` and ``VSS`` appear as plain input pins without capacitance, as in the partitions' views.
- The SRAMs inside the partitions have typical views only, so every figure on a path through them is an estimate.

Timing status
-------------

The top is not signed off. Its sign-off run in the clean build ends SIGNOFF OPEN with 24 checks passed. Setup at SS reads -169.5 ps (508 endpoints, worst from ``u_decision.to_stash7`` into a stash entry's clock-gate copy), while TT and FF pass. Hold passes at every corner and mode (+0.3 ps at FF), and port skew reads 28.0 ps against 42 ps. The routing, DRC and LVS checks stay open on the router's leftovers (2,607 shorts). Both partitions are signed off (SIGNOFF PASS, bank at 433240b and signature partition at 9d56922, both repeated in the clean build). Every open item is listed with its figure in the project's pending list.

Flat timing
^^^^^^^^^^^

The top's own sign-off run times each partition by its timing view, so it sees neither the paths inside a partition nor how a copy's flops line up with the top's tree. We therefore also time the whole hierarchy flat in OpenSTA with ``make flat-timing``, which ``make signoff`` runs after the three levels' sign-off runs. It reads every level's final netlist and extracted parasitics from that level's sign-off folder, one ``sta`` session a corner, with the top's functional SDC, propagated clocks and the SRAMs' 10% derate. A corner fails on a missing file, a message while the parasitics or the SDC are read, a loaded driver without parasitics, an unconstrained endpoint, or negative slack.

In the clean build it read setup -338.6 / -143.1 / +3.3 ps and hold +12.3 / +0.7 / -6.1 ps at SS / TT / FF. The worst setup path runs from the top's ``age_snapshot_limit[1]`` into the banks' ``t1_limit[1]``, whose wire reaches the banks with a slew that the banks' views do not limit. The hold miss at FF is the header port path ``hdr_data[125]`` into ``u_sig/beat0[125]``, which the signature partition's own run reads at +6.4 ps. Only the functional mode is timed flat.

Power and static IR drop
------------------------

The block expects bumps on a 50 um pitch for each rail, with VSS offset from VDD by half a pitch, over its M9 straps. The static drop limit of 2.5% of the supply is shared out between the levels, since their drops add. The top takes 2.0% from the bumps to the partitions' supply pins, and each partition 0.5%.

=============================== ============================= =====================================================
figure                          revision A                    run
=============================== ============================= =====================================================
power at TT, workload           135.5 mW, of which 113.1 mW   sign-off power check on a scratch route of the top
                                in the five partitions        (see the drop below); the seventh pass's final
                                                              database read 135.7 mW (06ee275)
power of one ``ddf_bank``       22.50 mW                      bank's sign-off run, eleventh pass (cf18a38)
power of ``ddf_sig``            23.13 mW                      signature partition's sign-off run, eleventh pass
drop, bump to partition pin     1.49% VDD (10.5 mV) and       sign-off drop check fed at the bump points, on a
                                1.33% VSS (9.28 mV) of 2.0%,  scratch route of the top: one detailed-route pass
                                worst at bank 3               of its tree stage's database at 85b4eee, the trunk
                                                              buffers joined to the supplies by a scratch
                                                              script (Thirteenth pass record, Drop from the
                                                              bumps); not yet read on a final database
drop inside ``ddf_bank``        0.37% of 0.5%                 bank's sign-off run, eleventh pass (cf18a38)
drop inside ``ddf_sig``         0.26% of 0.5%                 signature partition's sign-off run, eleventh pass
drop summed over the levels     1.86% of 2.5% (top VDD 1.49%  summed by hand from the rows above; the target
                                and bank 0.37%)               check has not yet read a top run fed at the bumps
=============================== ============================= =====================================================

Power is estimated, because the SRAMs have typical views only and their power is taken as 1.5 mW per ``fakeram_256x64`` and 2.5 mW per ``fakeram7_64x256``. The partitions' figures come from their own runs with the top's workload.

Scan
----

The block has nine scan chains, each on its own ``scan_in`` and ``scan_out`` bit. ``scan_en`` high selects shift, with both clocks at 10 ns, and it is also the clock gates' test enable. Each scan flop has only an inverted output, so the data inverts at every stage.

====== ===================== ======== ==========
bit    chain                 clock    flops
====== ===================== ======== ==========
0, 1   top logic             clk      3,393 each
2      timebase domain       tb_clk   8
3, 4   ``ddf_sig``           clk      923, 922
5 to 8 ``ddf_bank`` 0 to 3   clk      696 each
====== ===================== ======== ==========

The lengths are those of the scan shift simulation on the clean build's routed netlists, in which all nine chains shifted in 3,649 cycles.

Revision A and revision B
-------------------------

B is made by a script on A's routed database that reconnects spare cells in M1 and above. Every instance stays where it is, and the layers below M1 equal A's. B's pins, outline and M7 reservation are A's, and its views are built by the same rules from its own database and netlist. What differs is seen only at the registers and in the verdict.

============================= ========================================= ==================================================
item                          revision A                                revision B
============================= ========================================= ==================================================
insert dropped when           16 stash entries are held                 12 stash entries are held, so the stash never
                                                                        holds more than 12
on a dropped insert           ``duplicate`` and ``recorded`` low in the the same
                              verdict, DROPS counts, STATUS bit 0 set
STATUS bit 2                  reads zero                                set in every cycle in which an insert chain makes
                                                                        its eighth kick, held through traffic and flush,
                                                                        cleared by a STATUS read and by core reset (a kick
                                                                        in the read's own cycle is returned by the next
                                                                        read)
gates of the change           none                                      1 for the drop and 5 for the status bit (one
                                                                        flop, four gates), by ``make revb-gates`` at
                                                                        cd41065
lost inserts at 90% occupancy Reference model, section Lost inserts in  the same section
                              revisions A and B
pins, outline, abstract       as above                                  the same by construction
timing, power, drop, sign-off as above                                  measured on one build, not signed off: A's
                                                                        setup and power, hold -14.4 ps at FF on the
                                                                        STATUS bit 2 path (README, Targets and results)
============================= ========================================= ==================================================

B's sticky bit takes a spare flop that is already on a chain in A, so B's chains keep A's lengths: the scan shift of B's routed netlist passed through all nine chains. B's respin and its sign-off run have been made on one build of A (README, Targets and results); its hand-off views have not been built.
