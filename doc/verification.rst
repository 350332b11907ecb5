Verification
============

The design is checked against a bit-exact Python model. A case in
``tests/cases/`` describes traffic, faults, configuration and TTC events.
The generator turns it into stimulus files, the Verilator testbench plays
them on the pins of ``l0tp_top`` and records everything that leaves the
pins, and the compare step runs the model on the same stimulus, adopts the
RTL's timing-dependent decisions from the trace after checking them against
their band, and reports every difference.

::

   tests/cases/NAME.yaml --generator--> build/cases/NAME/stim/
   stim/ --Verilator testbench--> build/cases/NAME/out/
   stim/ + out/ --model compare--> pass, or a list of differences

Stimulus files
--------------

All times are in picoseconds from the start of simulation. Hexadecimal
strings have no prefix and no separators.

``frames.txt``, one frame a line, in order of start time for each port::

   F <port> <time_ps> <hex> [ER <byte>]

``hex`` is the frame from the destination MAC through the FCS. The
testbench adds the preamble and SFD, starts the frame at ``time_ps`` or
after the previous frame of the port and a 12-byte gap, whichever is later,
and asserts RX_ER on byte ``byte`` when ``ER`` is given. Register requests
to PHY6 and ARP requests are ordinary lines of this file.

``events.txt``, one event a line, in time order::

   <time_ps> SOB | EOB                  one-cycle pulse on the TTC input
   <time_ps> CHOKE|ERROR|BUSY 0|1        level on the TTC input
   <time_ps> TTC_STOP | TTC_START        stop or restart TTC_CLK
   <time_ps> OSC_STOP | OSC_START        stop or restart the 25 MHz clock
   <time_ps> RXC_STOP <port> | RXC_START <port>
   <time_ps> END                         end of simulation

``clocks.txt``, one clock a line::

   TTC <ppm>
   OSC <ppm>
   RXC <port> <ppm> <drift_ppm_per_ms>

TTC inputs change half a TTC period after a rising edge of TTC_CLK.

Output files
------------

``ttc.txt``: one line a TTC message, ``<time_ps> <word> <fine> <timestamp>``.
The testbench samples TRIG_VALID and TRIG_DATA at every rising TTC_CLK edge
and writes a message after its third beat. A run fails when TRIG_VALID
falls after one or two beats, stays high for a fourth beat, or is still in
a message at END. Only while TTC_CLK is stopped is a short message a note
rather than a failure, because the TTC system samples nothing then. A
scratch driver of the monitor with messages of two, three and four beats
fails exactly the runs of two and four.

``tx<port>.txt``: one line a transmitted frame, ``<time_ps> <hex>``, from the
destination MAC through the FCS. The testbench checks preamble, SFD, TX_CTL
framing and the minimum gap, and writes ``ERROR`` lines here when they are
wrong.

``trace.txt``: the RTL's trace lines in the format of the specification,
each preceded by the simulation time in picoseconds.

``mdio.txt``: one line a management frame, ``<first_ps> <last_ps> <bus>
<bits>``, with the times of the first and the last rising MDC edge and the
level of MDIO at every rising edge, bit 0 first. The testbench closes a
frame after 64 bits, or early when MDC pauses for more than 2 µs, and a
frame closed early or still open at END fails the run.

``result.txt``: ``PASS`` or ``FAIL`` with the reasons, written by the
testbench for its own checks (protocol on the pins, assertions, time-out).

Simulation clocks
-----------------

With ``L0TP_SIM`` defined, the PLL wrappers in ``l0tp_io_ecp5`` take their
output clocks and lock flags from extra ports of ``l0tp_top``
(``sim_core_clk``, ``sim_ttc_clk``, ``sim_ttc_lock``, ``sim_local_clk``,
``sim_local_lock``), which the testbench drives. The testbench makes
``sim_ttc_clk`` equal to TTC_CLK and ``sim_core_clk`` twice its frequency
with rising edges aligned, and keeps both running at the nominal frequency
when TTC_CLK stops, as the PLL is assumed to do. It drops ``sim_ttc_lock``
16 TTC periods after TTC_CLK stops and raises it 64 periods after it
restarts. ``sim_local_clk`` is 125 MHz from the oscillator in the same way.

Reset checks
------------

Checks bound into the design watch every reset during every top-level run.
They live in ``tb/l0tp_reset_checks.sv``, are attached to the RTL modules
by ``tb/l0tp_reset_binds.sv`` and are compiled into the testbench model only.
A failed check prints an ``%Error`` line, which fails the run, and the run
goes on so that later checks still report.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Check
     - Bound to
     - Fails when
   * - Frame FIFO
     - ``l0tp_frame_fifo``
     - A word is written or committed, or taken by the reader, while either
       side or either domain is in reset. A reset from the write side
       arrives while the reader is in the middle of a frame.
   * - Asynchronous FIFO
     - ``l0tp_async_fifo``
     - A write or a read is accepted while either side is in reset.
   * - Record crossing
     - ``l0tp_farm_crossing``
     - A record word is written or a slot freed while either side is in
       reset.
   * - Event crossings
     - ``l0tp_pulse_sync``, ``l0tp_bus_sync``
     - The destination gives an event that no accepted source event
       explains. The count is brought level when either side enters reset,
       so a reset that makes an event is caught.
   * - Units
     - receive and transmit MACs, unpack, store, TTC block, control
       endpoint, MDIO masters, register file
     - The unit accepts or issues a transfer while its own reset is
       asserted.
   * - TTC block
     - ``l0tp_top``
     - The TTC block takes an SOB in reset, or passes an SOB, an ignored
       SOB or an EOB into the crossing to core_clk while that crossing is
       in reset.
   * - PHY
     - ``l0tp_top``
     - A transmit port starts or continues a frame while PHY_RESET_N of its
       PHY is low.

Each check was seen to fail on a bad input. ``python3 -m pytest -q
tb/test_reset_checks.py`` drives every check module with a good and a bad
sequence in a small Verilator bench and requires exactly the bad ones to
fail. On the design, two scratch copies with a reset made one-sided were run:
a frame FIFO whose sides are reset by their own domain only fails
``rx_reset``, and an SOB crossing whose core side is reset by the core alone
fails ``ttc_reset``. Before the fixes of rows D11 to D13 of the design
review, the cases ``reset_rx0``, ``reset_core`` and ``reset_phy5`` failed on
the RTL, each on its own check.

PHY reset against TX_EN
~~~~~~~~~~~~~~~~~~~~~~~

The testbench watches PHY_RESET_N and TX_EN of all seven transmit ports on
the pins in every case, because the bound PHY check above sees the MAC's
own TX_EN, two registers ahead of the pin. It takes TX_EN in the high half
of local_clk and counts local_clk cycles from the last cycle in which TX_EN
was high. When PHY_RESET_N of a port falls less than three cycles after
TX_EN has fallen, the run fails with a line such as::

   phy5 at 189747300 ps: PHY_RESET_N fell while TX_EN is high on the pins
   (TX_EN last high in the cycle from 189747300 ps), at least 3 quiet
   cycles are needed

The simulation log gives the number of falls checked.

``reset_phy5_in_frame`` sets PHY_RESET bit 5 while PHY5 sends a farm frame
of 15 records and clears it 10 µs later. ``reset_phy6_in_frame`` sets bit
6 while PHY6 sends an ARP reply that waited behind the response to a
64-word read, so register access is lost for the rest of the case, and
the end-of-burst scalers come from the farm. The model takes the reply's
time from the wire and expects no response to a request after the write.
Both cases and ``reset_phy5`` pass in both variants, with PHY_RESET_N
falling three cycles after TX_EN on the pins. A hold one cycle short of
that fails the check ("PHY_RESET_N fell 2 local_clk cycles after TX_EN
fell on the pins").

Receive clock loss on the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes RXC_STOP and RXC_START of PHY6 as a receive reset of port
6. The reset starts once the clock monitor has missed 64 local_clk cycles
of RXC and ends 4096 plus 24 cycles after RXC returns. The endpoint then
sees an empty FIFO (clock and reset plan, Resets), so the model drops the
request that it reads at the reset, and those behind it, without an effect
or a response, unless a response shows on the wire. An error status would
not do, because a request with one must have no effect and part of a cut
write may already be done. A cut request may
legally leave part of its writes behind, which the model does not
predict, so a case that reads the words of a cut request must first write
them again. The testbench holds a frame given while RXC is stopped until
RXC returns, which the model does not follow, so a case gives none there.
A stop of any other receive clock is still reported as not modelled.

``rx6_clock_loss_request`` writes 64 words of 0x11111111 to the masks at
0x0140 and stops RXC of PHY6 about 135 ns after the request's last byte,
while the endpoint reads it. RXC returns 8 µs later. Once the port is
present again, a second 64-word write of 0x22222222 to the same words must be
answered with status 0, and a read of them must return 0x22222222 under
each word's field mask. The runner checks both responses (step ``register
responses``), and the compare with the model checks them as well.
``tb/test_run_case.py`` keeps the runner's check failing on a missing
response, a second response, another status and a word that differs. The
case passes in both variants with zero differences, the cut request being
dropped without a response. An endpoint that takes the next request as
the rest of the cut one fails it::

   request 5 (write of 64 words at 0140): 0 responses, 1 expected
   request 6 (read of 64 words at 0140): 14 of 64 words differ: 0140 reads
   11110011, not 22220020, ...

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The checks also print every reset release, with the accesses present in the
first cycle of the domain's clock after it, to ``messages.txt``::

   191100000 reset: ttc released, first cycle 00000001

============ ==========================================================
Domain       Access bits, from bit 0
============ ==========================================================
``rxP``      ``frame``: RX_DV at the receive MAC
``phyP``     ``frame``: RX_CTL on the pins
``core``     ``sob_pin``, ``sob``, ``frame``, ``config``, ``trigger``
``ttc``      ``sob``, ``eob``: SOB and EOB on the TTC pins
``local``    ``request``, ``arp``
``unitU``    as ``local``, for unit U of the control block
``txP``      ``datagram``, ``arp``: a datagram or ARP reply offered
============ ==========================================================

``tests/cases/first_access.txt`` names, for a case, a domain and the access
that must be present in the first cycle after a release of that domain
other than the one at power-up. The runner fails the case when none shows
it. The event times in these cases were set from the release times of a
first run, so an RTL change that moves a release by a cycle fails the
check, and you then move the event time in the case.

No register request can reach the control block in the first cycle after
the base reset, because every PHY is held in reset for 10 ms (200 cycles in
simulation) after the local PLL locks. The base reset case therefore puts
its access on the TTC pins.

Resets and their cases
~~~~~~~~~~~~~~~~~~~~~~

What each reset clears is set out in the clock and reset plan, section
Resets. The results are from ``python3 tb/run_case.py --all --jobs 2
--jobs-build 2`` on commit 524427a with the fixes of rows D11 to D14 of the
design review, in both variants, which agree.

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 18 24

   * - Reset
     - Clears
     - Survives
     - Case, access
     - Result
   * - Receive port 0 to 4
     - Receive MAC, the port's frame FIFO on both sides, its event and ARP
       crossings
     - Scalers, the core, other ports, frames already read
     - ``reset_rx0``, ``rx_reset`` (port 1), ``reset_rx2``, ``reset_rx3``,
       ``reset_rx4``; frame byte
     - Pass. ``reset_rx0`` cuts a frame in the unpack, which drops the
       rest of it.
   * - Receive port 5
     - Receive MAC of the farm port, its ARP crossing
     - Farm transmit path, records
     - ``reset_rx5``; ARP request
     - Passes. The ARP request at the release gets no reply and no
       count.
   * - Receive port 6
     - Receive MAC of the register port, the request FIFO on both sides
     - Control endpoint, registers, the response being sent
     - ``reset_rx6``; read request. ``rx6_clock_loss_request``, RXC of
       PHY6 stopped while the endpoint reads a request
     - ``reset_rx6`` passes. The request at the release is lost without a
       response, and the later one is answered. ``rx6_clock_loss_request``
       fails (section Receive clock loss on the register port).
   * - core_clk
     - Unpack, stores, time base, variant core, trigger queue, and by the
       OR rule the frame FIFOs of ports 0 to 4, the trigger, outcome, SOB,
       EOB and record crossings
     - Scalers, configuration, TTC timestamp
     - ``core_reset``; ``reset_core``, SOB on the TTC pin
     - Both pass. The SOB at the release meets the SOB crossing still in
       reset (TSOB line R), and the TTC block ignores and counts it.
   * - ttc_clk
     - TTC inputs, timestamp, lock-out, sender, and by the OR rule the
       trigger, outcome, SOB, EOB and TTC_MAX_AGE crossings
     - Scalers, configuration, records already built
     - ``ttc_reset``; ``reset_ttc``, SOB; ``ttc_reset_messages``,
       ``ttc_reset_max_age``
     - ``ttc_reset`` passes. The SOB of ``reset_ttc`` in the first ttc_clk
       cycle meets the SOB crossing still in reset, so it restarts nothing
       and is counted as ignored, but the case fails because two messages
       that the TTC system received before the reset have no record. The
       other two cases fail (section TTC domain reset and the lock-out
       edge).
   * - Base reset (local PLL lock)
     - Everything in local_clk, every domain reset, every scaler, the
       registers
     - The snapshot bank's last contents
     - ``osc_stop_recover``; ``reset_base``, SOB
     - Both pass. The SOB in the first ttc_clk cycle meets the SOB crossing
       still in reset, and the next SOB starts a burst.
   * - Transmit port 0 to 6
     - Transmit MAC, from its own synchronizer of the base reset
     - Nothing else; there is no reset of a transmit port alone
     - ``reset_base``, ``osc_stop_recover``
     - Checks pass.
   * - Control block units (endpoint, configuration, scalers, clock
       monitor, MDIO, registers)
     - The unit, from its own copy of local_rst one cycle after local_rst
     - Nothing else; they are reset only by the base reset
     - ``reset_base``, ``osc_stop_recover``
     - Checks pass.
   * - PHY_RESET bit p
     - Nothing inside the device; the PHY itself is held in reset, and its
       transmit port starts no frame
     - Everything
     - ``reset_phy5``; ARP request
     - Checks pass. Farm frames wait for the PHY.

The receive reset of ``reset_rx0`` falls while the core reads a frame of
port 0. The unpack discards the rest of that frame (design review, row
D11), and the compare adopts the cut frame and the frame lost behind it.
The frame FIFO check reports a write-side reset that meets the reader in a
frame only for the request FIFO, whose reader has no cut input; for the
detector FIFOs the compare with the model checks what the unpack does with
the cut.

The compare checks the power-up release of every receive port in every
case against its RXUP line (specification, section Network addresses).
``rx6_release_request`` and ``rx6_release_cut`` start a register request 24
and 28 ns before the release of port 6. The first is answered and the
second is dropped whole, which the line's RX_DV shows. Planted row 13,
which moves every release 16 ns later, was planted again in a scratch copy
of this version and failed both cases on the release edges of every port
(``runs/review_findings.md``).

The first-access cases depend on the cycle in which each reset is
released. When a change moves a release, the case's access is moved with
it and the case says so in its output (``first access: FAIL``, with the
release time). The per-unit reset synchronizers of the control block moved
the core release to 191.075 µs, so the SOB of ``reset_core`` is given at
91.050 µs (the generator adds 100.025 µs). The PHY reset requests,
registered in the control block and again beside each transmit port, put
the PHY5 release at 210.9287 µs, so the ARP request of ``reset_phy5`` is
given at 110.901 µs.

Configuration copy check
------------------------

``tb/l0tp_config_check.sv`` is bound into the top level beside the reset
checks. At every cycle in which a stage of the variant core loads its
settings for an SOB, it compares the commit count of the core's staged copy
with the count that the time base took at that SOB, and an error fails the
case. The run prints the number of loads it compared. With the time base's
SOB history cut to one cycle in a scratch copy of the RTL the check failed
on ``commit_near_sob`` in both variants ("a core stage loads copy 6, the
time base took copy 5"), and with the time base taking the staged fields
in the swap's own cycle it failed on ``commit_near_sob_cycle``.

Management frames
-----------------

The testbench puts one clause 22 PHY model on each MDIO bus. It answers at
every PHY address, keeps every register written on its bus, and reads
``0x5800 | PHY << 5 | REGISTER`` from a register never written. It also
fails the run on an MDC period shorter than 400 ns with the oscillator
100 ppm fast, and on the master and a PHY driving MDIO at once.

The model builds the 64 bits of every frame from the MDIO_CMD writes and the
same PHY rule, and compares each line of ``mdio.txt`` with it bit by bit,
together with its span of exactly 63 MDC periods. It estimates the first
rising edge at 67 local_clk cycles after the end of the request on PHY6, at
56 cycles after the last edge of the frame before on a busy bus, and for a
command that waited behind such a command at 88 cycles after the first
edge of that one. It takes the edge from the file when it lies within 50
cycles of the estimate and reports it otherwise. Every read of MDIO_CMD and
MDIO_STATUS is predicted. A read of MDIO_STATUS within 64 ticks of a change
of BUSY, or while read data shifts in, is reported as a timing difference
rather than guessed, so the cases place these reads away from the edges.

The case ``mdio`` writes a PHY register on bus 0 and reads it back with a
command that finds the bus busy, so that a bus 1 write waits behind it in
the endpoint. It then reads registers of both buses, written and not, at
PHY addresses 1, 2, 5 and 31, and reads MDIO_STATUS while each bus is busy
and after each read, and MDIO_CMD. Both variants pass with seven frames,
every bit and span equal to the model's, and zero differences.

In a scratch copy of the RTL whose master ended every frame one bit early,
the testbench failed the run on frames of 62 and 63 bits and on frames
open at END, and the compare reported the frames bit by bit. A frame with
one bit flipped in a copy of the case's ``mdio.txt`` gave one difference at
that bit, and the model unit tests
(``tests/model/test_mdio.py``) fail on a flipped bit, a frame one cycle too
long, a missing frame, a first edge far from its estimate and a status read
near a change.

Scaler snapshots
----------------

A snapshot on request holds every count of the burst at its freeze, and
the model's counts are totals of a burst, not counts at a time. The model
therefore takes the counts of a request snapshot from a second run of
itself on the stimulus cut 64 ticks after the freeze, which it places 26
ticks after the end of the request on PHY6. It first checks that none of
its scaler events lies within 64 ticks of the freeze: frame ends, the
last unpack read 260 ticks after a detector frame at most, primitive
classifications and sweeps, trigger, queue, outcome and slot times, farm
frames, SOB and EOB. A snapshot near such an event is reported as a timing
difference. The tick count of a running burst is the one value that the
freeze cycle sets, so it is taken from the read-back when it lies within
64 ticks of the estimate. The request bank shows the last copy complete 60
ticks after its freeze, and a read within 64 ticks of that is reported.
A snapshot after the end-of-burst copy of its burst adds what the burst
counted after the copy, and its PRIM_AFTER_COPY scalers show the primitives
received since the copy. A snapshot before the first SOB is reported as not
modelled, because the model keeps no counts outside a burst.

The case ``snapshot`` keeps the beam off from 60 to 200 µs into the burst
(the case key ``beam_off``) and requests a snapshot at 150 µs, and again at
390 µs, after the EOB at 300 µs and before the end-of-burst copy. It reads
the request bank before the first request, after each request and after
the end-of-burst copy. Both variants pass with zero differences, and the
freeze of the first request falls on the estimated tick in both. With the
first request moved to 40 µs, into the traffic, the compare reported the
timing of the request and four read-backs that differ.

Arrivals after the end-of-burst copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model estimates the copy time from the EOB before it follows the
trigger path, reads a frame that reaches the core later as any other, and
keeps its counts apart from those of the copy. PRIM_AFTER_COPY goes to the
next burst. Once the farm has fixed the copy time, a frame taken as after
the copy that reaches the core within 64 ticks of it, or before it, is
reported, and so is a frame taken as before the copy that comes within 64
ticks of it. A primitive accepted after the copy is reported as not
modelled, and so is a trigger that leaves the core within 64 ticks of the
copy (specification, section End of burst).

The case ``after_copy`` delays nine primitives of all five streams by 130
to 140 µs, so that they reach the core after the end-of-burst copy of
burst 1 and before the SOB of burst 2. They are classified late, the
snapshot at 260 µs shows them in burst 1 with PRIM_AFTER_COPY, and the
end-of-burst copy of burst 2 carries them as PRIM_AFTER_COPY. Both variants
pass with zero differences.

The case ``eob_with_beam`` keeps the beam on for 10 µs after the EOB of
burst 1, as long as its EOB_GRACE, so that one trigger meets the queue a
cycle behind the end-of-burst marker. The compare takes the side of the
marker from each TQ line and reports a trigger without one within 8 ticks
of the marker. It checks the record's frame, numbered 0 after the scaler
frames, its FARM_FLUSH wait from the end of those frames, and the burst
that counts it at 0x8D and 0x8E, and reports a count within 4 ticks of the
clear at the next SOB. With the record counted in burst 1 after its copy
instead of in burst 2, the compare gave one difference (0x8D 19 and 0x8E 2
in burst 2 against the RTL's 20 and 3). The conservation check leaves the
rule outcomes sent = records sent to the compare for a burst that has
records after its scaler records and for the burst after it, because the
record can count in either.

Age limit near an SOB
---------------------

When a commit within the band of an SOB changes TTC_MAX_AGE, the model
keeps every limit of the copies in the band as a choice for the sender of
that burst. It predicts each trigger's outcome under every choice, and the
first TTC line that only some of them explain (an age discard or a message
sent past the lower limit) fixes the limit for the rest of the burst, as an
adopted decision. A line that no choice explains is a difference, and so is
a trigger whose outcome depends on the choice when no TTC line is given.

The case ``commit_max_age`` lowers TTC_MAX_AGE to 1300 ticks with a commit
4.5 µs before the SOB of burst 2 and raises it again 3 µs before the SOB of
burst 3, and holds BUSY for 15 µs in every burst. Both variants pass with
zero differences. In burst 2 the sender took the new limit of 1300 while
the core kept the old copy, and in burst 3 the sender kept 1300 while the
core took the copy with 1300, each shown by age discards. With the model
forced to the higher limit, the compare gave five differences.

TTC domain reset and the lock-out edge
--------------------------------------

A ttc_clk reset finishes the message on the pins while TTC_CLK runs, so the
model takes every trigger that the sender has decided to send as received
by the TTC system, with its farm record. A trace that marks such a trigger
lost is a difference. A trigger still waiting at the sender, or a discard
still held there, may be marked lost, and the model adopts that from the
trace. After the reset the sender uses TTC_MAX_AGE 39997 for the rest of
the burst, and the committed limit from the next SOB that it accepts.

The model takes the spacing rule of the TTC block exactly from the TSOB
lines, which lie on ttc_clk edges. An SOB sampled 4096 ticks after the last
accepted SOB must be accepted (TSOB A), and one 4095 ticks after it must be
ignored (TSOB L). In a burst the core takes every SOB that the TTC block
accepts, so an accepted SOB without its SOB line is a difference.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - Input and expected outcome
     - Fails on
   * - ``ttc_reset_messages``
     - Triggers at about 2.4 MHz, DOMAIN_RESET bit 8 while the second beat
       of a message is on the pins. Every message has three beats and its
       trigger record.
     - A message cut after two beats (TTC pin monitor), a message without
       its record (``ttc records``, compare)
   * - ``sob_lockout_edge``
     - SOBs 4096 and then 4095 ticks apart. The first is accepted by the
       TTC block and the core, the second is ignored and counted, and
       BUSY gives age discards at TTC_MAX_AGE 600.
     - A core that ignores the SOB that the TTC block accepted (1 SOB
       line for 2 accepted SOB events)
   * - ``ttc_reset_max_age``
     - TTC_MAX_AGE 800 committed, DOMAIN_RESET bit 8 between bursts, BUSY
       for 600 ticks in burst 2. Triggers that wait past 800 ticks are
       discarded for age.
     - A trigger sent more than 800 ticks after its timestamp

Frames read across an SOB without EOB
-------------------------------------

The model reports a frame whose unpack spans an SOB without EOB, within 8
ticks, as not modelled (specification, section SOB without EOB). The case
``sob_without_eob_beam`` keeps the beam on through such an SOB. In both
variants one LKr frame is read across it: three of its primitives are
classified as future in the new burst, and the old burst counts one more
received primitive than it classified. The compare gives seven
differences, and the case is listed in ``tests/known_misses.txt``.

Rates, latency and scalers
--------------------------

After the simulation the runner checks the outputs of every case before it
runs the compare:

========================= ==============================================================
Step                      Fails when
========================= ==============================================================
conservation              a rule below is broken in an end-of-burst scaler set, a set
                          lacks one of its scalers, or no clean set with accepted
                          primitives is found
first access              a release listed in ``tests/cases/first_access.txt`` shows
                          no such access
latency                   a TTC message ends more than 1 ms after its trigger's
                          timestamp, or before it, or ``ttc.txt`` does not parse
register responses        a request whose case gives ``expect`` has no response or more
                          than one, another status, or, for a read, a word other than
                          the expected value under its field mask, or
                          ``register_checks.txt`` is missing
farm                      a farm frame does not parse, holds 0 or more than 15 records,
                          holds a record of a burst other than its header's, or a
                          record sequence number skips within a burst; for a case
                          in ``tests/cases/no_drop.txt``, also any drop or discard
                          scaler above zero, a detector frame dropped, or a TTC message
                          without its farm record
ttc records               a TTC message has no trigger record with its word, fine time
                          and timestamp, or such a record has no message, in a case
                          without a core reset, an oscillator stop or a TTC_CLK stop
========================= ==============================================================

The latency of a message is taken from the core's SOB line in the trace
plus the trigger's timestamp, less SOB_OFFSET, to the end of the third
beat.

The ttc records step holds every case to one trigger record for every
message that the TTC system sampled whole, the rule of the operations
guide, section Trigger record. A TTC_CLK stop can cost the records of a few
messages, and a core or base reset loses the records not yet sent, so a
case with either reports the step as not held and passes it. The tests in
``tb/test_run_case.py`` fail the step on a message without a record, on a
record without a message and on a line of ``ttc.txt`` that does not parse.

The compare takes the grouping of trigger records into farm frames from the
wire and checks each frame against the rule of the specification, section
Farm record. A frame fails when it leaves more than 16 ticks before its
rule allows, holds a record released after it left, or starts more than 32
ticks after its rule allows once the link is free. The rule is met with 15
records at the release of the last one, and otherwise when the oldest
record has waited FARM_FLUSH ticks. A record held behind the end of a burst
starts its wait when that burst's scaler frames have left, because the
packetizer reads no record past the end-of-burst marker until then. The 32
ticks cover what the case runs of variant A on commit 6de2dbb showed: a
frame started 13 to 16 ticks after the time that its rule gives, and up to
27.4 ticks when records queued in the record crossing.

A frame never holds records of two bursts, so the frame of records behind
a burst's end-of-burst marker closes at the latest when the first record
of the next burst reaches the packetizer. The runner and the compare both
fail a frame with a record whose burst number differs from the header's.
The case ``farm_frame_next_burst`` sets FARM_FLUSH to 6000 ticks and starts
burst 2 just past the SOB lock-out, with six triggers behind burst 1's
marker, so the first records of burst 2 come some 70 µs before that flush
time has passed. The frame of burst 1 that holds those six records must
close before the first record of burst 2.

Conservation
~~~~~~~~~~~~

The rules hold exactly in a clean burst. A burst flagged for a TTC loss or
an SOB without EOB lost work to a reset, so there the left side need only be
the larger. The ``>=`` rules are inequalities in every burst.

============================================ =========================================
Rule                                         Scalers
============================================ =========================================
accepted = swept + collisions                16j + 7, 16j + 11, 16j + 10, every stream
received = null + accepted + late + future   16j + 5, 16j + 6, 16j + 7, 16j + 8, 16j + 9
fired >= triggered                           0x60 + 2m, 0x61 + 2m, every mask
control primitives >= control triggers       0x80, 0x81
triggers = queue drops + outcomes            0x84, 0x85 to 0x87, 0x88 to 0x8C
outcomes sent = records sent                 0x88, 0x8D
candidates = triggers + joins + lost         0x82, 0x84, 0x83, 0x8F
============================================ =========================================

The burst after an SOB without EOB is clean, but work of the burst before it
still counts there (specification, section SOB without EOB). In
``sob_without_eob_busy`` eight records of the old burst leave after the local
freeze and count in the new burst, whose outcomes sent are 72 against 80
records. After an SOB without EOB the runner therefore leaves the
outcomes-equal-records rule, the trigger rule and the candidate rule to the
compare with the model and says so in its output, and the latency check
times each message from the latest SOB that puts its event before the
message.

Every candidate opens a trigger, joins an open one in variant B, or is lost
in a full ordering buffer, which counts it at 0x82 and at 0x8F. The case
``candidates_dense`` (variant B) gives every stream two primitives in each
of 110 ticks, ten candidates a tick, with one mask of factor 1 for each
reference, so 2246 candidates are formed in 110 ticks and 0x82 must count
every one. A scaler path that loses counts under such a run fails the
candidate rule and the compare.

Scaler coverage
~~~~~~~~~~~~~~~

The compare matches every byte of the end-of-burst scaler records and
register read-backs with the model, so a scaler that is not zero in a
passing case is compared. With ``--all`` in both variants the runner lists
every burst scaler that counts in no passing case and fails unless it is
one of the gaps below, which are also printed with their reasons. The case
``scalers_all`` makes all 16 masks fire and trigger and every stream count
late, future, null and rejected primitives, ``trigger_outcomes`` and
``busy_credit`` make every queue drop and sender discard count, and
``ttc_stop_busy`` and ``sob_lockout`` the TTC loss and ignored SOB counts.
``farm_backlog`` holds the end-of-burst copy back behind about 520 µs of
farm traffic, so the register requests after EOB count in the burst.

============ ==================================================================
Scalers      Not covered because
============ ==================================================================
0x42         No case starts a stream 4 frame in the few cycles between the
             release of port 4 and the crossing of the FIFO release.
0x59, 0x5B   The case format has no fault for register requests.
0x5A         The request that ``reset_rx6`` puts at the release of port 6
             vanishes in the reset rather than being dropped, so no passing
             case counts a dropped request.
============ ==================================================================

Scaler 0x93 counts the ticks that the sender waits on BUSY with a trigger
that it would send. ``busy``, ``busy_credit``, ``scalers_all`` and
``trigger_outcomes`` make it count, and their compare matches it against the
WAIT lines of the trace. The runner's list of burst scalers does not name
0x93, so the coverage step does not yet require it.

Full-rate runs
~~~~~~~~~~~~~~

Long cases sit in ``tests/cases/long/`` and run outside CI with::

   make -f tb/Makefile long

``full_rate_1mhz`` runs full-rate traffic on all five streams with one mask
that fires on every reference primitive and a factor of 12, and it is held
to the no-drop rule. The figures below are from ``make -f tb/Makefile
long`` on commit a698941 with the checks of this document, which ran A and
B side by side on the shared machine.

============================== ============ ============
Figure                         A            B
============================== ============ ============
TTC messages                   1,173        1,173
span of the messages           1,098.8 µs   1,098.8 µs
trigger rate                   1.067 MHz    1.067 MHz
farm records, frames           1,173, 80    1,173, 80
drops and discards             0            0
largest latency, limit 1 ms    30.49 µs     30.49 µs
differences from the model     0            0
simulation, whole case         11 s, 15 s   14 s, 17 s
============================== ============ ============

The same run gave a largest latency of 30.61 µs (A) and 30.59 µs (B) for
``full_rate_1ms``, and the case list gave 30.56 µs (A) and 30.59 µs (B) for
``full_rate``, all far inside the limit because the latency is the horizon
plus about 0.5 µs.

Record FIFO under a farm backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model counts the queue's 512 slots as the specification describes them
(section Record FIFO and credit). It takes every trigger's queue time from
its TQ line, builds each slot once the outcome is back, and takes the time
at which a crossing slot is freed from the last byte of the record 32
entries earlier on the farm port in ``tx5.txt``, which is checked against
the flush rule and compared byte for byte. A TQ decision that its count of
taken slots contradicts by more than one tick is a difference. The lead of
four local_clk cycles between the packetizer's free and the wire was fitted
to the RTL: with it, every one of the 1,334 queue decisions of
``sim_speed`` A and the 280 of ``busy_credit`` A near a full queue agree
with the model's count. A lead of three or five cycles gives two or one
decisions of ``sim_speed`` that the model adopts within its band, and a
lead of 14 cycles, or a free six cycles after the byte, gives nine
differences each. After a reset or a TTC loss in a burst, and when the
model runs without the testbench's outputs, it falls back to a rough
estimate of the credit. Without the outputs it follows no link backlog,
and after a core reset, which empties the builder and the crossing, it
follows neither the builder nor the link.

With the spy's RTL a record takes 25 words, and the builder spends 30
cycles on each record that it writes back to back: four to read the slot,
25 to write and one idle before it looks at the next slot. A scratch copy
of the RTL that printed the start and the last word of every record showed
this in ``busy_credit`` A after BUSY falls, where the model without the
idle cycle fell one cycle further behind with each record and gave ten TQ
differences. With it the last words of all 609 records of that case fall on
the model's cycle or one cycle later, the latter when the builder's slot
read waited for the queue's forward to the sender. A record that the
builder writes behind others is released to the farm frames when it is
written, 12.5 ticks after its estimated release of a free builder, and the
flush rule uses that time. Without it ``trigger_outcomes`` and
``review_busy_1ms`` gave frames up to 95 ticks after their rule. The
builder goes on through a TTC loss or a TTC domain reset, so the model
keeps its pace there too. In ``reset_ttc`` three outcomes came back within
0.4 µs before the reset, and the last of their records, the fifteenth of
its frame, was written about 0.75 µs after its outcome had crossed back.
With a release taken from the outcome alone, the frame was judged 35 ticks
late. The spy records of the trace hold the builder and an entry of the
crossing in the same count.

In ``sim_speed`` variant A sends 1.77 MHz of triggers, more than the farm
link carries. The case reads ID at 1,600 µs, so that the end-of-burst bank
is read after the copy, which waits about 430 µs after the EOB for the
backlog to leave. Both variants pass with zero differences and no adopted
decision (``python3 tb/run_case.py tests/cases/long/sim_speed.yaml
--variant A``, and ``B``). In
A, 1,846 triggers left the core, 81 were dropped for want of credit, and
the records of the other 1,765 left PHY5 in 119 frames. B sent 1,091
triggers without a drop.

Late-primitive spy
~~~~~~~~~~~~~~~~~~

The compare follows the spy collector a cycle at a time with the builder's
takes from the SPYTAKE lines, so it predicts the queue or refuse decision
of every SPY line and the count of every take exactly, and it compares every
entry in the farm frames byte for byte. It adopts only what depends on
crossing timing (specification, section Late-primitive spy): the cycle of
each take and with it the record that carries each entry, the place of the
spy records among the trigger records in the frames, which spy records come
after the end-of-burst marker, and, when the builder waited for a crossing
slot at a boundary, the cycle in which it counted the entries there. The
model's own guide, section Late-primitive spy, lists the checks.

============================ ===================================================
Difference                   Given when
============================ ===================================================
``SPY``                      a late primitive has no line, a line names no late
                             primitive, or its lateness, its cycle or its Q or
                             R differs from the model
``SPYTAKE``                  a take's count differs from ``min(3, N)``,
                             ``min(8, N)`` or the end-of-burst series; a spy
                             record starts with its head entry short of the
                             flush time, inside SPY_INTERVAL or from an empty
                             FIFO; an end-of-burst series comes where no burst
                             ends or leaves entries behind; a boundary passes
                             without a series while the FIFO held entries
                             throughout; a farm record with entries has no T
                             line
``SPYDISC``                  a core reset has no line, a line belongs to no core
                             reset, or its count differs
``farm``                     the frames put a spy record out of the order of the
                             takes, an end-of-burst spy record after the
                             scaler series, or a trigger or spy record behind
                             the end-of-burst marker ahead of the series or
                             ahead of a record in front of the marker
``tx5.txt``, ``tx6.txt``     any byte of a record or a scaler read-back differs
============================ ===================================================

An end-of-burst series must take every entry queued before the cycle in
which the builder cuts the spy, its first idle cycle at the boundary,
whether the entry is then in a staging FIFO, on its way or in the spy FIFO
(specification, section Late-primitive spy, End of burst). An entry queued
in that cycle or later leaves after the marker. The trace does not show the
cut, so the model places it two cycles before the first take of the series
and adopts an earlier one where a take's count shows it. From the cut on,
the model's round-robin serves only the streams that still stage an entry
from before it. The case ``spy_staging_at_eob`` fills the spy FIFO and all
five staging FIFOs with no trigger and a flush time and SPY_INTERVAL of
60000 ticks, and its ``spy_checks`` key ``queued_before_scalers`` holds the
entries of each stream ahead of its burst's scaler series to its
SPY_QUEUED. All 640 of its entries, and every entry of ``spy_overflow``
queued before the cut, leave ahead of the series in both variants. Their drains hold the farm link for
tens of microseconds past the generator's usual estimate of the copy, so
both cases set ``drain_us`` to read the bank well after the copy. A
register frame counted within 64 ticks of a copy that waited for the farm
path is reported as a timing difference.

The collector's cycles are those of the RTL (specification, section
Collector): an entry queued in cycle C is chosen in C + 2 at the earliest,
enters the spy FIFO in C + 4 and counts for the builder from C + 5, and the
builder sees the head's flush time two cycles late. The unit tests in
``tests/model/test_spy.py`` check the collector (the staging count of 32
with the entries on their way, the round-robin order, a full spy FIFO that
stops it and backs up into staging, the order after a cut, the count at
the start of a take's cycle, a reset), the entry, trigger record tail and
spy record layouts, the registers, and each trace check on a small burst with a good and a bad
line. Each of these tests failed on at least one of 31 bugs planted in the
spy and credit code (``tests/model/mutants.py``, names ``spy_*`` and
``credit_*``), and every one of those bugs failed at least one test.

The runs below are of the RTL of branch spy-rtl at d4d619d and the model of
the same merge, with the cases of that time, ``python3 tb/run_case.py
--all --jobs 3 --jobs-build 3`` and ``--all --long``, in both variants.
Every spy case passes with zero differences in both variants, and so does
every other case except the four listed misses. With the end-of-burst
marker merged (commit 9395eb6) the same commands passed 127 of 129 runs and
all eight long runs, the other two being ``sob_without_eob_beam``, and the
spy cases gave the figures below again in variant A.

========================== ============ ========= ==================================
Case                       Spy records  Entries   What it loads
========================== ============ ========= ==================================
``spy_tail``               28           223       end-of-burst series
``spy_all_streams``        25           314       staging refusals on every stream
``spy_overflow``           73           597       full spy FIFO
``spy_core_reset``         33           363       98 entries discarded
``spy_sob_without_eob``    46           496       forced boundary
``spy_ttc_loss``           11           286       TTC loss
``spy_commit``             80           730       settings at the SOB
``spy_after_copy``         11           85        records after the marker
``spy_drift``              47           764       drifting clocks
``spy_1mhz`` (long)        207          4,962     1.02 MHz of triggers
========================== ============ ========= ==================================

Every SPY decision, take count and SPYDISC count of these cases agreed with
the model. The figures are those of variant A, and B gave the same ones. The model
checks that each spy record was allowed when it started, not that it
started as soon as it was allowed, so an RTL that held entries back longer
than the rules require would pass as long as the end-of-burst series took
them.

Commit responses
~~~~~~~~~~~~~~~~

The compare times the response to every commit on ``tx6.txt`` by the rule
of the interface document, section Configuration commit. It first decides
from the requests alone whether the endpoint was idle when the commit
request arrived. For every request it bounds the time that the endpoint
serves it, from the bytes of the request, the words written or read, the
check and copy of a commit and the length of the response, and it carries
both bounds from request to request, because the endpoint serves them in
order. In the runs below the bounds held for every request with at least
105 ns to spare on either side, against the end of each service taken from
its response on the wire.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Commit
     - Check
   * - Finds the endpoint idle
     - Answered in a band of one RXC byte and one local_clk cycle (16 ns)
       that starts 7 RXC bytes, 2 ns and 429 local_clk cycles (234 when
       refused) after the end of its request in ``frames.txt``.
   * - Waited behind the request before it
     - Answered 471 local_clk cycles, plus the bytes of that request's
       response payload, after the start of that response, within 1 ps.
       The time of that response is reported as adopted.
   * - Found idle or waiting, undecided, or an ARP request to PHY6 ends
       within 2 µs before the response is due, PHY_RESET holds PHY6, or a
       core reset lies within 4 µs
     - None. The time is taken from the wire and reported as adopted with
       the reason.
   * - Every commit
     - Not answered before the earliest time of one that finds the
       endpoint idle.

A commit within 4 µs of a base reset is left to the check of requests in
service at the base reset, and a failed check is a ``timing`` difference.
The 2 ns are the delay of RXC against the data in the testbench's PHY
model. The band takes one RXC byte because the testbench starts a frame at
the first RXC launch at or after its time in ``frames.txt``, and one cycle
for the crossing. At nominal clocks a response lies strictly inside the
band, so a response two cycles early always falls before it.

In the runs of ``python3 tb/run_case.py --all`` on commit 01e1269, 16
commits of each variant found the endpoint idle, in ``commit_max_age``,
``commit_near_sob`` and ``commit_near_sob_cycle``. They were answered
3,491.8 to 3,498.8 ns after the end of their request in ``frames.txt``, and
each exactly 3,491.52 ns after the end of its frame on the wire. The first
commit of every case waits behind the configuration writes and was answered
479 cycles after the response to the last write, and the commits at 60 µs
of ``commit_mid_burst`` and ``commit_farm_port`` 487 cycles after the
response to a read of two words. ``commit_response`` runs the oscillator
50 ppm slow and the receive clock of PHY6 90 ppm fast and drifting. Its
four free commits were answered 3,493.9 to 3,499.8 ns after their request,
with crossings of 1.3 to 3.7 ns, its refused commit after 1,942.0 ns, and
its commit behind a read of 64 words 735 cycles after that read's response.
Its commits that met an ARP reply and a one-word write were held 312 ns and
24 ns and were adopted. A scratch script that steps through every RXC and
local_clk edge of the testbench gave the response to every free commit of
these runs to the picosecond. The unit tests in
``tests/model/test_commit_response.py`` fail a free commit answered two
cycles early or late, a refused commit answered at the time of an accepted
one, and a held commit answered two cycles early or one cycle late.

Listed misses
~~~~~~~~~~~~~

One case fails in both variants and is listed in ``tests/known_misses.txt``
with its reason: ``sob_without_eob_beam`` (section Frames read across an SOB
without EOB). Three more cases were found while cases for planted faults
were being set up on commit 6de2dbb and were listed until the model
followed the RTL. Each now passes in both variants with zero differences:

=========================== ====================================================
Case                        What the model follows now
=========================== ====================================================
``reset_core_in_flight``    A trigger counted at 0x84 in the last core_clk
                            cycle before a core reset meets no queue, and its
                            TCUT line names it. In B a CHOKE drop decided in
                            that cycle is not counted (specification, section
                            Trigger queue, TTC sender and records).
``eob_with_beam``           Primitives arrive for 10 µs after an EOB, and one
                            trigger meets the queue behind the end-of-burst
                            marker. Its record leaves after burst 1's scaler
                            frames and ends after the SOB of burst 2, which
                            counts it at 0x8D and 0x8E (specification, section
                            End of burst).
``rx6_release_cut``         A register request is on RX_DV in the first cycle
                            after port 6 first leaves reset. The RXUP line
                            shows it, and the model expects no response
                            (specification, section Network addresses).
=========================== ====================================================

The run of ``python3 tb/run_case.py --all --jobs 3 --jobs-build 3`` with
these changes passed 109 of 111 runs, the other two being
``sob_without_eob_beam``. Seven more cases (``busy_credit``,
``farm_backlog``, ``trigger_outcomes``, ``review_busy_1ms``,
``commit_farm_port``, ``commit_mid_burst`` and ``sob_without_eob_busy``)
failed the compare with the spy's first RTL and model and the spy disabled,
and were listed until the model followed the 25-word builder's pace and the
release of records at the packetizer's hand-over (section Record FIFO
under a farm backlog). They pass in both variants on 9395eb6.

Full-burst run
--------------

The full-burst run plays one burst of 4.3 s at the table's rates
(``tests/cases/burst/burst.yaml``, outside both case lists) through the
Verilator testbench of one variant and compares it with the model. The
spy is on for every stream, about 0.1 % of each stream's frames arrive 100
to 500 ticks past the horizon, and for 300 µs from 2 s every CHOD frame is
300 ticks past it, which overfills the spy FIFO. It takes
several hours, longer than a working session, so the testbench saves its
whole state at fixed points of simulated time and a later session resumes
from the last save. You start a run, or resume it, with::

   make burst VARIANT=A
   nohup make bursts > /dev/null 2>&1 &

``make bursts`` runs both variants side by side. Each run lives in
``build/burst/<case>-<variant>-<hash>/``, where the hash covers the RTL, the
testbench, the model and the case. A change to any of them starts a new run
instead of resuming the old one. To resume after a stop, you give the same
command again. The run writes its steps to ``burst.log`` in that folder, the
testbench's progress and saves to ``simulate.log``, the model's report to
``compare.log`` and, once every check has passed, the summary to
``summary.txt``.

Stimulus and saves
~~~~~~~~~~~~~~~~~~

The generator writes the frames once for both variants, as
``frames/NNNNN.txt``, one file for each 100 ms of traffic time. The
testbench reads the pieces in name order as one file and hands each frame
to its port 1 ms of simulated time ahead of its start, so it never holds
more than about 1 ms of stimulus. A frame that is read after its own start
time fails the run.

Every 10 ms of simulated time the testbench flushes its outputs and writes
the Verilated model (built with ``--savable``), its event queue, clocks,
drivers, monitors, stimulus position and verdict to ``save/state.tmp``.
It then appends a seal with the file's length and CRC-32 and renames the
file over ``save/state``. A stop at any point therefore leaves one complete
save. On resume the seal and the run's hash are checked, every output file
is cut back to the length it had at the save, and the run continues, so
its outputs are the same, byte for byte, as those of a run without a stop.

The receive clocks of neighbouring ports are 4,000 ps apart in this run,
half a period, instead of the 1,130 ps of the other cases. Every receive
edge of every port then falls on one of the same instants, which cuts the
evaluations of the model by a factor of 3.3 (``runs/burst.md``). The ports
still see two different phases against the local clock.

Checks
~~~~~~

The run passes only when every check below passes, in this order. A check
that cannot run fails the run.

================ ============================================================
Check            Fails on
================ ============================================================
save             a seal that does not match, a save of another run, or a save
                 missing after the log shows that one was made
testbench        ``result.txt`` not ``PASS``, a crash, or a signal other than
                 a planted stop
conservation     a rule of the Conservation table above
latency          a TTC message that ends more than 1 ms after its trigger's
                 timestamp
farm             the farm rules of the table above, and the no-drop rule of
                 the cases in ``tests/cases/no_drop.txt``: any drop or
                 discard, or a TTC message without its farm record
spy conservation PRIM_LATE other than SPY_QUEUED + SPY_REFUSED on any stream
                 of any scaler set, or no scaler set with those counts
spy entries      the case's ``spy_checks`` (section Late-primitive spy): the
                 entries of each stream on the farm port other than its
                 SPY_QUEUED, or no refusal on CHOD
model compare    any difference, or no verdict
summary          no model report in the compare log
================ ============================================================

The summary lists the end-of-burst scalers of each stream with the
triggers and records, the late, queued and refused primitives of each
stream and the spy entries sent, the largest latency, the farm records and
frames,
and the model's report of the burst: received, late, collided and swept
primitives and the collision rate of each stream, and the evaluated, fired
and triggered counts of each mask.

Both variants passed a full burst on the RTL of release 1.0, without the
spy (``runs/burst.md``). A sent and recorded 2,026,383 triggers and B
1,696,051, of which 1,606 were merged, with no difference from the model,
no adopted decision, no late primitive and a largest latency of 31.21 us
and 31.14 us.

The model compare keeps every primitive of the burst in memory, about
128 bytes each, so a full burst needs about 32 GB (``runs/model_speed.md``).
The run checks the available memory first and fails with the figure when
it is short. The simulation outputs are kept, and the next ``make burst``
only retries the compare. Only one compare runs at a time. The trace of a
full burst takes about 12 GB of disk for each variant and the stimulus
3.4 GB. A run whose inputs have changed since is left in ``build/burst/``
until you remove it or ``make clean-stale`` does.

``make burst-test`` (``tb/test_burst.py``) runs a 3 ms case through the same
target with saves every 0.5 ms: once straight through, once with a planted
stop between two saves, once with a planted stop half-way through a save,
and once killed with its whole process group after the second save. The
three resumed runs must give outputs identical to the straight one. A
corrupted save and a missing save must fail. The 3 ms case has the spy
settings and late frames of the full burst, with CHOD's spell at 1 ms, so
its saves hold a full spy FIFO, and a case that wants refusals on a stream
that refused none must fail the spy check.

Register copies held by assertions
----------------------------------

Some signals of local_clk are built from copies or registers that stand for
a wider or more distant signal in every cycle, so that no path crosses the
shell or runs through a wide compare (``runs/local_clk.md``). Each is held
to what it replaces by a simulation assertion, which runs in every
top-level case and in the control unit bench:

* the restart flip-flops of each group of eight scaler counters, one per
  class, to the domain reset of one edge before or the clear of the class;
* the sweep position copy of each group to the bank's sweep position;
* ``payload_none`` and ``payload_one`` of each transmit MAC to
  ``payload_length`` of 0 and of 1 in every header cycle;
* the PHY hold flag to the end of the PHY hold count.

Each assertion was seen to fire on a planted fault in a scratch copy of the
RTL, run on ``trigger_outcomes`` (``runs/local_clk.md``).

Protocol model
--------------

The release of farm records against TTC outcomes is an ordering protocol
across two asynchronous crossings, so it is model-checked with Rumur
(``make model``, outside CI). ``model/murphi/trigger_outcome.m`` holds three
record slots, crossings two entries deep and six tags. It models the core
queue, the sender, in-order outcomes, record release, a TTC clock stop at
any point, the core's later hold, the flush, the clock's return and the
next SOB. A ghost queue of the tags that reached the TTC system checks that
every record released belongs to the oldest sent trigger without one, and
an invariant checks that no sent trigger is left without a record once
everything has drained. An outcome that meets no waiting record, or one
with another tag, is an error.

The model leaves out the drop decisions at the queue (a dropped trigger
changes no protocol state), the CHOKE, ERROR and age causes (they are all
"discarded" here) and the farm packetizer.

``make model`` also checks two planted faults, which must fail:

===================== =====================================================
Fault                 Result
===================== =====================================================
reset both crossings  a sent trigger loses its record (invariant fails)
without draining
reset the queue but   an outcome after the next SOB meets a dead trigger's
keep waiting records  record (tag check fails)
===================== =====================================================

Planted faults
--------------

CI plants faults in copies of the design, its constraints and its flow
settings, and fails unless the checks catch every one of them. The faults
are listed in ``tests/mutations.csv``, one row each, and ``flow/mutate.py``
both draws new rows and runs the table. A row is removed only when its fault
does not build or its line is gone, and later draws only add rows.

Every file that faults are drawn from belongs to one group, and the group
names the check that must catch them. The time is the estimate that the
runner plans with, for one planted copy. A top-level case also builds the
Verilator model of its variant for the copy, which takes most of that time.
The planted model is compiled with ``OPT=-O1``, which builds in about
two thirds of the time of the ``-O2`` of the case list and runs the short
cases as fast. A row keeps the check that its group gave it when it was
drawn, unless a better check was found for it later (section Results).

.. list-table::
   :header-rows: 1
   :widths: 12 38 36 14

   * - Group
     - Files
     - Check
     - Estimate
   * - store
     - ``l0tp_slot_store``, ``l0tp_timebase``
     - ``python3 tb/unit/store/run.py``
     - 80 s on two cores
   * - trigger
     - ``l0tp_trigger_queue``, ``l0tp_ttc``
     - ``bash tb/unit/trigger/run.sh``
     - 110 s
   * - lpf
     - ``flow/l0tp.lpf``
     - ``python3 flow/check_pins.py``
     - 1 s
   * - core
     - ``l0tp_masks``, ``l0tp_order``, ``l0tp_variant_core``
     - top-level case ``full_rate``, variant B
     - 55 s
   * - control
     - ``l0tp_control``, ``l0tp_control_config``,
       ``l0tp_control_endpoint``, ``l0tp_control_resets``,
       ``l0tp_control_scaler_bank``, ``l0tp_scalers``
     - top-level case ``commit_mid_burst``, variant A
     - 50 s
   * - record
     - ``l0tp_trigger_path``, ``l0tp_farm_packetizer``,
       ``l0tp_farm_crossing``
     - top-level case ``full_rate``, variant A
     - 50 s
   * - mac
     - ``l0tp_frame_fifo``
     - top-level case ``bad_frames``, variant A
     - 50 s
   * -
     - ``l0tp_mac_tx``
     - top-level case ``commit_mid_burst``, variant A
     - 50 s
   * - receive
     - ``l0tp_mac_rx``, ``l0tp_unpack``
     - top-level case ``bad_frames``, variant A
     - 50 s
   * - search
     - ``l0tp_lane``
     - top-level case ``full_rate``, variant B
     - 55 s
   * -
     - ``l0tp_merge``
     - top-level case ``reset_core_candidates``, variant B
     - 55 s
   * - top
     - ``l0tp_top``
     - top-level case ``scalers_all``, variant A
     - 50 s
   * -
     - ``l0tp_cdc``, ``l0tp_rgmii_tx``, ``l0tp_trigger_ram``
     - top-level case ``full_rate``, variant A
     - 50 s
   * -
     - ``l0tp_clock_monitor``
     - top-level case ``ttc_restart_sob``, variant A
     - 50 s
   * -
     - ``l0tp_mdio``
     - four-state run ``python3 tb/fourstate/run.py --variant A``
     - 50 s
   * - settings
     - FREQUENCY lines of ``flow/l0tp.lpf``, ``variant_param`` in the
       ``Makefile``
     - ``python3 flow/check_pins.py``, and the A core synthesis
       ``make --no-print-directory build/synth/core-A-planted/core.json``
     - 1 s and 90 s

A top-level case is run as ``python3 tb/run_case.py tests/cases/NAME.yaml
--variant V``. The cases were chosen with twelve probe faults, three per
group, drawn with seed 100 into a scratch table from the RTL of commit
d9a9ade. Each probe was built once and run against four or five short
cases of the group's variant. Every case caught the same probes as the
others of its group, except ``control_partner``, which missed a mask fault
that the other cases of B caught. Each group therefore takes a short case
that drives its files broadly: full-rate traffic for the core and the
record builder, register writes and a commit for the control block, and
bad frames for the receive side.

Two trial draws with seed 2, one row and then two rows in each group, were
then run as tables of their own, beside the six rows of the table, at the
same commit. The second draw gave the same rows and the same results at
commit bb80666. At commit 4bd098b, after the timing fixes, both draws gave
other rows in some groups, and every drawn row was caught.

The transmit MAC takes ``commit_mid_burst`` instead of ``bad_frames``,
because a trial fault in its UDP start handshake passed ``bad_frames`` and
``full_rate`` and failed both commit cases and ``ttc_reset``.
``bad_frames`` sends few frames out of the control and farm ports.

The settings group holds two kinds of flow settings whose faults change a
result that a CI step checks:

* A lowered FREQUENCY makes nextpnr time that clock against a slower
  target, so a path that fails at the real frequency is reported as met.
  The pin check requires every clock input to have its nominal frequency.
* ``variant_param`` gives core synthesis its ``VARIANT`` parameter. With its
  two results swapped, ``make synth VARIANT=A`` builds the B core and the
  reverse. ``flow/check_variant.py``, which runs after every core
  synthesis, then finds the wrong variant number on the core's
  ``variant_id`` port. The check synthesizes the A core into a folder of its
  own, which takes about 40 s unchanged and 90 s when the fault makes it B.

The synthesis script (``SYNTH``) and the placer and router settings
(``TIMING_WEIGHT``, ``PLACER``, ``PNR_OPTS``) are not drawn, because CI
packs both variants without placing them and no CI step would see a change
in them. ``l0tp_io_ecp5``, ``l0tp_pkg`` and ``l0tp_rgmii_rx`` belong to no
group, because the draw finds no site in them: every line of
``l0tp_io_ecp5`` lies in a conditional compilation block, ``l0tp_pkg``
holds declarations and functions only, and the statement lines of
``l0tp_rgmii_rx`` carry no operator of the list.

Checks of the receive, search and top groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l0tp_mac_rx``, ``l0tp_unpack``, ``l0tp_lane`` and ``l0tp_merge`` moved
from the mac, store and core groups to the receive and search groups, so
that each is checked by a top-level case of its own choosing, and the top
group takes the files that belonged to no group. The checks were chosen
with 22 probe faults, one to three in each file, drawn from the RTL of
commit 6de2dbb outside the table. Each probe was built once and run
against two to six short cases of the file's variant:

======================== ====== ==========================================
File                     Probes Cases that caught them
======================== ====== ==========================================
``l0tp_top``             3      ``scalers_all`` and ``busy`` 3,
                                ``full_rate``, ``reset_phy5``,
                                ``reset_core`` and ``commit_mid_burst`` 1
``l0tp_cdc``             3      ``full_rate``, ``reset_core``,
                                ``rx_reset``, ``ttc_reset`` and
                                ``commit_mid_burst`` 2
``l0tp_clock_monitor``   2      none of ``ttc_stop``,
                                ``osc_stop_recover``, ``full_rate`` and
                                ``ttc_stop_received``
``l0tp_mdio``            2      none of ``full_rate``, ``reset_base`` and
                                ``commit_mid_burst``
``l0tp_rgmii_tx``        1      ``full_rate`` and ``bad_frames``
``l0tp_trigger_ram``     1      ``full_rate`` and ``commit_mid_burst``
``l0tp_mac_rx``          3      ``bad_frames`` and ``scalers_all`` 3,
                                ``full_rate``, ``arp`` and ``reset_rx0`` 2
``l0tp_unpack``          3      ``bad_frames``, ``full_rate``,
                                ``scalers_all``, ``same_slot`` and
                                ``reset_rx0`` 3
``l0tp_lane``            2      ``full_rate``, ``scalers_all`` and
                                ``same_slot`` 2, ``control_partner`` 1
``l0tp_merge``           2      ``full_rate``, ``scalers_all``,
                                ``control_partner`` and ``same_slot`` 1
======================== ====== ==========================================

The ``l0tp_cdc`` probe that no case caught writes the word at the write
pointer of an asynchronous FIFO while no write is enabled. The word is not
yet readable, and the write that moves the pointer past it writes it again,
so the probe is equivalent. The merge probe that no case caught sets the top
bit of the join limit wrongly, which matters only when candidates of two
streams meet within a tick or two; ``merge_dense``, with candidates of every
stream in most ticks, caught it and was the merge check of the first draw
(rows 20 to 22). ``reset_core_candidates`` adds a core reset to such
traffic and caught rows 20 to 22, so it is the merge check for later
draws. It passes row 7 of the second draw, whose merged flag reaches only
the farm records, which its CHOKE keeps from being built. The clock monitor
check was ``ttc_stop`` for the first draw and is ``ttc_restart_sob`` for
later ones, which caught two of the three clock monitor rows (section
Results).

No top-level case drives MDIO. The testbench has an MDIO bench
(``tb/tb_mdio.h``) with a clause 22 responder at every address of both
buses, which checks start, opcode, turnaround, contention and the MDC rate,
but the model reports every MDIO command as not modelled, so a case that
writes MDIO_CMD fails its compare. The four-state run is the one top-level
run with MDIO frames, and ``l0tp_mdio`` takes it, with the frame check of
section Four-state run. A fault that changes only the data taken in by a
read, such as the reset value of the MDIO input synchronizer, still passes
it, because no run reads MDIO_STATUS back. A row of the four-state check is
built with ``iverilog`` alone, as the run compiles it.

Rows written by hand
~~~~~~~~~~~~~~~~~~~~

A drawn row has ``drawn`` in its ``origin`` column and the seed that drew
it. A row written by hand has ``hand`` and no seed, and it must use an
operator from the list below. The run reports the two kinds on separate
lines, and only drawn rows count toward the minimum of three caught faults
and the caught fault in the constraints or flow settings.

Row 6 was written by hand, in the variant core's ordering buffer, before the
core group existed. It frees the slot of every tick with candidates as soon
as its bundle is queued (and keeps the slots of empty ticks), so later
ticks overwrite payloads that are still to be sent. Its check is the
top-level case ``commit_mid_burst`` of B.

A weakness found while writing row 6: in a version of the ordering buffer
with the payload in block RAM (a trial without the floorplan, see the third
place-and-route record; the payload is in block RAM again since commit
a0a759f), a fault that freed every slot at commit passed 14
of the 19 top-level cases of B, full_rate among them; only the two
mid-burst commit cases failed without being listed misses. The cases
rarely keep a slot busy while later ticks are ordered, so a fault in slot
reuse is caught by few of them.

The probe and trial faults showed more gaps. Of the 23 RTL faults that
they planted for top-level cases at commit d9a9ade, 15 were caught by the
case that the table now names (the transmit MAC fault among them, after its
case was chosen). The eight below were not, and at commit bb80666 the first
seven passed all 36 top-level cases of their variant. Their lines were found
again from the draw with seed 100 and the trial draws with seed 2, and they
were planted once more on the RTL of commit 6de2dbb, which is the RTL of
e93c15b. The lines below are those of that commit.

================================== ========== ======================== ==================================
Line                               Operator   Fault                    Result at 6de2dbb
================================== ========== ======================== ==================================
``l0tp_order`` 174                 and_or     the meta of a tick is    ``order_full_sob``, A and B, with
                                              written when either      the model of the ordering buffer
                                              ``tap_valid`` or         of 9cf93cd
                                              ``tap_has`` is set
``l0tp_order`` 197                 constant   ``rank_valid`` is set,   ``reset_core_candidates``, A and B
                                              not cleared, in reset
``l0tp_scalers`` 164               and_or     ``core_clear_eob`` on    ``sob_without_eob_after_eob``, A
                                              any start request and
                                              whenever the last round
                                              was an EOB round
``l0tp_control_config`` 295        and_or     the configuration walk   ``commit_mid_burst``,
                                              leaves SETTLE while a    ``commit_near_sob_cycle``,
                                              read is still in flight  ``reset_core`` and
                                                                       ``commit_response``, A and B, with
                                                                       the response check of 01e1269
``l0tp_control_endpoint`` 293      and_or     a write to a read-only   ``refused_requests``, A
                                              register or an access
                                              to an unmapped one is
                                              carried out
``l0tp_farm_packetizer`` 219       relational a full farm frame waits  ``commit_mid_burst``, ``choke``
                                              for one more record or   and ``scalers_all``, A
                                              its age limit
``l0tp_mac_rx`` 362                constant   ``dst_own`` is set, not  equivalent
                                              cleared, in reset
``l0tp_scalers`` 61                relational the mask range of the    equivalent
                                              core scalers takes one
                                              index more
================================== ========== ======================== ==================================

Three of the new cases catch a probe. ``reset_core_candidates`` resets the
core while most ticks hold candidates: with ``rank_valid`` set in reset,
the ordering buffer ranks and sends the candidates of the last tick before
the reset, which meet the queue with no trigger in the model. Its seed puts
a candidate in that tick in both variants. Of ten seeds tried, the probe
failed in A with five and in B with seven, so the case depends on its seed,
and four of those seeds failed on the unchanged RTL as well (the listed
miss ``reset_core_in_flight`` keeps one of them, section Listed misses).
``sob_without_eob_after_eob`` ends a burst with an SOB after a burst that
had its EOB round, and the probe, which leaves the EOB flag set after that
round, takes no forced copy at that SOB. ``refused_requests`` reads
unmapped addresses and writes read-only and unmapped ones, which must all
get status 3. The packetizer probe is caught by the compare's check of when
a farm frame leaves (section Rates, latency and scalers), in every case of
A that fills frames, but not in ``full_rate``, whose frames close by age.

The last fault is equivalent. The one index that it adds, 0x80, is
``SC_CONTROL_PRIMITIVES``, which the next line of the same function already
counts as a core scaler, so the function returns the same value for every
index. The ``dst_own`` fault is equivalent too. Every register of the
receive MAC is reset by one of four copies of its reset, which are set
together and take their release from the same flip-flop, so the framer and
the field decisions leave reset in the same cycle. The framer leaves reset
in WAIT_GAP, reaches DATA only through IDLE, which clears the byte count,
and counts up only in DATA. ``dst_own`` is read only at bytes 1 to 6 of a
frame, so every read after a reset follows byte 0 of the same frame, and
that byte loads ``dst_own`` from its own comparison. The reset value is
therefore never read. This was shown from the RTL of 3627e3a and not run. At commit d9a9ade the control unit bench (``python3
tb/unit/control/run.py``, about 150 s) caught the endpoint and the
``core_clear_eob`` faults and passed the configuration walk fault.

The configuration walk probe moves the end of each SETTLE state one
local_clk cycle earlier. In SETTLE ``trailer_due`` is always low, so the
changed test passes at once, while ``read_2`` still holds the last word of
the check or the copy. That word is still written to the committed copy
and into the transfer FIFO, one cycle ahead of the closing word, and the
check of word 191 cannot refuse it, because word 191 has no field. Every
word, value and order stays the same, and the commit's response leaves two
local_clk cycles (16 ns) sooner. The interface document gives the time of
that response exactly (section Configuration commit), and the compare
checks it (section Commit responses). The probe was planted in a scratch
copy of commit 01e1269 and run with ``commit_mid_burst``,
``commit_near_sob_cycle``, ``reset_core`` and ``commit_response`` in both
variants, and each of the eight runs failed on the commit responses alone.
In every run the case's first commit, which waits behind the configuration
writes, was answered 16 ns before its time of 479 local_clk cycles after
the response to the last write. ``commit_mid_burst`` also failed on its
commit at 60 µs, which waits behind a read, ``commit_near_sob_cycle`` on
its three commits before an SOB, which find the endpoint idle and were
answered 11.2 to 14.2 ns before the start of their band, and
``commit_response`` on its four free commits and its commit behind a read.
Its refused commit, which the probe answers only one cycle early, stayed
inside its band, so a fault that moves a free commit's response by one
cycle is caught only at some phases of RXC.

The ordering buffer probe changes a meta word only when a tick finds no
free slot. It then writes that tick's flags into slot 0, which can still
hold candidates to be sent. A tick finds no slot only when all eight are
busy (specification, section Ordering buffer). A scan of 324 runs of B with
a mask of factor 1 on every stream, CHOKE held and seeds 1 to 140 at 30 %
to 150 % of the table rates, in a scratch copy that reported every tick
without a slot, found such ticks in 39 runs, and every one of them failed
the compare, on the unchanged RTL as well, because the model then followed
neither the waits behind a busy sender nor the lost ticks.

The model now follows the buffer a cycle at a time (``model/l0tp/order.py``)
and checks every COVF line of the trace against its own lost ticks. In a
scratch copy that printed every slot claim, every commit of a tick and
every load of the sender, the model's slot claims and lost ticks agreed
with the RTL on every tick of ten runs, among them 322 lost ticks with
candidates in ``merge_dense`` with seed 5 at 150 % of the table rates, and
its sender loads on every tick of the four runs with one burst (the
script matched ticks by number, which repeats from burst to burst). The
trigger time estimate now adds each candidate's wait and its place in its
tick. In ``merge_dense`` at 40 %, 100 % and 150 % and ``full_rate`` in
both variants every trigger met the queue 6 or 7 ticks after it, as
without a backlog, against the band of 8. ``order_full_sob`` fills the buffer in
both variants. In A, with its two sources, that needs two entries of
stream 0 and two of the control stream in consecutive ticks, which the
table rates do not give, so the case adds runs of twelve such ticks (fault
kind ``dense``). One run ends at the last tick that the first burst sweeps
before an SOB without EOB, and a commit before that SOB moves the control
stream and every mask reference. The case passes in both variants on the
RTL of 3627e3a (193 ticks lose candidates in B, 7 in A), and with the probe planted
in a scratch copy it failed in both, on trigger words at the queue whose
flags were those of another tick. A second fault planted the same way,
which writes the settings of every tick (line 178, ``tap_valid ||
tap_phase && tap_has``), failed B and passed A. ``merge_dense`` and
``reset_core_candidates`` keep slots busy while later ticks are ranked
without filling the buffer, and row 6 fails both.

The fault at line 178 writes a tick's settings in both of its cycles, with
or without a slot. Its other term, phase 1 and a slot without a tick, never
holds, because a cycle without a tick carries phase 0 down the pipeline
(``second`` in ``l0tp_variant_core``). A tick with a slot writes the same settings one cycle
early, two or more cycles after the last read of the slot's old settings,
so only a tick that finds all eight slots busy changes anything: it writes
its settings into slot 0, because the free slot reads 0 when none is free.
The settings are constant within a burst, so the fault can only show when
slot 0 still holds a tick of the burst before an SOB, with other settings,
and a tick of the new burst finds the buffer full. In A the settings are
only the control stream, and they decide the stream of a control candidate
and the control flag of a candidate of stream 0. In ``order_full_sob`` the
control stream moves from 1 to 2. The stream of a control candidate shows
only in its record, which CHOKE keeps from the farm, and the control flag
of a stream 0 candidate is clear under both, so no output of A could
change. The case ``order_full_sob_control`` moves the control stream from 1
to 0 instead, which sets the control flag of every candidate of stream 0
in a tick with a control primitive and moves every control candidate to
stream 0, so both show in the trigger word at the queue. Its run of dense
ticks before the SOB lasts 20 ticks instead of 12. With the fault planted
in a scratch copy, runs of 15 to 22, 26, 28 and 30 ticks failed A and runs
of 12, 13, 14, 23 and 24 passed it, because slot 0 then held a tick of the
new burst, or one whose candidates had been read, when the buffer was
full. With 20 ticks the case failed A (11 differences, trigger words 0x40
and 0x80 at the queue seen as 0xC0) and B (7 differences), and it passes
both on the unchanged RTL (``runs/review_findings.md``).

At commit d9a9ade about a third of the drawn RTL faults survived their
case, and at commit 4bd098b none of the eleven drawn for top-level cases
did. Of the twelve rows of the third draw, six passed their group's case at
commit c326b99 (section Results). Each fault that survives keeps CI failing
until it is shown to be equivalent or a check catches it.

Operators
~~~~~~~~~

Every row names one operator from this fixed list.

============ ========= =====================================================
Operator     File type Change
============ ========= =====================================================
relational   SV        ``<`` and ``<=``, ``>`` and ``>=``, ``==`` and ``!=``
                       are swapped
negate_if    SV        ``if (x)`` becomes ``if (!(x))``
constant     SV        ``1'b1`` becomes ``1'b0`` and the reverse
plus_one     SV        an increment by one (``+ 1``, ``+ 1'b1``, ``+ 11'd1``)
                       becomes a decrement
and_or       SV        ``&&`` and ``||`` are swapped
io_type      LPF       LVCMOS25 and LVCMOS33 are swapped
frequency    LPF       a FREQUENCY value is lowered to 0.8 of itself
locate       LPF       a LOCATE moves to a free ball of the same bank
swap_if      Makefile  the two results of a ``$(if ...)`` are swapped
============ ========= =====================================================

Faults are drawn only from statement lines. Comments, declarations, the
module header, ``for`` headers and every line inside a conditional
compilation block (trace and simulation code) are skipped. The store bench
plants its own faults by matching whole lines, so those lines are skipped as
well, because a changed line would make the bench fail for the wrong reason.
A line whose text occurs more than once in its file is not drawn either, so
that its text alone identifies it (rows 1 and 2 were drawn before this rule,
and their lines occur three and two times).

Drawing rows
~~~~~~~~~~~~

To add rows, you run for example::

   python3 flow/mutate.py draw 1 --seed 2 --group core --group control \
       --group record --group mac --group settings

This draws one row in each group given, in that order. Each row is drawn
from a generator seeded with the seed and its row number, both of which go
in the row, so the same draw on the same sources gives the same rows. When
no group is given, the draw picks one for each row. A site that the table
already holds is never drawn again. All rows of one draw are chosen before
any is written, so a draw that fails adds nothing.

The row records the file, the line number, the original and mutated text of
the line, the operator and the check command. When you show that a
surviving fault is equivalent to the design, set ``equivalent`` to ``yes``,
give the reason in ``note`` and draw another row. An equivalent row stays in
the table and is not run.

Running the table
~~~~~~~~~~~~~~~~~

To run every row, you use::

   python3 flow/mutate.py run

For each row the tracked and unignored files of the working tree are copied
to ``build/mutation/<row>/``, the line is found, the fault is planted in the
copy, and the copy is built as its check needs it:

============================= ==============================================
Check                         Build step
============================= ==============================================
store or trigger bench        Yosys elaborates the module with the bench's
                              own sources
top-level case                Verilator builds the model of the case's
                              variant on one core with ``-O1``, into the
                              copy's own ``build/tb/<variant>`` (for example
                              ``build/mutation/7/build/tb/B``)
four-state run                ``iverilog`` compiles the RTL and the bench
                              as the run does, without keeping the image
core synthesis                ``make -n`` of the check's target
pin check                     none, the LPF lines are well formed by
                              construction
============================= ==============================================

A fault whose build step fails is reported as not built. The check then
runs from the copy's root, and the case reuses the model just built. A
check that fails has caught the fault, one that passes reports
``SURVIVED``, and one that hangs past 600 s (``--time-limit``) is an error,
not a catch.

The line number of a row is only a hint, so that edits elsewhere in the
file do not change which line a row means. The row's line is the one whose
text, without leading and trailing blanks, equals ``original`` and that is

* at the row's line number, or else
* the only such line within 40 lines of it, or else
* the only such line in the file.

When no line has the text, the row is reported as ``LINE GONE``. When
several have it and none of the rules picks one, it is reported as ``LINE
AMBIGUOUS``. Neither is run or counted as caught, and both fail the run. You
remove a gone row from the table and correct the line number of an
ambiguous one.

Every check is also run once on an unchanged copy and must pass there,
because a check that fails anyway proves nothing. The top-level cases of
one variant share one unchanged copy, so that its model is built once. The
jobs run on three cores (``--cores``), longest first, each as soon as its
cores are free. ``python3 flow/mutate.py run --plan`` prints the jobs and
the time that the estimates give, without running them. Every check runs
in a session of its own so that a time-out can kill all of it, and an
interrupt or a SIGTERM of the runner kills every check that it started.

The run ends with one line for the drawn rows and one for the rows written
by hand, such as::

   drawn rows: 10 caught, 0 survived, 0 gone
   rows written by hand: 1 caught, 0 survived, 0 gone

Counts of equivalent, ambiguous, unbuilt and failed rows are added when
there are any. The run exits with an error unless every row that is not
equivalent was caught, at least three drawn rows were caught, and at least
one of the caught drawn rows is in the constraints or the flow settings.

Time in CI
~~~~~~~~~~

CI runs the table beside the simulations and the packing, and the whole of
CI must stay under 20 minutes, so the table's run is kept to a few minutes
on its three cores. A top-level row costs one Verilator build on one core
and one short case. At commit 4bd098b the builds took 123 to 175 s and the
trigger bench 322 to 326 s. The run of commit 6de2dbb, with the 11 rows of
the first two draws, took 7 min 18 s, with builds of 49 to 54 s at ``-O2``
and a trigger bench of 98 to 100 s.

Planted models have since been built with ``-O1``. In the run of commit
c3e24ea, with all 24 rows, the builds took 30 to 35 s, the cases 2 to 4 s,
the trigger bench 84 to 85 s and the store bench 70 to 72 s on two cores,
and the whole run took 8 min 26 s on three cores, beside other work that
kept 5 to 16 of the machine's 15 cores busy. The runner's plan gives
11 minutes, which is on the safe side. Every row is run in CI, and no row
is left to a target outside it.

Pin check
~~~~~~~~~

``python3 flow/check_pins.py`` reads the port list of ``l0tp_top`` as it is
built for the device, the LPF, the Banks and Pins tables of the pin and bank
plan and the package data of the Trellis database. It fails on any of the
following:

* a port without exactly one LOCATE and one IOBUF with an IO_TYPE, or an
  LPF line for a name that is not a port,
* a site that is not a ball of the CABGA554 package, or a ball used twice,
* a bank whose I/O standards differ in voltage or disagree with the bank's
  VCCIO in the pin and bank plan,
* an RXC that is not on a PCLKT pin,
* a clock input without exactly one FREQUENCY line at its nominal value
  (40 MHz for TTC_CLK, 25 MHz for the oscillator, 125 MHz for every RXC),
* an output or bidirectional pin without DRIVE and SLEWRATE, a pin without
  PULLMODE, an input with DRIVE or SLEWRATE, a setting that the check does
  not know or that appears twice on one line,
* a DRIVE, SLEWRATE or PULLMODE value that the Trellis bit database does not
  hold for the PIOs of the top, left and right banks (DRIVE 4, 8, 12 and 16,
  SLEWRATE FAST and SLOW, PULLMODE UP, DOWN and NONE), or a database that
  cannot be read,
* a port whose ball, bank, direction, I/O standard, drive, slew rate or pull
  differs from the pin and bank plan,
* an LPF that differs from what ``flow/pinplan.py`` writes now, which is run
  in a scratch folder.

An LPF line or a port declaration that the check cannot parse is an error.
``--lpf`` checks another constraint file in place of the committed one.

``python3 flow/check_io_settings.py`` follows it in ``make ci-pins``. It
writes a top level with the ports of ``l0tp_top`` as it is built for the
device and no other logic, synthesizes it, places and routes it with
nextpnr under the LPF, packs it with ecppack and reads the textual
configuration. For every port it finds the PIO tile from the cell's site
and compares the base type and the written DRIVE, SLEWRATE and PULLMODE
with the LPF. It fails on a missing tool, a tool that exits with an error
(ecppack refuses a value outside the bit database), a setting written
otherwise than the LPF asks, a setting written where the LPF has none, and
a DRIVE written on a 2.5 V pin, where nextpnr 0.11.1 writes none and warns
that Trellis can set DRIVE on 3.3 V pins only. It lists the pins whose DRIVE
is not written and fails if nextpnr gave no such warning. It takes about
5 s on one core.

Results
~~~~~~~

The first draw used seed 1 and was run with the table as drawn.

=== ============================ ========== ======== ===========================
Row Line                         Operator   Result   Failing tests
=== ============================ ========== ======== ===========================
1   ``l0tp_timebase`` 134        constant   caught   eob
2   ``l0tp_slot_store`` 121      negate_if  caught   13 of 15 store tests
3   ``l0tp_trigger_queue`` 211   constant   caught   loss and resets, variant A
4   ``flow/l0tp.lpf`` 182        io_type    caught   bank voltage, pin plan,
                                                     regeneration
5   ``flow/l0tp.lpf`` 125        locate     caught   pin plan, regeneration
=== ============================ ========== ======== ===========================

The table was run twice with the same result, in 5 min 48 s and 4 min 38 s
on three cores. The trigger bench took 179 to 222 s for each copy and the
store bench 32 to 46 s. The store rows wait for the trigger bench, because
the store bench keeps two cores busy and two of the three are taken by the
unchanged and the planted trigger copies.

Rows 1 to 11 were caught in every run since, the last on commit c3e24ea.
The third draw added rows 12 to 23, four in each of the top, receive and
search groups, with::

   python3 flow/mutate.py draw 4 --seed 3 --group top --group receive \
       --group search

The table was committed as drawn (c326b99) and run on that commit. Six rows
passed their group's case. Five were then caught by other cases, which
their rows now name, and row 17 was shown to be equivalent, so row 24 was
drawn in its place with seed 4 (c3e24ea). On commit c3e24ea every row was
caught except row 17, which is not run:

=== ============================== ========== ============================ ===========================
Row Line                           Operator   Check                        Result
=== ============================== ========== ============================ ===========================
12  ``l0tp_cdc`` 193               and_or     ``full_rate`` A              caught
13  ``l0tp_clock_monitor`` 32      plus_one   ``rx6_release_request`` A    passed ``ttc_stop``, caught
14  ``l0tp_clock_monitor`` 88      relational ``ttc_restart_sob`` A        passed ``ttc_stop``, caught
15  ``l0tp_clock_monitor`` 34      relational ``ttc_restart_sob`` A        passed ``ttc_stop``, caught
16  ``l0tp_mac_rx`` 496            relational ``bad_frames`` A             caught
17  ``l0tp_mac_rx`` 216            constant   ``bad_frames`` A             passed, equivalent
18  ``l0tp_mac_rx`` 474            negate_if  ``core_reset`` A             passed ``bad_frames``, caught
19  ``l0tp_unpack`` 115            negate_if  ``bad_frames`` A             caught
20  ``l0tp_merge`` 51              constant   ``reset_core_candidates`` B  passed ``merge_dense``, caught
21  ``l0tp_merge`` 61              negate_if  ``merge_dense`` B            caught
22  ``l0tp_merge`` 64              constant   ``merge_dense`` B            caught
23  ``l0tp_lane`` 47               relational ``full_rate`` B              caught
24  ``l0tp_mac_rx`` 502            relational ``bad_frames`` A             caught
=== ============================== ========== ============================ ===========================

::

   drawn rows: 22 caught, 0 survived, 0 gone, 1 equivalent
   rows written by hand: 1 caught, 0 survived, 0 gone

Row 13 counts the clock monitor's prescaler down instead of up. It still
ticks once every eight cycles, but at another phase, so every decision of
the monitor moves. In ``ttc_stop`` the only change was the power-up release
of each receive port, 16 ns later, and no output file differed.
``rx6_release_request`` sends the earliest register request that the
release of port 6 does not cut, which the later release cuts. Rows 14 and
15 make the monitor declare the TTC clock present again at once, or after
a seventh of the 4096 cycles, so the loss ends early and the core takes
the SOB of ``ttc_restart_sob`` before its stores can be clear. Row 18
corrupts the sequence number of the trace line of a dropped detector
frame, so the compare cannot adopt the drop, and ``core_reset`` drops frames
while the core is in reset. Row 20 holds ``joined`` in reset, so the merged
count runs during a core reset in mid-burst. Row 17 sets ``junk`` in reset,
and ``junk`` is read only in PREAMBLE, which is entered only from IDLE in
a cycle in which IDLE also writes it, so its reset value is never read.

The fourth draw covers the late-primitive spy. Its group ``spy`` takes the
whole of ``l0tp_spy_collector`` and, from the builder, the scalers and the
store, only the lines that name the spy, so that it does not draw older
logic. Seven rows were drawn with::

   python3 flow/mutate.py draw 7 --seed 5 --group spy

and committed as drawn (dddc301). On that commit every row was caught on
eight cores in 52 s:

=== ============================== ========== ============================ ===========================
Row Line                           Operator   Check                        Result
=== ============================== ========== ============================ ===========================
25  ``l0tp_trigger_queue`` 431     and_or     ``spy_tail`` A               caught
26  ``l0tp_trigger_queue`` 463     and_or     ``spy_tail`` A               caught
27  ``l0tp_trigger_queue`` 463     and_or     ``spy_tail`` A               caught
28  ``l0tp_spy_collector`` 349     negate_if  ``spy_all_streams`` A        caught
29  ``l0tp_trigger_queue`` 698     and_or     ``spy_tail`` A               caught
30  ``l0tp_spy_collector`` 114     relational ``spy_all_streams`` A        caught
31  ``l0tp_spy_collector`` 131     relational ``spy_all_streams`` A        caught
=== ============================== ========== ============================ ===========================

::

   drawn rows: 7 caught, 0 survived, 0 gone

Row 25 lets a spy record start on the interval alone, row 26 and 27 count
spy records on any write or any spy state, row 28 holds the collector's
discard and event registers in reset while its side reset is low, row 29 releases entries from the held count at
the wrong cycles, and rows 30 and 31 break the round-robin's service and the
staging FIFO's fill flag. No packetizer line names the spy, so none was
drawn there. The spy draw adds seven top-level case runs to every CI run.

Each check was also seen to fail on a bad input. The pin check failed on
eleven planted LPF and port list faults (a ball used twice, an RXC off its
PCLKT pin, an unknown ball, a mixed bank, a missing or lowered FREQUENCY, a
missing IOBUF, a second LOCATE, an unknown port, an unparsable LPF line and
an unparsable port) and on a missing Trellis database, and passed on an
unchanged copy. ``tests/flow/test_check_pins.py`` keeps the I/O setting
rules failing on copies of the LPF without SLEWRATE on a transmit pin,
without DRIVE on TRIG_VALID and on an MDIO pin, without PULLMODE on a
receive pin, with DRIVE on SOB, DRIVE=6 on an LED, PULLMODE=KEEPER,
HYSTERESIS, and a pull that differs from the pin and bank plan.
``tests/flow/test_check_io_settings.py`` runs the stub check on the
committed LPF, on a copy with DRIVE=6 on TRIG_VALID, which ecppack refuses,
and without the tools on the path, and its comparison on a pull written
otherwise than set and on a DRIVE written on an LVCMOS25 pin. ``flow/mutate.py run`` failed on scratch tables with a
fault identical to its line (survived), a line that is gone, a line whose
text occurs three times with none at or alone near its number (ambiguous),
a unit bench fault and a top-level fault that do not build, a check that
fails on the unchanged copy and a check that times out. On the same
scratch table, the swapped ``variant_param`` was caught by the variant
check after 107 s of core synthesis, which found 0x0B on the A core.

Line coverage
-------------

``make coverage`` runs every case of ``tests/cases/`` in both variants on
testbench models built with Verilator's ``--coverage-line``. These models
and their case folders live in ``build/tb/A_cov`` and ``build/tb/B_cov``
(``build/tb/cases/A_cov``, ``build/tb/cases/B_cov``), apart from the models
of ``make sim``. ``flow/coverage.py`` then merges the coverage files of each
variant and of both variants with ``verilator_coverage`` and writes
``build/coverage/report.txt``. The report gives the covered share of the
lines of every RTL file in A, in B and merged, and lists every line that
the merged run leaves uncovered, grouped by reason. A line counts as
covered when any coverage point that spans it was hit, which is how
``verilator_coverage --write-info`` counts it.

The target is 90 % of the lines. The check fails when A, B or the merged
figure is below it, when a case leaves no coverage file, when
``verilator_coverage`` fails, or when a line of an lcov file or of the
reasons list cannot be parsed. It also fails when a case fails that is not a
listed miss, as ``make sim`` does, after writing the report. A listed miss
still counts towards coverage.

Reasons come from ``flow/coverage_reasons.txt``, one line each::

   l0tp_mac_tx.sv | unreachable | default: ... state <= GAP; | every state of the transmitter has its own branch

The third field is the stripped source line, ``A ... B`` for the lines from
A to the next B within eight lines, ``function NAME`` for a whole function
or ``*`` for the whole file. Text rather than line numbers is matched, so
that an entry survives edits elsewhere in the file. Note that an entry
applies to every uncovered line with that text in the file. Two rules need
no entry. A line inside an ``ifdef`` of ``L0TP_SIM`` or ``L0TP_TRACE``, or a
``$display``, ``$error`` or ``$fatal`` call, is simulation-only. A line that
holds a ``return`` in a function whose first line was hit is counted as
executed but not counted, because Verilator 5.046 places the counter of a
branch that ends in ``return`` after the return. A function with
``if (x) return 8'h11;`` called 20 times with x true 5 times shows the
branch at 0 and the rest of the function at 20, so such lines are not
measured at all. An uncovered line that no entry and no rule names is
listed under "No reason recorded", and an entry that names no uncovered
line under "Reasons that match no uncovered line". The check fails on
either, so the list follows the RTL. It passed with five such lines until
commit 47c8a66, after the endpoint's address test had been edited again;
the check now fails on that run's coverage files and passes with the entry
renamed (``python3 flow/coverage.py --reuse``).

The figures below come from ``make coverage-kept`` (``python3
flow/coverage.py --jobs 2 --jobs-build 2``) on commit c6f6ecd, the RTL of
release 1.2, with its 74 cases, in 1,485 s beside place-and-route runs. A
run on 380b237 failed on the reason for the clock monitor's missing-clock
line, which ``rx6_clock_loss_request`` now covers, and the reason was
removed.

======== ================ =======
Build    Lines covered    Share
======== ================ =======
A        3,704 of 3,846   96.3 %
B        3,741 of 3,884   96.3 %
Merged   3,751 of 3,892   96.4 %
======== ================ =======

The 141 uncovered lines of the merged run fall into these groups.

=========================== ===== ==============================================
Reason                      Lines Where
=========================== ===== ==============================================
Unreachable by design       47    state machine defaults, and the scaler index
                                  functions that run only during elaboration
Simulation-only             9     trace lines of a candidate overflow and of a
                                  TTC message lost at a TTC loss, and the
                                  store's slot access for its unit bench
Executed but not counted    57    branches that return in the receive filter
                                  rules, the configuration field tables and
                                  the record word format
Test gaps                   28    listed below
=========================== ===== ==============================================

Each test gap would be closed by a case of this kind:

* A commit of an out-of-range word (``allow_bad_config``), followed by a
  core reset before any accepted commit, so that the reload's send finds
  no copy walk behind it.
* Malformed control requests: cut inside the header, or with a bad
  opcode, count or length.
* Frames to another MAC address, with an unknown EtherType, a bad IPv4
  header checksum or disagreeing IP and UDP lengths, a preamble without SFD,
  and a second ARP request to a port before its reply has left.
* A local_clk domain reset while records are written.
* A primitive beyond the future limit (the generator's ``future`` fault).
  The future count itself is a continuous assignment, so only its trace
  line shows the gap.

``make full`` of 2797be8 gave 95.6 %, 95.6 % and 95.7 %. In ``make full``
of 7b7fdba, which added ``order_full_sob`` and ``commit_response``, the
check failed on two reasons that named no uncovered line, because the
refused commit of ``commit_response`` sets ``refused`` and CONFIG_ERROR.
Those two reasons were removed. The figures of that run were A 95.7 %
(3,153 of 3,294 lines), B 95.7 % (3,190 of 3,332) and merged 95.8 % (3,200
of 3,340), with 47 lines unreachable by design, 9 simulation-only (the COVF
trace line is now reached), 55 executed but not counted and 29 test gaps.

Two scaler lines need a copy round that times out, which takes core_clk
stopping during a copy. The testbench never stops core_clk, since the PLL
model keeps it running.

The check was seen to fail twice on the coverage files of that run: with
the minimum raised to 95 % in a scratch copy of the script (all three
figures below it), and with the coverage file of ``busy`` in B removed (no
coverage file for busy B).

Netlist smoke test
------------------

``make netlist-smoke`` synthesizes each variant (``make synth``) and runs one
case on the joined netlist, ``build/join/<variant>-.../joined.json``, with
``tb/netlist/run.py``. To run one variant, you use ``make netlist-smoke-A``
or ``make netlist-smoke-B``. The script removes the two PLLs from the netlist and
makes their output nets top-level inputs named as the simulation ports of
``l0tp_top`` (``sim_core_clk``, ``sim_ttc_clk``, ``sim_ttc_lock``,
``sim_local_clk``, ``sim_local_lock``), so the Verilator testbench of the
RTL drives the netlist unchanged. Yosys writes the netlist as Verilog, and
Verilator builds it with the ECP5 simulation models of the installed Yosys
(``cells_sim.v`` in ``yosys-config --datdir``, read where it lies) and the
stand-ins of ``tb/netlist/standins.v``.

================ ====================== =========================================
Cell             Model                  Behaviour
================ ====================== =========================================
LUT4, CCU2C,     Yosys ``cells_sim.v``  as delivered
TRELLIS_FF,
TRELLIS_DPR16X4
EHXPLLL          removed                outputs driven by the testbench, as for
                                        the RTL
IDDRX1F          stand-in               samples both edges and hands the pair
                                        on at the next rising edge, as the
                                        simulation branch of ``l0tp_ddr_in``
ODDRX1F          stand-in               as the simulation branch of
                                        ``l0tp_ddr_out``
DELAYG           stand-in               a wire, the pad delay is left out
DP16KD           stand-in               9, 18 and 36-bit words, no output
                                        register, NORMAL, READBEFOREWRITE and
                                        WRITETHROUGH, INITVAL, synchronous or
                                        asynchronous output reset; any other
                                        mode stops the simulation
$_TBUF_          stand-in               tristate driver of the MDIO pins
================ ====================== =========================================

The DP16KD stand-in follows the port use of Yosys's ECP5 memory mapping: the
low address bits carry the byte enables in 18 and 36-bit mode, and a 36-bit
word is written through port A and read through port B across both data
buses. A read at the edge where the other port writes the same word returns
the old word. The stand-in was not checked against a vendor model. The
``cells_bb.v`` black boxes are not needed, because every cell of both
netlists has a model. The run has no delays, so it checks the logic of the
netlist and not its timing, and the I/O stand-ins repeat the RTL's own
simulation branch, so a difference between that branch and the device cell
cannot show here.

The smoke case is ``full_rate``. It is the short case that loads the
trigger path most: all five streams at the table rates for 200 µs, four
masks on three reference streams with downscaling, control triggers, farm
records and the end-of-burst scaler records and read-back. The netlist
holds the PHYs in reset for 1,250,000 local_clk cycles (10 ms) after the
PLL locks, where the simulation build holds them for 200, so the script
moves every time of the stimulus 10.2 ms later, a whole number of periods
of every clock. The same moved stimulus then runs on the RTL model, built in
the script's own folder, and on the netlist. The check passes when:

* both runs pass the testbench's own checks,
* every PHY of the netlist leaves reset before the first frame,
* the RTL run matches the model,
* the netlist run matches the model, through the RTL's trace, because the
  netlist writes none,
* the TTC file and the seven transmit files of the two runs are identical.

It fails as well when a tool, the Yosys cell library or the netlist is
missing, when either model does not build, when Verilator finds a net of
the netlist with two drivers, or when a simulation passes its time-out
(3,600 s each). Verilator resolves two drivers without stopping, so that
warning is checked in the build log.

Both variants passed on the netlists of commit a698941. Most of the time
goes into the 10.2 ms before the traffic, which the netlist simulates at 6
to 9 µs a second.

======= ============= ================ ============= ==========================
Variant Netlist build Netlist run      Whole check   Result
======= ============= ================ ============= ==========================
A       15 min        18 min 48 s      35 min        96 TTC messages, 22 frames,
                                                     118 identical lines
B       37 min        30 min 34 s      71 min        81 TTC messages, 21 frames,
                                                     102 identical lines
======= ============= ================ ============= ==========================

A was built with two compile jobs and B with one, both on a loaded machine.
Neither run differed from the model, and neither used an adopted decision.
On the netlists of commit c201144 A passed again (netlist build 1,894 s,
netlist run 1,555 s, 3,703 s in all, 96 TTC messages, 118 identical
lines), and so did B (netlist build 2,724 s, netlist run 2,190 s, 5,208 s
in all). On the netlists of commit 83f44bc, in ``make full``, A passed
(netlist build 1,097 s, netlist run 488 s, 1,775 s in all) and so did B
(1,515 s, 694 s, 2,406 s), each with 0 differences from the model and 0
between the RTL and the netlist.

The check was seen to fail on two planted faults in copies of A's joined
netlist. With the D input of the flip-flop that drives TTC_TRIG_DATA[0]
tied to 0, the netlist compare found 79 differences (the first message
gave fine time 16 where the model has 17). With the port bit tied to 0
beside its own driver, the outputs stayed identical, because Verilator
resolved the two drivers. That run passed, and the check for two drivers
was added after it. Run again, it failed at the build log.

Four-state run
--------------

``make four-state`` runs the top level of each variant in Icarus with
four-state values (``tb/fourstate/run.py``). Icarus 13 compiles the RTL
with ``-g2012 -DL0TP_SIM`` as it is, so no netlist of the elaborated RTL is
needed. The bench ``tb/fourstate/tb_fourstate.sv`` drives the clocks with
the phases of the Verilator testbench, locks both PLLs after 64 reference
periods and plays the frames and TTC events of
``tests/cases/fourstate/activity.yaml``. That case writes the
configuration, starts an MDIO write on the left bus and a read on the
right one, sends ARP requests to ports 0, 5 and 6, reads two registers and
sends 30 µs of traffic at 20 % of the table rates with a mask that fires
on every RICH primitive. The board's pull-up on each MDIO line is modelled,
so a released line reads 1 and only an unknown drive shows as X. A PHY at
every address answers reads: it releases the first turnaround bit, drives
0 in the second and then 0x5800 plus the PHY and register address, each
change 1 ns after the rising edge of MDC. A station that still drives in
the turnaround therefore makes the line unknown.

The outputs are sampled on both edges of local_clk and core_clk and 1 ns
after each edge, from the release of the last domain reset (local, core,
TTC, every receive port and every transmit port) for 105 µs. The run
passes when no sample of any output holds X or Z.

=================== ================================
Group               Outputs
=================== ================================
TTC                 TTC_TRIG_VALID, TTC_TRIG_DATA
PHY transmit        TX_CTL and TXC of every port
Management          MDC and MDIO of both sides
PHY resets          PHY_RESET_N of every port
Other               TXD of every port, LEDs
=================== ================================

The window must also see at least one TTC message, a frame sent on ports 0,
5 and 6 and a transaction on both MDIO buses, so a run without traffic
fails. The bench records each MDIO bus as a PHY samples it, at every rising
edge of MDC, and the run fails unless the bits of each bus are exactly the
frames of the case's MDIO_CMD writes (preamble, start, opcode, PHY and
register address, turnaround and data) and no MDC period is shorter than
400 ns with the oscillator 100 ppm fast. The check fails as well when iverilog or vvp is missing, the
generator or the compile fails, the bench gives no result line, the
resets are still asserted 200 µs into the run, or the run exceeds
1,200 s.

In the run of ``make four-state`` on commit a698941, variant A released the
last reset at 35.3 µs and kept every output known in all 86,100 samples up
to 140.3 µs, with 22 TTC messages, frames on ports 0, 5 and 6 and 64 MDC
pulses on each bus. It took 95 s. Variant B gave the same figures in
114 s.

The check was seen to fail on a scratch copy of ``rtl/`` in which the
reset of ``mdc`` was removed from ``l0tp_mdio``
(``python3 tb/fourstate/run.py --variant A --rtl COPY``). MDC was unknown
in all 86,100 samples, and the MDIO transactions gave no MDC pulse. The
frame check failed on four more copies of ``l0tp_mdio`` on commit
6de2dbb: with the PHY address sent in place of the register address, the
bits of both buses differed from bit 44 or 45 on; with the station driving
the first turnaround bit of a read, MDIO was unknown in 169 samples; with
the half-period count one short, the MDC period was 400 ns; with the count
stuck, neither bus had a transaction.
Both variants pass it on that commit, A in 44 s and B in 42 s.
