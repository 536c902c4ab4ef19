Interface
=========

Banksia-DDF takes one packet header every two core cycles and answers each packet with one 32-bit verdict word, in acceptance order. This note gives everything that is seen at the ports and registers: the transfers, the packet and word formats, the configuration registers, the hash, the rules for a verdict, and the outcome wherever two requests meet on one entry, register or resource. The testbench is written from this note and from the specification.

Clocks and resets
-----------------

=========== ===== ============================================================
signal      dir   meaning
=========== ===== ============================================================
clk         in    core clock, 840 ps (1.19 GHz)
rst_n       in    core reset, active low, asynchronous at the pin
tb_clk      in    timebase clock, 3.2 ns (312.5 MHz), asynchronous to clk
tb_rst_n    in    timebase reset, active low, asynchronous at the pin
=========== ===== ============================================================

Both resets are synchronized inside the block and act only while their clock runs. The minimum lengths are:

- ``rst_n`` low for at least 8 ``clk`` cycles (two synchronizer stages, three distribution stages and three cycles of margin).
- ``tb_rst_n`` low for at least 4 ``tb_clk`` cycles (two synchronizer stages and two cycles of margin).

Ports
-----

========== ===== ====== ================================================================
port       dir   width  meaning
========== ===== ====== ================================================================
hdr_valid  in    1      a header beat is offered
hdr_ready  out   1      the beat is accepted at a rising edge of clk with hdr_valid high
hdr_data   in    256    beat 0 (window bits 255:0), then beat 1 (window bits 511:256)
hdr_desc   in    32     descriptor, read with beat 0 only
hdr_last   in    1      high on the last beat of a packet
vrd_valid  out   1      a verdict word is offered
vrd_ready  in    1      the word is taken at a rising edge of clk with vrd_valid high
vrd_data   out   32     verdict word, or the read data of a configuration packet
scan_en    in    1      scan shift enable; also the clock gates' test enable
scan_in    in    9      scan chain inputs
scan_out   out   9      scan chain outputs
========== ===== ====== ================================================================

``scan_en`` is low in functional operation. Both streams use the usual valid/ready rules: once ``vrd_valid`` is high, it and ``vrd_data`` hold until the word is taken. While words are waiting, the next one is offered in the cycle after a word is taken. The header side need not hold ``hdr_valid``. ``hdr_ready`` is high while a packet is open or a credit is free, except from a flush's last beat until the second cycle after the flush word is first offered (earlier when words ahead of the flush are still waiting), until the clears after a core reset have finished, and for one cycle after a one-beat packet. A packet's credit is free again from the third cycle after its word is taken.

Packets
-------

A packet is a run of accepted beats that ends with a beat whose ``hdr_last`` is high. A well-framed packet has exactly two beats: beat 0 with ``hdr_last`` low and beat 1 with ``hdr_last`` high. A packet of one beat, or of three beats or more, is misframed. Framing restarts on the beat after any beat with ``hdr_last`` high, and after a core reset.

Descriptor (``hdr_desc`` with beat 0):

======= ======== ==============================================================
bits    field    meaning
======= ======== ==============================================================
31:28   class    ``4'hF`` marks a configuration packet; every other value is a probe
27:22   profile  profile number for a probe, or the profile addressed by a profile access
21:16   opcode   configuration packets only
15:0    tag      returned in the packet's verdict word
======= ======== ==============================================================

Bits of a beat or of the descriptor that no table here names are ignored.

Verdict word of a probe or a misframed packet:

======= ============ =========================================================
bits    field        meaning
======= ============ =========================================================
31      duplicate    the signature was recorded earlier and is within the age limit
30      recorded     the signature is held in the table after this packet
29      misframed    the packet was misframed and was not looked at
28:16   zero
15:0    tag          descriptor bits 15:0 of the packet's beat 0
======= ============ =========================================================

The four outcomes are:

============================ ========= ======== ==========
case                         duplicate recorded misframed
============================ ========= ======== ==========
duplicate                    1         1        0
new, entry inserted          0         1        0
new, insert dropped          0         0        0
filter disabled (CONTROL)    0         0        0
misframed                    0         0        1
============================ ========= ======== ==========

A configuration packet's word is its read data (below), with no flags. Every accepted packet produces exactly one word, and words leave in acceptance order, so the far side pairs them with its packets by order.

Signature and indexes
---------------------

The window of a probe is ``w[511:0] = {beat 1, beat 0}``. It is masked with profile ``p`` (descriptor bits 27:22), a 512-bit mask: ``m = w & profile[p]``.

The hash uses one 48-bit Galois generator. Its state ``s(0)`` is ``48'h5A3C_96E1_0F87``, and ``s(n+1)`` is ``s(n)`` shifted left by one bit with ``48'h8000_0030_0001`` added (XOR) when bit 47 of ``s(n)`` was set.

- Signature: ``sig = XOR of s(j+1) over every j in 0..511 with m[j] = 1``.
- Index of bank ``b`` (0 to 3), bit ``k`` (0 to 7): the parity of ``sig & s(513 + 8b + k)``.

For a check, ``s(1) = 48'hB479_2DC2_1F0E`` and ``s(512) = 48'h2B73_F051_1AFC``, and the signature ``48'h1234_5678_9ABC`` has the bank 2 index ``8'hCE``.

Each bank holds 256 buckets of ``SLOTS`` = 4 slots. A signature lives in at most one slot, in bucket ``index(b)`` of some bank ``b``, or in one of 16 stash entries.

Verdict rules
-------------

Time. The timebase divides ``tb_clk`` by 32 into ticks of 102.4 ns. The coarse time is a 15-bit count that advances once every ``PRESCALE + 1`` ticks. It advances between 2 and 5 ``clk`` cycles after the ``tb_clk`` edge that ends the tick. Each probe takes one snapshot of the coarse time and of the age limit. The snapshot is taken at some cycle from the acceptance of the packet's last beat to 32 cycles later, plus 8 cycles for every configuration packet accepted ahead of it and not yet answered, and every compare made for the probe uses it. Snapshots never decrease in acceptance order.

Age. An entry carries the stamp of the probe that inserted it. Its age for a probe is ``(snapshot time - stamp) mod 2^15``, and it is fresh when the age is at most the snapshot's age limit. Moving an entry between banks or through the stash keeps its stamp. A duplicate does not rewrite the entry, so the age runs from the first sighting.

Duplicate. A probe is a duplicate when the last earlier probe with the same signature and ``recorded`` high and ``duplicate`` low (its inserter, since the last flush or core reset) is fresh for it. Otherwise it is new.

Insert. A new probe inserts its signature with its snapshot time as stamp. The insert is dropped, and ``recorded`` is low, only when the stash is at its drop level. That is 16 entries held in revision A and 12 in revision B. In B the stash therefore never holds more than 12 entries, and a drop at 12 gives the same word as a drop at 16 in A: ``duplicate`` and ``recorded`` low, with the tag. An expired stash entry matches nothing but stays held until the insert engine next visits it. The engine takes the 16 entries in turn with four chains of at most eight kicks, a step every 8 cycles, so the entry is freed within 320 cycles of its expiry. Traffic adds 8 cycles for each step that a chain takes again, because a new insert took its write slot or its victim slot was in the recent-write table, and for each scrub step in chain 0's slot. A dropped insert sets STATUS bit 0 and counts in DROPS. Inserts are never lost later: an entry leaves the table only by expiry, flush or core reset.

Expired entries. An entry that has been expired under the age limit in force at any time may be removed at any later time by the scrubber or overwritten by an insert. If the limit is then raised so that the entry is fresh again, a later probe with its signature may be reported as duplicate or as new: the order is free. The maximum age limit is 16383, and the scrubber visits every bucket often enough that no stamp wraps into looking fresh.

Boundaries. Where a verdict depends on whether the coarse time advanced within a probe's snapshot window, either outcome is correct.

Filter disabled. With CONTROL bit 0 low, every probe gets ``duplicate`` and ``recorded`` low, and the table is neither read for it nor written.

Configuration packets
---------------------

A configuration packet is a well-framed packet of class ``4'hF``. Its fields are in beat 0, and beat 1 matters only for a profile write. It is handled in acceptance order: a write affects every packet accepted after it, and a read sees the effect of every packet accepted before it and of none accepted after it.

====== =============== ============================================ =========================================
opcode name            fields                                       word returned
====== =============== ============================================ =========================================
0x01   register read   beat 0 bits 7:0 address                      the register's value
0x02   register write  bits 7:0 address, bits 63:32 data            zero
0x03   flush           none                                         zero, after the clear has finished
0x04   profile write   profile ``p``; beat 0 is mask bits 255:0,    zero
                       beat 1 is mask bits 511:256
0x05   profile read    profile ``p``; bits 3:0 word ``i``           profile bits ``32i+31:32i``
0x06   slot read       bits 7:0 index, 9:8 bank, 18:16 slot,        entry bits 31:0 (half 0) or 63:32 (half 1)
                       bit 24 half
other  none                                                         zero
====== =============== ============================================ =========================================

A table entry is ``{valid, stamp[14:0], signature[47:0]}`` with valid in bit 63. A slot read returns the slot's content at the time of the read, whichever way the insert engine and the scrubber have moved entries, so it is exact only in an idle table. Every clear (reset, flush or scrub) writes a zero entry, so a cleared slot reads zero. A slot read of a slot number at or above ``SLOTS`` returns zero.

Flush. A flush clears every bucket of every bank, the stash, the recent writes and every running chain. Every packet accepted after the flush is checked against an empty table. From the acceptance of the flush packet's last beat until the clear has finished, ``hdr_ready`` is low. The clear takes 256 cycles once the engine has stopped. The flush word leaves once the clear has finished, after the words of every packet ahead of it.

Registers
---------

Addresses are for register reads and writes. Writes to read-only addresses and reads of unused addresses do nothing and return zero. Bits that the table does not name read zero, and writes to them are ignored.

======= =========== ====== ========== ========================================================
address name        access reset      meaning
======= =========== ====== ========== ========================================================
0x00    ID          RO     0xDDF00001 design identifier
0x01    CONTROL     RW     0x00000001 bit 0 filter enable; other bits read zero
0x02    AGE_LIMIT   RW     0x000003E8 bits 13:0 age limit in coarse-time units
0x03    PRESCALE    RW     0x00000000 bits 7:0: the coarse time advances every PRESCALE + 1 ticks
0x04    STATUS      RC     0x00000000 bit 0 dropped insert, bit 1 framing error, bit 2 chain limit (B)
0x05    TIME        RO     0          bits 14:0 coarse time at the read
0x06    STASH_LEVEL RO     0          bits 4:0 stash entries held at the read
0x08    PACKETS     RO     0          probes looked at (filter enabled, well framed)
0x09    DUPLICATES  RO     0          probes reported as duplicate
0x0A    INSERTS     RO     0          probes reported as new and recorded
0x0B    STASH_INS   RO     0          entries that entered the stash, new or displaced
0x0C    KICKS       RO     0          victims evicted by the insert engine
0x0D    DROPS       RO     0          inserts dropped
======= =========== ====== ========== ========================================================

The counters are 32 bits wide, wrap, and are cleared only by a core reset. PACKETS, DUPLICATES, INSERTS and DROPS are exact in packet order. TIME, STASH_LEVEL, STASH_INS and KICKS follow the background work of the engine, so their value at a read is a snapshot.

STATUS bits are sticky. A read returns them and clears them, a write leaves them, and core reset clears them. The drop and framing bits belong to packets, so a read reports exactly the events of the packets accepted before it. Where a set and the read's clear fall in the same cycle, the set wins and the bit reads one at the next read.

In revision B, bit 2 is set in every cycle in which an insert chain makes its eighth kick. It then holds through any traffic and through a flush, until a STATUS read returns it and clears it. The chains run in the background, so bit 2 is not ordered with packets. A read returns the chain limits of the cycles before its own cycle. A chain that reaches its limit in the read's own cycle is not lost, because the set wins: that read returns bit 2 as it was, and the next read returns one. Chains move stash entries only, so bit 2 stays zero while the stash has held no entry since the last read or core reset. Bit 2 reads zero in revision A, and bits 31:3 read zero in both revisions.

Where requests meet
-------------------

================================================ ====================================================================
case                                             outcome
================================================ ====================================================================
two probes of one signature, two cycles apart    the first is new and recorded, the second is a duplicate
two signatures in one bucket                     independent: each slot holds one signature, and a full bucket
                                                 sends the insert to another bank or to the stash
kick, scrub or clear against a probe             not visible: every decision sees every write issued before it
age-limit or CONTROL write in traffic            applies from the next packet in acceptance order
PRESCALE write                                   applies from the next advance of the coarse time
profile write in traffic                         applies from the next packet in acceptance order
status read against a drop or framing event      events of earlier packets are read and cleared; later ones stay
status read in the cycle of an eighth kick (B)   the read returns bit 2 as it was, the bit is set, and the next
                                                 read returns one
flush in traffic                                 earlier packets answered against the old table, later ones against
                                                 an empty one; no beat accepted while the clear runs
misframed packet                                 one word with misframed high; its credit returns, framing restarts
stash at its drop level (16, or 12 in B)         the insert is dropped and the word says not recorded
new stash entry and a kick in one write slot     both enter the stash and the kick is not cancelled; STASH_INS
                                                 counts both (the second one cycle later) and KICKS one
================================================ ====================================================================

Resets
------

Core reset alone. ``hdr_ready`` is low within 6 ``clk`` cycles of ``rst_n`` falling and ``vrd_valid`` within 7, and both stay low while ``rst_n`` is low. A word taken while ``vrd_valid`` is still high is the next word in order. Packets whose words have not been taken when ``vrd_valid`` falls get no word. After ``rst_n`` rises, the block clears the table (256 cycles) and the profiles (64 cycles), and raises ``hdr_ready`` within 400 cycles. The registers and counters take their reset values, the coarse time restarts at zero, and every profile is zero. The timebase runs on. A packet in the first cycle in which ``hdr_ready`` is high is accepted and answered like any other.

A core reset between the two beats of a packet leaves the far side to present beat 1 first. That beat, with ``hdr_last`` high, is a misframed packet of one beat and gets one word with misframed high.

Timebase reset alone. The ticks stop while ``tb_rst_n`` is low, and the coarse time holds. It can still advance twice as the reset takes hold: once for a tick that ended in the synchronizer's two cycles, and once because the toggle is forced back to zero. The first tick ends at the 34th ``tb_clk`` rising edge after ``tb_rst_n`` rises (the 35th if the synchronizer resolves late), and ticks follow every 32 edges. Traffic and the table are not disturbed.

Both resets together act as each alone.

Throughput and latency
----------------------

With ``vrd_ready`` high, the block accepts a well-framed probe every two cycles and sustains that rate with every probe missing and inserting, up to 90% table occupancy. Its word is offered at most 48 cycles after the last beat was accepted. A configuration packet's word is offered at most 64 cycles after its last beat, or after the word of a configuration packet ahead of it if that is later, and a flush's word at most 364 cycles after the same point. A probe behind a configuration packet is answered at most 48 cycles after that packet's word. The block holds 16 credits. A packet takes its credit with its first beat, so at most 16 packets, an open one included, are accepted and not yet answered. When ``vrd_ready`` is low, the input stops once 16 words are waiting.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 10 ns. Each chain has its own port pair:

====== ==================================
bit    chain
====== ==================================
0, 1   top logic
2      timebase domain
3, 4   ddf_sig
5 to 8 ddf_bank 0 to 3
====== ==================================

Every flop is a scan flop with only an inverted output, so each chain inverts the data at every stage. The chains and their lengths are in the build's scan report.

Partition interfaces
--------------------

These ports are internal to the block and registered on the partition side. Widths are given for ``SLOTS`` = 4, and every slot mask and slot number scales with ``SLOTS``.

``ddf_sig`` takes the header ports directly and passes one result a packet to the top:

============== ===== ====== ===============================================================
port           dir   width  meaning
============== ===== ====== ===============================================================
pkt_valid      out   1      one result, in acceptance order
pkt_kind       out   2      0 probe, 1 configuration for the top, 2 profile access done, 3 misframed
pkt_desc       out   32     descriptor of beat 0
pkt_sig        out   48     signature (probes)
pkt_index      out   32     bank ``b``'s index in bits ``8b+7:8b`` (probes)
pkt_data       out   64     beat 0 bits 63:0 (kind 1), or profile read data in bits 31:0 (kind 2)
pkt_init_done  out   1      the profile clear after reset has finished
crd_grant      in    1      one credit for each cycle in which it is high
crd_resume     in    1      pulse: the flush's clear has finished
============== ===== ====== ===============================================================

Each ``ddf_bank`` serves one request a cycle. A request is sampled at the end of cycle ``c``, and a read's response is on the ``rsp_`` ports in cycle ``c + 4``:

================= ===== ====== ==============================================================
port              dir   width  meaning
================= ===== ====== ==============================================================
req_valid         in    1      a request
req_write         in    1      write the slots in ``req_slot_we``; else read the bucket
req_index         in    8      bucket
req_slot_we       in    4      slots written, all with ``req_entry``
req_entry         in    64     write data; for a read, the probe signature in bits 47:0
req_pick          in    2      read: the slot returned in ``rsp_entry``
req_forward_near  in    4      write: slots to replace in the read sampled one cycle before
req_forward_far   in    4      write: slots to replace in the read sampled two cycles before
age_now           in    15     the request's time snapshot
age_limit         in    14     the request's age limit
rsp_valid         out   1      read response
rsp_hit           out   4      slot valid, fresh and equal to the signature
rsp_live          out   4      slot valid and fresh
rsp_stale         out   4      slot valid and expired
rsp_entry         out   64     slot ``req_pick``
================= ===== ====== ==============================================================

Between responses ``rsp_hit``, ``rsp_live``, ``rsp_stale`` and ``rsp_entry`` hold the last response. From a reset until the first response after it they are undefined. If the writes one and two cycles after a read both replace one of its slots, the read returns the later write's entry.

A bank takes a request only when its reset has been released for two cycles (stages 2 and 3 of the reset tree lie inside the bank). Reads in flight when the bank enters reset give no response, writes sampled before it still land, and the table keeps its contents through a reset. The shortest reset that a bank sees is 7 cycles, one less than the pin minimum, because the synchronizer can resolve the falling edge a cycle late.

A write reaches the macro at the end of the cycle after it is sampled. A read sampled one or two cycles before a write of the same bucket has already read the macro, so the top marks the written slots in the write's forward masks, and the bank replaces those slots of the read's data before its compares.
