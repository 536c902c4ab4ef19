Signature partition: ECO round on the routed database
=====================================================

The signature partition's sign-off run failed on 52 pins over the 320 ps slew limit at SS, on hold at FF (-2.9 ps) and on three inputs with no buffer (``hdr_last``, ``hdr_valid``, ``scan_in[0]``). We tried one ECO round on a copy of its routed database (``6_route.odb``) in a scratch folder, with a stage script that extracts the wires, repairs, legalizes the new cells and routes the changed nets. The round did not finish, and nothing of it is in the flow.

Unbuffered inputs
-----------------

The flow has no port-buffering step. Inputs got a buffer only as a side effect of hold repair (``hdr_data``, ``hdr_desc``, ``crd_*``, ``rst_n``, ``scan_in[1]``), of ``repair_design`` on ``scan_en``, or of synthesis on ``hdr_data[0]``. The three inputs that failed had hold slack to spare at FF on extracted wires (``hdr_valid`` +35 ps, ``hdr_last`` +23 ps, ``scan_in[0]`` +20 ps over about 80 um to ``spare_0_flop/SI``), so no repair touched them. The fix belongs in placement, ahead of the scan stitch, at every level.

Repair on extracted wires
-------------------------

========================================= ======================= ==========================
signature partition, scratch ECO           routed, extracted       after repair, unrouted
========================================= ======================= ==========================
setup at SS                                +6.1 ps                 0 ps or better
hold at FF                                 -2.9 ps                 +10.0 ps
pins over 320 ps at SS                     52                      26
========================================= ======================= ==========================

The repair added a buffer on each of the three inputs, 46 slew buffers on 43 nets, 116 hold buffers on 105 endpoints and one resized cell. The 26 pins left over the limit are the drivers and new buffers of the split nets, still timed on their old extracted wires, so they were expected to go once routed. That was not reached. Setup fell to -32.7 ps after the buffering, and one swap to a faster cell of the same footprint brought it back.

``extract_parasitics`` re-encodes the wires that it reads and drops the router's patches (25,250 rectangles here), so a database written after it is damaged. The script extracted from copies of the wires and put the originals back. A DEF of the nets afterwards was byte-identical to the original.

Detailed route
--------------

The router, run on the database read from disk with 154 nets' wires removed, searched the whole block again:

.. code-block:: text

   pass      0     1     2     3    4    5    6    7    8    9   10
   left   3777  1357  1209  1028  892  739  675  537  483  416  373

Each pass took 5 to 11 minutes on 4 threads, beside the top's run. That follows the first full route of the partition, which took 1 h 47 min to reach 0. It was not caused by track assignment. With the guides of every untouched net cleared, assignment fell from 110k to 4.4k wires, and pass 0 still left 4,356. The input was also not dirty: a plain DRC check of the untouched database found 190 markers. The run was stopped after pass 10 with 373 violations left, and no ECO database was written.

What follows
------------

- Buffer every switching input in placement, at every level.
- Run the slew and hold repair in the route stage's own session, after its detailed route, where the router works incrementally. The alternative is to hold the untouched nets as fixed wiring and route only the changed ones.
- Until then the three misses stay in ``signoff/pending`` with the figures of the sign-off run.
