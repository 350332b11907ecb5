Clock and Reset Plan
====================

The design runs on ten primary clocks. Each of the seven PHYs brings its own
receive clock, a PLL on the local oscillator makes local_clk, and a PLL on
the TTC clock makes core_clk and ttc_clk. Every crossing between two of them
is treated as asynchronous, including core_clk to ttc_clk, which come from
one PLL, and goes through one of the cells in ``l0tp_cdc``,
``l0tp_frame_fifo`` or ``l0tp_farm_crossing``. Each domain has its own
reset, asserted asynchronously and released through a synchronizer in its
own clock.

Clock domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Source
     - Frequency
     - Logic
   * - rx_clk[p], p = 0 to 6
     - RXC of PHY p on the PCLKT pin of its bank
     - 125 MHz, ±100 ppm, independent
     - RGMII capture (``l0tp_rgmii_rx``), receive MAC with ARP and IPv4
       and UDP checks (``l0tp_mac_rx``), write side of the frame FIFO,
       source side of the frame-event and ARP crossings
   * - local_clk
     - local PLL on the 25 MHz oscillator
     - 125 MHz
     - Every transmit MAC and RGMII output (``l0tp_mac_tx``,
       ``l0tp_rgmii_tx``), control endpoint, register file and
       configuration, MDIO masters, domain resets, clock monitor, scaler
       bank of local events and both snapshot banks, farm packetizer, read
       side of the PHY6 frame FIFO and of the record crossing
   * - core_clk
     - TTC PLL, primary output
     - 80 MHz, twice the TTC clock
     - Unpack, time-slot stores, time base, lanes, masks, ordering and
       merge, spy collector, trigger queue and record builder, scaler bank
       of core events, read side of the frame FIFOs of ports 0 to 4
   * - ttc_clk
     - TTC PLL, secondary output
     - 40 MHz
     - TTC inputs, timestamp counter and trigger sender (``l0tp_ttc``)

A transmit port has no clock of its own. Its TXC is local_clk forwarded
through an output DDR cell.

PLL settings
~~~~~~~~~~~~

Both PLLs are EHXPLLL cells set in ``l0tp_io_ecp5``. The TTC PLL feeds
back from CLKOS, ttc_clk, so that the loop sets the phase of ttc_clk against
TTC_CLK (TTC outputs, below). The local PLL feeds back from its primary
output. Both VCO frequencies lie inside the device's 400 to 800 MHz range.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 24 10 12

   * - PLL
     - Reference
     - CLKI_DIV
     - CLKFB_DIV
     - Outputs
     - VCO
     - PFD
   * - TTC
     - ``ttc_clk_in``, 40 MHz, on ULC_GPLL1T_IN
     - 1
     - 1 (from CLKOS)
     - CLKOP / 7 = 80 MHz (core_clk), CLKOS / 14 = 40 MHz (ttc_clk)
     - 560 MHz
     - 40 MHz
   * - local
     - ``osc_clk``, 25 MHz, on URC_GPLL1T_IN
     - 1
     - 5 (from CLKOP)
     - CLKOP / 5 = 125 MHz (local_clk)
     - 625 MHz
     - 25 MHz

The design relies on no phase relation between core_clk and ttc_clk,
because none is kept while the reference is missing. Until e93c15b the TTC
PLL fed back from CLKOP with a feedback divider of 2, and the phase of
ttc_clk against TTC_CLK then depended on how the two output dividers of
different ratio count their coarse phase setting, which no source on this
machine gives.

Clock crossings
---------------

The table lists every crossing in the RTL, found by reading each source
file for the crossing cells. ``l0tp_reset_sync`` releases are listed under
Resets. A pulse crossing (``l0tp_pulse_sync``) needs its events at least
three destination cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 27 9 9 17 38

   * - Signal (module, instance)
     - From
     - To
     - Cell
     - Why it is safe
   * - Committed pointer ``published_gray`` (``l0tp_frame_fifo``,
       ``u_published``), ports 0 to 4
     - rx_clk[p]
     - core_clk
     - ``l0tp_frame_fifo``
     - Gray pointer that steps by at most one word per rx_clk cycle and
       never passes the start of the open frame, so every word behind it is
       written and committed.
   * - Committed pointer, port 6
     - rx_clk[6]
     - local_clk
     - ``l0tp_frame_fifo``
     - As above.
   * - Free pointer ``freed_gray`` (``u_freed``), ports 0 to 4 and 6
     - core_clk, local_clk
     - rx_clk[p]
     - ``l0tp_frame_fifo``
     - Gray pointer that steps by one per word read.
   * - Frame FIFO data (``mem``)
     - rx_clk[p]
     - core_clk, local_clk
     - ``l0tp_frame_fifo``
     - Read only at words that the committed pointer has passed.
   * - Frame FIFO alive flags (``u_wr_alive``, ``u_rd_alive``)
     - both ways
     - both ways
     - ``l0tp_sync``
     - Level held for the whole time the other side is out of reset.
   * - Frame events, 4 per port (``l0tp_scalers``, ``g_rx``, ``u_event``)
     - rx_clk[p]
     - local_clk
     - ``l0tp_pulse_sync``
     - At most one event of each kind per frame, and frames on a legal
       link start more than ten rx_clk cycles apart.
   * - ARP request, 80 bits (``l0tp_mac_rx``, ``u_arp``)
     - rx_clk[p]
     - local_clk
     - ``l0tp_bus_sync``
     - Quasi-static with handshake. A request that meets a busy crossing is
       dropped and counted.
   * - ARP alive flag (``u_arp_alive``)
     - local_clk
     - rx_clk[p]
     - ``l0tp_sync``
     - Level.
   * - Clock activity toggles (``l0tp_clock_monitor``, ``u_sync``)
     - rx_clk[p], ttc_clk
     - local_clk
     - ``l0tp_sync``
     - One-bit toggle. Only its movement is used, not its value.
   * - TTC PLL lock (``l0tp_clock_monitor``, ``u_lock``)
     - PLL
     - local_clk
     - ``l0tp_sync``
     - Level.
   * - TTC lost (``l0tp_control``, ``u_lost_core``, ``u_lost_ttc``)
     - local_clk
     - core_clk, ttc_clk
     - ``l0tp_sync``
     - Level that stays for at least 4096 local_clk cycles.
   * - PHY interrupts (``l0tp_control``, ``u_int``)
     - pins
     - local_clk
     - ``l0tp_sync``
     - Independent levels.
   * - Core running and in burst (``l0tp_control``, ``u_core_state``)
     - core_clk
     - local_clk
     - ``l0tp_sync``
     - Independent status levels.
   * - Variant number (``l0tp_control``, ``u_variant``)
     - core_clk
     - local_clk
     - ``l0tp_sync``
     - Constant in each build.
   * - TTC lost at the sender (``l0tp_trigger_path``, ``u_lost_at_ttc``)
     - core_clk
     - ttc_clk
     - ``l0tp_sync``
     - Level that stays for the whole loss.
   * - TTC sender stop (``l0tp_ttc``, ``u_stop``)
     - local_clk
     - ttc_clk
     - ``l0tp_sync``
     - Level from a DOMAIN_RESET bit 8 request to the end of its pulse.
   * - TTC sender quiet (``l0tp_control_resets``, ``u_ttc_quiet``)
     - ttc_clk
     - local_clk
     - ``l0tp_sync``
     - Level. The sender raises it two ticks after its last held outcome
       has left and holds it while stopped.
   * - Register port cut (``l0tp_control``, ``u_request_cut``)
     - rx_clk[6]
     - local_clk
     - ``l0tp_sync``
     - Level that follows the reset of the request FIFO's write side. The
       FIFO offers no word until at least three cycles after it falls.
   * - Configuration transfer (``l0tp_control_config``, ``u_transfer``):
       committed and free pointers, data
     - local_clk, core_clk
     - core_clk, local_clk
     - ``l0tp_frame_fifo``
     - As for the frame FIFOs above. Each copy is one frame of 193 words,
       and the time base swaps a copy into use only when all of it has
       arrived in order (interface, section Configuration commit).
   * - TTC_MAX_AGE (``l0tp_control_config``, ``u_ttc_cfg``)
     - local_clk
     - ttc_clk
     - ``l0tp_bus_sync``
     - Quasi-static with handshake.
   * - Sequence number of the copy taken (``u_taken``)
     - core_clk
     - local_clk
     - ``l0tp_bus_sync``
     - Quasi-static with handshake.
   * - Configuration reload request (``u_reload``)
     - core_clk
     - local_clk
     - ``l0tp_pulse_sync``
     - One event per core reset.
   * - Scaler freeze request (``l0tp_scalers``, ``u_freeze_req``)
     - local_clk
     - core_clk
     - ``l0tp_bus_sync``
     - One request at a time, the next waits for the acknowledge.
   * - Scaler copy words (``u_copy_fifo``)
     - core_clk
     - local_clk
     - ``l0tp_async_fifo``
     - Gray pointers, 32 entries. An overflow is flagged.
   * - SOB news (``u_sob_news``)
     - core_clk
     - local_clk
     - ``l0tp_bus_sync``
     - One per accepted SOB, at least 4096 ticks apart.
   * - Copy overflow flag (``u_overflow``)
     - core_clk
     - local_clk
     - ``l0tp_sync``
     - Sticky level.
   * - Trigger FIFO (``u_ttc_fifo``)
     - core_clk
     - ttc_clk
     - ``l0tp_async_fifo``
     - Gray pointers, 4 entries.
   * - Outcome FIFO (``u_outcome_fifo``)
     - ttc_clk
     - core_clk
     - ``l0tp_async_fifo``
     - Gray pointers, 4 entries.
   * - SOB, SOB ignored, EOB (``u_sob``, ``u_sob_ignored``, ``u_eob``)
     - ttc_clk
     - core_clk
     - ``l0tp_pulse_sync``
     - Single-period TTC pulses with at least one low period between them
       are at least four core_clk cycles apart.
   * - BUSY wait count ``wait_gray`` (``l0tp_top``, ``u_busy_wait``)
     - ttc_clk
     - core_clk
     - ``l0tp_sync``
     - Gray count of four bits that steps at most once a ttc_clk cycle, so
       at most once between two core_clk samples. Both ends are reset by
       either domain, each through its own synchronizer.
   * - CHOKE and ERROR (``l0tp_trigger_path``, ``u_levels``)
     - ttc_clk
     - core_clk
     - ``l0tp_sync``
     - Levels. Each bit decides alone, so a skew between them changes only
       the cause of a drop near a change.
   * - Record slots (``l0tp_farm_crossing``, ``u_wr_ptr``, ``u_rd_ptr``)
     - both ways
     - both ways
     - ``l0tp_farm_crossing``
     - Gray slot counters that step by one record.
   * - Record words, marker and first-of-burst flags (``mem``, ``wr_marker``, ``wr_first``)
     - core_clk
     - local_clk
     - ``l0tp_farm_crossing``
     - Read only in slots whose count has crossed, and rewritten only after
       the slot is freed.
   * - Core reset as data (``l0tp_spy_collector``, ``u_reset_seen``)
     - core_clk, asserted asynchronously
     - core_clk
     - ``l0tp_sync``
     - Level held for at least two core_clk cycles. Only its rise is used,
       once every unit it resets is held, to take the count of spy entries
       held, which no other signal can change in reset.
   * - CHOKE, ERROR, BUSY pins (``l0tp_ttc``, ``u_levels``)
     - pins
     - ttc_clk
     - ``l0tp_sync``
     - Levels.
   * - MDIO input (``l0tp_mdio``, ``u_in``)
     - pins
     - local_clk
     - ``l0tp_sync``
     - Sampled about 16 ns before the rising MDC edge, inside a 416 ns bit.

The two ``l0tp_async_fifo`` instances of the trigger path and the frame FIFOs
also read their RAM in the destination clock. That data is covered by the
pointer that qualifies it, like the record words.

Note that the clock monitor samples a toggle of each rx_clk, which changes
every 8 ns, with local_clk, which also has an 8 ns period. While the two
edges stay close, successive samples can repeat, and the monitor reports a
missing clock after 64 equal samples. *Pending*: this run length has not
been bounded yet.

The end-of-burst copy request, the SOB-without-EOB indication, the
end-of-burst records sent and the configuration taken pass between the
trigger path, the scalers and the time base. They cross inside
``l0tp_control`` and ``l0tp_trigger_path`` through the cells listed above,
and ``flow/crossing_delays.py`` found no other path for them in the run named
under Routed crossing delays.

Crossing delay bounds
~~~~~~~~~~~~~~~~~~~~~

A gray pointer keeps its single-step property only while the skew between
its bits stays below one period of the faster clock of the pair. Data that a
pointer or a handshake qualifies must settle within one destination period,
because the qualifier needs at least two destination edges. A level into a
synchronizer has no correctness bound, but a route within one destination
period leaves the first flop its full resolution time. The bounds are
therefore one destination period for data and levels, and for gray
pointers:

============================ ===========
Pair                         Bound
============================ ===========
rx_clk and core_clk          8.0 ns
rx_clk and local_clk         8.0 ns
core_clk and local_clk       8.0 ns
core_clk and ttc_clk         12.5 ns
local_clk and ttc_clk        8.0 ns
============================ ===========

RAM write side
~~~~~~~~~~~~~~

A word that crosses in a RAM is written on the source clock and kept by a
register of the destination clock. The bounds above cover its read side,
from the read address through the RAM output to that register. The write
side runs from the write edge through the RAM to the same register, and it
is safe when the word arrives there before the first destination edge that
can use it. Only the write pointer decides when that edge comes. The table
gives, for every RAM that crosses, the time that its pointer guarantees from
the write edge W to the first edge that keeps the word, with T_w and T_r
the write and read periods. The RAM type is the one that synthesis chose in
the runs named under Routed crossing delays.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 12 28

   * - RAM (instance)
     - Write clock
     - Read clock
     - RAM type
     - Write to first use
   * - Scaler copy FIFO (``u_copy_fifo``)
     - core_clk
     - local_clk
     - distributed
     - more than 2 T_r (16.0 ns)
   * - Trigger FIFO (``u_ttc_fifo``)
     - core_clk
     - ttc_clk
     - distributed
     - more than 2 T_r (50.0 ns)
   * - Outcome FIFO (``u_outcome_fifo``)
     - ttc_clk
     - core_clk
     - distributed
     - more than 2 T_r (25.0 ns)
   * - Frame FIFOs of ports 0 to 4 (``u_fifo``)
     - rx_clk[p]
     - core_clk
     - block
     - more than T_w + 3 T_r (45.5 ns)
   * - Frame FIFO of port 6 (``u_request_fifo``)
     - rx_clk[6]
     - local_clk
     - block
     - more than T_w + 3 T_r (32.0 ns)
   * - Configuration transfer (``u_transfer``)
     - local_clk
     - core_clk
     - block
     - more than T_w + 3 T_r (45.5 ns)
   * - Record words (``l0tp_farm_crossing``, ``mem``)
     - core_clk
     - local_clk
     - block
     - more than 7 T_r (56.0 ns)

In ``l0tp_async_fifo`` the word and the write pointer ``wr_gray`` are
written on the same edge W and under the same condition. The first stage of
``u_wr_ptr`` takes the new pointer on a read edge R1 after W, because the
pointer flip-flop changes only after W. The second stage takes it on
R1 + T_r, and ``rd_empty`` falls after that edge. Each reader uses
``rd_data`` in the cycle in which ``rd_empty`` is low (``fifo_rd`` of the
scalers, ``decide`` of ``l0tp_ttc``, ``outcome_pop`` of the trigger queue),
so the first register that keeps the word is clocked on R1 + 2 T_r at the
earliest, more than 2 T_r after W. The scalers also load ``head_word`` while the FIFO is empty, but
``head_valid`` marks such a load invalid in the same cycle. A slot is
written again only after the read of its old word has moved ``rd_gray`` and
that pointer has passed the two stages of ``u_rd_ptr``, more than two write
periods after the last read of the old word.

In ``l0tp_frame_fifo`` a word written on W is committed on W at the
earliest, when ``commit`` comes with the last word of the frame. The
published pointer steps one word per write cycle towards the commit, so
``published_gray`` covers the word from W + T_w at the earliest. On the
read side the first stage of ``u_published`` takes it on an edge R1 after
that, the second stage on R1 + T_r and the ``committed`` register on
R1 + 2 T_r, and ``fetch`` reads the word on R1 + 3 T_r at the earliest.

In ``l0tp_farm_crossing`` a slot holds 32 words, of which a record uses 25
and a marker 2. The last word of a record, which carries the burst number
for the packetizer, is written on the edge W that commits its slot, and
``wr_gray`` steps on that edge. The slot count
passes the two stages of ``u_wr_ptr`` on R1 and R1 + T_r. The packetizer
registers the new slot's flags and its compare with the slot count on
R1 + 2 T_r and scans the slot on R1 + 3 T_r, which also loads ``settle``
with 3, and it chooses a frame only when ``settle`` has counted down to
zero. The first read address is thus loaded on R1 + 7 T_r, and the block
reads the word on R1 + 8 T_r at the earliest.

A block RAM keeps the word inside the block until its own read clock takes
it, so no routed path lies between the write and the read. nextpnr times
its write inputs to the write clock, and the Trellis timing data gives no
delay from a write on one port to a read on the other. The block RAMs
therefore have no write-side row, and their margin is the time in the
table, more than three read periods in each case. For a distributed RAM,
the write path, the RAM and the route behind its output must together stay
below 2 T_r. The write-side rows of Routed crossing delays bound that sum
with the figures of the table. The read side of a RAM row counts only the
paths that reach a register within one LUT of the RAM output, and logic
deeper than that is timed from the read address by the clock constraint.
Every read path of the outcome FIFO goes through the tag compare into the
sent flag's write enable, up to four LUTs, so its part of the data row has
no path and its write-side row bounds it.

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst routed delay of each row in the place-and-route
run of variant A, seed 1, of commit 2797be8 in ``make full`` (run folder
``A-s1-5e4a86c3b607-4245c6eea581-a70b2ad8f30d``, ``runs/shell_in_a.md``).
``flow/crossing_delays.py`` reads a run and fails on a delay above its
bound, on a row without a path and on a crossing that no row lists. The
delay is nextpnr's arrival time, clock to output plus logic and routing,
without clock insertion, skew or setup. Where a row has several bounds, its
delays are given in the same order. The asynchronous assertions into
``l0tp_reset_sync`` and into each receive MAC's own reset synchronizer are
counted without a bound (159 paths, worst 6.81 ns). The check first failed
on the run of commit 79c99bb with the MAC's synchronizer as 35 unlisted
crossings, and was then taught its cell names.

A write-side row adds two figures for each cell of a distributed RAM and
each register behind its output, at any depth of logic: the delay from the
write clock to the RAM output, and the arrival at the register under the
read clock. The RAM takes its write inputs (WD, WAD0 to WAD3 and WRE) on
the write edge W from which the pointer's time is counted, and nextpnr
times them to that edge in the write clock, so their arrival is reported
but not added. The first figure is 0.717 ns, the largest delay from WCK to F0 or F1 of the
SDPRAME cell in the Trellis timing data of speed grade 8, which the check
reads. nextpnr 0.11 does not use that figure. It times the output of a
distributed RAM cell from the read address only, and in both runs named
below no arrival under the write clock reaches the registers behind these
RAMs. The second figure includes the route from the read address
flip-flops to the RAM, so the sum is larger than the delay that it
bounds. The check fails on a
distributed RAM that is written and read on different clocks and has no
write-side row, on a write input or register without a routed delay, on a
register behind the RAM in a clock other than that of its read address, and
on any part of a row that finds no path.

Over the eight runs of that ``make full`` the write-side figures lie at
4.43 to 5.39 ns for the scaler copy FIFO, 12.96 to 14.02 ns for the trigger
FIFO and 8.05 to 8.97 ns for the outcome FIFO. In the run of 24089f7, when
the sum still added the arrival at the write inputs, the check failed with
the bound of the scaler copy FIFO set to 14.0 ns in a copy of this
document, on 8 paths above it, the worst at 14.84 ns; the tests of the
check fail a bound set below the figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Crossing
     - Routed delay
     - Bound
   * - Committed and free pointers, ports 0 to 4
     - 1.86 ns
     - 8.0 ns
   * - Committed and free pointers, port 6
     - 1.32 ns
     - 8.0 ns
   * - Frame FIFO data, ports 0 to 4 and 6
     - 6.80 ns, 5.97 ns
     - 12.5 ns, 8.0 ns
   * - Configuration transfer pointers and data
     - 1.38 ns, 8.11 ns
     - 8.0 ns, 12.5 ns
   * - TTC_MAX_AGE
     - 1.63 ns
     - 25.0 ns
   * - Scaler copy FIFO pointers and data
     - 3.71 ns
     - 8.0 ns
   * - Trigger and outcome FIFO pointers
     - 1.18 ns
     - 12.5 ns
   * - Trigger and outcome FIFO data
     - 12.67 ns, 7.33 ns
     - 25.0 ns, 12.5 ns
   * - BUSY wait count
     - 1.16 ns
     - 12.5 ns
   * - Record slot counters
     - 1.13 ns
     - 8.0 ns
   * - Record words and marker flags
     - 6.45 ns
     - 8.0 ns
   * - ARP request
     - 2.04 ns
     - 8.0 ns
   * - Scaler requests, SOB news and copy taken
     - 1.73 ns, 2.24 ns
     - 12.5 ns, 8.0 ns
   * - Level and pulse synchronizers
     - 2.87 ns, 4.12 ns, 3.22 ns
     - destination period
   * - Scaler copy FIFO write side
     - 4.43 ns
     - 16.0 ns
   * - Trigger and outcome FIFO write side
     - 13.39 ns, 8.05 ns
     - 50.0 ns, 25.0 ns

Resets
------

The base reset is the loss of lock of the local PLL. It is released through
``l0tp_reset_sync`` into local_clk (``local_rst``), core_clk
(``core_side_rst``), ttc_clk (``ttc_side_rst``) and each clock that the
monitor watches. It also asserts every domain reset below. The side resets
clear only what must survive a domain reset: the configuration crossings,
the scaler banks and the TTC-lost synchronizers. The read side of the
configuration transfer and its reader follow core_rst instead, so that a
reset of the core cuts a copy on its way in on both sides and the reload
after the reset sends it whole. After the base reset the configuration
walks its 192 words into the shadow and the committed copy (about 3 µs)
and the PHYs are held in reset for 10 ms.

Every transmit port, the farm side of the trigger path and each unit of the
control block (endpoint, configuration, scalers, clock monitor, each of
the two MDIO masters and register file) release the base reset through a
synchronizer of their own, kept apart in synthesis so that it is placed
next to the logic it resets. The two MDIO masters sit beside their pins on
opposite sides of the die, and one copy for both missed local_clk
(``runs/local_clk.md``). Two of these synchronizers can release a cycle apart, which no unit
can observe, because the PHYs are still held in reset.

A domain reset is requested by DOMAIN_RESET (interface document, section
Register map). The request becomes a 16-cycle pulse in local_clk, is
registered so that no gate output reaches an asynchronous reset, and is
released through ``l0tp_reset_sync`` in the domain's own clock. A receive
port is also held in reset while its RXC is not present.

A receive port's registered request is released into its rx_clk by three
synchronizers of its own: one inside the receive MAC, one beside the write
side of the port's frame FIFO, which the unpack's ``u_cut`` also follows,
and one in the control block for the port's frame-event crossings. The
MAC's synchronizer has four kept copies of its last stage, one for each
group of the MAC's flip-flops, which all release in the same cycle. A
single synchronizer in the control block had reached the MAC's flip-flops
across the die (7.42 ns of routing for port 2 in the ``make full`` run of
commit cae84d9, ``runs/full_serial.md``), and one synchronizer beside the
MAC still took 8.08 ns to the far corner of the MAC's 554 flip-flops in
seed 1 of the run of commit cbc5c9c (``runs/full_stripes.md``). The three
synchronizers can release a cycle apart, which no unit can observe: the
MAC writes to the FIFO and raises a frame event only after a preamble and
a header, many cycles after its release.

In core_clk the time base, each unpack and store unit and the variant core
release core_rst through a synchronizer of their own, placed beside the
unit, so that their reset does not fan out across the die from one
flip-flop.
These units leave reset two cycles after the rest of the core domain. The
input is already synchronous to core_clk, so all of them leave reset in the
same cycle. The trigger path takes core_rst directly, because a trigger in
the first cycle after a core reset must be taken. The spy collector keeps
its count of held entries in flip-flops that only the base reset clears,
released by a synchronizer of its own beside it (``u_spy_side_rst``), so
that the count survives a core reset and is added to SPY_DISCARDED after
it.

Every asynchronous FIFO (``l0tp_async_fifo``, ``l0tp_frame_fifo``,
``l0tp_farm_crossing``) and every event crossing whose two sides sit in
domains with separate resets takes the OR of both domain resets. Each side
releases that OR through its own synchronizer, and a side accepts its first
transfer only after the release of the other side has crossed to it
(``wr_ready``, ``rd_ready``). A reset of either domain therefore resets both
sides together, so no gray pointer is cleared on one side while the other
still samples it, and the order of the two releases is free.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Domain
     - Asserted by
     - Clears
     - Effect on other domains
   * - rx port p
     - DOMAIN_RESET bit p, RXC absent, base reset
     - Receive MAC, frame FIFO of the port on both sides, its frame-event
       and ARP crossings on both sides
     - The core (or the endpoint, for port 6) sees an empty FIFO. Frames
       waiting in the FIFO are lost uncounted. Frames on the wire during the
       reset are not seen, the frame in progress at the release is ignored,
       and frames that start before both FIFO sides have left reset are
       dropped and counted. A frame that the core is reading is cut: the
       unpack follows the reset through its own synchronizer (``u_cut``)
       and takes a stream header next. The endpoint does the same for port
       6 through ``rd_cut`` and drops the request that it was reading,
       without a response.
   * - core
     - DOMAIN_RESET bit 7, base reset
     - Unpack, stores, time base, variant core, spy collector except its
       count of held entries, trigger queue, and through the OR rule the frame FIFOs of ports 0 to 4, the trigger and outcome
       FIFOs, the SOB and EOB crossings and the record crossing
     - Frames waiting in the frame FIFOs are lost, and frames arriving
       during the reset are dropped and counted. Records not yet sent are
       lost, and a farm frame being sent is
       finished with zero words. A TTC message on the pins is finished but
       its outcome is not returned. Spy entries not yet in the crossing are
       lost and counted at SPY_DISCARDED. The TTC block ignores and counts an SOB
       and drops an EOB while the SOB crossing is in reset. Scalers and
       configuration are kept. After
       the release the core asks for the committed copy, clears the stores
       and waits for an SOB, which forces an end-of-burst copy of the
       interrupted burst.
   * - ttc
     - DOMAIN_RESET bit 8, base reset
     - TTC inputs, timestamp, SOB lockout, sender, and through the OR rule
       the trigger and outcome FIFOs, the SOB and EOB crossings and the
       TTC_MAX_AGE crossing
     - DOMAIN_RESET bit 8 first stops the sender (``ttc_stop``). It takes
       no new trigger, finishes the message on the pins and answers
       (``ttc_quiet``) two ticks after it has returned its last held
       outcome, at most 31 ticks after the request, and only then does the
       16-cycle pulse start. During a TTC loss the pulse starts at once.
       The core holds as for a TTC loss, without the loss flag or its
       count. The timestamp restarts, the age limit returns to 39997 ticks
       until the next accepted SOB, which takes the committed value again,
       and the next SOB needs no lock-out. See the note below about the
       trigger queue.
   * - local
     - base reset only
     - Everything in local_clk, and through the base reset every other
       domain
     - Register access stops until the configuration walk has finished.
       The running burst is never copied, the registers return to their
       reset values and burst numbering restarts at 1. The snapshot banks
       are not cleared. Until its next copy each bank can read an older
       copy or one that the reset cut, and EOB_BANK_VALID reads zero.

A reset of ttc_clk alone takes the trigger FIFO's ttc_clk side out of
ready, and the queue handles that as it handles a TTC loss
(``l0tp_trigger_queue``, ``ttc_gone``): the triggers already forwarded to
the sender are marked lost, and forwarding starts again once both sides of
the FIFO are ready (case ``ttc_reset``).

PHY_RESET (interface document, section Register map) resets no domain of
the device. Each transmit port holds its PHY in reset only between frames:
once the bit is set, the MAC starts no frame, and PHY_RESET_N falls after
three local_clk cycles without TX_EN on the pins. The port counts them on
a copy of the output cell's register (``quiet`` in ``l0tp_rgmii_tx``),
after five held cycles that cover a frame the MAC started in the cycle
before and its two output registers. PHY_RESET_N rises one cycle after the bit is
cleared, and the MAC starts again in the cycle after that.

TTC loss
--------

The TTC PLL makes core_clk as well as ttc_clk, so the core can only carry on
through a TTC loss because of the following assumption.

**Assumption.** While its reference is missing, the TTC PLL keeps toggling
core_clk and ttc_clk at or below their locked frequencies. The loss
sequence runs in core_clk. A PLL whose outputs stopped would freeze the
sequence with them until the reference returned.

The sequence in the RTL is:

1. The clock monitor in local_clk finds the TTC clock lost when ttc_clk has
   not toggled for 112 local_clk cycles (896 ns) or the TTC PLL reports no
   lock. Under the assumption above ttc_clk keeps toggling, so in practice
   the lock flag reveals the loss. TTC_LOST is raised and a TTC loss event
   is counted (scaler 0x90).
2. TTC_LOST reaches core_clk and ttc_clk through two-flop synchronizers. In
   core_clk it is a synchronous hold, never an asynchronous reset, because
   the held logic feeds the scalers and the record crossing, which must
   survive. The time base stops ``now``, closes an EOB still waiting for the
   sweep so that the end-of-burst copy is still taken, and lanes, masks and
   merge receive no further ticks.
3. The trigger queue refuses new triggers (counted as no credit), raises its
   flush and starts a new tag generation. It then marks every trigger
   without an outcome as lost, one per core_clk cycle, counts it (scaler
   0x8C) and frees its record slot. The flush holds both sides of the
   trigger FIFO and the outcome FIFO in reset for the rest of the loss. A
   message on the TTC pins at that moment is finished, but its outcome is
   not written, so its trigger is lost and has no record. The sender drops
   every outcome that it still holds when the loss reaches ttc_clk, which
   keeps a message sent after the clock stop from returning "sent"
   (specification, section TTC clock stop).
4. Scalers, the spy's FIFOs and the record crossing are not touched.
   Records already built drain to the farm, and spy records go on being
   written. Trigger records of the burst carry the TTC-loss flag,
   and so do its scaler records.
5. The loss ends when ttc_clk has toggled and the PLL has reported lock
   without a gap for 4096 local_clk cycles (32.8 µs). The flush falls once
   every trigger has been marked, and both crossings leave reset side by
   side.
6. The time base clears every store and then accepts the next SOB that the
   TTC block accepts. That SOB realigns the timestamps as described below.

The queue applies every outcome that has already crossed for 32 cycles
after the loss, before it marks the rest lost and the flush rises, as the
specification requires.

SOB realignment
---------------

The TTC block samples SOB with one ttc_clk flop and sets its timestamp to
zero when it accepts the pulse. It accepts an SOB when none was accepted
since its reset or when the lock-out of the specification, section Time
base, has passed, and only accepted pulses are passed to the core. While
the SOB crossing to core_clk is in
reset (``ttc_core_rst_at_ttc``, the OR of both domain resets released in
ttc_clk), the TTC block accepts no SOB and passes no EOB, because the core
would not see them. It keeps one such SOB and passes it on as ignored once
the crossing is out of reset. The pulse crosses to core_clk through
``l0tp_pulse_sync``, and the time base sets ``now`` to SOB_OFFSET (4) and
phase 0 in the cycle it sees it. The crossing takes two or three core_clk
cycles depending on where the edges fall, so ``now`` follows the TTC
timestamp with a fixed offset and an uncertainty of one core_clk cycle. The
core writes an ``SOB`` trace line for every SOB it acts on, so that the
model can adopt the decision.

The core accepts an SOB only when it is not held, its stores are clear and
it holds a configuration, and, inside a burst, when the same lock-out has
passed. An SOB that the TTC block accepts and the core does
not, for example one during the store clear after a TTC loss, still
restarts the TTC timestamp. The two align again at the next SOB that both
accept.

Interface budgets
-----------------

nextpnr times the paths inside the device. The margins at the pins depend
on PHY, board and TTC-system figures that the project does not control.
Figures marked *assumed* are to be replaced by the data sheets of the parts
on the board. Figures marked *routed* are read from each routed run by
``flow/io_timing.py``, which ``make full`` runs on every run of both
variants. It loads the routed design into nextpnr for the delay of every
net on an interface path, adds the cell delays of the timing data that
nextpnr uses (the Trellis database, speed grade 8), and fails on a figure
outside its budget, on a path that it cannot find and on a cell that is
not the one the budget assumes. The results of the runs are under Routed
interface figures below.

The timing data give the global clock network no delay, and they have no
figure for the PLL's static phase offset or for a DELAYG tap. These stay
assumed. The insertion delay of the global network moves every edge of one
clock at the flip-flops and I/O cells by the same amount, and its effect on
each budget is stated below.

TTC clock
~~~~~~~~~

The TTC PLL feeds back from CLKOS through fabric routing, so it holds
ttc_clk at its CLKOS pin in phase with TTC_CLK at its CLKI pin, less the
feedback route. At a flip-flop or I/O cell, the rising edge of ttc_clk
follows the rising edge of TTC_CLK at the ball by

``offset = t_pad + t_CLKI - t_CLKFB + t_DCCA + t_global ± t_SPO``

where ``t_pad`` is the input buffer of ``ttc_clk_in`` (0.92 to 0.97 ns,
LVCMOS33), ``t_CLKI`` the route from the buffer to CLKI, ``t_CLKFB`` the
route from CLKOS to CLKFB, ``t_DCCA`` the route from CLKOS to the global
buffer, all *routed*, ``t_global`` the global network (0 in the timing
data) and ``t_SPO`` the PLL's static phase offset, *assumed* ±0.3 ns.

TTC outputs
~~~~~~~~~~~

TRIG_VALID and TRIG_DATA leave ODDRX1F cells clocked by ttc_clk. Each cell
takes the sender's register and the value that the register takes next at
the rising edge, and shows the next value in the low half of the clock, so
the pins change half a period after the rising edge at which the sender
decides the beat. The TTC system samples them on the next rising edge of
TTC_CLK, as it did when the pins came from fabric flip-flops on the rising
edge. A value leaves the pin at ``12.5 ns + offset + t_out`` after the
rising edge of TTC_CLK, where ``t_out`` is the clock route to the cell, the
cell (0.74 ns), the route to the pad and the output buffer (1.82 to
2.19 ns, LVCMOS33).

The timing data give one output buffer figure per I/O standard, which they
took from a design that set only the standard, so the figure holds at the
standard's default DRIVE and SLEWRATE. The Trellis bit database shows that
default to be 8 mA and the slow edge for LVCMOS33, which is what the
constraints set on TRIG_VALID and TRIG_DATA (board hand-off, section I/O
settings). The 1.82 to 2.19 ns is therefore the figure of the chosen
setting. ``flow/io_timing.py`` reads DRIVE and SLEWRATE of every TTC output
from the routed design and fails on any other setting, for which neither
the timing data nor any document read here gives a figure.

====================================== ============ =========================
Item                                   Figure       Source
====================================== ============ =========================
TTC period                             25.0 ns      40 MHz
Board skew, outputs against TTC_CLK    ±1.0 ns      *assumed*
Receiver setup                         5.0 ns       *assumed*
Receiver hold                          2.0 ns       *assumed*
Launch                                 falling edge ``l0tp_falling_out``
Output buffer, DRIVE 8, SLEWRATE SLOW  1.82 to      timing data, at the
                                       2.19 ns      standard's default
offset, t_out                          per pin      *routed*
Margin required on each side           1.0 ns
====================================== ============ =========================

The setup margin is ``12.5 - offset - t_out - 1.0 - 5.0`` and the hold
margin ``12.5 + offset + t_out - 1.0 - 2.0``, with the latest and earliest
figures. The insertion delay of the global network subtracts from the setup
margin and adds to the hold margin. Launched on the rising edge from fabric
flip-flops, as before e93c15b, the hold margin came only from the route
between the flip-flop and the pad, which the placer sets anew for every
seed, and with the earlier CLKOP feedback the phase of ttc_clk itself was
not known (PLL settings, above).

TTC inputs
~~~~~~~~~~

SOB and EOB are sampled by one ttc_clk flip-flop each and need this
budget. CHOKE, ERROR and BUSY pass a two-flop synchronizer and need none.

====================================== ============ =========================
Item                                   Figure       Source
====================================== ============ =========================
TTC period                             25.0 ns      40 MHz
Input change after TTC_CLK rises       12.5 ±2.0 ns *assumed*
Board skew, TTC_CLK against inputs     ±1.0 ns      *assumed*
Pin to flip-flop (t_in)                per pin      *routed*, input buffer
                                                    0.92 to 0.97 ns
Margin required on each side           1.0 ns
====================================== ============ =========================

The input is stable at the pin from 15.5 ns to 34.5 ns after the launching
edge of TTC_CLK. The setup margin is ``9.5 + offset - t_in - t_SU`` and the
hold margin ``9.5 + t_in - offset - t_H``, with t_SU and t_H of the
flip-flop from the timing data. The global network's delay adds to the
setup margin and subtracts from the hold margin.

RGMII receive
~~~~~~~~~~~~~

The PHYs are strapped for internal delay on both directions (RGMII-ID), so
each PHY delays RXC to the middle of the data eye. RXC enters on a PCLKT pin
and reaches the IDDRX1F cells of its port through a global buffer. Data and
RX_CTL pass a DELAYG cell in SCLK_ZEROHOLD mode, for which nextpnr sets 59
taps, to offset the clock's path so that the device needs no hold time at
the pin.

====================================== ============ =========================
Item                                   Figure       Source
====================================== ============ =========================
RXC period                             8.0 ns       125 MHz, ±100 ppm
Setup at the device pin (TsetupR)      ≥ 1.0 ns     RGMII 2.0, *assumed*
Hold at the device pin (TholdR)        ≥ 1.0 ns     RGMII 2.0, *assumed*
IDDRX1F setup and hold at the cell     0.305 ns,    timing data
                                       0.197 ns
Input buffers, RXC and data            0.83 to      timing data
                                       0.88 ns
RXC pin to global buffer               per port     *routed*
DELAYG, 59 taps                        cancels the  *assumed*, no tap delay
                                       clock path   in the timing data
====================================== ============ =========================

With the hold at the pin at zero, as SCLK_ZEROHOLD is set to give, the
device needs the cell's setup and hold window plus the spread of the input
buffers before the clock edge at the pin, 0.55 ns, and the setup margin is
0.45 ns. The hold margin is the full 1.0 ns. If the taps fell short of the
clock path, each picosecond short would move from the hold margin to the
setup margin.

RGMII transmit
~~~~~~~~~~~~~~

TXC is made by an ODDRX1F cell with a one in the first half and a zero in
the second, clocked by local_clk like the ODDRX1F cells of TXD and TX_CTL.
Clock and data therefore leave edge aligned, and the PHY adds the delay
that centres TXC in the data.

====================================== ============== =========================
Item                                   Figure         Source
====================================== ============== =========================
Skew allowed at the PHY pins (TskewT)  ±0.5 ns        RGMII 2.0, *assumed* for
                                                      a PHY with TX delay
PHY internal TX clock delay            1.5 to 2.5 ns  *assumed*
Output skew among the pins of a port   ±0.3 ns        budget, *routed* figure
                                                      below
Skew of the global network among       not in the     *assumed* within the
the port's I/O cells                   timing data    ±0.3 ns
Board skew, TXC against data           ±0.1 ns        *assumed*
Output buffer at SLEWRATE FAST         not given      the same for the six pins
                                                      of a port, checked
====================================== ============== =========================

The skew at the PHY pins is at most ±0.4 ns against ±0.5 ns allowed, a
margin of 0.1 ns. All six pins of a port use the same cell, clock, I/O
standard, drive and slew rate, so the routed skew is zero in the timing
data at every corner.

The transmit pins switch with SLEWRATE FAST for the 0.75 ns rise and fall
time of RGMII 2.0 (board hand-off, section I/O settings). The timing data
give the LVCMOS25 output buffer only at the standard's default, which has
the slow edge, and no source read here gives the buffer's delay or edge
rate at the fast setting, nor the drive that the bitstream holds for
LVCMOS25. The skew budget does not depend on them, because the six pins
of a port share one setting and ``flow/io_timing.py`` fails if they do
not. The clock-to-pin figure that the script prints uses the slow-edge
buffer and is not the delay at the pins. Whether the edges meet 0.75 ns is
left to the board's simulation.

Routed interface figures
~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the eight runs of ``make full`` of commit 2797be8, in ns,
from ``io_timing.txt`` in each run folder. ttc_clk's offset at the global
network is 0.625 to 0.674 ns in every run (TTC_CLK's input buffer, 0.25 ns
to CLKI, 0.696 ns from CLKOS to CLKFB and 0.15 ns to the global buffer),
before the global network and the PLL's static phase offset. The TTC
outputs leave the same cells in every run, and their t_out is 2.66 to
3.04 ns.

These runs predate the drive, slew and pull settings of the constraints,
and no run of the design has been placed and routed with them. The timing
data's figures do not depend on the settings, and the TTC outputs now
have the default ones at which the output buffer figure holds, so only a
change of the routes could move the margins below. ``flow/io_timing.py``
now reads the settings from the routed design, and on these older runs it
fails because their I/O cells carry none.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - TTC output setup
     - TTC output hold
     - TTC input setup
     - TTC input hold
     - RGMII receive setup
     - RGMII transmit skew
   * - A seed 1
     - 2.49
     - 12.48
     - 5.65
     - 12.40
     - 0.45
     - 0.000
   * - A seed 2
     - 2.49
     - 12.48
     - 6.02
     - 11.86
     - 0.45
     - 0.000
   * - A seed 3
     - 2.49
     - 12.48
     - 5.48
     - 12.37
     - 0.45
     - 0.000
   * - A seed 4
     - 2.49
     - 12.48
     - 5.84
     - 12.19
     - 0.45
     - 0.000
   * - B seed 1
     - 2.49
     - 12.48
     - 5.67
     - 12.21
     - 0.45
     - 0.000
   * - B seed 2
     - 2.49
     - 12.48
     - 5.65
     - 12.40
     - 0.45
     - 0.000
   * - B seed 3
     - 2.49
     - 12.48
     - 5.71
     - 12.23
     - 0.45
     - 0.000
   * - B seed 4
     - 2.49
     - 12.48
     - 5.65
     - 12.40
     - 0.45
     - 0.000
   * - Required
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 0
     - ±0.3

With the receiver setup of the TTC system set to 8.0 ns
(``--budget ttc_out_rx_setup=8.0``) the check fails on B seed 1 of
3627e3a with a setup margin of -0.51 ns (``runs/interface_timing.md``).

MDIO
~~~~

MDC is local_clk divided by 52, 2.40 MHz with 208 ns high and low
(``HALF_PERIOD`` of ``l0tp_mdio``, 26 cycles). With the oscillator 100 ppm
fast, MDC runs at 2.4042 MHz, 4 % under the clause 22 limit of 2.5 MHz. A
divider of 50 would put MDC exactly at the limit at the nominal frequency
and above it with any fast oscillator. The top-level MDIO bench and the
control unit bench scale each MDC period they see to an oscillator 100 ppm
fast and fail one below 400 ns, and a planted divider of 50 in the control
unit bench is caught.

The master changes MDIO at the falling edge of MDC, so the PHY sees about
208 ns of setup and hold against its 10 ns requirement. For a read the PHY
drives MDIO up to 300 ns after a rising edge, and the master takes the value
that its synchronizer holds at the next rising edge, which is the pin about
16 ns before that edge. This leaves about 100 ns less the output and input
routes and the board round trip.

PHY_RESET_N, INT_N and the LEDs are static or asynchronous and need no
budget.
