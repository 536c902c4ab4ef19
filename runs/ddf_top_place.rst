ddf_top placement: first placed top
===================================

The top was placed with both partitions as hardened macros, each from the abstract and slow timing view written from its own placed database. The die is 293.76 x 116.64 um, with the signature partition on the west edge and the banks in two rows of two, each turned so that its port corner faces the crossing of the central channels.

.. image:: ddf_top_place.png
   :width: 100%

Constraint fault
----------------

The first run stopped at the flow's own ``check_setup``:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_reset_tree.u_sync.meta$_DFF_P_/D
     u_timebase.u_sync.meta$_DFF_P_/D

``constraints/ddf_top.func.sdc`` bounded ``rst_n`` and ``tb_rst_n`` with ``set_max_delay`` but gave them no input delay, so no arrival reached the synchronizers and the bound timed nothing. With ``set_input_delay 0`` on each port against its own clock, in a local copy of the SDC under ``build/``, the check was clean, and both placements below used that copy. The committed SDC has since been given the same two input delays.

Results
-------

The second run followed a new top netlist (23,427 cells after synthesis against 23,232). A third run through ``make`` with the committed SDC repeated the second run's figures exactly, in 15 minutes.

======================== ============ ============
ddf_top                   first run    second run
======================== ============ ============
worst setup slack at SS   -171.7 ps    -183.0 ps
total negative slack      -116.7 ns    -138.1 ns
violating endpoints       1,069        1,118
cells placed              25,939       26,102
utilization of channels   51.0%        51.3%
SLVT share                7.2%         10.6%
placement time            20 min       18 min
======================== ============ ============

The misses come from the RTL's structure, not from distance. Grouped by start and end, every failing endpoint in the second run lies in one of these:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst slack
     - depth
     - stage
   * - ``u_packet_queue.read_pointer`` to ``req_entry``, the verdict FIFO words, ``access_rdata`` and the registers
     - 938
     - -183.0 ps
     - 20 to 26
     - T0 issue, verdict and configuration read
   * - ``slot_count`` to ``req_index``, ``req_forward_*`` and ``u_engine``
     - 158
     - -172.5 ps
     - 22
     - T7 write launch
   * - ``u_decision`` and ``swap_stamp`` to ``stash_seen`` and ``u_decision``
     - 5
     - -121.8 ps
     - 19
     - T5 decision
   * - ``stash_held`` to ``stash_claimed``
     - 23
     - -86.0 ps
     - 18
     - stash allocation

* The packet queue's read pointer selects the head entry through a wide mux, and that entry goes on to the issue select, the verdict FIFO and the configuration read in the same cycle. Twelve of the 24 cells on the worst path are buffers for the pointer's fanout. A registered queue head would remove the whole group.
* From ``slot_count`` the path selects a displaced entry and then recomputes its bank index through the XOR tree before ``req_index``. The index can be computed before the select, or registered with the entry.
* ``u_decision.now`` feeds a 15-bit age compare that synthesis left as a ripple of AO21 cells ahead of the stash match.

The decision's cells lie at a median of 71 um from the crossing, against 23 um for the capture registers and 30 to 36 um for the issue registers. No placement region was added, because none of the groups above would meet timing from placement alone.

Not checked: hold (FF views are not loaded at this stage), congestion, and the drop at the bumps. The partition views rest on typical-only SRAM timing and on placed, not routed, partitions, so every figure here is an estimate.
