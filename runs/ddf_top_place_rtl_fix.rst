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

Hook buffers kept
-----------------

The revision B hook check (``make check-hooks`` on the placed netlist) then found that placement repair had removed two of the three kept buffers, ``u_stash.u_keep_full.u_keep`` and ``u_regs.u_keep_status_read.u_keep``, because nothing marked them. ``flow/place.tcl`` now sets dont_touch on the three buffers and their output nets before any repair, and stops if the top does not have all three. The top was synthesized and placed again, at 6 threads against the 8 of the run above, so the placement differs.

.. code-block:: text

   worst slack max -23.85
   tns max -232.80
   CHECK HOOKS PASS

======================== =============== ===============
ddf_top                   RTL fix         hooks kept
======================== =============== ===============
worst setup slack at SS   -0.05 ps        -23.8 ps
total negative slack      -0.05 ps        -232.8 ps
placed cells              23,518          23,496
utilization of channels   50.1%           50.3%
SLVT share                3.6%            3.5%
hook buffers placed       1 of 3          3 of 3
======================== =============== ===============

The worst path now runs from the configuration access address to the ``age_limit`` register (9 cells), and the next from the packet queue's head to the verdict FIFO words (16 cells, -12.6 ps). Both are within the -42 ps goal at placement, and both are for the clock-tree stage's repair to take up. The difference between the two runs is the spread of placement itself, since the hook buffers sit on nets far from these paths.
