Reference model
===============

The reference model is written in Python with the standard library only. It has two parts. The function-level model in ``model/ddf_model.py`` gives the verdict word that the testbench must accept for each packet, as seen at the ports. The cycle-level table model in ``model/ddf_table.py`` runs the banks, the stash and the insert engine cycle by cycle, and is used to measure the lost-insert rate and the stash level. Both use the hash of the Interface note (section Signature and indexes), built from the same 48-bit generator as ``ddf_pkg``.

The three reference values of that section are checked by ``python3 model/ddf_model.py``, which exits non-zero on a mismatch. All three agree.

Function-level model
--------------------

``Filter(revision, slots)`` holds the registers, counters, profiles and a list of the entries that may still be held in the table or the stash. For each accepted packet, ``expect(beats, times)`` returns an ``Allowed`` set, and ``observe(word)`` then takes the word that the block produced. The observed word settles the model's state wherever more than one word is allowed, so that later packets are judged against what the block actually did. A word outside the set raises ``Mismatch``.

``times`` is the set of coarse-time values that the packet's snapshot can take, which the caller derives from the testbench's ``tb_clk`` edges, the 2 to 5 cycle tick delay and the snapshot window of the Interface note (section Verdict rules). Times are passed as counts that never wrap, because the caller can unroll them and the model then needs no modular arithmetic. The hardware keeps them modulo 2^15.

The model follows the Interface note's sections Verdict rules, Configuration packets, Registers and Where requests meet. Where the note leaves a choice, the model allows every outcome:

- Age boundary. A probe may be a duplicate if its inserter is fresh at any allowed snapshot, and new if it is expired at any allowed snapshot.
- Expired entries. Once an inserter has been expired under the limit in force at some packet, a later probe of its signature may be new even if a raised limit makes the inserter fresh again.
- Dropped inserts. A new probe may be dropped (recorded low) once at least 16 entries in revision A, or 12 in revision B, may be held. The model cannot know the stash level, so this count is an upper bound that includes expired entries not yet proven removed. A drop must then show in DROPS and in STATUS bit 0.
- Engine counters. TIME is one of the allowed times modulo 2^15. STASH_LEVEL lies between zero and the lower of the drop level and the held count. STASH_INS and KICKS never fall below their previous reads.
- Slot reads. The placement is the engine's choice, so a slot read returns zero or the chosen half of any held entry whose bank index matches, with any of its possible stamps. A read of a slot at or above ``SLOTS`` returns zero.
- STATUS bit 2 in revision B is taken to be the chain-limit bit and may read either value.

The model takes these rules where the Interface note is silent:

- An empty or cleared slot reads as zero.
- An entry whose age has reached 2^15 is gone from table and stash. It has then been expired for at least the last 2^14 units, which covers two scrubber visits.

Cycle-level table model
-----------------------

The table model has 4 banks of 256 buckets of ``SLOTS`` slots and a stash of 16 entries. It follows Specification (sections Probe loop, Hazards, and Insert engine and stash) and Design review (R5 and R12):

- A probe with a random 48-bit signature is issued on every even cycle and reads all four banks. It is decided 6 cycles later and its write is issued in the next cycle. Every probe misses.
- The new entry goes to the candidate bucket with the most free slots, ties to the lowest bank and then the lowest slot. A slot is free when it is empty or expired at the probe's snapshot. If no candidate slot is free the entry goes into the stash, and if the stash holds 16 entries (A) or 12 or more (B) the insert is dropped.
- Odd cycles are write slots. Each bank takes one request per cycle, in the order new-insert write, kick writes, kick reads.
- Up to four chains run at once, and at most one kick step starts in a write slot. A step reads the entry's buckets in the banks it did not come from that are still free in that slot, and needs at least one. It is decided 6 cycles later.
- A step places the entry in a free slot if one is seen. Otherwise each read bank offers one randomly picked slot, and a random one of those picks that has not been written in the last 6 cycles becomes the victim. If every pick was written that recently, the step ends without a kick.
- A kick write goes in the first write slot after its decision in which its bank is free. The entry and the victim swap places in the cycle the write is issued, and the chain's next step can start in that same slot, so a step takes 8 cycles.
- A kick write whose slot is taken by a newer write while it waits is not issued, and the step is repeated.
- After the eighth kick the entry stays in the stash and rejoins the queue of waiting entries. New chains take waiting entries in order, and ready chains are served oldest first.
- Entries in the table and the stash expire by age. An expired stash entry frees its place at once, unless a step for it is in flight.

Every write changes the model's table in the cycle it is issued, and every decision reads the table as it stands. This stands in for the bank forwarding and the recent-write table, which make every decision see every write issued before it. The random choices use Python's ``random`` with the run's seed in place of the hardware LFSR.

Occupancy is held by expiry. Stamps are counted in cycles and the age limit is set to 2 x (N - 1) cycles, where N is the target fraction of ``4 x 256 x SLOTS``. Since one entry is inserted every two cycles, entries then expire at the insert rate and N are live once the table is warm. The first 3 x N probes warm the table up and are not counted.

The model leaves out:

- the scrubber, because its clears only remove entries that an insert may already take, and its few bank slots are not modelled
- flush, configuration accesses and verdict back-pressure
- duplicates, which write nothing
- the coarse tick, which at ``PRESCALE`` 0 would expire about 61 entries at once every 102.4 ns instead of one every two cycles

Run
---

All figures below come from one command, run from the repository root:

.. code-block:: sh

   python3 model/run_occupancy.py

It runs eight cases of 200,000 measured packets each on four worker processes, with seeds 1 to 8 in the order of the table below. ``--seed`` sets the first seed, and ``--packets`` and ``--workers`` are the other options. The run took 30 s of wall time, and the slowest case took 16 s. The figures come from this model and not from the RTL. The testbench's workload run reports the RTL's own lost-insert figure.

Lost inserts are counted per million probes. The stash share is the fraction of probes whose new entry went into the stash. The stash level is sampled every cycle of the measured part.

=============================================== ===== ======== ======
figure                                          SLOTS revision value
=============================================== ===== ======== ======
lost inserts per million, 90%                   3     A        2780
lost inserts per million, 90%                   3     B        5400
lost inserts per million, 90%                   4     A        0
lost inserts per million, 90%                   4     B        0
lost inserts per million, 90%                   5     A        0
lost inserts per million, 90%                   5     B        0
inserts through the stash, 90% (%)              3     A        27.0
inserts through the stash, 90% (%)              3     B        26.2
inserts through the stash, 90% (%)              4     A        18.7
inserts through the stash, 90% (%)              4     B        18.8
inserts through the stash, 90% (%)              5     A        11.7
inserts through the stash, 90% (%)              5     B        12.0
peak stash level, 90%                           3     A        16
peak stash level, 90%                           3     B        12
peak stash level, 90%                           4     A        12
peak stash level, 90%                           4     B        12
peak stash level, 90%                           5     A        8
peak stash level, 90%                           5     B        8
mean stash level, 90%                           3     A        7.59
mean stash level, 90%                           3     B        6.13
mean stash level, 90%                           4     A        2.59
mean stash level, 90%                           4     B        2.62
mean stash level, 90%                           5     A        1.39
mean stash level, 90%                           5     B        1.42
lost inserts per million, 95%                   4     A        22175
inserts through the stash, 95% (%)              4     A        28.3
peak stash level, 95%                           4     A        16
mean stash level, 95%                           4     A        11.60
lost inserts per million, 90%, one chain        4     A        19000
inserts through the stash, 90%, one chain (%)   4     A        10.6
peak stash level, 90%, one chain                4     A        16
mean stash level, 90%, one chain                4     A        13.18
=============================================== ===== ======== ======

The command also prints figures that help to read these. At 90% with four chains the live count stays at 89.5% to 90.0% of the table. At ``SLOTS`` = 4 about 66.0% of buckets are full, and the engine makes 0.34 kicks per insert, with 124 chains in A and 126 in B reaching the kick limit.

The zero for ``SLOTS`` = 4 in revision B rests on one seed, and its peak stash level equals B's drop level. We ran that case with seeds 10 to 17 as well, which are the seeds it gets from ``--seed 7`` to ``--seed 14``. Two of those runs lost inserts (4 and 3 of 200,000), and seven reached a peak of 12. Revision B at ``SLOTS`` = 4 therefore loses a few inserts per million at 90%, about 4 per million over the nine seeds.

Comparison with the slot-level estimate
---------------------------------------

Specification (section Insert engine and stash) quotes a slot-level estimate that lost no insert with four chains for ``SLOTS`` 3 to 5 in A or B, and about 800 per million with one chain at ``SLOTS`` = 4. The same estimate gave 13% of inserts through the stash at ``SLOTS`` = 4 and about 2% lost at 95%.

- Four chains at ``SLOTS`` 4 and 5 lose nothing in revision A, as in the estimate. Revision B at ``SLOTS`` = 4 loses a few per million, as above.
- At 95% the model loses 2.2%, close to the estimate of 2%. The live count then settles at 92.9% rather than 95%, because the lost entries are never held.
- The stash share at ``SLOTS`` = 4 is 18.7% against 13%. A table in which every bucket holds 3 or 4 entries has 60% of its buckets full, and 0.6^4 gives 13%. In the model, entries expire in insert order from random buckets, so some buckets hold two free slots while 66% are full, and 0.66^4 gives 19%, close to what is measured.
- At ``SLOTS`` = 3 the model loses 2780 per million in A and 5400 in B, where the estimate lost none. Each insert in A brings the engine about 0.27 stash entries and 0.58 kicks, which at one insert every two cycles is about 0.43 step starts per cycle against a ceiling of 0.5. A step also reads only those of its banks that its write slot leaves free, so it sees fewer buckets, and 758 chains run to the kick limit. The stash then stays high and new entries are dropped. ``SLOTS`` = 3 does not meet the no-loss target at 90% under these rules.
- With one chain the model loses 19,000 per million against about 800. One chain starts a step every 8 cycles, or 0.125 steps per cycle, while the four-chain run at ``SLOTS`` = 4 needs about 0.26 (0.19 stash entries and 0.34 kicks per insert). The chain cannot keep up, the stash sits near full (mean 13.2) and drops follow. The estimate does not say how fast its single chain stepped. One that started a step in every write slot would have the step rate of the four chains here.
