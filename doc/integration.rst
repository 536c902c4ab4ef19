Integration notes
=================

Banksia-DDF is delivered as one hard block, ``ddf_top``, for each 400G pipe of the packet broker. The chip places eight copies. These notes give what chip integration needs to place, connect, clock, power and start the block. The ports, formats and registers are in the Interface note, and the internal structure is in the Specification.

Placement and pins
------------------

The block is a rectangle of about 294 x 117 um. Its pins are grouped by edge so that the header parser abuts the west edge and the far side of the pipe meets the east edge.

========= =====================================================
edge      pins
========= =====================================================
west      ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_desc``, ``hdr_last``
east      ``vrd_valid``, ``vrd_ready``, ``vrd_data``
north     ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
south     ``tb_clk``, ``tb_rst_n``
========= =====================================================

The block routes signals on M1 to M7. On M7 it blocks every third track over its whole area, so that the chip can run its pipe-to-pipe buses over the block on those tracks. M8 and M9 carry only the block's power straps.

Clocks and resets
-----------------

- ``clk`` runs at 840 ps. The block's port budgets assume the chip's clock arrives at the block's ``clk`` pin with the latency that the block's timing model states.
- ``tb_clk`` runs at 3.2 ns and may come from any source, because the block treats it as asynchronous to ``clk``.
- ``rst_n`` and ``tb_rst_n`` are active low and may be driven asynchronously. Each must stay low for its minimum length (8 ``clk`` cycles and 4 ``tb_clk`` cycles) with its clock running. The two resets are independent.
- After a core reset the block needs about 300 cycles to clear its table and profiles before ``hdr_ready`` rises.

Port timing
-----------

========= =========================== ==============================
ports     budget outside the block     drive and load
========= =========================== ==============================
``hdr_*`` 340 ps of 840                 BUFx2 driver, 4 fF
``vrd_*`` 420 ps of 840                 BUFx2 driver, 10 fF
other     half the period               BUFx2 driver, 4 fF
========= =========================== ==============================

Every header input goes straight to a flop inside ``ddf_sig`` next to the west edge, and every verdict output comes from a flop next to the east edge.

Flat timing
-----------

The top's own sign-off run times each partition by its timing view, so it sees neither the paths inside a partition nor how a copy's flops line up with the top's clock tree. We therefore also time the whole hierarchy flat in OpenSTA with ``make flat-timing``, which ``make signoff`` runs after the three levels' sign-off runs. It reads every level's final netlist and extracted parasitics from that level's sign-off folder (``build/signoff/<level>/layout/final.v`` and ``parasitics/<corner>.spef``), and each partition's parasitics are read once for every copy, under its instance name. The top's functional SDC is applied with propagated clocks, and the SRAMs keep the 10% derate that the partitions' own SDCs give them.

Each corner (SS, TT and FF) is timed in an ``sta`` session of its own. A corner fails on any of the following:

- a missing input file, or any message while the parasitics or the SDC are read
- a driver that has a load but no parasitics
- an unconstrained endpoint or an unclocked register
- negative setup or hold slack, recovery, removal and clock gating checks included

The worst paths and the annotation and constraint reports are written to ``build/flat_timing/<corner>/``. The log also gives the worst hold slack inside each partition copy beside the figure of that partition's own run, because a copy reads slightly worse flat than alone.

Note that only the functional mode is timed flat, and shift mode is left to each level's own run. The top's port budgets are counted from the mean clock arrival over every flop of the flat design, the partitions' flops included, whereas the top's own run counts only its own registers.

Power
-----

The block expects bumps on a 50 um pitch for each rail, with VSS offset by half a pitch from VDD, over its M9 straps. Its static drop budget is 2.5% of the supply, of which 2.0% is used between the bumps and the partitions' supply pins and 0.5% inside each partition.

Start-up
--------

After ``hdr_ready`` rises, every profile reads zero, so every probe would hash to the same signature. Software must write the profiles it uses (configuration opcode 0x04) and the age limit before it sends traffic.

Scan
----

The block has nine scan chains, each on its own ``scan_in`` and ``scan_out`` bit. ``scan_en`` high selects shift, with both clocks at 10 ns. Chain 2 is clocked by ``tb_clk``, the others by ``clk``. Each scan flop has only an inverted output, so the data inverts at every stage.
