Reference model
===============

The reference model is written in Python with the standard library only. It has two parts. The function-level model in ``model/ddf_model.py`` gives the verdict word that a bench must accept for each packet, as seen at the ports. The cycle-level table model in ``model/ddf_table.py`` runs the banks, the stash and the insert engine cycle by cycle, and is used to measure the lost-insert rate and the stash level. Both use the hash of the Interface note (section Signature and indexes), built from the same 48-bit generator as ``ddf_pkg``.

The three reference values of that section are checked by ``python3 model/ddf_model.py``, which exits non-zero on a mismatch. All three agree.

Function-level model
--------------------

``Filter(revision, slots)`` holds the registers, counters, profiles and a list of the entries that may still be held in the table or the stash. A bench calls ``expect(beats, times)`` for each accepted packet and gets an ``Allowed`` set, then passes the word it saw to ``observe(word)``. The observed word settles the model's state wherever more than one word is allowed, so that later packets are judged against what the block actually did. A word outside the set raises ``Mismatch``.

``times`` is the set of coarse-time values that the packet's snapshot can take, which the bench derives from its own ``tb_clk`` edges, the 2 to 5 cycle tick delay and the snapshot window of the Interface note (section Verdict rules). Times are passed as counts that never wrap, because the bench can unroll them and the model then needs no modular arithmetic. The hardware keeps them modulo 2^15.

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

The table model has 4 banks of 256 buckets of ``SLOTS`` slots and a stash of 16 entries, with the rules of the plan's sections Pipeline, Hazards and Insert engine and stash, and of design review findings R5 and R12:

- A probe with a random 48-bit signature is issued on every even cycle and reads all four banks. It is decided 6 cycles later. Every probe misses.
- The new entry goes to the candidate bucket with the most free slots, ties to the lowest bank and then the lowest slot. A slot is free when it is empty or expired at the probe's snapshot. If no candidate slot is free the entry goes into the stash, and if the stash holds 16 entries (A) or 12 (B) the insert is dropped.
- Odd cycles are write slots. Each bank takes one request per cycle, in the order new-insert write, kick writes, kick reads.
- Up to four chains run at once, and at most one kick step starts in a write slot. A step reads the entry's buckets in the banks it did not come from that are still free in that slot, and needs at least one. It is decided 6 cycles later.
- A step places the entry in a free slot if one is seen. Otherwise it evicts a random victim from the buckets it read, never a slot written within the last 6 cycles, and the victim takes the entry's place in the stash.
- A kick write goes in the first write slot after its decision in which its bank is free. The chain's next step can start in that same slot, so a step takes 8 cycles.
- After the eighth kick the entry stays in the stash and rejoins the queue of waiting entries. New chains take waiting entries in order, and ready chains are served oldest first.
- Entries in the table and the stash expire by age, and an expired stash entry frees its place at once.

A decided write changes the model's table in the cycle of its decision, and the bank request follows in a later write slot. This stands in for the forwarding and the recent-write table, which make every decision see every write issued before it. The victim choice uses Python's ``random`` with the run's seed in place of the hardware LFSR.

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

It runs eight cases of 200,000 measured packets each on four worker processes, with seeds 1 to 8 in the order of the table below (``--seed`` moves the first seed, ``--packets`` and ``--workers`` are the other options). It took 25 s of wall time, and the slowest case took 14 s. The figures come from this model and not from the RTL. The bench's workload run reports the RTL's own lost-insert figure.

Lost inserts are counted per million probes. The stash share is the fraction of probes whose new entry went into the stash. The stash level is sampled every cycle of the measured part.

============================================= ===== ======== ======
figure                                        SLOTS revision value
============================================= ===== ======== ======
lost inserts per million, 90%                 3     A        2205
lost inserts per million, 90%                 3     B        4090
lost inserts per million, 90%                 4     A        0
lost inserts per million, 90%                 4     B        0
lost inserts per million, 90%                 5     A        0
lost inserts per million, 90%                 5     B        0
inserts through the stash, 90% (%)            3     A        27.5
inserts through the stash, 90% (%)            3     B        26.7
inserts through the stash, 90% (%)            4     A        18.6
inserts through the stash, 90% (%)            4     B        18.4
inserts through the stash, 90% (%)            5     A        11.8
inserts through the stash, 90% (%)            5     B        11.9
peak stash level, 90%                         3     A        16
peak stash level, 90%                         3     B        12
peak stash level, 90%                         4     A        11
peak stash level, 90%                         4     B        11
peak stash level, 90%                         5     A        7
peak stash level, 90%                         5     B        7
mean stash level, 90%                         3     A        7.03
mean stash level, 90%                         3     B        5.78
mean stash level, 90%                         4     A        2.31
mean stash level, 90%                         4     B        2.29
mean stash level, 90%                         5     A        1.24
mean stash level, 90%                         5     B        1.25
lost inserts per million, 95%                 4     A        21095
inserts through the stash, 95% (%)            4     A        28.8
peak stash level, 95%                         4     A        16
mean stash level, 95%                         4     A        11.22
lost inserts per million, 90%, one chain      4     A        18235
inserts through the stash, 90%, one chain (%) 4     A        11.0
peak stash level, 90%, one chain              4     A        16
mean stash level, 90%, one chain              4     A        13.13
============================================= ===== ======== ======

The command also prints figures that help to read these. At 90% with four chains the live count stays at 89.6% to 90.0% of the table. At ``SLOTS`` = 4 about 66.0% of buckets are full, and the engine makes 0.34 kicks per insert, with 146 chains in A and 120 in B reaching the kick limit.

Comparison with the plan's estimate
-----------------------------------

The plan's slot-level estimate lost no insert with four chains for ``SLOTS`` 3 to 5 in A or B, sent 13% of inserts through the stash at ``SLOTS`` = 4, lost about 800 per million with one chain at ``SLOTS`` = 4, and about 2% at 95%.

- Four chains at ``SLOTS`` 4 and 5 lose nothing in either revision, as in the plan. Note that at ``SLOTS`` = 4 the peak stash level of 11 in revision B is one below B's drop level.
- At 95% the model loses 2.1%, close to the plan's 2%. The live count then settles at 93.0% rather than 95%, because the lost entries are never held.
- The stash share at ``SLOTS`` = 4 is 18.6% against 13%. A table in which every bucket holds 3 or 4 entries has 60% of its buckets full, and 0.6^4 gives 13%. In the model, entries expire in insert order from random buckets, so some buckets hold two free slots while 66% are full, and 0.66^4 gives 19%, close to what is measured.
- At ``SLOTS`` = 3 the model loses 2205 per million in A and 4090 in B, where the plan lost none. Each insert there brings the engine about 0.28 stash entries and 0.59 kicks (revision A), which at one insert every two cycles is about 0.43 step starts per cycle against a ceiling of 0.5. A step also reads only those of its banks that its write slot leaves free, so it sees fewer buckets, and 751 chains run to the kick limit. The stash then stays high and new entries are dropped. ``SLOTS`` = 3 does not meet the no-loss target at 90% under these rules.
- With one chain the model loses 18,235 per million against about 800. One chain starts a step every 8 cycles, or 0.125 steps per cycle, while the four-chain run at ``SLOTS`` = 4 needs about 0.26 (0.19 stash entries and 0.34 kicks per insert). The chain cannot keep up, the stash sits near full (mean 13.1) and drops follow. The plan does not say how fast its single chain stepped. One that started a step in every write slot would have the step rate of the four chains here.
