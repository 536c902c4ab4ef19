ddf_sig placement: repair_design crash after the scan stitch
=============================================================

The first placement of the signature partition stopped in ``repair_design``, right after the spares were added and the two chains stitched:

.. code-block:: text

   scan stitch: 1835 flops, 0 left off, chains {{scan_in[0]} {scan_out[0]} clk 918} {{scan_in[1]} {scan_out[1]} clk 917}
   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

Cause
-----

The RTL ties ``scan_out`` low, which synthesis maps to a tie cell and a buffer per port. The stitch removed those cells with ``odb::dbInst_destroy`` in the same session as timing-driven global placement. The resizer keeps its own list of driver vertices from that placement, so ``repair_design`` then walked a pin that no longer existed. We reproduced it with the same database and script in a scratch session, and it went away when the tie cells were left in place. Removing them through the timer's ``delete_instance`` instead of odb still crashed.

The bank did not crash in its first run with the same script, so the fault depends on the order of the resizer's lists and cannot be trusted to stay hidden.

Fix
---

The constant cells on the scan outputs are now removed in the floorplan stage (``flow/scan_swap.tcl``), before any timing-driven step, and each port keeps an undriven net so that ``place_pins`` still places it. The stitch moves the port onto the last flop of its chain and deletes only that empty net.

=========================== =================== ===================
ddf_sig                      before               after
=========================== =================== ===================
placement stage reached      global placement     detailed placement
worst setup slack at SS      not reached          +17.2 ps
chains stitched              2 (918, 917 flops)   2 (918, 917 flops)
=========================== =================== ===================

Not checked: whether the crash also needs the two-chain case. Only the signature partition was seen to fail.
