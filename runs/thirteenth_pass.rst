Thirteenth pass
===============

This pass measures the top's static drop from the bumps with the sign-off command on a scratch route, mends three faults that it and a check of the flow's parasitics found (partition views written on ideal wires, the trunk buffers' open supply pins, the trunk's lost wires), and takes the top again from its placement under make. Every run below was made on this machine in this pass, on the twelfth pass's build folder; ``make -o`` kept the partitions' global-route and route stamps, whose hashed inputs ``flow/global_route.tcl``, ``flow/route.tcl`` and ``flow/changed_nets.tcl`` changed only in lines that act on the top or in a shared procedure that returns the same guides.

Drop from the bumps
-------------------

No top final database exists at these commits, and the sign-off power check needs routed nets. A scratch script routed the tree stage's database of the twelfth pass (flow of 85b4eee) globally (no overflow) and in one detailed-route pass (6 threads, 39 minutes; 14,001 router violations left), and the sign-off command's ``power`` and ``ir`` checks ran on it from a scratch copy of ``signoff/ddf_top.toml`` that names this database (``signoff run ... --only power,ir``, each with its own output folder):

- The first run stopped in ``power``: the netlist written from the database had nets named as instances (``partition_output6425``), which Yosys could not read. The ECO stage renames such nets; a scratch script renamed the 119 of them the same way.
- The second run passed ``power`` and stopped in ``ir``: "the current of clock_root_buffer, partition_clock_buffer, u_bank0_clock_tap6314 and 5 more cannot be counted, since their supply pins are on no supply net". These are the eight trunk buffers, which the tree stage marks dont_touch, and ``global_connect`` skips dont_touch cells. A scratch script cleared dont_touch, ran ``global_connect`` (no open supply pin left) and set it again. The flow now joins them before it fixes them (``flow/cts_top.tcl``).
- The third run passed both: power 135.5 mW at TT on the workload (113.1 mW in the five partitions, taken from their own runs), and, fed at the 128 VDD and 84 VSS bump points of ``power.sources``, a drop of 1.4934% VDD (10.5 mV at u_bank3, 245.511 um, 36.093 um) and 1.3257% VSS (9.28 mV at u_bank3, 245.511 um, 36.477 um), against 2.0%.

With the bank's own 0.37% the levels sum to 1.86% of 2.5%. The figure stands on a scratch route of an earlier netlist, not on a final database; the drop at the top depends on the grid and on the cells' power, and the scratch netlist's power (135.5 mW) is that of the seventh pass's final database (135.7 mW) within 0.2%.

Partition views on ideal wires
------------------------------

In a scratch run on a routed top database, ``extract_parasitics`` followed by ``report_stage`` gave the same figures to the picosecond as a second database of the same netlist with other wires, and no pin over its slew limit. On the bank's final database (2 threads): with no parasitics, hold at FF read -19.9 ps; after ``extract_parasitics`` alone, -19.9 ps; after ``write_spef`` and ``read_spef`` of the same extraction, +14.9 ps. So in this OpenROAD extraction alone does not annotate the timer. ``flow/views.tcl`` extracted without reading back, so every partition timing view and the measured insertion were written on ideal wires. With the SPEF read back (0e03919) the partitions' insertion at SS, by which the top taps their clock pins early, is 240.0 ps for the bank (186.2 ps before) and 257.3 ps for the signature partition (201.9 ps before). The other stages that extract (tree-stage trunk, ECO, final) read their SPEF back.

Because the views changed, the top was placed again.

The trunk in the global-route stage
-----------------------------------

The tree stage's kept tree-route database holds both trunk nets with wires and guides (17 and 33 guides); its last database holds the same guides and no wire. The step that drops the wires was not found. The global-route stage now routes the trunk alone again before the other nets (``flow/clock_trunk.tcl``), keeps its guides, and the route stage keeps those wires and guides or routes the trunk alone again.

On the twelfth pass's tree-stage database (first run of the stage with this change, 8 threads), the trunk routed with 0 router violations, the fresh route of the rest had no overflow (8 minutes 23 seconds), and before any repair:

============================== ===================== ====================
after the fresh route          trunk routed with all trunk routed alone
============================== ===================== ====================
setup at SS                    -1,110.3 ps           -827.7 ps
hold at FF                     -330.8 ps             -364.0 ps
flops' insertion at SS         72.4 to 1,318.5 ps,   72.4 to 1,196.6 ps,
                               mean 931.4 ps         mean 816.2 ps
worst clock-pin slew at TT     706.2 ps (a tap)      535.0 ps (a delay
                                                     buffer)
============================== ===================== ====================

The tree stage itself had left setup at -150.1 ps, hold at -104.7 ps and insertion up to 973.4 ps (mean 772.5 ps) on its own routes, so most of the loss now comes from the register trees, which the fresh route takes by other ways than the tree stage's tree route. The run was stopped in its ``repair_design``. The eight flops at 72.4 ps are outside the register trees.

Two scratch runs looked at that:

- A fresh session on the tree stage's database, timed on its stored guides, read setup -335.4 ps and hold -215.5 ps, mean insertion 661.1 ps, with 1,001 ``EST-0026`` warnings: the stored guides do not reproduce the stage's own timing.
- Every clock net (2,204, all of type CLOCK) routed alone, globally and then in detail (8 threads, 864 seconds, 2 router violations left), and the other nets then routed globally: 3 overflow after 30 rounds. Its timing could not be read: ``write_spef -nets`` with the 2,204 names crashed (signal 11 in the name parser), and the chunked SPEFs read back replaced the estimates of every other net. With the clock wires ideal, the flops' insertion at SS ran from 72.4 to 805.6 ps.

Hold
----

The tree stage and the global-route stage no longer repair hold at the top; the ECO stage does, on extracted wires, with the kit's delay cells and up to 10% of the cells. Under global-route estimates each hold buffer made the estimator route its nets again (the twelfth pass: 35 buffers in about 50 minutes), and the global-route stage's fresh route read hold 260 ps worse than the tree stage had left it. The route stage no longer repairs the top either.

Tree stage under make
---------------------

The top was placed again on the new views (10 threads): setup -17.8 ps at SS on ideal clocks (TNS -45.7 ps), 26,686 cells, 4,867.1 um2 of cells, 40.7% utilization.

- First run (7dfc0f3, with the trunk buffers joined to the supplies): the trunk routed with 0 violations and the tree route had no overflow, but on this placement the builder's own delay buffers made the free registers' branch the later one (gated mean 530.1 ps, free 614.5 ps at SS), which the stage's balancing, written to delay the free branch only, left as it was. The stage then stopped at the first partition delay buffer with ``[ERROR EST-0104] inconsistent parasitics state``. The script had also been changed in place during this run, which is known to break a run, so this run tells nothing more.
- Second run (f2dbf31, gated heads delayed too when they lead): stopped with the same error at the first gated-branch delay buffer, the first buffer inserted after the tree route. In the twelfth pass, whose tree stage ran through, nothing was connected between the first estimates and the tree route; here ``global_connect`` joins the trunk buffers to the supplies there, and the trunk's nets, which then get wires and no global route, are left with stale parasitics that the global-route estimates never replace. The stage now estimates from placement right after that ``global_connect``, as it already did after its first one.
- Third run (7778eac): through the balancing. Three delay buffers on the gated head took the gated registers' mean to 593.7 ps against the free registers' 597.8 ps at SS. The extracted trunk read +2.2 ps at the head's input and +28.9 to +38.1 ps at the taps against the estimates; the flops' mean insertion came to 597.4 ps against the 377.9 ps needed, and the partitions' pins took 8 to 10 delay buffers each to lead the flops by 228.3 to 268.2 ps (240.0 ps wanted for the banks, 257.3 ps for the signature partition; tolerance 20 ps). The port-register step moved 4 late clock gates one level up the tree, which no earlier pass had done, and the next buffer stopped the stage with the same EST-0104: those pins are moved by direct database calls. The stage now estimates from placement after that step too.
- Fourth run (94eaf8c, whose comment was reworded after the run and its stamp kept with ``make -o``): through, in 49 minutes on 10 threads. ``repair_design`` inserted 680 buffers on 306 nets, and the setup repair took the tree route's -643.9 ps to -159.1 ps and then -123.3 ps at SS (107 endpoints, TNS -3.4 ns; the twelfth pass's stage ended at -150.1 ps and TNS -82.2 ns). Hold at FF reads -121.1 ps, not repaired in this stage, and 123 pins are over the slew limit. The clk registers' insertion at SS runs from 515.9 to 758.4 ps (mean 597.4 ps, skew 242.5 ps; twelfth pass 775.3 ps and 311.6 ps), and the partition pins lead them by 222.1 to 266.2 ps at SS and 133.2 to 153.1 ps at FF.

Global-route stage under make
-----------------------------

On the fourth run's database (10 threads, 12 minutes): the tree stage's database held the root net's wire and not the partition trunk's ("1 of 2"); the trunk was routed alone again with 0 router violations, and the fresh route of the rest had no overflow (3 minutes 12 seconds). After that route, setup read -548.2 ps at SS (TNS -27.6 ns), hold -117.7 ps at FF, 244 pins over the slew limit, and the flops' insertion at SS 66.5 to 709.9 ps (mean 557.0 ps; the tree stage's own routes 756.2 and 594.6 ps), so the fresh route no longer takes the register trees round as it did on the twelfth pass's database. After ``repair_design`` and the setup repair: setup -79.4 ps at SS (14 endpoints, TNS -366.7 ps; worst at ``req_entry[221]``), hold -117.7 ps at FF (left to the ECO stage), 100 pins over the slew limit, and both trunk nets still wired. The stage wrote ``6_global.odb``. The route, ECO and final stages have not been run on it; no top final database exists at these commits.
