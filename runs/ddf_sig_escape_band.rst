ddf_sig detailed route: the escape band
=======================================

The signature partition's detailed route reached one violation only in its 39th pass, after 4 h 51 min on 8 threads, and its passes from the fourth on ran on one thread for 8 to 19 minutes each (cpu time equal to elapsed time). The bank, with 2,462 cells, routes in about 40 minutes. Memory stayed at 7 GB from the first pass.

Where the violations were
-------------------------

We first read the placement. The densest 5 um bins held 390 pins at 44% utilization at the foot of the escape band between the two profile macros, and 300 to 340 pins at 65 to 70% beside the two pin walls on the west and east edges, where the header and result pins stand on every second M4 track. Two experiments in a scratch worktree (4 and 6 threads) then gave no real gain:

====================================== ================ ================ ================
pass                                    as built         padding 1 site   padding, pins 3
====================================== ================ ================ ================
pin access, cpu time                    7:24             2:01             2:10
violations after pass 0                 5,267            4,957            5,471
violations after pass 1                 2,546            2,221            not run
====================================== ================ ================ ================

The router's report after each pass (``-drc_report_iter_step 1``) showed the cause. After passes 1 and 2, 2,520 and 2,468 violations remained, and about 70% of them lay in x 30 to 50 um, y 50 to 70 um, the foot of the band. Each ``fakeram7_64x256`` has 256 read-data and 256 write-data pins on its band edge, one on every M4 track (48 nm), with the read bus in the lowest 12.3 um of the macro. The read multiplexers (AO222, AND2 and INV cells) were placed in the band beside those pins, on rows with M2 rails and M5 straps, so the escapes of 512 read nets had to cross the cells' own pins.

Fix
---

The floorplan now removes the band's rows beside both data buses, with their taps (121 rows, from the macros' foot to 33 um above it). Rows stay at the top of the band beside the address, control and clock pins. A first try that removed every band row left no place for the buffer at each macro's clock pin (at the macro's top), and that pin's slew rose to 106.7 ps at TT after the tree, against 42 ps before. The pins of the partition are unchanged (I/O net length 25,263.87 um in both), so its abstract is the same.

========================================= ================= =================
signature partition, 6 threads            rows in the band  band rows removed
========================================= ================= =================
setup at SS after global-route repair     0.0 ps            0.0 ps
hold at FF after global-route repair      +10.1 ps          +10.1 ps
clock-pin slew at TT                      52.7 ps           44.6 ps
violations after pass 1                   2,546 (8 thr.)    1,698
violations after pass 3                   1,373, at 28 min  671, at 29 min
violations after pass 10                  375, at 101 min   32, at 51 min
========================================= ================= =================

The remaining violations after pass 11 lay just below the band (x 45 to 49 um, y 52 to 54 um) and at the edge of the kept rows (y 88.5 um).

While the band was being tried, the flow's own run of the partition stopped after 12 passes (a cap since removed) with 292 violations after 2 h 21 min on 8 threads. That database was not used.

Routed result and sign-off
--------------------------

The detailed route ended with 0 violations after its 43rd pass, in 1 h 47 min on 6 threads (cpu time 6 h 15 min). The final stage's threshold swaps left setup at SS 0.0 ps and hold at FF -2.9 ps on the flow's extraction. The full sign-off run on that GDS (recorded in ``runs/signoff.csv``) passed 25 checks and failed two:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 52 pins over; worst _13179_/B 0.4184 ns (at most 0.32), scan_out_buffer_0/A 0.4006 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: hdr_last, hdr_valid, scan_in[0]
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002928 ns (at least 0), spare_15_flop/QN to beat0[10]$_DFF_P_/SI; 3 of 4151 endpoints miss
   SIGNOFF FAIL ddf_sig (not signed off): 25 passed; failed: slack, electrical

Setup at SS is +8.1 ps, DRC (258 rules) and LVS are clean, the static IR drop is 0.26%, power is 22.6 mW, and clock-pin slew at TT is 23.5 ps at the registers. The three misses stand in ``signoff/pending``. The final stage repairs neither slew nor hold on extracted wires, and the route stage's hold margin of 5 ps did not cover the extraction.
