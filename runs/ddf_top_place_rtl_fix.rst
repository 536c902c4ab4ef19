ddf_top placement: after the RTL path fixes
===========================================

The first placements of the top missed 840 ps by up to 183 ps (ddf_top placement: first placed top). The misses were structural: the packet queue's read pointer drove a 16-entry select into the issue registers, the verdict FIFO and the register access, and a shared slot counter fed the write launch and the engine's victim logic through more than 20 cells.

Fix
---

The RTL was changed at the cause (commit af28dbc): one-hot read pointers in the packet queue and the verdict FIFO, the probe's fresh-stamp window registered with its snapshot, the bank order and lowest free slot registered at T5, the engine's victim pick and expiry test one stage earlier, the recent-write shift registers behind a clock gate on the write slot, and the 32-bit counters split into registered halves. The loop stays at nine cycles with the write at T7, and the bench passed all twelve runs on the new RTL. Without wires the worst register-to-register slack moved from -25 ps to +148 ps.

The top was then synthesized and placed again with the same scripts and the same partition views (``make place-ddf_top``, 8 threads).

.. code-block:: text

   worst slack max -0.05
   tns max -0.05

Results
-------

======================== =============== ===============
ddf_top                   second run      after the fix
======================== =============== ===============
worst setup slack at SS   -183.0 ps       -0.05 ps
total negative slack      -138.1 ns       -0.05 ps
synthesized cells         23,427          21,843
placed cells              26,102          23,518
flops                     6,486           6,786
utilization of channels   51.3%           50.1%
SLVT share                10.6%           3.6%
spares                    2.74%           2.74%, 8.4 um reach
======================== =============== ===============

The worst remaining paths run from the engine's stash read select to its candidate index (13 cells) and from the decision's window start to ``stash_seen`` (17 cells), each within 4 ps of zero. The goal at placement was a WNS no worse than -42 ps, so the top now meets it.

Not checked: hold, congestion and routing, and timing with a built clock tree. The partitions' views are still those of their first placed state, and the SRAM views are typical only, so the figures are estimates.
