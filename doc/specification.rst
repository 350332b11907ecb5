L0 Trigger Processor Specification
==================================

The L0 trigger processor receives timestamped trigger primitives from five
detector streams, matches them in time and sends a trigger to the TTC system
and a record to the farm for every accepted event. Two variants are built
from one SystemVerilog source. Variant A uses the RICH stream as its only
reference. Variant B lets any stream be a reference and merges the triggers
that several references find for one event. Both run their core at 80 MHz on
an LFE5U-85F, speed grade 8, in the CABGA554 package.

This document is the reference for the RTL, the bit-exact model and the
testbench. Every number that verification needs is given here once.
Register and port details are in the interface document, pins in the pin and
bank plan, and clocks and resets in the clock and reset plan.

Terms and units
---------------

============== ===============================================================
Term           Meaning
============== ===============================================================
tick           25 ns, one period of the 40 MHz TTC clock
fine unit      1/256 tick (97.66 ps)
timestamp      32-bit tick count since the last start of burst (SOB)
slot           one tick of one stream in the time-slot store
cycle          one core_clk period, 12.5 ns. Every tick has two cycles,
               phase 0 and phase 1.
now            the core's own timestamp, described under Time base
============== ===============================================================

A full time in fine units is ``timestamp * 256 + fine``. All differences of
timestamps are taken modulo 2^32 and read as signed 32-bit values.

Streams
-------

===== =========== ======================= ======= =========================
Index Detector    Rate at 100 % intensity Port    Readout boards (k), T_f
===== =========== ======================= ======= =========================
0     RICH        13.0 MHz                PHY0    2 boards, 8 µs
1     CHOD        13.8 MHz                PHY1    2 boards, 8 µs
2     NA48-CHOD   13.8 MHz                PHY2    2 boards, 8 µs
3     MUV3        13.8 MHz                PHY3    2 boards, 8 µs
4     LKr         3.3 MHz                 PHY4    1 board, 16 µs
===== =========== ======================= ======= =========================

The rates are those of Table 1 in "L0TP+: the Upgrade of the NA62 Level-0
Trigger Processor" (section 1, The NA62 Experiment), for a burst of 4.3 s.
PHY5 sends farm records. PHY6 carries register access. Stream 2 is the
default control stream.

Primitive and detector frame
----------------------------

A detector frame is an Ethernet II frame with an IPv4 header of 20 bytes
(no options, no fragments) and a UDP header. It is sent to the IPv4 and MAC
address of its port and to UDP port 19504 (0x4C30). All multi-byte fields
are big-endian. The UDP payload is a stream header followed by N primitives.

Stream header, 12 bytes:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0      8      stream index, must equal the port's stream
1      8      board number, 0 to 15
2-3    16     frame sequence number, counts per board, wraps
4      8      primitive count N, 1 to 243
5      8      header version, 0x01
6-7    16     reserved, sent as zero, ignored
8-11   32     base timestamp T_b in ticks
====== ====== ================================================================

Primitive, 6 bytes:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0-1    16     timestamp offset O, unsigned, from T_b
2      8      fine time
3-4    16     primitive ID, condition bits of the detector. ID 0 is reserved.
5      8      reserved, sent as zero, ignored
====== ====== ================================================================

The primitive's timestamp is ``t = T_b + O + offset_j`` where ``offset_j`` is
the signed 16-bit alignment offset of stream j (register STREAM_CFG). A
primitive with ID 0 is counted as null and discarded. A frame is used only
when the core is running as its first header word is read, and its
primitives go on only while the core keeps running. Every primitive read
counts as received, used or not.

A frame is dropped whole, and counted, when any of the following holds: the
FCS is wrong, the frame is shorter than 64 bytes or longer than 1518 bytes,
the destination MAC is neither the port's own nor broadcast, the EtherType is
not IPv4 or ARP, the IPv4 header has a bad checksum, options, a fragment, a
destination other than the port's address or a protocol other than UDP, the
UDP destination port is not 19504, the UDP length differs from
``8 + 12 + 6 N``, N is 0 or above 243, the header version is not 0x01, or the
stream index differs from the port's stream. A UDP checksum is not checked.

The sequence number is checked per board, for boards 0 to 15. A frame with a
board number above 15 is used, and its sequence is not checked. The first
frame of a board after SOB or reset sets the expected number. Every later
frame whose number differs from the expected one counts one sequence gap,
and the expected number becomes the received number plus one. The frame is
still used. A frame lost in a receive reset therefore leaves one gap at its
board's next frame in the burst, and none when it was the board's first
frame.

When a receive port is reset while the core reads one of its frames, the
core discards the rest of that frame, and the next word it takes from that
port is a stream header. The primitives read before the reset are used and
counted as received, and the words after it are not. The cut frame's header
was read, so it leaves no sequence gap.

Link budget
~~~~~~~~~~~

A frame costs 78 bytes besides its primitives: preamble and SFD (8),
Ethernet header (14), IPv4 (20), UDP (8), stream header (12), FCS (4) and
the inter-frame gap (12). A primitive therefore costs ``6 + 78/N`` bytes,
which is within the 8 bytes allowed when N is at least 39. A frame of 243
primitives has an IP length of 1498 bytes and fits the 1500-byte MTU.

A readout board closes a frame when it holds 243 primitives or when its
oldest primitive is T_f old, whichever comes first. With the boards and T_f
of the stream table the mean frame sizes are:

========== ============ ============= ============ ==========================
Stream     Rate / board Mean N        Bytes/prim   Link load
========== ============ ============= ============ ==========================
RICH       6.5 MHz      52.0          7.50         780 Mbit/s
CHOD       6.9 MHz      55.2          7.41         818 Mbit/s
NA48-CHOD  6.9 MHz      55.2          7.41         818 Mbit/s
MUV3       6.9 MHz      55.2          7.41         818 Mbit/s
LKr        3.3 MHz      52.8          7.48         197 Mbit/s
CHOD +0.8  7.3 MHz      58.4          7.34         857 Mbit/s
========== ============ ============= ============ ==========================

LKr has one board and a T_f of 16 µs because two boards at 8 µs would give
13 primitives a frame and 12 bytes a primitive.

Time base
---------

The TTC interface keeps the timestamp counter in the ttc_clk domain. It is
set to zero by a sampled SOB and counts every ttc_clk cycle. The core keeps
``now`` in core_clk. At the SOB event that reaches core_clk through a
synchronizer, the core sets ``now`` to SOB_OFFSET = 4 and phase to 0, then
advances ``now`` by one every second cycle. ``now`` therefore follows the
TTC timestamp with a fixed offset, within one core cycle.

Every store and unpack unit keeps its own copy of ``now``, phase, running,
epoch and the horizon. The time base registers the slow part of the SOB
decision a cycle ahead: whether an SOB may be taken in a burst, whether it
may be taken outside one, and whether the trigger queue is ready. Each unit
takes the decision itself from these flags, its own running flag, the SOB
pulse from its synchronizer, the TTC-loss flag and the configuration flag,
on the same edge as the time base. The copies therefore equal the time base's registers
in every cycle, and simulation checks this in every cycle. The window and
RAM registers of a store take the decision from the unit's own copy.

Both the TTC block and the core accept an SOB sampled 4096 or more ticks
after the last accepted one, counted between the ttc_clk edges that sampled
the two. An SOB sampled earlier is ignored and counted, because the store
relies on one epoch bit and a full lap of the sweep between two bursts. An
SOB that comes while the core is in reset, or after a core, ttc_clk or base
reset before the SOB crossing from ttc_clk to core_clk has left reset, is
ignored and counted too. It restarts no timestamp and starts no lock-out,
and it is counted once the crossing is out of reset (at most one such SOB a
reset). An EOB in that time is dropped. An EOB outside a burst, or after the
first EOB of a burst, is ignored and not counted. While ttc_clk itself is in
reset, SOB and EOB are not sampled at all. Every accepted SOB toggles the
epoch, returns the mask and control counters to zero, restarts the record
and farm frame sequence numbers and increments the burst number.

Time-slot store
---------------

Each stream has a ring of 2048 slots, one per tick, so the ring spans
51.2 µs. The slot of timestamp t is ``t[10:0]``. A slot holds two entries of
36 bits, kept in fine-time order:

====== ====== =============================================================
Bits   Width  Field
====== ====== =============================================================
35     1      valid
34-27  8      fine time
26-11  16     ID
10     1      epoch, toggled at every accepted SOB
9-0    10     lap, ``t[20:11]``
====== ====== =============================================================

An entry is live for timestamp t only when it is valid and its epoch and lap
equal those of t. Any other entry reads as empty. After every core reset the
store writes zero to all 2048 slots of both copies before it accepts an SOB.

Each stream's store has two copies of 2048 x 72 bits. Copy W serves the
insert's read-modify-write and copy S serves the sweep's read. Both copies
get every write. Phase 0 of each tick is the insert write cycle and phase 1
is the clear cycle, so a stream accepts at most one primitive per tick
(40 M/s).

Insert
~~~~~~

A primitive reaches the insert stage at tick n, in phase 0. With
``L = n - D + 1`` the last slot read by the sweep, it is classified in this
order:

1. future (out of range) when ``t - n > F``, counted and discarded,
2. late when ``t - L <= G``, counted and discarded,
3. otherwise accepted.

An accepted primitive is written into the first free entry of its slot,
keeping fine-time order. When the new fine time is smaller than that of the
live entry 0, entry 0 moves to entry 1. An equal fine time goes behind the
entry already there. When both entries are live, the new primitive is a
collision, counted and discarded, and the slot is unchanged. Two inserts to
one slot on consecutive ticks see each other through a bypass.

======== ====== ===========================================================
Constant Value  Meaning
======== ====== ===========================================================
D        1200   horizon in ticks (30 µs), register HORIZON, 64 to 1529
G        4      guard in ticks that covers the insert pipeline
F        512    future limit in ticks (12.8 µs)
======== ====== ===========================================================

The ring holds every slot that can be written or read when
``D + F + G + 3 <= 2048``. The largest horizon is therefore 1529 ticks. A
commit with HORIZON outside 64 to 1529 is refused.

Sweep
~~~~~

The sweep position is ``S = now - D``. In phase 0 of every tick the sweep
reads slot ``S + 1`` of all five streams from copy S, and the window becomes
slots ``S - 1``, ``S`` and ``S + 1``. In phase 1 it clears slot ``S - 2`` in
both copies. The clear is written two cycles later, in phase 1 of the next
tick, because each group of block RAMs registers its own write port. The
slot lies behind the sweep, so no insert or read meets it in between. The
lanes work on centre slot S. An entry of the centre slot
that is live counts as swept. BURST_TICKS counts the ticks from the accepted
SOB to the accepted EOB, both included. For every stream, accepted primitives equal
swept primitives plus collisions, and the testbench checks this in every
end-of-burst copy that is not flagged. A case that takes no copy at all
checks instead that the end-of-burst bank reads zero.

Horizon
~~~~~~~

D must exceed the age of a primitive when it reaches the insert stage. For
streams 0 to 3 that age is at most T_f (8 µs) for the oldest primitive of a
frame, plus the frame on the wire (3.3 µs for 55 primitives), plus one frame
of the other board ahead of it (3.3 µs), plus the unpack drain (1.4 µs at
one primitive per tick), 16 µs in all. For LKr it is 16 µs plus 3.2 µs on
the wire and 1.3 µs of drain, 20.5 µs. The default D of 30 µs leaves 9.5 µs
of margin for larger frames and reordering, and the latency stays far below
the 1 ms allowed.

Collisions
~~~~~~~~~~

With Poisson arrivals at rate r and two entries a slot, the fraction lost is
``1 - (P1 + 2 (1 - P0 - P1)) / (rT)`` with ``P_k`` the Poisson
probabilities for ``rT`` in one tick T. This gives 1.7 % at 13.8 MHz, 1.5 %
at 13.0 MHz and 0.1 % at 3.3 MHz. The model reports the measured figures.

Coincidence lanes
-----------------

Lane (r, j) pairs reference stream r with searched stream j. Variant A has
the four lanes r = 0, j = 1 to 4. Variant B has the twenty lanes of every
r and j with r different from j.

In phase 0 a lane takes entry 0 of centre slot S of stream r, and in phase 1
entry 1. For a live reference entry with fine time f_r, it examines the six
entries of stream j in slots S - 1, S and S + 1. A live entry with slot
offset s (-1, 0 or 1) and fine time f has the difference
``d = 256 s + f - f_r`` in fine units. It is a candidate when
``|d| <= w_j``, where w_j (0 to 255) is the half-window of stream j. The lane
returns the candidate with the smallest ``|d|``. On a tie the negative d
wins. Two entries with the same d lie in the same slot with the same fine
time, and the lower entry wins. Its result is
found, fine time, ID and d (10 bits, signed).

For the reference stream itself the result is found = 1, its own fine time
and ID, and d = 0.

Masks and downscaling
---------------------

There are 16 masks. Each mask has an enable, a reference stream (variant B
only, variant A always uses stream 0), a downscale factor K from 1 to 65535
and, for each stream j, a presence code and two 16-bit ID patterns:

=========== ===============================================================
Presence    Condition on the lane result of stream j
=========== ===============================================================
0 ignored   always true
1 required  found, every bit of REQUIRE set in the ID, no bit of FORBID set
2 vetoed    not found
3 reserved  treated as ignored
=========== ===============================================================

For the reference stream, the result is its own primitive, so presence
"vetoed" never fires and the ID patterns apply to the reference ID.

In each cycle every enabled mask whose reference stream has a live entry in
that cycle is evaluated on that entry. A mask fires when all five conditions
hold. Every firing increments the mask's firing counter. The firing counter
runs from 0 to K - 1, and the firing that finds it at K - 1 triggers and
returns it to 0. A factor of 1 therefore triggers on every firing. The
counters return to 0 at SOB.

Control stream
~~~~~~~~~~~~~~

Every live entry of the control stream (register CONTROL, stream 0 to 4)
in the centre slot increments the control counter, which downscales by the
control factor in the same way. A control trigger takes the primitive's own
time. In variant A the control stream gets no search unless it is stream 0,
and its record shows the other streams as not searched. In variant B the
record carries the lane results of reference stream c.

Candidates
~~~~~~~~~~

A candidate is one live entry (r, e) of the centre slot for which at least
one mask triggered or the control counter passed. It carries its time
(tick S and fine time), the fired and triggered mask bits, the control flag
and the five lane results of reference r. In one tick variant A has up to
four candidates (two of stream 0 and two of the control stream) and
variant B up to ten.

The candidates of a tick are put in order by fine time, then stream, then
entry. Variant A turns each candidate into a trigger in that order.

Merge (variant B)
~~~~~~~~~~~~~~~~~

Variant B passes candidates in time order through a merger that holds one
open trigger O. For each candidate c:

- when O is open, c's time is at most M fine units after O's time and c's
  stream is not yet a member of O, c joins O: fired bits, triggered bits,
  control flag and member set are ORed, and O keeps its own time and lane
  results;
- otherwise O, when open, is closed and sent on, and c opens a new O.

Because M is below one tick, a candidate can join O only when it lies in
O's tick or the next one. O is therefore also closed as soon as the merger
has taken every candidate up to tick ``O.tick + 1``. This rule sets only when
a trigger leaves, never its content. M is register MERGE_WINDOW, 0 to 255
fine units, default 64 (6.25 ns). A trigger with more than one member is
flagged as merged, and every candidate that joins an open trigger is counted.

Triggers leave the core in order of time.

Ordering buffer
~~~~~~~~~~~~~~~

The candidates of a tick wait in an ordering buffer of eight slots and
are sent on one a core_clk cycle, in the order above. Each swept tick, with
or without candidates, asks for a slot in its load cycle, four cycles after
its window strobe, and takes one when fewer than eight were busy in the
cycle before. A tick without candidates keeps its slot for the seven cycles
after its load cycle. A tick with candidates (load cycle L, n candidates)
is taken by the sender in cycle

``S = max(L + 8, S' + n')``

where S' and n' belong to the tick with candidates before it, and its
candidates are sent in cycles S + 1 to S + n. Its slot is busy up to cycle
S + n. A candidate that leaves the sender w cycles after the S = L + 8 of
its tick leaves the core w cycles later than one that never waited.

A tick that finds all eight slots busy loses every candidate it has. They
are counted as candidates and in CANDIDATE_OVERFLOW (0x8F), in the same
cycles as the candidates of any other tick, and the trace has a COVF line
for such a tick. Because empty ticks hold up to four slots, a tick is lost
only when four ticks with candidates are still in the buffer, which needs
more than two candidates a tick over several ticks. In variant A, with at
most four candidates a tick, that needs two entries of stream 0 and two of
the control stream in most ticks of such a run.

A core reset empties the buffer. At an SOB without EOB the buffer goes on:
the new burst's first tick is loaded three cycles after the old burst's
last one when the SOB was taken in phase 0, and four cycles after when it
was taken in phase 1 (every SOB of the testbench falls in phase 1).
Candidates of the old burst still in the buffer leave with the settings of
the old burst.

Trigger word
~~~~~~~~~~~~

==== ==============================================================
Bit  Meaning
==== ==============================================================
7    control trigger
6    physics trigger (at least one mask triggered)
5-4  zero
3-0  lowest-numbered triggered mask, zero when none
==== ==============================================================

Trigger queue, TTC sender and records
-------------------------------------

A trigger enters the trigger queue only when a record slot can be reserved
in the record FIFO and neither CHOKE nor ERROR is asserted at the core.
Otherwise it is dropped whole and counted by cause (no credit, CHOKE,
ERROR). The check order is ERROR, CHOKE, credit.

The TTC sender in ttc_clk takes the trigger at the head of its FIFO. It
discards the trigger, with a count by cause, when ERROR is asserted, when
CHOKE is asserted, or when ``timestamp_now - trigger.timestamp >
TTC_MAX_AGE`` (default 39997 ticks, the 1 ms limit less the three-tick
message). It checks these every tick, also while BUSY is asserted, and waits
only when it would send. Each tick in which it waits with such a trigger at
its head counts one BUSY wait. Otherwise it sends the message and the
outcome is "sent". TRIG_VALID stays low for at least one tick between two
messages. A
trigger whose timestamp lies ahead of the TTC timestamp is never discarded
for age. TTC_MAX_AGE, like every other setting, takes effect at the next
accepted SOB, but it reaches the sender ahead of the core's copy, so a
commit close to the SOB can give the sender its new limit and leave the
core the old copy (interface document, section Configuration commit). A
trigger that meets the queue during a TTC loss or its flush
is dropped and counted as a no-credit drop. Every outcome returns to the core in order. A
record leaves for the farm only when its outcome is "sent". Any other
outcome frees its slot. The farm therefore holds the triggers that the TTC
system received, except for those whose record a TTC clock stop or a loss
of lock of the TTC PLL costs (section TTC clock stop) and those whose record
a core reset finds not yet sent.

Every trigger carries a tag (its record slot and a wrap bit) to the TTC
sender, and its outcome returns with the same tag. The core applies an
outcome only to the oldest waiting record with an equal tag.

The sender holds every outcome for CONFIRM_TICKS = 24 ticks before it
returns it, a discard from the tick of its decision and "sent" from the
tick at which the TTC system samples the third beat. Outcomes therefore
return in the order of their decisions. A trigger is at the TTC side from
its forwarding until its outcome has crossed back, about 33 ticks for a
message, and the queue keeps at most three triggers there, so the sender
keeps up with about 3.6 million triggers a second. During BUSY a trigger
reaches the head only when one of the three ahead of it has returned, so
an age discard can come up to 33 ticks after TTC_MAX_AGE has passed. A
message is never sent past the limit, because the age is checked again at
the head.

On TTC loss the core first applies every outcome that has already crossed,
then gives every trigger still without an outcome the outcome "lost",
counts it and frees its record slot, and only then resets both crossings.
This is done before the core accepts the next SOB. The sender drops every
outcome that it still holds when it sees the loss, so those triggers are
lost too. The rules were model-checked as described in the verification
document, without the hold.

A core reset empties the queue, the trigger and outcome crossings and the
record crossing. The scalers count a trigger at index 0x84 at the core_clk
edge after the cycle in which it leaves the core, and the queue decides on
it one cycle later. A drop or an outcome is counted at the edge after its
decision. The reset reaches the trigger path asynchronously, so it keeps
every count made before it and cuts the rest:

* A trigger counted at the last edge before the reset meets no queue. It
  stays counted at 0x84 and has no queue decision, TQ line, TTC message or
  record. The trace names it in a TCUT line printed at the reset.
* A drop decided at the last edge before the reset has its TQ line and is
  not counted.

This is the rule, rather than an RTL change that counts a trigger in the
cycle of its queue decision, because that change would move every count of
0x84 by a cycle against the rules of section SOB without EOB and change
both released images. A burst that a core reset ends is flagged, and its
conservation is held only to bounds. The model keeps the count of every
trigger that a TCUT line names, takes every other trigger without a TQ line
after the reset as never counted, and counts a drop only when the core_clk
edge after its TQ line comes before the CRST line. The case
``reset_core_in_flight`` has one trigger named by a TCUT line in each
variant, and in variant B also a CHOKE drop decided 2.8 ns before the
reset and not counted.

Record FIFO and credit
~~~~~~~~~~~~~~~~~~~~~~

The record FIFO is the trigger queue's ring of 512 slots. A trigger takes
a slot in the cycle it is queued and keeps it until the record builder has
written its record into the record crossing to local_clk, or has passed
over it because its outcome is not "sent". The builder takes the slots in
order, each once its outcome is back, and skips a discarded one in two
cycles. A record takes 25 core_clk cycles to write (24 words and a word
that carries the burst number for the packetizer), and it needs a free slot
of the crossing, which holds 32 entries of 32 words, records and end-of-burst markers
alike. The packetizer frees a record's crossing slot when it hands the
record's last byte to the transmit MAC, four local_clk cycles before that
byte starts on the wire. The read pointer crosses to core_clk through two
flip-flops, and a waiting builder starts the next record at the third
core_clk edge after the pointer moved. The queue slot is free for a new
trigger in the cycle after the record's last word has been written.

A trigger that meets the queue while all 512 slots are taken is dropped
whole: it gets no TTC message and no record, it is counted at index 0x85
(no credit) and its TQ line shows N. Nothing else is dropped for lack of
room. Every queued trigger goes on to the TTC sender without waiting for
the records ahead of it, and every "sent" outcome gives a record that
reaches the farm, because the builder waits for the crossing and the
packetizer for the link. A full frame of 15 records takes 1,514 bytes of
link time with preamble, FCS and gap, so the farm port carries at most
1.24 million records a second. Above that rate the crossing fills first
and then the queue, and from then on a trigger is queued only when a
record has left the port, so the drops follow the farm link. The 544
records that the queue and the crossing can hold take 440 µs to send, and
the end-of-burst copy waits for them (section End of burst).

TTC clock stop
~~~~~~~~~~~~~~

The TTC PLL keeps ttc_clk running after TTC_CLK stops (clock and reset
plan, section TTC loss), so the sender drives beats that the TTC system
never samples, and it cannot see the missing edges itself. The hold makes
sure that the loss reaches the sender before the "sent" outcome of any
message that the TTC system did not receive whole. Counted from the last
TTC_CLK rising edge E, the loss reaches the sender within these delays:

============================================== ================== ==========
Step                                           Delay at most      Source
============================================== ================== ==========
TTC PLL reports loss of lock                   16 ticks           *assumed*
Lock synchronizer and two registers, local_clk 4 cycles, 32 ns    RTL
Synchronizer into core_clk                     2 cycles, 25 ns    RTL
Synchronizer into ttc_clk and the acting edge  3 cycles, 75 ns    RTL
Total                                          532 ns, 21.3 ticks
============================================== ================== ==========

The sender therefore acts on the loss at edge E + 21 at the latest. A
message whose third beat is sampled after E, at edge E + 1 or later, would
return "sent" at edge E + 25 or later, so it is always dropped, with a
margin of four ticks. The trigger is lost, counted at index 0x8C, and has
no record.

The loss cannot reach the sender earlier than the PLL reports it. The
testbench drops the lock exactly 16 ticks after E, and the sender then acts at
edge E + 20 or E + 21. A message whose third beat was sampled at E - 5 or
earlier then returns "sent", one sampled at E - 3 to E is lost although
the TTC system received it, and one sampled at E - 4 can end either way.
A PLL that reports the loss sooner widens this window by the same number
of ticks. Such a trigger is counted as lost and has no record, and the
records and scaler records of the burst carry the TTC-loss flag. The model
adopts the outcome that the RTL logs for a message in the window from E - 5
to E - 3, and reports any other outcome as a difference.

A loss of lock while TTC_CLK keeps running costs records in the same way.
The sender acts on it at an edge 3.5 to 5.3 ticks after the PLL reports it
(the last three steps of the table) and drops every outcome that it holds. A
message whose third beat the TTC system sampled in the CONFIRM_TICKS (24
ticks) before that edge, or later, is therefore lost, counted at index 0x8C
and has no record, although the TTC system received it. Counted from the
PLL's report, this is every message sampled less than 18.7 ticks before it
and none sampled more than 20.5 ticks before it. The outcome of a message in
between is free.

TTC message
~~~~~~~~~~~

A message is three consecutive ttc_clk beats with TRIG_VALID high:

==== ==========================================================
Beat TRIG_DATA[15:0]
==== ==========================================================
0    trigger word [15:8], fine time [7:0]
1    timestamp [31:16]
2    timestamp [15:0]
==== ==========================================================

Farm record
~~~~~~~~~~~

A record is 96 bytes. Trigger records:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0      8      record type, 0x01
1      8      flags: [7] merged, [6] control, [5] TTC loss seen this burst,
              [2:0] reference stream
2      8      trigger word
3      8      fine time
4-7    32     timestamp
8-11   32     record sequence number, from 0 at every SOB
12-13  16     triggered masks
14-15  16     fired masks
16     8      member streams (bit r set for every merged reference)
17     8      variant, 0x0A or 0x0B
18-19  16     burst number, low 16 bits
20-59         five stream fields of 8 bytes, stream 0 first
60     8      spy entry count n, 0 to 3
61-63         zero
64-93         three spy entries of 10 bytes, of which the first n are used
              and the rest are zero
94-95         zero
====== ====== ================================================================

Bytes 0 to 59 are laid out as in release 1.0, so farm software of that
release reads a trigger record unchanged. It must skip records of a type
that it does not know, because spy records (type 0x03) share frames with
trigger records (section Late-primitive spy).

Stream field, 8 bytes:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0      8      [7] found, [6] searched
1      8      fine time, zero when not found
2-3    16     ID, zero when not found
4-5    16     d in fine units, sign-extended, zero when not found
6-7    16     zero
====== ====== ================================================================

Bit 6 is set in every field of a record with a search, the reference
stream's own field included. A variant A control record of stream c other
than 0 has no search and sets bit 6 in field c alone.

Farm frames are UDP datagrams from PHY5 to the farm address in registers
FARM_*. The payload is an 8-byte header and up to 15 records:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0-1    16     0x4C30
2      8      record count, 1 to 15
3      8      [0] last frame of the burst
4-5    16     frame sequence number, from 0 at every SOB
6-7    16     burst number, low 16 bits
====== ====== ================================================================

A frame leaves when it has 15 records or when its oldest record has waited
FARM_FLUSH ticks (default 800, 20 µs). The end of a burst closes the last
trigger frame at once, and no frame mixes two bursts, or scaler records
with records of another type. Trigger and spy records share frames in the
order in which the builder wrote them, and the record count of the header
counts both. The frame sequence number restarts at 0 when the burst changes. A record costs
``96 + 74/15 = 100.9`` bytes on the wire, so 1 MHz of records takes 81 % of
the link.

Scaler records
~~~~~~~~~~~~~~

After the end-of-burst copy, the record builder sends the scaler bank as a
numbered series of scaler records behind the last trigger record. A scaler
record has type 0x02, flags in byte 1 ([0] SOB without EOB, [1] TTC loss in
this burst), the record index in bytes 2-3, the number of records in the
series in bytes 4-5, the burst number in bytes 6-7, the index of its first
scaler in bytes 8-9, zero in bytes 10-15, and twenty 32-bit scalers in bytes
16-95. The series covers all 256 words of the bank in 13 records, the last
padded with zeros. Flag bit 2 is set when the copy was taken after a
time-out of 65535 ticks instead of a drained trigger path. Only trigger
records count as records sent. The scaler list is in the interface document.

End of burst
~~~~~~~~~~~~

The end-of-burst copy is taken when the sweep has passed the EOB time, then
EOB_GRACE ticks (default 4000, 100 µs) have passed and every record ahead of
the burst's end-of-burst marker has left for the farm. An SOB that arrives
with no EOB before it takes the copy first, flagged.

The end-of-burst marker closes the burst's farm data. The trigger queue
places it in phase 1 of the tick in which ``now`` reaches
``E + D + EOB_GRACE + 2``, where E is ``now`` in the cycle that took the
EOB, so it follows every trigger that met the queue before that cycle. The
record builder writes the marker into the record crossing in its turn, and
the packetizer asks for the copy once it has handed the last record ahead
of the marker to the transmit MAC. The scaler records follow the copy.

A trigger that meets the queue in the marker's cycle or later comes from
primitives that arrived after the EOB. It is sent to the TTC system like
any other, and its record (and a spy entry, once there is one) follows the
marker: it leaves after the burst's scaler records, carries the burst's
number, continues the burst's record sequence numbers and goes in a frame
numbered from 0 again. Its FARM_FLUSH wait starts when the scaler records
have left. The record and its frame are counted at indices 0x8D and 0x8E
when the record's last byte and the frame's end are handed to the transmit
MAC, which is always after the copy. Until the news of the next SOB reaches
local_clk, two ticks after the SOB, they are counted in the burst's own
local_clk scalers, which only a snapshot then shows, and from then on in
the next burst's. The trigger's queue decision and outcome are counted in
the burst, in its end-of-burst copy when they come before the core's freeze
for the copy and after it otherwise. The end-of-burst copy of such a burst
therefore shows fewer records sent than outcomes sent. The packetizer
closes such a frame before the first record of the next burst, so no frame
mixes two bursts.

The case ``eob_with_beam`` keeps the beam on for 10 µs after the EOB of
burst 1, which is as long as its EOB_GRACE. One trigger meets the queue one
core_clk cycle after the marker. Its record waits FARM_FLUSH (20 µs) after the end
of burst 1's scaler records and leaves in a frame of its own just before
the SOB of burst 2. Its last byte is handed to the MAC about 1 µs after
that SOB has reached local_clk, so burst 2's copy counts the record and its
frame, and burst 1's copy counts 21 records sent for 22 triggers sent.

The core goes on running after the copy until the next SOB. A frame that
reaches it after the copy is read, checked and classified like any other,
and it is counted in the scalers of the burst, which go on counting but no
longer reach the end-of-burst copy. Its primitives are also counted in
PRIM_AFTER_COPY of their stream, which the end-of-burst copy of the next
burst carries. Until the next SOB a snapshot on request shows all of these
counts. In operation such a primitive is late, because the copy comes after
the sweep has passed the EOB by the grace time, and it is dropped and
counted as late. Only a primitive with a timestamp after the EOB can still
be accepted after the copy. It is then stored and swept, and its trigger
follows the marker as above. The model follows the marker for every trigger
of an entry stored before the copy, but it ends the sweep at the copy, so it
reports a primitive accepted after the copy as not modelled.

SOB without EOB
~~~~~~~~~~~~~~~

An SOB without EOB ends the sweep of the old burst at centre S - 1, where S
is ``now - D`` in the cycle that takes the SOB. Entries at S and later stay
accepted but are never swept. BURST_TICKS of that burst counts the ticks
from its SOB to the new SOB, both counted.

The SOB takes the flagged end-of-burst copy at once. The core_clk scalers of
the old burst are frozen with the events of the cycle that takes the SOB and
of the two cycles after it. The local_clk scalers are frozen when the news
of the SOB reaches local_clk, about two ticks later. Work of the old burst
that is still in flight goes on and is counted in the new burst as follows:

* The lanes, masks and merge finish every centre up to S - 1 with the old
  configuration and downscaler counts. Each event reaches the scalers a
  fixed number of cycles after the window strobe of its centre (table
  below), and it is counted in the old burst only when that cycle is at most
  two cycles after the cycle of the SOB.
* A trigger that meets the trigger queue in the cycle of the SOB or earlier
  has its record in the old burst. A later one has its record in the new
  burst, with the new burst number and a sequence number from 0, ahead of
  the new burst's own records, although it carries a timestamp of the old
  burst. Because the TTC sender restarts its timestamp at the SOB, such a
  trigger is never discarded for age.
* A queue drop and an outcome are counted in the burst whose core_clk
  scalers are open in the cycle after the event, and a trigger leaving the
  core in the burst that is open in its own cycle. A record and a farm frame
  sent are counted in the burst whose local_clk scalers are open when the
  record's last byte or the frame's end leaves.
* A primitive that the unpack reads after the SOB belongs to the new burst
  and is classified against the new timestamp.

==================================================== =======================
Event                                                Cycles after the strobe
==================================================== =======================
Swept entry                                          0
Mask firing and triggering of entry 0                9
Mask firing and triggering of entry 1                10
Control primitive and control trigger of the tick    11
Candidate                                            14
Join of a candidate in the merge (variant B)         17, plus the cycles it
                                                     waited in the ordering
                                                     buffer and the number
                                                     of candidates sent
                                                     before it in its tick
==================================================== =======================

A tick with eight or more candidates counts the eighth and later ones one
cycle later, because at most seven are counted in a cycle. The scaler records of the old burst leave
behind its last trigger record. Its conservation does not hold, because its
unswept entries are lost, and only the new burst is held to it. To have
every trigger of the old burst counted in it, the run control must keep the
beam off for the horizon plus the farm flush time before such an SOB.

A frame that the unpack is reading when such an SOB comes is split at the
SOB. Its primitives read up to the freeze count as received in the old
burst. Those that reach the store after the SOB are classified against the
new timestamp, and because they carry a timestamp of the old burst they
are normally counted as future in the new burst and dropped. A primitive
read in the few cycles before the freeze can therefore be received in the
old burst and classified in the new one. The trace shows in which burst
each primitive was classified, but not the cycle in which the unpack read
it, so the model does not follow this split and reports such a frame as
not modelled. This is not worth modelling, because with the beam off before
the SOB, as above, no frame is in flight, and the case
``sob_without_eob_beam``, which keeps the beam on, is a listed miss.

Late-primitive spy
------------------

A primitive that the insert stage classifies as late is counted at PRIM_LATE
as before and, when the spy is enabled for its stream, forwarded to the farm
as a spy entry. Entries travel in bytes 60 to 95 of trigger records, three
at most, and in spy records of their own, eight at most. At the end of a
burst the builder writes every entry still queued, so that a burst's entries
leave ahead of its scaler series.

Spy entry
~~~~~~~~~

An entry is 10 bytes. The timestamp keeps all 32 bits, because a burst spans
28 bits of ticks, and the lateness needs more than the five bits that an
8-byte layout would leave, because a late primitive is at least
``D - G - 1`` ticks old.

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0      8      stream, 0 to 4
1      8      fine time
2-3    16     ID
4-7    32     timestamp t
8-9    16     lateness, saturating at 0xFFFF
====== ====== ================================================================

The lateness is the number of ticks by which the primitive missed the late
edge, ``L + G - t`` with L the last slot read by the sweep at its
classification (section Insert). A primitive on the edge has lateness 0.
Stream, fine time, ID and timestamp are those of the primitive as the
insert stage saw it, after the alignment offset.

Collector
~~~~~~~~~

Each stream can deliver one late primitive a tick, five a tick in all, while
a FIFO takes one write a cycle, two a tick. Each stream therefore has a
staging FIFO of 32 entries ahead of a round-robin that moves one entry a
cycle into the spy FIFO of 512 entries. Both sit in the shell in core_clk,
between the insert stages and the record builder.

A late primitive is queued or refused in the cycle in which the insert
stage counts it at PRIM_LATE, the cycle after its classification. It is
queued when the spy is enabled for its stream (SPY_CFG) and fewer than 32
entries of its stream are in the staging FIFO or on their way to it at the
start of that cycle. Otherwise it is refused. Both are counted per stream in
that same cycle, so for every stream, in every snapshot and every
end-of-burst copy, ``PRIM_LATE = SPY_QUEUED + SPY_REFUSED``, and every case
checks this. The insert stage computes the lateness together with the
classification, and a queued entry is written into its staging FIFO at the
end of the cycle after the count.

In each cycle the round-robin takes the first staging FIFO after the one it
served last, in stream order, that holds an entry written before that
cycle, and chooses its oldest entry, provided that fewer than 512 entries
are in the spy FIFO or on their way to it at the start of the cycle. After
a core reset stream 0 is served first. A chosen entry counts at once
against the 512 places and leaves its staging FIFO's 32. It is read in the
next cycle and enters the spy FIFO in the cycle after that, two cycles
after it was chosen. An entry queued in cycle C can therefore be chosen in
cycle C + 2 and enter the spy FIFO in C + 4 at the earliest. A full spy
FIFO stops the round-robin, so entries back up into the staging FIFOs and
are refused there when those are full. Nothing is refused anywhere else.

The depths follow from the rates. A late frame delivers one primitive a tick
per stream for as many ticks as it has primitives, 55 for a board frame of
streams 0 to 3. With k streams late at once, each staging FIFO fills by
``1 - 2/k`` entries a tick, 18 entries for a full frame on three streams and
33 on all five, so 32 entries hold a full frame on up to four streams and
all but the last primitive or two on five. The spy FIFO of 512 entries holds
about 9 frames' worth, and it drains at up to three entries per trigger
record and eight per spy record.

An entry is in the spy FIFO, and counts in N below, from the cycle after
the one in which it enters. Its wait starts in the cycle in which it enters.
The wait is counted in ticks by a counter of the collector that steps at
the end of every cycle in which the time base is in phase 1. It keeps
stepping outside a burst and through an SOB and a TTC loss, and only a core
reset clears it. Within a burst it steps with ``now``.

Trigger records
~~~~~~~~~~~~~~~

A trigger record takes ``n = min(3, N)`` entries from the head of the spy
FIFO, where N is the number of entries in the spy FIFO at the start of the
cycle in which the builder finds a free crossing slot for the record, the
cycle before it writes the record's first word. It takes them whatever
their wait, so at a high trigger rate entries leave within a few
microseconds. A write that a crossing reset cuts keeps its entries and
writes them again with the record. The entries leave the spy FIFO at the
end of the cycle of the take and are held by the builder until the
record's last word is written.

Spy records
~~~~~~~~~~~

A spy record is 96 bytes:

====== ====== ================================================================
Byte   Width  Field
====== ====== ================================================================
0      8      record type, 0x03
1      8      flags: [5] TTC loss seen this burst, [4] written at the end of
              the burst
2      8      entry count, 1 to 8
3      8      variant, 0x0A or 0x0B
4-7    32     spy record sequence number, from 0 at every SOB
8-9    16     burst number, low 16 bits
10-15         zero
16-95         eight spy entries, of which the first count are used and the
              rest are zero
====== ====== ================================================================

Trigger records keep their own sequence numbers, so a spy record leaves no
gap in them. The builder starts a spy record only in a cycle in which it is
idle, no trigger record is ready to be built (no record FIFO slot has its
outcome back) and no burst boundary is queued, an accepted SOB counting
from the cycle in which it reaches the builder, and only when all of the
following hold:

* the spy FIFO is not empty,
* the entry that was at its head two cycles earlier had then waited at
  least the flush time of its stream (SPY_CFG, default 800 ticks),
* at least SPY_INTERVAL ticks (default 288) have passed since the start of
  the previous spy record, end-of-burst ones included, or no spy record has
  been started since the last core reset, and
* the crossing has a free slot.

In that cycle it takes ``min(8, N)`` entries, N counted at the start of the
cycle, and it writes the record's first word two cycles later, unless a
crossing reset comes in between. The start of a spy record is the cycle of this
take. The flush time is seen two cycles late because the wait is compared
in two registered steps, so a spy record starts at the earliest two cycles
after its head entry has reached the flush time. The interval keeps the spy's share of the farm link at or below one record per
7.2 µs. At 1 MHz of triggers a trigger record costs 100.9 bytes of link time
and spy records add at most ``100.9 / 7.2 = 14.0`` bytes a microsecond, 114.9
bytes per trigger record in all, within the 115 of the requirements. Because
a spy record waits for a cycle in which no trigger record is ready, it never
takes a trigger's record slot or credit and never delays its TTC message.
Entries beyond what trigger records and the interval can carry back up into
the spy FIFO and are refused when it is full.

End of burst
~~~~~~~~~~~~

When the builder reaches the end-of-burst boundary, forced ones after an SOB
without EOB included, it notes the number N of entries queued by the start
of that cycle, the first in which it is idle at the boundary, whether they
are in the staging FIFOs, on their way or in the spy FIFO. From the next
cycle on it writes all N in spy records of eight (the last one shorter),
with flag bit 4 set, without the flush time and the interval, each started
with a take in a cycle in which the crossing has a free slot. Only then does
it write the end-of-burst marker, so these entries leave ahead of the
burst's scaler series and the end-of-burst copy needs no wait of its own. An
entry queued after that cycle is written after the marker, by the usual
rules, like a trigger record after the marker (section End of burst).

Special cases
~~~~~~~~~~~~~

SOB without EOB
   Entries are counted as queued or refused in the burst whose core_clk
   scalers are open in the cycle of the count, and they stay in the FIFOs.
   Those still queued when the builder reaches the forced end-of-burst
   boundary leave ahead of the old burst's scaler series. Entries queued
   later are written in the new burst's records with its burst number,
   although they were counted in the old one.

TTC loss
   The staging and spy FIFOs keep their entries, like the record FIFO, and
   the builder goes on writing spy records.

Core reset
   The staging FIFOs, the spy FIFO, the entries on their way between them
   and any entries that the builder has taken for a record that it has not
   finished writing are cleared. The collector keeps their number, from the
   count of each queued entry to the last word of its record, in a counter
   that only the base reset clears. It takes that number once the reset has
   passed a two-flop synchronizer and adds it to SPY_DISCARDED at three a
   cycle at most, from the fourth or fifth cycle after the reset is
   asserted, so every discard is counted in the burst in which the reset
   came. The queued count of the burst stays as it was. A record that was
   written into the crossing before the reset and is lost with the crossing
   takes its entries with it uncounted, like the trigger record that it
   may be.

Commit
   SPY_CFG and SPY_INTERVAL, like every other setting, take effect at the
   next accepted SOB. A stream whose spy is disabled has its late
   primitives refused from that SOB on, and its entries already queued are
   still written. A change of HORIZON changes the lateness of later
   entries only.

CHOKE, ERROR and BUSY
   They act on triggers only. Fewer trigger records leave the builder idle
   more often, so spy records take more of the entries.

Network addresses
-----------------

Port p answers to MAC address 02:4C:30:00:00:0p and IPv4 address 10.48.0.(10
+ p). Each port answers ARP requests for its own address with an ARP reply
to the requester. Every other ARP packet, a malformed one included, is
dropped and counted at FRAMES_REJECTED. Farm frames leave PHY5 from UDP port
19504 to the address in registers FARM_MAC, FARM_IP and FARM_PORT (defaults
02:4C:30:00:01:00, 10.48.1.1 and 19504), with IPv4 identification zero, TTL
64 and the don't-fragment flag set, and UDP checksum zero.

While PHY_RESET holds PHY p in reset, transmit port p starts no frame. A
frame in progress when the bit is set is finished first, and PHY_RESET_N
falls only after it. Farm frames wait in the record FIFO until the bit is
cleared, and register responses and ARP replies wait in their transmit MAC.
A trigger that finds the record FIFO full meanwhile is dropped at the queue
and counted as a no-credit drop.

A receive port leaves reset only between frames. Its MAC stays in reset
while the port's RXC is not present (interface document, register
CLOCK_STATUS) or DOMAIN_RESET holds it, and the request is released
through two flip-flops in the port's RXC. The MAC then takes a frame only
after it has sampled RX_DV low, so it never sees a frame that ended before
its release and drops the frame that RX_DV carries in its first cycle out
of reset whole, without a count, a response or an ARP reply. At power-up
every receive reset request falls 4097 local_clk cycles after the release
of the local reset, at 35.3153 µs in the testbench, and each MAC first
samples RX_DV at the third rising edge of its RXC after that, at 35.3378 µs
for port 6. The trace prints that edge and the RX_DV sampled there in an
RXUP line. The model checks the edge against this rule, within a
nanosecond, and takes from the line whether the frame near the edge was
dropped. RX_DV at the MAC follows the pins by about 26 ns. The case
``rx6_release_cut`` starts a register request 28 ns before the release of
port 6 and gets no response, and ``rx6_release_request`` starts it 24 ns
before and is answered. After a domain reset or a base reset the same rule
holds, and the model keeps its bands around those resets (verification
document, section Resets and their cases).

Register access
---------------

Registers are read and written with UDP datagrams to PHY6, port 19505
(0x4C31). A request has an 8-byte header and, for a write, the data words.
All words are 32 bits, big-endian, and addresses count words.

====== ====== ================================================================
Byte   Width  Request field
====== ====== ================================================================
0-1    16     sequence number, echoed
2      8      opcode: 0x01 read, 0x02 write
3      8      word count n, 1 to 64
4-5    16     first word address, incremented for each word
6-7    16     zero
8-     32 n   write data (writes only)
====== ====== ================================================================

The response goes to the source MAC, IPv4 address and UDP port of the
request, from UDP port 19505. It repeats bytes 0 to 5 of the request with
bit 7 of the opcode set, carries a status in byte 6 (0 done, 1 bad opcode,
2 bad count or length, 3 unmapped or read-only address) and zero in byte 7,
and is followed, for a read with status 0, by the n words read. A request
with a non-zero status has no effect and returns no data. Requests are
served one at a time in order of arrival.

Configuration
-------------

Configuration registers are written to a shadow copy in local_clk. A commit
(CONTROL.COMMIT) checks the shadow copy, refuses it with STATUS.CONFIG_ERROR
when a field is out of range, and otherwise copies it to the committed copy,
which also lives in local_clk. The core takes the committed copy at the next
SOB that it accepts, and never between SOBs, because the horizon, offsets,
windows and masks decide which primitives are swept. STATUS.CONFIG_PENDING
is set from the commit to that SOB. After any core reset the core reloads
the committed copy before it accepts an SOB. A read of a configuration
register returns the shadow copy. The committed copy is read at the same
offset in the committed block.

Budgets
-------

Latency
~~~~~~~

A primitive waits in the store until the sweep reaches it, D after its own
timestamp. The lanes, masks, ordering and merge add under 1 µs, the trigger
queue and the crossing to ttc_clk a few ticks, and the message three ticks.
With the default D of 30 µs a trigger reaches the TTC system about 31 µs
after its timestamp. The limit is 1 ms ("L0TP+: the Upgrade of the NA62
Level-0 Trigger Processor", section 1), and the largest horizon of 1529
ticks (38 µs) keeps the normal latency below 4 % of it. BUSY can delay a
message without bound, so the sender discards any trigger older than
TTC_MAX_AGE, which leaves every message that is sent inside the limit.

Block RAM
~~~~~~~~~

============================================ ====== ====== ===========
Unit                                         A      B      EBR each
============================================ ====== ====== ===========
Frame FIFOs, 512 x 50 bits, ports 0 to 4, 6  12     12     2
Time-slot stores, 5 x 2 copies x 2048 x 72   80     80     8 a copy
Configuration image and two scaler banks     7      7
Trigger queue and record FIFO                10     10
Farm crossing, 32 slots x 32 words x 32 bits 2      2      2
Spy FIFO, 512 x 107 bits                     3      3      3
Ordering payload, 16 x 138 bits a source     8      20     4
Total of 208                                 122    134
============================================ ====== ====== ===========

The counts are those of the joined netlists of commit de21114 (A) and
of its RTL at f7094f0 (B), made by ``make synth`` (run record, Synthesis
of the late-primitive spy). The requirements estimate 116 and 119, with 21 EBRs for the
MACs. The transmit MACs send from their sources without a buffer, and the
masks and the merge keep their state in flip-flops. The ordering payload
moved into block RAM because in distributed RAM it took the densest wiring
of B's core. The staging FIFOs of the spy (5 x 32 x 72 bits) and the
builder's entries (8 x 80 bits) are in distributed RAM, because each
staging FIFO takes a write in the same cycle as the others. The 86 spare
EBRs of A and 74 of B stay as margin.

Logic
~~~~~

The requirements' estimates are 37,500 LUTs for A and 54,400 for B, 45 %
and 65 % of the device's 83,640. The measured figures of each unit out of
context, and of both variants, are in the run records. No multipliers are
used.

Clocks and pins
~~~~~~~~~~~~~~~

The design has ten primary clocks: seven RGMII receive clocks, local_clk,
core_clk and ttc_clk. It uses two PLLs and 130 of the package's 259 user
I/O, listed in the pin and bank plan.

Units and internal interfaces
-----------------------------

The shell is everything except the lanes, masks, ordering and merge, which
form the variant core (module ``l0tp_variant_core``, parameter VARIANT 0 for
A and 1 for B).

=================== ============ ===========================================
Module              Clock        Job
=================== ============ ===========================================
l0tp_top            all          pins, I/O cells, PLLs, shell and core
l0tp_io_ecp5        pins         DDR input and output cells, delays, PLL
                                 wrappers, with behavioural models for
                                 simulation
l0tp_rgmii_rx/tx    rx_clk/local RGMII to byte stream and back
l0tp_mac_rx         rx_clk       preamble, FCS, address, ARP, IPv4 and UDP
                                 checks, payload to the frame FIFO
l0tp_frame_fifo     rx to core   48-bit frame FIFO, commit on good FCS,
                                 gray committed pointer that steps by one
l0tp_mac_tx         local_clk    ARP reply, control responses, farm frames,
                                 FCS
l0tp_unpack         core_clk     stream header, sequence check, timestamp
                                 alignment, one primitive per tick
l0tp_slot_store     core_clk     late and future checks, lateness, insert,
                                 clear, sweep window
l0tp_timebase       core_clk     now, phase, SOB and EOB, epoch, taking the
                                 configuration, TTC-loss hold
l0tp_lane           core_clk     one coincidence search
l0tp_variant_core   core_clk     lanes, masks, downscaling, control
                                 counter, ordering, merge (B)
l0tp_trigger_path   core, ttc,   trigger queue, record FIFO with
                    local        reservations, outcomes, spy collector,
                                 record builder, farm packetizer
l0tp_spy_collector  core_clk     late entries queued or refused, staging
                                 FIFOs, round-robin, spy FIFO, head wait,
                                 spy interval, entries discarded at a core
                                 reset
l0tp_ttc            ttc_clk      TTC inputs, timestamp, sender
l0tp_control        local_clk    register protocol, registers, commit,
                                 scalers and snapshot banks, MDIO, PHY
                                 resets, clock monitor
=================== ============ ===========================================

Between each store and the spy collector, a late strobe in the cycle of
the late count and the late entry (fine time, ID, timestamp and lateness),
held for that cycle and the next. Between the collector and the record
builder, the spy FIFO's count, the head's flush flag and the interval flag,
and a take with its count, after which the entries come back one a cycle,
the first two cycles after the take.

Between the store and the variant core, each stream delivers a ``window_t``
(three slots of two ``hit_t``, live flags already resolved against epoch and
lap) together with the centre tick S, once per tick. Between the variant
core and the trigger path, a ``trigger_t`` with a valid strobe, at most one
per cycle and without back-pressure, because the queue decides at once
whether to take or drop it. Every signal between shell and core is
registered on both sides. Types are in ``l0tp_pkg``.

Simulation trace
----------------

With ``L0TP_TRACE`` defined, the RTL prints one line for every decision that
depends on the timing of a clock crossing. The model checks each line
against the band and adopts it. Fields are separated by one space, numbers
are hexadecimal without prefix.

=============================================== ==================================
Line                                            Printed when
=============================================== ==================================
``PRIM <stream> <t> <fine> <id> <d> <now>``     a primitive is classified,
                                                d is A, C, L or F
                                                (accepted, collision, late, future)
``FDROP <port> <board> <seq>``                  a good frame is dropped for lack
                                                of buffer space or in reset. An
                                                ARP request that meets its
                                                crossing busy or in reset has
                                                board and seq 0.
``TQ <t> <fine> <word> <d>``                    a trigger meets the queue, d is
                                                Q, N, K or E
``TTC <t> <fine> <d> <ts>``                     an outcome is decided, d is S, K,
                                                E, A or X
``SOB <now> <seq>``                             the core acts on SOB and takes
                                                the configuration copy seq
``EOB <now>``                                   the core acts on EOB
``TSOB <d> <ts>``                               the TTC block samples SOB at its
                                                timestamp ts, d is A, L or R
                                                (accepted, lock-out, crossing in
                                                reset)
``WAIT <t> <fine> <ticks>``                     a run of BUSY wait ticks of one
                                                trigger ends
``COVF <tick> <count>``                         the candidates of a tick are lost
                                                because the ordering buffer of the
                                                variant core is full
``HOLD <now> <centre>``                         the time base stops for a TTC loss
                                                or a ttc_clk reset, with the last
                                                centre slot swept
``CRST <now> <phase>``                          a core or base reset cuts the
                                                running time base
``RECV <stream> <count>``                       a core reset finds this many
                                                primitives received since the SOB
``SPY <stream> <t> <fine> <id> <late> <d>``     a late primitive is counted as
``<now> <phase>``                               queued or refused, d is Q or R,
                                                late is its lateness
``SPYTAKE <now> <phase> <kind> <count>``        the builder takes entries from
                                                the spy FIFO for a record, kind
                                                is T (trigger record), S (spy
                                                record) or E (spy record at the
                                                end of a burst). A trigger
                                                record that finds the spy FIFO
                                                empty prints no line.
``SPYDISC <count>``                             a core reset discards this many
                                                queued entries. It is printed
                                                on the reset's own edge for
                                                every core reset outside a base
                                                reset, also with count 0.
``TCUT <t> <fine>``                             a core reset keeps a trigger
                                                already counted at 0x84 from the
                                                queue
``RXUP <port> <dv>``                            the MAC of a receive port first
                                                samples RX_DV after its power-up
                                                reset, dv is that RX_DV
=============================================== ==================================
