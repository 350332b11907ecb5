Operations Guide
================

The trigger processor is run entirely through the network. Five readout
ports (PHY0 to PHY4) take the primitives of the five detector streams,
PHY5 sends trigger and scaler records to the farm, and PHY6 carries
register access. Triggers leave on the parallel TTC interface. The run
control talks to the processor through UDP requests to PHY6, and the
processor follows the burst structure that the TTC system gives it with
SOB and EOB. This guide is written for the run control, farm and readout
software. The register map and the formats are defined in the interface
document and the specification, and this guide uses their names and
addresses.

Network addresses
-----------------

Port p answers ARP for its own address, so you can reach every port by
its IPv4 address.

====== ==================== ============= ========= =====================
Port   MAC address          IPv4 address  UDP port  Use
====== ==================== ============= ========= =====================
PHY0   02:4C:30:00:00:00    10.48.0.10    19504     stream 0, RICH
PHY1   02:4C:30:00:00:01    10.48.0.11    19504     stream 1, CHOD
PHY2   02:4C:30:00:00:02    10.48.0.12    19504     stream 2, NA48-CHOD
PHY3   02:4C:30:00:00:03    10.48.0.13    19504     stream 3, MUV3
PHY4   02:4C:30:00:00:04    10.48.0.14    19504     stream 4, LKr
PHY5   02:4C:30:00:00:05    10.48.0.15    19504     farm records (source)
PHY6   02:4C:30:00:00:06    10.48.0.16    19505     register access
====== ==================== ============= ========= =====================

Register access
~~~~~~~~~~~~~~~

Send a UDP datagram to PHY6, port 19505. A request has an 8-byte header
and, for a write, up to 64 data words. All fields are big-endian and
addresses count 32-bit words. The response goes back to the source
address and port of the request.

The two examples below read STATUS and write the first two words of mask
0. The sequence number is yours to choose, and the response echoes it.

================================ ============================================
Bytes                            Meaning
================================ ============================================
``00 2A 01 01 00 02 00 00``      request 0x002A, read, 1 word, from 0x0002
``00 2A 81 01 00 02 00 00``      response header, status 0 (done)
``xx xx xx xx``                  the word read
``00 2B 02 02 01 40 00 00``      request 0x002B, write, 2 words, from 0x0140
``00 01 00 01 00 00 00 84``      the two words for 0x0140 and 0x0141
``00 2B 82 02 01 40 00 00``      response, status 0, no data
================================ ============================================

The status in byte 6 of the response is 0 (done), 1 (bad opcode), 2 (bad
count or length) or 3 (unmapped or read-only address). A request with a
non-zero status has no effect at all, because every address is checked
before any word is touched. Requests are served one at a time. A request
that meets a full PHY6 frame FIFO is dropped unanswered and counted at
scaler 0x5A, so repeat any request whose response does not come, and use
the sequence number to tell a late response from the answer to the
repeat.

Power-up and PLL lock
---------------------

The local PLL makes local_clk (125 MHz) from the 25 MHz oscillator, and
everything in the device is held in reset until it locks. At lock every
register takes its reset value, the scalers clear, the configuration
(192 words of reset values) is written into the shadow and the committed
copy in about 3 µs, and all seven PHYs are held in reset for 10 ms. PHY6
therefore answers at the earliest 10 ms after lock plus the time that the
PHY needs to bring up its link.

The TTC PLL makes core_clk (80 MHz) and ttc_clk (40 MHz) from TTC_CLK.
The processor counts the TTC clock as present once ttc_clk has toggled
and the TTC PLL has reported lock without a gap for 4096 local_clk cycles
(32.8 µs). Until then TTC_LOST is set, and the image is still reachable.
A receive port counts its RXC as present after 4096 local_clk cycles
without a gap of 64 cycles, and a port without RXC is held in reset.

After power-up, check the image with the sequence below.

==== ======= ======== ============ ==========================================
Step Access  Address  Value        Register and expected contents
==== ======= ======== ============ ==========================================
1    read    0x0000                ID: 0x4C305450
2    read    0x0001                VERSION: 0x0001000A for variant A,
                                   0x0001000B for variant B
3    read    0x0025                CLOCK_STATUS: 0x0000037F, every RXC
                                   present (bits 6 to 0), ttc_clk toggling
                                   (bit 8), TTC PLL locked (bit 9) and the
                                   TTC clock not lost (bit 10 clear)
4    write   0x0003   0x00000004   CONTROL.CLEAR_STICKY
5    read    0x0002                STATUS: 0x00000001, TTC PLL locked and no
                                   sticky flag
==== ======= ======== ============ ==========================================

STATUS.TTC_LOST reads one after power-up until the TTC clock has been
present and you have cleared it, which is why step 4 comes before step 5.
The four LEDs show the same state: TTC PLL locked, core running, in a
burst and TTC lost, from led[0] to led[3].

The core itself waits for its first SOB. After the reset it takes the
committed configuration, clears its time-slot stores and only then
accepts an SOB. With the reset values no mask is enabled and the control
stream (stream 2) is downscaled by 65535, so you must configure the image
before the first burst (section Configuration).

Note that a loss of lock of the local PLL, for example after an
oscillator fault, is a full reset. The running burst is never copied, the
registers and the configuration return to their reset values and the
burst numbering starts again. You can recognize it by COMMIT_COUNT
reading zero, and you must configure the image again.

PHY reset and MDIO
------------------

PHY reset
~~~~~~~~~

PHY_RESET (0x0022) holds PHY p in reset while bit p is one. The transmit
port of that PHY first finishes the frame it is sending and starts no
other, and PHY_RESET_N falls after three local_clk cycles without TX_EN.
PHY_RESET_N rises one cycle after you clear the bit. What the port has to
send meanwhile waits: farm records wait in the record FIFO, and register
responses and ARP replies in the transmit MAC. PHY_INT (0x0023) shows
which INT_N inputs are low.

To reset the farm PHY, for example:

==== ======= ======== ============ ==========================================
Step Access  Address  Value        Effect
==== ======= ======== ============ ==========================================
1    write   0x0022   0x00000020   hold PHY5 in reset
2    wait                          the reset time of the PHY's data sheet
3    write   0x0022   0x00000000   release PHY5
4    wait                          the PHY's time to its first MDIO access
==== ======= ======== ============ ==========================================

Never set bit 6. PHY6 carries your own register access. Its response
waits for the bit to be cleared, and no request can reach the processor
to clear it, so access is lost until the local PLL locks again. While the
farm PHY is held, the record FIFO fills and further triggers are dropped
at the queue as no-credit drops (scaler 0x85), so reset PHY5 only between
bursts.

MDIO
~~~~

Two management buses serve the PHYs: bus 0 the left side (PHY0 to PHY3)
and bus 1 the right side (PHY4 to PHY6). MDC is local_clk divided by 52,
2.40 MHz, and a clause 22 transaction with its 32-bit preamble takes 64
MDC periods, 26.6 µs. The PHY addresses are those strapped on the board
(board hand-off, section PHYs).

A transaction starts when you write MDIO_CMD (0x0020):

===== ========= ===========================================
Bits  Field     Meaning
===== ========= ===========================================
27    BUS       0 left bus, 1 right bus
26    READ      1 read, 0 write
25:21 PHY       PHY address on the bus
20:16 REGISTER  PHY register address
15:0  DATA      write data
===== ========= ===========================================

MDIO_STATUS (0x0021) shows, for the bus named in the last MDIO_CMD
written, BUSY in bit 16 and the data of the last read on that bus in bits
15 to 0. To read register 1 of the PHY at address 1 on the left bus:

==== ======= ======== ============ ==========================================
Step Access  Address  Value        Effect
==== ======= ======== ============ ==========================================
1    write   0x0020   0x04210000   BUS 0, READ, PHY 1, REGISTER 1
2    read    0x0021                repeat until bit 16 is clear, at the
                                   earliest 26.6 µs later
3                                  bits 15 to 0 of the last read hold the
                                   register
==== ======= ======== ============ ==========================================

To write 0x1140 into register 0 of the PHY at address 2 on the right bus:

==== ======= ======== ============ ==========================================
Step Access  Address  Value        Effect
==== ======= ======== ============ ==========================================
1    write   0x0020   0x08401140   BUS 1, write, PHY 2, REGISTER 0, DATA
                                   0x1140
2    read    0x0021                repeat until bit 16 is clear
==== ======= ======== ============ ==========================================

A write of MDIO_CMD for a bus that is still busy is held until the bus is
free, and its response waits with it, up to 26.6 µs. You can therefore
send several writes to one bus without polling in between, but every other
request waits behind the held one. A command for the other bus does not
wait, because the two buses run independently. Because MDIO_STATUS
follows the bus of the last command, read the data of a read before you
send a command for the other bus.

Configuration
-------------

Every setting lives in the configuration block at 0x0100 to 0x01BF. You
write the shadow copy and then commit it. The commit checks every field,
copies the shadow into the committed copy, and the core takes the
committed copy at the next SOB that it accepts, never in mid-burst. A
read of 0x0100 to 0x01BF returns the shadow copy, and the committed copy
is read at the same address plus 0x200. Bits outside a field are cleared
on write.

Windows, offsets and horizon
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HORIZON (0x0100) is the time D in ticks that a primitive may take to
arrive, 64 to 1529, and it sets the trigger latency. STREAM_CFG of stream
j (0x0108 + j) holds the signed alignment offset in ticks, added to every
timestamp of the stream, in bits 15 to 0 and the half-window w_j in fine
units (1/256 tick, 97.66 ps) in bits 23 to 16. A primitive of stream j is
found in coincidence with a reference primitive when their times differ by
at most w_j. Example:

======== ============ ============ ==============================================
Address  Register     Value        Meaning
======== ============ ============ ==============================================
0x0100   HORIZON      0x000004B0   1200 ticks (30 µs), the reset value
0x0108   STREAM_CFG 0 0x00400000   RICH: offset 0, half-window 64 (6.25 ns)
0x0109   STREAM_CFG 1 0x0020FFFE   CHOD: offset −2 ticks, half-window 32
                                   (3.13 ns)
0x010A   STREAM_CFG 2 0x00400000   NA48-CHOD: offset 0, half-window 64
0x010B   STREAM_CFG 3 0x00600001   MUV3: offset +1 tick, half-window 96
                                   (9.38 ns)
0x010C   STREAM_CFG 4 0x00FF0000   LKr: offset 0, half-window 255 (24.9 ns)
======== ============ ============ ==============================================

The five STREAM_CFG words are consecutive and can go in one write request
of five words.

Masks, references and downscaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mask m (0 to 15) has eight words from 0x0140 + 8m. Word 0 holds the
enable in bit 0, the reference stream in bits 6 to 4 and the downscale
factor K in bits 31 to 16. Word 1 holds a two-bit presence code for each
stream j in bits 2j + 1 to 2j: 0 ignored, 1 required, 2 vetoed. Words 2 to
6 hold, for streams 0 to 4, the REQUIRE bits (15 to 0) that the found
primitive's ID must have set and the FORBID bits (31 to 16) that it must
have clear. A mask fires when every stream meets its condition, and it
triggers on every K-th firing, counted from the SOB. Variant A always
uses stream 0 (RICH) as the reference and ignores the reference field,
although the commit still checks it. In variant B each mask names its own
reference.

The first example sets two masks of variant A. Mask 0 takes every event
with a CHOD primitive and no MUV3 primitive. Mask 1 takes one in 100
events with an LKr primitive whose ID has bit 3 set and bit 0 clear.

================ ===================== ============ ============================
Address          Register              Value        Meaning
================ ===================== ============ ============================
0x0140           MASK 0, word 0        0x00010001   enabled, reference 0, K = 1
0x0141           MASK 0, word 1        0x00000084   CHOD required, MUV3 vetoed
0x0142 to 0x0146 MASK 0, words 2 to 6  0x00000000   no ID conditions
0x0148           MASK 1, word 0        0x00640001   enabled, reference 0,
                                                    K = 100
0x0149           MASK 1, word 1        0x00000100   LKr required
0x014E           MASK 1, word 6        0x00010008   LKr ID with bit 3 set
                                                    (REQUIRE) and bit 0 clear
                                                    (FORBID)
================ ===================== ============ ============================

The second example is for variant B. Mask 2 uses CHOD (stream 1) as its
reference and requires a RICH primitive. MERGE_WINDOW sets how far apart,
in fine units, the triggers of two references may lie and still be merged
into one.

======== ================ ============ ========================================
Address  Register         Value        Meaning
======== ================ ============ ========================================
0x0150   MASK 2, word 0   0x00010011   enabled, reference 1, K = 1
0x0151   MASK 2, word 1   0x00000001   RICH required
0x0102   MERGE_WINDOW     0x00000040   64 fine units (6.25 ns), the reset
                                       value
======== ================ ============ ========================================

To disable a mask, clear bit 0 of its word 0 and leave K between 1 and
65535. The commit checks K of a disabled mask too and refuses a zero.

The control stream passes its primitives through downscaled, for the
efficiency measurement. CONTROL_CFG (0x0101) names the stream in bits 2
to 0 and the factor in bits 31 to 16. For example, 0x03E80002 makes every
1000th NA48-CHOD primitive a control trigger. In variant A a control
stream other than stream 0 gets no search, and its records show the other
streams as not searched.

Other settings
~~~~~~~~~~~~~~

======== ============= ============ ==============================================
Address  Register      Reset value  Meaning
======== ============= ============ ==============================================
0x0103   EOB_GRACE     4000         ticks (100 µs) that the end-of-burst copy
                                    waits after the sweep passes the EOB
0x0104   TTC_MAX_AGE   39997        ticks after which the TTC sender discards a
                                    trigger, 1 ms less the three-tick message
0x0105   FARM_FLUSH    800          ticks (20 µs) that the oldest record of a
                                    farm frame may wait
0x0110   FARM_MAC_HI   0x0000024C   farm MAC address, bits 47 to 32
0x0111   FARM_MAC_LO   0x30000100   farm MAC address, bits 31 to 0
0x0112   FARM_IP       0x0A300101   farm IPv4 address (10.48.1.1)
0x0113   FARM_PORT     0x00004C30   farm UDP port (19504)
======== ============= ============ ==============================================

Late-primitive spy
~~~~~~~~~~~~~~~~~~

The spy forwards every primitive that arrives past the horizon to the farm
instead of only counting it. It is off at reset. Enable it per stream and
commit, and it acts from the next SOB:

======== ============= ============ ==============================================
Address  Register      Reset value  Meaning
======== ============= ============ ==============================================
0x0106   SPY_INTERVAL  288          least ticks (7.2 µs) between the starts of two
                                    spy records
0x0118+j SPY_CFG j     0x00000320   bit 16 enables the spy for stream j, bits 15
                                    to 0 are the flush time of its entries (800
                                    ticks, 20 µs)
======== ============= ============ ==============================================

Example, every stream enabled with the default flush time:

======== ============= ============ ==============================================
Address  Register      Value        Meaning
======== ============= ============ ==============================================
0x0118   SPY_CFG 0     0x00010320   stream 0 on, flush after 800 ticks
0x0119   SPY_CFG 1     0x00010320   stream 1 on
0x011A   SPY_CFG 2     0x00010320   stream 2 on
0x011B   SPY_CFG 3     0x00010320   stream 3 on
0x011C   SPY_CFG 4     0x00010320   stream 4 on
======== ============= ============ ==============================================

Late primitives first ride in trigger records, three to a record. Those
that have waited their flush time without a trigger record go out in spy
records of eight, at most one per SPY_INTERVAL. A shorter interval lets
more late primitives through at a low trigger rate, but below 288 ticks
spy records can take link time from trigger records at 1 MHz of triggers.
The scalers SPY_QUEUED and SPY_REFUSED of every stream add up to its
PRIM_LATE, so you can tell at once how many late primitives the farm did
not get and why (section Scalers and snapshot banks).

The processor sends farm frames straight to FARM_MAC and does not look
the address up by ARP, so FARM_MAC must be the MAC address of the farm
node or of the router in front of it. The farm address and FARM_FLUSH act
on the next farm frame after the commit rather than at the next SOB.
Change them between bursts, because a frame that starts while the commit
passes these words can take an address made of old and new words.

Commit
~~~~~~

==== ======= ================ ============ =====================================
Step Access  Address          Value        Effect
==== ======= ================ ============ =====================================
1    write   0x0100 to 0x01BF              the shadow words, in as many
                                           requests as you need
2    write   0x0003           0x00000001   CONTROL.COMMIT. The response comes
                                           after the check and the copy,
                                           about 3.5 µs after the request.
3    read    0x0002                        STATUS: bit 5 (CONFIG_ERROR) clear
                                           and bit 4 (CONFIG_PENDING) set
4    read    0x0005                        COMMIT_COUNT: one more than before
                                           the commit
==== ======= ================ ============ =====================================

When CONFIG_ERROR is set, the commit was refused and nothing changed.
COMMIT_ERROR (0x0006) then gives the address of the first word out of
range: HORIZON outside 64 to 1529, a control or reference stream above 4,
or a factor of zero. Correct the word and commit again. You can read the
committed copy back at 0x0300 to 0x03BF.

A commit may be made during a burst. The running burst keeps its settings,
and the core takes the new copy at the next SOB that it accepts, when
CONFIG_PENDING clears. The copy reaches the core a few microseconds after
the commit's response (interface, section Configuration commit), so for a
commit made that close to an SOB it is free whether that SOB or the next
one takes it. Read CONFIG_PENDING after the SOB to know which. Of several
commits in one burst, the last one that has reached the core is taken. A
core reset keeps the committed copy and the core takes it again at its
first SOB.

Burst cycle
-----------

The TTC system opens a burst with SOB and closes it with EOB, each a pulse
one TTC period wide. A burst runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - What you see
   * - SOB accepted
     - BURST (0x0004) counts up, STATUS.IN_BURST and STATUS.CORE_RUNNING
       are set, CONFIG_PENDING clears if a commit was waiting, every
       scaler starts again from zero, and the record and frame sequence
       numbers of the farm restart at 0. The TTC timestamp restarts at
       zero.
   * - During the burst
     - Triggers go to the TTC system and their records to the farm. You
       can take scaler snapshots at any time.
   * - EOB
     - STATUS.IN_BURST clears. The core keeps sweeping the primitives
       that are still within the horizon.
   * - End-of-burst copy
     - Once the sweep has passed the EOB time (the horizon, 30 µs by
       default), EOB_GRACE has passed (100 µs by default) and the trigger
       path has drained, every scaler is copied into the end-of-burst
       bank and STATUS.EOB_BANK_VALID is set. The same scalers go to the
       farm as scaler records, behind the last trigger record.

An SOB is ignored and counted at scaler 0x92 when it comes less than 4096
ticks (102.4 µs) after the last accepted SOB, or while the core is in
reset or still clearing its stores after a reset or a TTC loss. An SOB
while the TTC domain itself is in reset is not seen at all.

An SOB that finds no end-of-burst copy in its burst, because no EOB came
or because the copy had not started yet, ends the old burst at once. The
end-of-burst copy is taken immediately and flagged, STATUS.SOB_WITHOUT_EOB
is set, and work of the old burst that is still in flight is counted in
the new one. A trigger of the old burst whose record is sent after the
SOB carries the new burst number. If every trigger of the old burst is to
be counted in it, keep the beam off for the horizon plus FARM_FLUSH before
such an SOB (specification, section SOB without EOB). In normal running,
send the next SOB only after the end-of-burst copy, at least the horizon
plus EOB_GRACE after the EOB, 130 µs with the reset values.

Scalers and snapshot banks
--------------------------

Scalers are 32-bit counts that wrap, so take differences modulo 2^32.
They are never read live. A snapshot freezes every count of a clock
domain at one edge and copies it into a bank. Scaler index i is read at
0x1000 + i in the request bank and at 0x2000 + i in the end-of-burst bank.
Index 0xFE holds the burst number at the freeze and index 0xFF the number
of the snapshot, counted over both banks. The full scaler list is in the
interface document, section Scalers.

To take and read a snapshot:

==== ======= ======== ============ ==========================================
Step Access  Address  Count        Effect
==== ======= ======== ============ ==========================================
1    write   0x0003   1            CONTROL.SNAPSHOT (value 0x00000002)
2    read    0x0002   1            STATUS, repeated until bit 6
                                   (SNAPSHOT_BUSY) is clear
3    read    0x1000   64           indices 0x00 to 0x3F
4    read    0x1040   64           indices 0x40 to 0x7F
5    read    0x1080   64           indices 0x80 to 0xBF
6    read    0x10C0   64           indices 0xC0 to 0xFF, snapshot number
                                   last
==== ======= ======== ============ ==========================================

The request bank has two halves, and a new snapshot becomes visible only
when it is complete, so every read returns one complete snapshot. A
snapshot that someone requests meanwhile can however become visible
between your four requests. Read 0x10FF before step 3 and compare it
with the last word of step 6.

The end-of-burst bank has one half. After the copy it holds the burst's
final scalers until the next end-of-burst copy starts, at the end of the
next burst at the earliest. To read it:

==== ======= ================ ============ =====================================
Step Access  Address          Value        Effect
==== ======= ================ ============ =====================================
1    read    0x0002                        STATUS: bit 7 (EOB_BANK_VALID) set
2    read    0x20FF                        snapshot number
3    read    0x2000 to 0x20FF              the bank in four requests of 64
                                           words, as for the request bank
4    read    0x20FF and                    the same snapshot number, and bit 7
             0x0002                        of STATUS still set
==== ======= ================ ============ =====================================

The copy is consistent when both reads of 0x20FF agree and EOB_BANK_VALID
was set throughout. In an end-of-burst copy that is not flagged, every
stream's accepted primitives (index 16j + 7) equal its swept primitives
(16j + 11) plus its collisions (16j + 10). STATUS.SNAPSHOT_ERROR reports a
copy that lost words, in which case the bank may hold older words.

TTC loss and recovery
---------------------

When TTC_CLK stops or the TTC PLL loses lock, the processor stays
reachable on the local clock and you see the following:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Indication
     - During the loss
     - After the TTC clock returns
   * - CLOCK_STATUS bit 10 and led[3] (TTC lost)
     - set once the PLL reports no lock or ttc_clk has not toggled for
       896 ns
     - clear after 32.8 µs of clock and lock without a gap
   * - STATUS bit 1, TTC_LOST (sticky)
     - set
     - set until you write CLEAR_STICKY
   * - STATUS bit 0, CLOCK_STATUS bit 9 and led[0] (TTC PLL lock)
     - clear while the PLL reports no lock
     - set
   * - STATUS bit 2, CORE_RUNNING, and led[1]
     - clear, the time base has stopped
     - set again at the first accepted SOB
   * - Scaler 0x90, TTC loss events
     - one more for every loss
     -
   * - Scaler 0x8C, triggers marked lost
     - triggers that had no outcome when the loss was seen
     -
   * - Scaler 0x85, no-credit drops
     - triggers that reached the queue during the loss
     -
   * - Farm records
     - records already built drain to the farm
     - the trigger records of the burst carry the TTC-loss flag (bit 5
       of byte 1), and so do its scaler records (bit 1 of byte 1)

CLOCK_STATUS bit 8 (ttc_clk toggling) can stay set during a loss, because
the TTC PLL keeps ttc_clk running without its reference. The lock flag is
what shows the loss.

Recovery needs no action. The configuration, the scalers and register
access are kept. Once the clock is back, the core clears its stores and
accepts the next SOB, which realigns its timestamps with the TTC system.
An SOB that comes during the store clear restarts the TTC timestamp but is
ignored by the core, and the two align at the next SOB. A burst that had
no EOB before the loss ends at that SOB as described under Burst cycle.
Write CLEAR_STICKY (0x0003, value 0x00000004) once CLOCK_STATUS bit 10 is
clear.

A trigger whose last beat the TTC system sampled up to four ticks before the
clock stopped can lose its record although the TTC system received it, and
it is counted at scaler 0x8C (specification, section TTC clock stop). When
the TTC PLL loses lock while TTC_CLK keeps running, the same happens to a
trigger whose last beat was sampled up to about 20 ticks before the PLL
reported the loss, or after it. Treat the farm data of a burst flagged with
a TTC loss with this in mind.

Domain resets
~~~~~~~~~~~~~

DOMAIN_RESET (0x0024) resets one clock domain for 16 local_clk cycles and
leaves every register and scaler unchanged. Reads show the pulses still
running.

====== ================ ======================================================
Bit    Domain           Effect
====== ================ ======================================================
0 to 6 receive port p   frames waiting in the port's FIFO are lost, and a
                        frame being read is cut. A register request that
                        the endpoint is reading when port 6 is reset gets
                        no response, and words of a write that it had
                        already taken can be in the shadow, so repeat it
7      core             the burst ends, records not yet sent are lost, and
                        the core reloads the committed copy and waits for an
                        SOB, which forces a flagged end-of-burst copy
8      TTC              the sender first takes no new trigger, finishes the
                        message on the pins and returns the outcome of every
                        trigger that it has decided, which takes up to 31
                        ticks, so every message that the TTC system
                        received keeps its record. The pulse then starts.
                        The core holds as for a TTC loss, without the flag
                        or its count, triggers that the sender never took
                        are marked lost (scaler 0x8C), the TTC timestamp
                        restarts and TTC_MAX_AGE returns to 39997 until the
                        next accepted SOB, which takes the committed value
====== ================ ======================================================

Error counters
--------------

Every counter below is a scaler index. Read it at 0x1000 + index after a
snapshot or at 0x2000 + index after the end of the burst. For the per
stream counters the index is 16 j + k for stream j.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Index
     - Name
     - Meaning
   * - 16 j + 1
     - FRAMES_BAD_FCS
     - Frames with a wrong FCS or with RX_ER. Look at the link, the cable
       and the PHY.
   * - 16 j + 2
     - FRAMES_DROPPED
     - Good frames lost for lack of room in the frame FIFO, or because the
       port was in reset. The readout board sends faster than the core
       reads, or the port was reset.
   * - 16 j + 3
     - FRAMES_REJECTED
     - Frames refused by the address, length or header checks. The readout
       board's frames do not follow the format (section Primitive format).
   * - 16 j + 4
     - SEQUENCE_GAPS
     - Frames whose number differs from the one expected for their board.
       Frames were lost before the processor, or a board restarted its
       numbering.
   * - 16 j + 6
     - PRIM_NULL
     - Primitives with ID 0, discarded.
   * - 16 j + 8
     - PRIM_LATE
     - Primitives that arrived after the sweep had passed their slot. The
       horizon is too short for the stream, or its offset is wrong.
   * - 16 j + 9
     - PRIM_FUTURE
     - Primitives more than 512 ticks (12.8 µs) ahead of the core's time.
       The board's timestamps or the stream's offset are wrong.
   * - 16 j + 10
     - PRIM_COLLISION
     - Primitives that found both entries of their 25 ns slot taken. At
       the full rates this is about 1.7 % on the 13.8 MHz streams, 1.5 %
       on RICH and 0.1 % on LKr. Much more points to a rate above the
       expected one.
   * - 16 j + 12
     - PRIM_AFTER_COPY
     - Primitives that arrived after the end-of-burst copy. The readout
       boards sent after the burst had been closed. This counter carries
       the late arrivals of the burst before.
   * - 0x51 to 0x53
     - PHY5 frames
     - Bad FCS, dropped and rejected frames received by the farm port.
   * - 0x59 to 0x5B
     - PHY6 frames
     - Bad FCS, dropped and rejected requests. A dropped request (0x5A)
       got no response.
   * - 0x85
     - drop, no credit
     - Triggers dropped at the queue because no record slot was free, or
       during a TTC loss. The farm link is backed up or PHY5 is held in
       reset.
   * - 0x86, 0x87
     - drop, CHOKE and ERROR
     - Triggers dropped at the queue while CHOKE or ERROR was asserted.
   * - 0x89, 0x8A
     - outcome CHOKE and ERROR
     - Triggers discarded by the TTC sender because CHOKE or ERROR was
       asserted when it took them.
   * - 0x8B
     - outcome age
     - Triggers discarded because they were older than TTC_MAX_AGE, mostly
       after a long BUSY.
   * - 0x8C
     - lost at TTC loss
     - Triggers without an outcome when a TTC loss was seen, and triggers
       that the sender had not taken when a reset of the TTC domain
       started. They have no record.
   * - 0x8F
     - ordering overflow
     - Candidates lost because the ordering buffer of the core was full.
   * - 0x90
     - TTC loss events
     - TTC clock losses since the SOB.
   * - 0x92
     - SOBs ignored
     - SOBs too close to the previous one, or during a reset or store
       clear.
   * - 0x93
     - BUSY wait
     - Ticks in which the TTC sender held a trigger because BUSY was
       asserted. Not an error in itself, but the cause of age discards.

The sticky flags of STATUS complete the picture. CONFIG_ERROR (bit 5)
reports a refused commit, SNAPSHOT_ERROR (bit 9) a copy that lost words,
SOB_WITHOUT_EOB (bit 8) a burst closed by the next SOB and TTC_LOST (bit
1) a TTC loss. CLEAR_STICKY clears all four. A scaler record with bit 2 of
its flags set carries the end-of-burst bank as it stood 1.6 ms after the
end of the burst's trigger records reached the farm packetizer, because
the copy was not complete by then.

Primitive format
----------------

This section is for the firmware of the readout boards. The
specification, section Primitive and detector frame, is the reference.

A readout board of stream j sends Ethernet II frames with an IPv4 header
of 20 bytes (no options, no fragments) and UDP, to the MAC and IPv4
address of PHY j and to UDP port 19504. The UDP payload is a 12-byte
stream header followed by N primitives of 6 bytes, with N from 1 to 243.
Every field is big-endian.

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      stream       index of the stream, equal to the port's stream
1      board        board number, 0 to 15
2-3    sequence     frame number, counted per board, wraps
4      count        N
5      version      0x01
6-7    reserved     zero
8-11   base time    T_b, in ticks since the last SOB
====== ============ ==========================================================

Each primitive:

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0-1    offset       O, unsigned, from T_b, in ticks
2      fine time    1/256 tick
3-4    ID           condition bits of the detector, 0 is reserved
5      reserved     zero
====== ============ ==========================================================

The primitive's timestamp is T_b + O plus the stream's alignment offset
(STREAM_CFG). For example, the payload below carries two CHOD primitives
of board 0, frame 5, at ticks 0x1003 and 0x1010:

.. code-block:: text

   01 00 00 05 02 01 00 00 00 00 10 00
   00 03 80 00 12 00
   00 10 05 00 01 00

The UDP length must be exactly 8 + 12 + 6 N (32 in the example), and the
frame 64 to 1518 bytes long. A frame that breaks any rule of the
specification is dropped whole and counted (section Error counters), and
the UDP checksum is not checked. To stay within 8 bytes a primitive on the
link, a frame needs at least 39 primitives. The expected use is to close a
frame at 243 primitives or when its oldest primitive is 8 µs old (16 µs on
LKr), which keeps every primitive inside the 30 µs horizon (specification,
section Horizon).

The frame sequence number is checked per board. The first frame of a
board after an SOB or a reset sets the expected number, and any later difference
counts one gap. Primitives are used only while the core is running, from
the first accepted SOB on, so frames sent before it are counted as
received and not used. Primitives that arrive about the horizon after
their timestamp or later are counted late, and those more than 512 ticks
ahead of the core's time are counted future.

Farm record layout
------------------

This section is for the farm software. The specification, sections Farm
record and Scaler records, is the reference.

Farm frames are UDP datagrams from PHY5 (10.48.0.15, port 19504) to
FARM_IP and FARM_PORT, with a UDP checksum of zero. The payload is an
8-byte header followed by 1 to 15 records of 96 bytes.

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0-1    magic        0x4C30
2      count        records in the frame, 1 to 15
3      flags        bit 0: last frame of the burst
4-5    sequence     frame number, from 0 at every SOB
6-7    burst        burst number, low 16 bits
====== ============ ==========================================================

A frame holds trigger and spy records, in the order in which they were
written, or scaler records only, and never records of two bursts. A frame
leaves when it holds 15 records or when its oldest record has waited
FARM_FLUSH. Read the type in byte 0 of every record and skip a type that
you do not know, because later releases can add types.

A core reset under a farm frame finishes it with zero words. The record
being sent keeps the bytes already sent and is zero after the cut, so a cut
trigger record arrives with type 0x01, and the records after it have type
0x00. You recognize a cut trigger record by a zero variant byte (byte 17),
or, in a record with a search, by a stream field whose byte 0 is zero. A
cut after byte 52 can leave no mark, but the scaler records of a burst that
a core reset ended carry flag bit 0 (SOB without EOB).

Trigger record
~~~~~~~~~~~~~~

The farm receives one trigger record for every trigger that the TTC
system received, in the order of the triggers, except for the few that a
TTC clock stop or a loss of lock of the TTC PLL can cost (section TTC loss
and recovery) and those whose records a core reset finds not yet sent.

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      type         0x01
1      flags        bit 7 merged (variant B), bit 6 control trigger, bit 5
                    TTC loss seen in this burst, bits 2 to 0 reference stream
2      word         trigger word as sent to the TTC system
3      fine time    fine time of the trigger
4-7    timestamp    tick of the trigger
8-11   sequence     record number, from 0 at every SOB
12-13  triggered    one bit for each mask that triggered
14-15  fired        one bit for each mask that fired
16     members      bit r for every reference stream merged into the record
17     variant      0x0A or 0x0B
18-19  burst        burst number, low 16 bits
20-59  streams      five stream fields of 8 bytes, stream 0 first
60     spy count    spy entries in this record, 0 to 3
61-63  zero
64-93  spy entries  three entries of 10 bytes, the unused ones zero
94-95  zero
====== ============ ==========================================================

Bytes 0 to 59 are as in release 1.0.

The trigger word has the control trigger in bit 7, the physics trigger
(any mask triggered) in bit 6 and the lowest-numbered triggered mask in
bits 3 to 0. Each stream field gives what the reference found in that
stream:

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      flags        bit 7 found, bit 6 searched
1      fine time    zero when not found
2-3    ID           zero when not found
4-5    d            time difference to the reference in fine units,
                    signed, zero when not found
6-7    zero
====== ============ ==========================================================

After an SOB without EOB, a trigger of the old burst can arrive in the new
burst's first frames, with the new burst number and a record number from
0 but a timestamp of the old burst.

Spy entries and spy records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spy entry describes one late primitive:

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      stream       0 to 4
1      fine time    fine time of the primitive
2-3    ID           ID of the primitive
4-7    timestamp    tick of the primitive, after the stream's offset
8-9    lateness     ticks by which it missed the late edge, 0xFFFF for
                    0xFFFF or more
====== ============ ==========================================================

A spy record carries up to eight entries that no trigger record took:

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      type         0x03
1      flags        bit 5 TTC loss seen in this burst, bit 4 written at the
                    end of the burst
2      count        entries in this record, 1 to 8
3      variant      0x0A or 0x0B
4-7    sequence     spy record number, from 0 at every SOB
8-9    burst        burst number, low 16 bits
10-15  zero
16-95  spy entries  eight entries of 10 bytes, the unused ones zero
====== ============ ==========================================================

Entries reach the farm in the order in which the spy queued them, across
trigger and spy records alike, so the farm can join them in one list.
Every entry queued in a burst arrives before the burst's scaler records,
in spy records with flag bit 4 written at the end of the burst, unless it
was queued after the record builder had passed the end of the burst. Spy
records have their own sequence numbers and leave those of trigger records
without gaps. They count at scaler 0x94, not at 0x8D.

Scaler records
~~~~~~~~~~~~~~

After the last trigger record of a burst, one frame of 13 scaler records
carries the end-of-burst copy, and that frame has the last-frame flag set.

====== ============ ==========================================================
Bytes  Field        Content
====== ============ ==========================================================
0      type         0x02
1      flags        bit 0 SOB without EOB, bit 1 TTC loss in this burst, bit
                    2 copy taken after a time-out
2-3    index        record number in the series, 0 to 12
4-5    records      13
6-7    burst        burst number
8-9    first        index of the first scaler in the record
10-15  zero
16-95  scalers      twenty 32-bit scalers
====== ============ ==========================================================

The 13 records carry scaler indices 0 to 255 in order, followed by four
zero words. Only trigger records count at scaler 0x8D (records sent), and
the scaler frame counts at 0x8E (frames sent) like every other frame.
