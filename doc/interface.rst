Interface
=========

The trigger processor is seen from outside through its pins and through
three kinds of traffic: register access on PHY6, farm frames on PHY5 and
trigger messages on the parallel TTC interface. This page gives every port
of ``l0tp_top``, the registers and scalers you reach through PHY6, and the
outcome wherever two requests meet on one address or resource. Formats that
the specification already fixes are cited by section and not repeated.

Top-level ports
---------------

``l0tp_top`` has one parameter, ``VARIANT`` (0 for variant A, 1 for
variant B). Pins and banks are in the pin and bank plan, which also writes
the constraints. Port p of the RGMII vectors uses bit ``[p]`` of the one-bit
signals and bits ``[4p+3:4p]`` of the data vectors.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 18 38

   * - Port
     - Dir
     - Width
     - I/O standard
     - Clock domain
     - Meaning
   * - ``phy_rxc``
     - in
     - 7
     - LVCMOS25
     - is rx_clk[p]
     - Receive clock of PHY p, 125 MHz, on the PCLKT pin of its bank.
   * - ``phy_rx_ctl``
     - in
     - 7
     - LVCMOS25
     - rx_clk[p], both edges
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge.
   * - ``phy_rxd``
     - in
     - 28
     - LVCMOS25
     - rx_clk[p], both edges
     - Receive data, low nibble on the rising edge.
   * - ``phy_txc``
     - out
     - 7
     - LVCMOS25
     - local_clk, forwarded
     - Transmit clock, 125 MHz, edge aligned with the data.
   * - ``phy_tx_ctl``
     - out
     - 7
     - LVCMOS25
     - local_clk, both edges
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge.
   * - ``phy_txd``
     - out
     - 28
     - LVCMOS25
     - local_clk, both edges
     - Transmit data, low nibble on the rising edge.
   * - ``phy_reset_n``
     - out
     - 7
     - LVCMOS25
     - local_clk, static
     - Low holds PHY p in reset. It is low for 10 ms (1,250,000 local_clk
       cycles) after the local PLL locks, and while bit p of PHY_RESET is
       set, from the end of the frame that port p is sending when the bit
       is set.
   * - ``phy_int_n``
     - in
     - 7
     - LVCMOS25, pull-up
     - asynchronous
     - Interrupt of PHY p, active low, shown in PHY_INT.
   * - ``mdc``
     - out
     - 2
     - LVCMOS25
     - local_clk
     - Management clock, local_clk divided by 52 (2.40 MHz) during a
       transaction and low otherwise.
       Bus 0 serves the left side (PHY0 to PHY3), bus 1 the right side
       (PHY4 to PHY6).
   * - ``mdio``
     - inout
     - 2
     - LVCMOS25, pull-up
     - local_clk
     - Management data of each bus.
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - clock
     - 25 MHz local oscillator, reference of the local PLL.
   * - ``ttc_clk_in``
     - in
     - 1
     - LVCMOS33
     - clock
     - 40 MHz TTC clock, reference of the TTC PLL.
   * - ``ttc_sob``, ``ttc_eob``
     - in
     - 1 each
     - LVCMOS33
     - ttc_clk, one flop
     - Start and end of burst, pulses one TTC period wide.
   * - ``ttc_choke``, ``ttc_error``, ``ttc_busy``
     - in
     - 1 each
     - LVCMOS33
     - asynchronous
     - Levels from the TTC system, synchronized to ttc_clk.
   * - ``ttc_trig_valid``
     - out
     - 1
     - LVCMOS33
     - ttc_clk, falling edge
     - High for the three beats of a trigger message. Changes half a
       ttc_clk period after the rising edge at which the sender decides
       the beat, so that the TTC system samples it on the next rising
       edge of TTC_CLK.
   * - ``ttc_trig_data``
     - out
     - 16
     - LVCMOS33
     - ttc_clk, falling edge
     - Message beat, zero while ``ttc_trig_valid`` is low. Launched with
       ``ttc_trig_valid``.
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - local_clk
     - Status lights: [0] TTC PLL locked, [1] core running, [2] in a
       burst, [3] TTC lost. Each is a static level of its own domain.

With ``L0TP_SIM`` defined the top level has five more inputs
(``sim_core_clk``, ``sim_ttc_clk``, ``sim_ttc_lock``, ``sim_local_clk`` and
``sim_local_lock``) that replace the PLL outputs. The verification document
describes how the testbench drives them.

TTC inputs are expected to change half a TTC period after a rising edge of
TTC_CLK. SOB and EOB are captured by one flop in ttc_clk and must be pulses
one TTC period wide with at least one low period between two pulses. A
longer pulse is taken again in every period and breaks the event spacing
that the crossing into core_clk needs.

Register access
---------------

The request and response formats are in the specification, section
Register access. Requests reach the control endpoint through the PHY6 frame
FIFO (512 words of 6 bytes) and are served strictly one at a time. The
endpoint takes the next frame from the FIFO only after the response to the
previous one has been handed to the transmit MAC, and never while a commit
is being checked or copied. Within a request, every address is checked
before any word is read or written, so a request with a non-zero status
changes nothing.

A write request executes one word at a time. A word for a register that
cannot take it yet (MDIO_CMD for a busy bus, or any register during a
commit) is held until the register file accepts it, and the response is
sent only after the last word has been accepted and any commit it started
has finished. A read request reads one word per local_clk cycle and sends
the response after the last word has returned.

A request that arrives while the PHY6 frame FIFO cannot hold it is dropped
whole by the receive MAC and counted in scaler 0x5A (PHY6 frames dropped).
It gets no response, so you must repeat a request whose response does not
come. A request that the endpoint is reading when port 6 is reset (its RXC
stops, or DOMAIN_RESET bit 6) is dropped the same way. The words of a write
that were taken before the reset can already be in the shadow copy, and
nothing of the next request is taken as the rest of it. Because requests carry a sequence number that the response echoes,
you can tell a late response from the response to a repeat.

PHY6 answers ARP requests for its own address like every other port. The
transmit MAC of every port holds one pending ARP reply. A pending reply goes
out ahead of a register response on PHY6, or a farm frame on PHY5, that is
waiting to start, and a frame that has already started is finished first. A
second ARP request that arrives before the first reply has left replaces it,
so only the newest requester is answered. An ARP request that meets the
previous one still crossing into local_clk is dropped and counted as a
dropped frame.

Register map
------------

Addresses count 32-bit words. A write to an RO register is refused with
status 3. W1P bits act once for every write of a one and
read as zero unless the table says otherwise. Bits not listed read as zero.
The reset values are those after the local PLL locks. A DOMAIN_RESET of any
domain leaves every register unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - Address
     - Name
     - Access
     - Reset value
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x4C305450
     - Constant.
   * - 0x0001
     - VERSION
     - RO
     - 0x0001000A (A), 0x0001000B (B)
     - [31:16] register map version, [7:0] variant.
   * - 0x0002
     - STATUS
     - RO
     - see below
     - Live and sticky state flags.
   * - 0x0003
     - CONTROL
     - W1P
     - 0
     - Commit, snapshot request, clear of sticky flags.
   * - 0x0004
     - BURST
     - RO
     - 0
     - Number of the current burst. It counts accepted SOBs since the local
       PLL locked.
   * - 0x0005
     - COMMIT_COUNT
     - RO
     - 0
     - Accepted commits since the local PLL locked.
   * - 0x0006
     - COMMIT_ERROR
     - RO
     - 0
     - [15:0] address of the first out-of-range word of the last refused
       commit.
   * - 0x0020
     - MDIO_CMD
     - RW
     - 0
     - Writing starts a management transaction.
   * - 0x0021
     - MDIO_STATUS
     - RO
     - 0
     - Busy flag and read data of the bus named in MDIO_CMD.
   * - 0x0022
     - PHY_RESET
     - RW
     - 0
     - [6:0] a one holds PHY p in reset. Transmit port p then starts no
       frame, and what it has to send waits (specification, section Network
       addresses).
   * - 0x0023
     - PHY_INT
     - RO
     - 0
     - [6:0] one while INT_N of PHY p is low, synchronized to local_clk.
   * - 0x0024
     - DOMAIN_RESET
     - W1P
     - 0
     - Resets one clock domain. Reads show the pulses still running.
   * - 0x0025
     - CLOCK_STATUS
     - RO
     - 0x00000400
     - State of the clock monitor.
   * - 0x0100 to 0x01BF
     - configuration
     - RW shadow
     - see below
     - Shadow copy of the configuration.
   * - 0x0300 to 0x03BF
     - committed
     - RO
     - as the shadow
     - Committed copy, at the shadow address plus 0x200.
   * - 0x1000 to 0x10FF
     - request bank
     - RO
     - 0
     - Scaler snapshot taken on request, scaler index in [7:0]. Zero after
       configuration of the device, and not cleared by a base reset.
   * - 0x2000 to 0x20FF
     - end-of-burst bank
     - RO
     - 0
     - Scaler snapshot taken at the end of the burst. Zero after
       configuration of the device, and not cleared by a base reset.

Every other address is unmapped and refused with status 3.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 12 56

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - TTC_LOCK
     - live
     - The TTC PLL reports lock.
   * - 1
     - TTC_LOST
     - sticky
     - Set while the TTC clock is lost. CLEAR_STICKY clears it once the
       clock is back. It reads as one after power-up until the TTC clock has
       been present and the flag has been cleared.
   * - 2
     - CORE_RUNNING
     - live
     - The core's time base is advancing.
   * - 3
     - IN_BURST
     - live
     - The core is between an accepted SOB and its EOB.
   * - 4
     - CONFIG_PENDING
     - live
     - The last accepted commit has not yet been taken by the core.
   * - 5
     - CONFIG_ERROR
     - sticky
     - The last commit was refused. A successful commit or CLEAR_STICKY
       clears it.
   * - 6
     - SNAPSHOT_BUSY
     - live
     - A requested snapshot is waiting or being copied.
   * - 7
     - EOB_BANK_VALID
     - live
     - The end-of-burst bank holds a complete copy. It is cleared when the
       next end-of-burst copy starts.
   * - 8
     - SOB_WITHOUT_EOB
     - sticky
     - An SOB arrived with no end-of-burst copy in its burst and forced one.
   * - 9
     - SNAPSHOT_ERROR
     - sticky
     - A copy lost words, either because its crossing overflowed or because
       the core side did not deliver within 1024 local_clk cycles. The bank
       it was copied into may hold older words.

Live flags from other domains reach STATUS through a two-flop synchronizer
and lag their source by up to three local_clk cycles.

CONTROL, MDIO and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONTROL
     - 0
     - COMMIT
     - Check the shadow copy and, when every field is in range, copy it to
       the committed copy.
   * - CONTROL
     - 1
     - SNAPSHOT
     - Request a copy of every scaler into the request bank.
   * - CONTROL
     - 2
     - CLEAR_STICKY
     - Clear TTC_LOST, CONFIG_ERROR, SOB_WITHOUT_EOB and SNAPSHOT_ERROR.
   * - MDIO_CMD
     - 27
     - BUS
     - 0 left bus, 1 right bus.
   * - MDIO_CMD
     - 26
     - READ
     - 1 read, 0 write.
   * - MDIO_CMD
     - 25:21
     - PHY
     - PHY address on the bus.
   * - MDIO_CMD
     - 20:16
     - REGISTER
     - PHY register address.
   * - MDIO_CMD
     - 15:0
     - DATA
     - Write data.
   * - MDIO_STATUS
     - 16
     - BUSY
     - The bus named by MDIO_CMD[27] is running a transaction.
   * - MDIO_STATUS
     - 15:0
     - DATA
     - Data of the last read on that bus.
   * - DOMAIN_RESET
     - 6:0
     - RX
     - Reset the receive domain of port p.
   * - DOMAIN_RESET
     - 7
     - CORE
     - Reset core_clk.
   * - DOMAIN_RESET
     - 8
     - TTC
     - Reset ttc_clk.
   * - CLOCK_STATUS
     - 6:0
     - RX_PRESENT
     - RXC of port p has run for 4096 local_clk cycles without a gap of 64
       cycles. A port without it is held in reset.
   * - CLOCK_STATUS
     - 8
     - TTC_EDGES
     - ttc_clk has toggled within the last 112 local_clk cycles.
   * - CLOCK_STATUS
     - 9
     - TTC_LOCKED
     - The TTC PLL reports lock.
   * - CLOCK_STATUS
     - 10
     - TTC_LOST
     - The TTC clock is lost now. This is the live form of STATUS[1].

A DOMAIN_RESET pulse lasts 16 local_clk cycles. The pulse of bit 8 starts
only once the TTC sender has finished the message on the pins and returned
its held outcomes, up to 31 ticks after the write, and the bit reads as
running meanwhile. What a reset of each domain does is described in the
clock and reset plan.

MDIO transactions
~~~~~~~~~~~~~~~~~

Each bus has its own master. A write of MDIO_CMD starts one clause 22 frame
of 64 bits on the bus named in bit 27, sent in this order:

======== ================================================= ===============
Bits     Field                                             Driven by
======== ================================================= ===============
0 to 31  preamble, all ones                                master
32, 33   start, 01                                         master
34, 35   opcode, 10 read, 01 write                         master
36 to 40 PHY, most significant bit first                   master
41 to 45 REGISTER                                          master
46, 47   turnaround, 10                                    master (write)
46       turnaround, released, held at one by the pull-up  nobody (read)
47       turnaround, 0                                     PHY (read)
48 to 63 DATA of MDIO_CMD, or the PHY register              master or PHY
======== ================================================= ===============

MDC is low between frames. The master changes MDIO after a falling edge
and the PHY samples it at the next rising edge, so each bit lasts one MDC
period of 52 local_clk cycles (416 ns). The first rising edge comes 26
local_clk cycles after the write reaches the master, and the last bit is
sampled 63 periods after the first. BUSY is set from the write to the
falling edge after the last bit, 26.6 µs in all. For a read, the master
shifts the synchronized MDIO level into its read data at the rising edges
of bits 48 to 63, so MDIO_STATUS.DATA changes bit by bit during the last
6.7 µs of a read and then holds the PHY's word until the next read on that
bus. To read it, wait until BUSY is clear.

MDIO_CMD reads back the last command written, and MDIO_STATUS shows the bus
named in its bit 27. After a command for the other bus you therefore read
the status of that bus, and to see the data of a read you must not start a
command on the other bus before you have read it.

A command is never dropped and nothing on the management path is counted.
A command for a busy bus waits in the endpoint until the bus is free, and
its frame's first rising edge then follows the last one of the frame before
by 56 local_clk cycles. While it waits, the endpoint takes no other request
(section Requests that meet). A base reset stops a frame where it stands,
so the PHY sees it cut, and clears MDIO_CMD and the read data of both buses.

Configuration block
~~~~~~~~~~~~~~~~~~~

The block holds 192 words at 0x0100 to 0x01BF. Bits outside the fields
below are cleared on write and read as zero, and words without a field read
as zero. A read returns the shadow copy. The committed copy is read at the
same word plus 0x200.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 18 36

   * - Address
     - Name
     - Bits
     - Reset value
     - Field and range checked at commit
   * - 0x0100
     - HORIZON
     - 15:0
     - 1200
     - D in ticks, 64 to 1529.
   * - 0x0101
     - CONTROL_CFG
     - 2:0, 31:16
     - 0xFFFF0002
     - [2:0] control stream, 0 to 4. [31:16] control factor, 1 to 65535.
   * - 0x0102
     - MERGE_WINDOW
     - 7:0
     - 64
     - M in fine units.
   * - 0x0103
     - EOB_GRACE
     - 19:0
     - 4000
     - Grace time in ticks.
   * - 0x0104
     - TTC_MAX_AGE
     - 31:0
     - 39997
     - Age limit of the TTC sender in ticks.
   * - 0x0105
     - FARM_FLUSH
     - 15:0
     - 800
     - Wait of the oldest record in a farm frame, in ticks.
   * - 0x0106
     - SPY_INTERVAL
     - 15:0
     - 288
     - Least number of ticks from the start of one spy record to the start
       of the next.
   * - 0x0108 + j
     - STREAM_CFG
     - 15:0, 23:16
     - 0x00400000
     - [15:0] signed alignment offset of stream j in ticks. [23:16]
       half-window w_j in fine units.
   * - 0x0110
     - FARM_MAC_HI
     - 15:0
     - 0x0000024C
     - Farm MAC address bits 47:32.
   * - 0x0111
     - FARM_MAC_LO
     - 31:0
     - 0x30000100
     - Farm MAC address bits 31:0.
   * - 0x0112
     - FARM_IP
     - 31:0
     - 0x0A300101
     - Farm IPv4 address.
   * - 0x0113
     - FARM_PORT
     - 15:0
     - 0x00004C30
     - Farm UDP port.
   * - 0x0118 + j
     - SPY_CFG
     - 15:0, 16
     - 0x00000320
     - [15:0] flush time of stream j's spy entries in ticks. [16] spy
       enable of stream j.
   * - 0x0140 + 8m
     - MASK m, word 0
     - 0, 6:4, 31:16
     - 0x00010000
     - [0] enable. [6:4] reference stream, 0 to 4, used by variant B only
       but checked in both. [31:16] downscale factor K, 1 to 65535, checked
       for disabled masks too.
   * - 0x0141 + 8m
     - MASK m, word 1
     - 9:0
     - 0
     - Presence code of stream j in bits [2j+1:2j].
   * - 0x0142 + 8m + j
     - MASK m, word 2 + j
     - 15:0, 31:16
     - 0
     - [15:0] REQUIRE and [31:16] FORBID bits of stream j.

With the reset values no mask is enabled and the control stream (stream 2)
is downscaled by 65535, so an image committed unchanged sends few triggers.
The spy is disabled on every stream at reset, so an image committed
unchanged sends the farm what release 1.0 sent, bytes 60 to 95 of every
trigger record zero and no spy record.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A write of CONTROL.COMMIT starts a check of all 192 shadow words followed,
when no field is out of range, by a copy into the committed copy. Together
they take 391 local_clk cycles (3.13 µs), and a refused commit stops after
the check, at 196 cycles. A refused commit sets CONFIG_ERROR and
COMMIT_ERROR and leaves the committed copy as it was. An accepted commit
increments COMMIT_COUNT, clears CONFIG_ERROR and sets CONFIG_PENDING.

The response to the commit request is handed to the transmit MAC when the
check and copy have finished. A request that finds the endpoint idle and
PHY6 free is answered after a fixed number of cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Stage
     - Clock
     - Cycles
   * - Receive MAC and PHY6 frame FIFO, from the rising edge of RXC that
       samples the last byte of the request to the FIFO publishing the
       request
     - RXC
     - 8
   * - Crossing, to the next rising edge of local_clk
     - local_clk
     - up to 1
   * - FIFO read side, endpoint, check and copy and transmit MAC, to the
       first preamble byte on TXD
     - local_clk
     - 429, or 234 when refused

The 429 cycles are 4 on the read side of the FIFO, 26 in the endpoint up to
the write of CONTROL, 393 for the walk and the busy flag that follows it,
and 6 in the transmit path. Only the crossing varies, with the phase of RXC
against local_clk. With both clocks at 125 MHz the response therefore
starts 3.496 to 3.504 µs after the RXC edge that samples the last byte of
the request, and 1.936 to 1.944 µs after it when the commit is refused.

The response comes later when other work holds the endpoint or PHY6:

* An earlier request that the endpoint is still serving. The commit request
  then waits in the FIFO, and its response starts 471 local_clk cycles
  after the start of the earlier response, plus one cycle for every byte of
  that response's UDP payload (8 bytes, and 4 more for every word read).
* The resend of the committed copy after a core reset (below), during which
  requests wait.
* An ARP reply that waits or is being sent on PHY6, which goes first
  (section Register access).
* PHY_RESET bit 6.
* The transfer FIFO to core_clk holding two earlier copies (below).

The committed copy then travels to the core word by word. The copy walk
writes each committed word into a frame FIFO to core_clk as it passes, and
closes the frame with a word that carries the new COMMIT_COUNT. The core
side keeps an incoming copy, written word by word, and a staged copy. Once
all 192 words and the closing word of a copy have arrived in order, the
time base swaps the incoming copy into the staged one at a cycle in which
no SOB is being taken and no stage of the core may still load its
settings for an earlier SOB. The core therefore sees either the old or the
new copy, never a mix, and a copy cut by a reset is never used. A commit
reaches the staged copy about 2.5 µs after the end of its copy walk, and a
copy walk waits for the FIFO only while it holds two earlier copies.

The core takes the staged copy at the next SOB that it accepts, and
CONFIG_PENDING clears when the core reports the copy taken. After a core
reset the core asks for the committed copy again, which the control block
then sends without a commit (during that send, about 1.6 µs, register
requests wait as they do during a commit). TTC_MAX_AGE travels to ttc_clk
through a handshake crossing as soon as the copy walk has passed it, and
the TTC sender takes it at the next accepted SOB. It therefore reaches the
sender ahead of the core's swap: in the case ``commit_max_age`` an SOB 4.5
µs after the start of the commit request gave the sender the new limit
while the core kept the old copy, and an SOB 3 µs after the start left the
sender the old limit. Near an SOB the sender and the core can thus run one
burst with the settings of different commits. FARM_MAC, FARM_IP, FARM_PORT
and FARM_FLUSH are used in local_clk straight from the committed copy, so
they act on the next farm frame after the commit. Change them between bursts, because a frame that
starts while the copy walk passes them can take an address made of old
and new words.

The core takes the copy at every accepted SOB and reports it taken
(``cfg_taken``, the registered SOB acceptance) with the sequence number of
the copy that the time base took.

Scalers
-------

Every scaler is a 32-bit event count that wraps. Scalers count in the
domain where their event happens and are never read live. A snapshot
freezes every count of one domain at one clock edge and copies it into a
bank in local_clk, where a register read cannot tear it. An event in the
cycle of the freeze is counted in the next snapshot, so successive
snapshots of a burst never lose or repeat an event. The core_clk and
local_clk counts of one snapshot are frozen a few cycles apart, because the
freeze request crosses from local_clk into core_clk.

Per stream j (0 to 4) the scalers sit at index ``16 j + k``:

==== ==================== =========== =======================================
k    Name                 Counted in  Event
==== ==================== =========== =======================================
0    FRAMES_GOOD          local_clk   frame accepted whole, ARP requests
                                      answered included
1    FRAMES_BAD_FCS       local_clk   frame with a wrong FCS or RX_ER, or
                                      without SFD
2    FRAMES_DROPPED       local_clk   good frame without room in the frame
                                      FIFO, or meeting a FIFO or ARP
                                      crossing in reset or busy
3    FRAMES_REJECTED      local_clk   frame refused by the address, length
                                      or header checks, and an ARP packet
                                      that the port does not answer, a
                                      malformed one included
4    SEQUENCE_GAPS        core_clk    frame number differing from the one
                                      expected
5    PRIM_RECEIVED        core_clk    primitive read from the frame FIFO,
                                      also while the core is not running
6    PRIM_NULL            core_clk    primitive with ID 0
7    PRIM_ACCEPTED        core_clk    primitive written to the store
8    PRIM_LATE            core_clk    primitive classified late
9    PRIM_FUTURE          core_clk    primitive classified future
10   PRIM_COLLISION       core_clk    primitive meeting a full slot
11   PRIM_SWEPT           core_clk    live entry of the centre slot
12   PRIM_AFTER_COPY      core_clk    primitive received after the
                                      end-of-burst copy
13   SPY_QUEUED           core_clk    late primitive queued for the spy
14   SPY_REFUSED          core_clk    late primitive refused by the spy,
                                      because it is disabled for the stream
                                      or the staging FIFO is full
==== ==================== =========== =======================================

Index 15 of each stream reads as zero. The frame counters of the
transmit-only and control ports follow the same four events:

============= =========== =====================================================
Index         Counted in  Event
============= =========== =====================================================
0x50 to 0x53  local_clk   PHY5 frames good, bad FCS, dropped, rejected
0x58 to 0x5B  local_clk   PHY6 frames good, bad FCS, dropped, rejected
0x60 + 2m     core_clk    mask m fired
0x61 + 2m     core_clk    mask m triggered
0x80          core_clk    control primitives
0x81          core_clk    control triggers
0x82          core_clk    candidates
0x83          core_clk    candidates that joined an open trigger (B)
0x84          core_clk    triggers leaving the core
0x85          core_clk    triggers dropped at the queue, no credit
0x86          core_clk    triggers dropped at the queue, CHOKE
0x87          core_clk    triggers dropped at the queue, ERROR
0x88          core_clk    outcome sent
0x89          core_clk    outcome discarded, CHOKE
0x8A          core_clk    outcome discarded, ERROR
0x8B          core_clk    outcome discarded, age
0x8C          core_clk    triggers marked lost at a TTC loss
0x8D          local_clk   trigger records sent to the farm
0x8E          local_clk   farm frames sent, scaler frames included
0x8F          core_clk    candidates lost to ordering overflow
0x90          local_clk   TTC loss events
0x91          core_clk    ticks of the burst
0x92          core_clk    SOBs ignored
0x93          core_clk    ticks in which the TTC sender held a trigger that it
                          would send while BUSY was asserted
0x94          core_clk    spy records written into the record crossing
0x95          core_clk    spy entries discarded at a core reset
0xFE          core_clk    burst number at the freeze
0xFF          local_clk   snapshot number
============= =========== =====================================================

Other indices read as zero.

A scaler returns to zero at the SOB that the core accepts, and counts from
there to the next accepted SOB. The end-of-burst copy does not clear it.
After an SOB without EOB, an event of the old burst that comes after the
freeze is counted in the new burst (specification, section SOB without
EOB).
PRIM_AFTER_COPY is the exception: it starts from zero at every end-of-burst
copy, forced ones included, counts until the next accepted SOB and then
holds its value, so the end-of-burst copy of a burst carries the late
arrivals of the burst before it. The counts that a burst adds after its
end-of-burst copy reach no end-of-burst copy, and only a snapshot on
request shows them. Counters in local_clk clear a few cycles after those
in core_clk, when the news of the SOB has crossed. All scalers clear when
the local PLL locks, and no DOMAIN_RESET clears them.

Index 0xFF is the number of the copy, counted over both banks, and the first
copy after the local PLL locks is number 1. It is written last. Index 0xFE
is written first.

Snapshot banks
~~~~~~~~~~~~~~

The request bank has two halves. A copy is written into the half that you
do not read, and the halves swap when the copy is complete, so a read of
0x1000 to 0x10FF always returns one complete snapshot. SNAPSHOT_BUSY is set
from the request until the swap.

A request freezes the local_clk scalers as soon as the endpoint has taken
the write of CONTROL.SNAPSHOT, and the core_clk scalers about 0.3 µs later,
when the request has crossed. The copy is complete 1.1 to 1.8 µs after the
core freeze. The snapshot holds the counts of the burst up to the freeze.
In a running burst, BURST_TICKS counts up to the core freeze, and once the
EOB has been taken it holds the final count of the burst. A request between
the EOB and the end-of-burst copy therefore reads the counts that the copy
will carry, except for the local_clk counts of frames received in between,
such as the request itself. Index 0xFE is the burst number, and 0xFF
numbers the copies of both banks, so a request raises the number that the
next end-of-burst copy carries.

The end-of-burst bank has one half. It is taken when the sweep has passed
the EOB time, EOB_GRACE has expired and the trigger path has drained (the
specification, section End of burst). EOB_BANK_VALID is cleared when a copy
starts and set when it is complete. A read of 0x2000 to 0x20FF while the
flag is clear can mix two bursts. To read the bank safely, read 0x20FF,
read the words, and read 0x20FF and STATUS again. The copy is consistent
when both reads of 0x20FF agree and EOB_BANK_VALID was set throughout. The
bank is held until its scaler records have been sent to the farm, and a
request never writes it.

Farm and TTC outputs
--------------------

Farm frames leave PHY5 in the formats of the specification, sections Farm
record, Scaler records and Network addresses. A trigger record fills bytes
0 to 59 and sends zero in bytes 60 to 95. The scaler series travels in one
frame of 13 scaler records, which carries indices 0 to 255 followed by four
zero scalers. That frame has the last-frame flag set, and the frame
sequence number restarts after it. Bit 2 of the scaler record flags is set
when the end-of-burst copy was not complete 65535 ticks (1.6 ms) after the
marker reached the packetizer, in which case the series carries the bank as
it stood.

A farm frame whose record slots are reset under it by a core reset is
finished with zero words, so that its length stays correct. The record
being sent keeps the bytes already sent and is zero after the cut, so a cut
trigger record still has type 0x01, and the records after it are zero
(type 0x00). A cut before byte 17 leaves a zero variant byte, and in a
record with a search a cut before byte 52 leaves a stream field whose byte 0
is zero. A later cut can leave no mark, and only the flag SOB without EOB of
the burst's scaler records shows that a core reset ended the burst.

Trigger messages leave on the TTC pins in the format of the specification,
section TTC message. TRIG_VALID is low for at least one ttc_clk period
between two messages, so the sender sends at most one message every four
ticks. The sender examines the trigger at the head of its FIFO in this
order: ERROR, CHOKE, age, BUSY. A trigger that meets ERROR, CHOKE or the age
limit is discarded at once, also while BUSY is asserted. Otherwise it waits
while BUSY is asserted, and each tick of the wait counts at index 0x93. A
tick in which the sender cannot decide, because it already holds four
outcomes, does not count. CHOKE, ERROR and BUSY act two to three ttc_clk
cycles after they change at the pins.

The record of a sent trigger can leave for the farm only after the sender
has returned its "sent" outcome, 24 ticks after the TTC system sampled the
third beat. When TTC_CLK stops, a trigger whose third beat was not sampled
on a real TTC_CLK edge never gets a record. A trigger whose third beat was
sampled up to four ticks before the last edge can lose its record as well
(the specification, section TTC clock stop), and is then counted at index
0x8C. When the TTC PLL loses lock while TTC_CLK keeps running, a trigger
whose third beat was sampled up to about 20 ticks before the PLL reported
the loss, or after it, loses its record in the same way (the same section
gives the bounds).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A register write against a commit in flight
     - The write waits until the commit has finished, so the commit copies
       the shadow as it stood when COMMIT was written. A later word of the
       same request goes to the shadow only and needs another commit. No
       other request starts during a commit.
   * - A commit during a burst
     - The running burst keeps its configuration. The core takes the copy
       at the next accepted SOB. Of several commits in one burst the last
       one whose transfer has reached the core when the SOB is accepted is
       taken. Whether a commit made a few cycles before the SOB is taken at
       that SOB or the next is free, and CONFIG_PENDING tells you which.
       TTC_MAX_AGE reaches the sender ahead of the swap, so for a commit
       within a few microseconds of the SOB the sender may take the new
       limit while the core takes the old copy (see Configuration commit).
   * - A commit during a burst, followed by a core reset
     - The reset ends the burst. The core asks for the committed copy again
       after the reset and takes it, with the commit, at the first SOB it
       accepts. That SOB forces an end-of-burst copy for the interrupted
       burst, flagged SOB_WITHOUT_EOB.
   * - A DOMAIN_RESET of the core while a commit is pending
     - As above. The committed copy is sent to the core again and taken at
       the first accepted SOB, where CONFIG_PENDING clears. A reload that
       meets a commit still copying waits for the copy to finish.
   * - A scaler read against the end-of-burst copy
     - The request bank is never written by the end-of-burst copy. A read
       of the end-of-burst bank during its copy can mix two bursts, which
       EOB_BANK_VALID and index 0xFF show (see Snapshot banks).
   * - A snapshot request while a snapshot is busy
     - The request is kept and served by a second copy after the first is
       complete. Any number of requests during one copy give one more copy.
   * - A snapshot request and an end-of-burst copy due at once
     - The end-of-burst copy goes first, then the request.
   * - A snapshot request after the EOB, while the end-of-burst copy waits
       for the sweep, the grace time and the drain
     - The request is copied at once into the request bank, with the counts
       that the end-of-burst copy will carry (see Snapshot banks). The
       end-of-burst copy later writes only its own bank, with the next copy
       number.
   * - An SOB without EOB while work of the old burst is in flight
     - The flagged copy is taken at once. The core finishes the old burst's
       centres up to S - 1 and counts what comes after the freeze in the new
       burst. A trigger that meets the queue after the SOB cycle has its
       record in the new burst (specification, section SOB without EOB).
   * - An SOB without EOB during a requested copy
     - The forced end-of-burst copy takes over at once and the requested
       copy is started again afterwards. The abandoned copy takes no number
       and no bank shows it. The forced copy takes the next number, and the
       restarted copy the one after it.
   * - Two masks firing on one event
     - Each mask's firing counter and downscaler advance on its own. When
       at least one triggers, one trigger is formed with the fired and
       triggered bits of all masks of that reference, and bits 3 to 0 of the
       trigger word name the lowest-numbered triggered mask.
   * - A control trigger and a physics trigger on one primitive
     - One trigger with bits 7 and 6 of the trigger word set and the
       control flag set in its record. This needs the control stream to be
       a reference of at least one mask, which in variant A means stream 0.
   * - An ARP request and a register response queued at once on PHY6, or
       an ARP request and a farm frame on PHY5
     - The ARP reply goes first unless the response or frame has already
       started. The response or frame then follows after the inter-frame
       gap.
   * - A request arriving while the PHY6 frame FIFO is full
     - The request is dropped whole, counted at index 0x5A and not
       answered.
   * - An MDIO command for a busy bus
     - The write waits until the bus is free, which can take 26.6 µs, and
       the response and every later request wait with it, a command for the
       other bus too. A command for the other bus that comes before any
       such wait starts at once.
   * - A read of a counter while it increments
     - Counters are read only from the snapshot banks. An increment in the
       freeze cycle falls into the next snapshot.
   * - A receive reset of port p while the core reads a frame of port p
     - The core discards the rest of the frame. Its primitives read before
       the reset are used, and the next word taken from the port is a stream
       header. Frames still waiting in the FIFO are lost uncounted.
   * - An SOB on the TTC pins during or just after a core, ttc_clk or base
       reset
     - While ttc_clk is in reset the SOB is not seen. Until the SOB crossing
       to core_clk has left reset, the SOB is ignored, restarts no timestamp
       and starts no lock-out, and it is counted at index 0x92 once the
       crossing is out of reset. An SOB that the TTC block takes while the
       core is still held or clearing its stores restarts the TTC timestamp,
       and the core ignores and counts it.
   * - A farm frame, register response or ARP reply due while PHY_RESET
       holds its PHY
     - The frame waits until the bit is cleared. A frame already on the wire
       when the bit is set is finished, and the PHY enters reset after it.
   * - A trigger reaching the TTC sender while CHOKE or ERROR changes
     - The sender decides on the level it sampled in the cycle it examines
       the head. Whether a trigger near the change is discarded or sent is
       free, and its outcome is counted and printed in the trace.
