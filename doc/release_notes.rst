Release Notes
=============

Release 1.2
-----------

Release 1.2 mends eight defects of release 1.1 that were found in
simulation at the top-level ports, and corrects the documents where they
were false, silent or at odds. It adds no feature. Its RTL and
constraints are those of commit c6f6ecd, its layout flow that of commit
a159753, and every figure below names the run that made it. It is the
commit of the main branch whose message begins "Release 1.2", which
completes this section, and the README names it.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Each change has a top-level case that fails on the RTL of release 1.1 and
passes on this one (``runs/release12_defects.md``).

* PHY_RESET_N falls three local_clk cycles after TX_EN has fallen on the
  pins, counted on a copy of the output cell's register, on all seven
  transmit ports (``reset_phy5_in_frame``, ``reset_phy6_in_frame``).
* DOMAIN_RESET bit 8 first stops the TTC sender, which finishes the
  message on the pins and returns its held outcomes, and only then starts
  the pulse, so every message that the TTC system received keeps its
  record (``ttc_reset_messages``). TTC_MAX_AGE keeps its committed value
  through the reset, and the first SOB after it takes that value
  (``ttc_reset_max_age``).
* The core's SOB lock-out ends one tick earlier, so the core takes
  every SOB that the TTC block accepts, 4096 ticks or more after the last
  one (``sob_lockout_edge``).
* At the end of a burst the record builder cuts the spy and drains every
  entry queued before the cut, those in the staging FIFOs and on their way
  included, ahead of the scaler series (``spy_staging_at_eob``).
* Candidate and lost-candidate counts are spread at up to seven a cycle,
  and the core scaler bank's live counters are 10 bits wide, so no count
  is lost at ten candidates a tick (``candidates_dense``, variant B).
* The record builder flags the first record of each burst, and the farm
  packetizer closes its open frame there, so no frame holds records of
  two bursts (``farm_frame_next_burst``).
* The control endpoint is told when a receive reset of port 6 empties its
  FIFO and drops the request that it was reading, without a response
  (``rx6_clock_loss_request``).
* Timing: the farm packetizer's scan acts on registered slot flags and
  pointer compares, and the transmit MACs select each header byte in two
  registered steps; the frames on the wire are unchanged, and a record
  joins its frame a cycle later (``runs/release12_relayout.md``).
* Flow: a core placement of B whose estimated routing demand over the
  core band (RUDY, 99th percentile) is over 113.0 wires per tile is placed
  again, up to five times; the count of full logic tiles that judged them
  before is kept for the record only. The shell is placed in A's run of
  seed 2, A's committed seed, and B's committed seed stays 1 (floorplan,
  section Shell lock; ``runs/b_congestion.md``).
* Documents: the records lost at a TTC PLL loss of lock, the searched bit
  of the reference's own stream field, the first copy number, trigger
  records cut by a core reset, the SOB lock-out boundary in ticks, the
  ARP packets counted at FRAMES_REJECTED and frames without SFD at
  FRAMES_BAD_FCS, the pending ARP reply of every transmit port, the
  snapshot banks after a base reset, stray EOBs, copy numbers when an SOB
  without EOB interrupts a requested copy, and board numbers above 15.

Timing
~~~~~~

``make full`` of a159753, in MHz, hold met on every routed run; A's runs
are those of ``make full`` of c6f6ecd on a fresh clone, which it kept
(``runs/b_congestion.md``, ``runs/release12_relayout.md``):

============ ====== ====== ====== ====== ====== ====== ======
Clock        Target A s1   A s2   A s3   A s4   B s1   B s3
============ ====== ====== ====== ====== ====== ====== ======
core_clk     80     84.05  84.87  89.84  90.32  83.20  84.52
local_clk    125    127.52 132.89 129.87 136.86 130.19 125.98
rx_clk, low  125    151.42 138.29 147.28 160.93 144.20 128.63
ttc_clk      40     71.99  71.80  64.65  68.72  63.74  62.33
============ ====== ====== ====== ====== ====== ====== ======

A meets every clock on all four seeds and B on seeds 1 and 3, so both are
closed on their committed seeds (A 2, B 1) and one other. The shell is
placed in A seed 2, and both routed B runs have all 58,963 shell cells at
its sites. The crossing and interface timing checks pass on all six
routed runs. The committed builds pack into A seed 2, 1,292,747 bytes
(SHA-256 ``16a09c33...``), and B seed 1, 1,508,278 bytes (SHA-256
``005c0ca3...``). B seeds 2 and 4 did not route: on core placements
within the congestion limit their locked runs came down to 264 and 598
overused wires and climbed again under the timing-driven rip-up, and
were stopped. With A seed 1's shell, B seed 1's core placement had
churned the same way, and under the earlier packing count every B run of
c6f6ecd stalled (``runs/release12_relayout.md``).

On the first layout of the mends (7785fea, ``runs/release12_full.md``), A
met every clock on seeds 1, 2 and 4, and B on seed 3 only: local_clk
missed on B seed 1 (123.99 MHz) in the packetizer's scan enable, six LUT
levels, and on B seed 4 (122.94 MHz) in the transmit MAC's header byte
selection, the two paths that c6f6ecd shortens.

Verification
~~~~~~~~~~~~

* Top-level cases: 144 of 146 case runs match the model with zero
  differences on c6f6ecd, the other two being the listed miss
  ``sob_without_eob_beam`` in both variants. Every case now also checks
  the PHY resets and the TTC messages on the pins, a record for every
  TTC message, the candidate rule and farm frames of one burst.
* Line coverage by the top-level cases: A 96.3 %, B 96.3 %, merged
  96.4 %, every uncovered line with its reason (``make coverage-kept`` on
  the clone of ``make full`` of c6f6ecd).
* The smoke case on the synthesized netlists of c6f6ecd matches the
  model and the RTL (3,124 s for A, 4,031 s for B).
* CI passed on a clean clone of a159753 in 1,115 s beside ``make full``,
  with 29 drawn planted faults and one written by hand caught, drawn row
  17 equivalent, and the four-state run of both variants
  (``runs/ci.md``).

Release 1.1
-----------

Release 1.1 adds the late-primitive spy to both variants: every primitive
that arrives past the horizon is forwarded to the farm, in bytes 60 to 95
of trigger records and in spy records of its own (specification, section
Late-primitive spy; operations guide, section Late-primitive spy). The
spy is off at reset. It is the commit of the main branch whose message
begins "Release 1.1", which completes this section, and the README names
it. Its RTL, constraints and
flow settings are those of commit 121fe78, and every figure below names
the run that made it.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The spy collector, the spy record builder, the record crossing of 32
  slots of 32 words and the packetizer's reading of the longer records;
  registers SPY_INTERVAL and SPY_CFG, scalers SPY_QUEUED, SPY_REFUSED,
  spy records and discarded entries (interface document).
* The release 1.0 findings on records behind the end-of-burst marker, on
  a trigger cut by a core reset and on the power-up release of port 6 are
  written into the specification and followed by the model.
* Drive, slew and pull settings on every pin (board hand-off, section I/O
  settings).
* local_clk: per-group copies of the scaler bank's restart and sweep
  position, registered length flags in the transmit MACs, a reset
  synchronizer per MDIO master and a registered end of the PHY hold
  count, each held to what it replaces by a simulation assertion
  (``runs/local_clk.md``).
* Flow: a packed core placement of B is placed again with another seed
  (floorplan, section Shell lock).

Bitstreams
~~~~~~~~~~

``make full`` on a fresh clone of 121fe78 with an empty build folder packs
the committed seed 1 of each variant (``ecppack --compress``,
``runs/release11_full.md``):

======= ======================================================================= ==========
Variant SHA-256                                                                 Bytes
======= ======================================================================= ==========
A       ``31791c05f795e8e26ae678f995d222bea1f117a9163b78c0e2f7bf404742461f``    1,276,743
B       ``7a5cb5bd95a3e0fe7038b9ed46fee182060c06951616306620ed9c63a040dfbd``    1,489,835
======= ======================================================================= ==========

The shell is placed in A's run of seed 1 and B is placed with every shell
cell locked to A's sites, so the two images share the placement of every
shell cell.

Resources
~~~~~~~~~

From the routed runs of seed 1 (``python3 flow/resources.py``):

==================================================== ================= ================= =========
Resource                                             A                 B                 Available
==================================================== ================= ================= =========
LUT4 sites (TRELLIS_COMB)                            38,708 (46.3 %)   50,736 (60.7 %)   83,640
of which distributed RAM                             1,416             1,504
distributed RAM write ports (TRELLIS_RAMW)           354               376               10,455
flip-flops (TRELLIS_FF)                              39,002 (46.6 %)   44,594 (53.3 %)   83,640
block RAM (DP16KD)                                   122 (58.7 %)      134 (64.4 %)      208
I/O pins (TRELLIS_IO)                                130               130               365
I/O logic, side banks (IOLOGIC)                      77                77                224
I/O logic, top and bottom banks (SIOLOGIC)           17                17                141
PLLs (EHXPLLL)                                       2                 2                 4
global clocks (DCCA)                                 10                10                56
==================================================== ================= ================= =========

Both variants take 4,592 LUT4 sites more than in release 1.0, the same
figure, because the spy lies wholly in the shell, which both share; most
of it is the collector with its staging FIFOs and the record builder
(``runs/unit_growth.md``).

Timing
~~~~~~

``make full`` of 121fe78, in MHz. Every routed run met hold. router2 ran
with its timing-driven rip-up and no ``--timing-allow-fail``.

============ ====== ====== ====== ====== ====== ====== ====== ====== ======
Clock        Target A s1   A s2   A s3   A s4   B s1   B s2   B s3   B s4
============ ====== ====== ====== ====== ====== ====== ====== ====== ======
core_clk     80     92.92  96.93  91.16  92.88  92.10  98.14  --     92.97
local_clk    125    126.10 124.44 133.14 126.73 127.81 124.89 --     125.91
rx_clk, low  125    144.18 153.02 153.54 160.85 144.40 145.12 --     150.63
ttc_clk      40     73.69  68.50  68.62  71.75  66.00  67.85  --     68.82
============ ====== ====== ====== ====== ====== ====== ====== ====== ======

A meets every clock on seeds 1, 3 and 4 and B on seeds 1 and 4, so the
closure check, which needs the committed seed and one other, passes for
both. local_clk misses on A seed 2 and B seed 2, by 0.45 % and 0.09 %, and
B seed 3 did not route (router2's rip-up drove its overuse up again after
75 wires at iteration 68). local_clk's worst path on four of the seven
routed runs is the transmit MAC's header byte lookup.

The shell comparison passed on B seeds 1, 2 and 4 (57,697 shell cells,
none moved, missing or with another data input), and the crossing check
and the interface timing check on all seven routed runs. Worst interface
margins over those runs: TTC outputs 2.49 ns setup and 12.48 ns hold
against 1.0 ns, TTC inputs 4.90 ns setup and 12.06 ns hold, RGMII receive
setup 0.45 ns with the assumed zero hold, no routed RGMII transmit skew
(clock and reset plan, section Routed interface figures).

Verification
~~~~~~~~~~~~

CI (``make ci`` through ``.ci/run``) passed on a clean clone of commit
a2f9b6b, which has the RTL, constraints and flow of 121fe78, with an empty
HOME in 546 s, and on one of the release commit 3e692d2 in 686 s
(``runs/ci.md``).

* Top-level cases: 127 of 129 case runs match the model with zero
  differences, every spy entry, its order and every count included, and
  the other two are the listed miss ``sob_without_eob_beam`` in both
  variants (known issues, below). Every case checks PRIM_LATE =
  SPY_QUEUED + SPY_REFUSED in every scaler set.
* Line coverage by the top-level cases: A 96.2 %, B 96.2 %, merged
  96.2 %, every uncovered line with its reason (``make full`` of 121fe78).
* The smoke case on the synthesized netlists matches the model and the RTL
  (1,266 s for A, 1,670 s for B, ``make full`` of 121fe78); the four-state
  run in Icarus shows every control output known after reset (CI).
* Planted faults: 29 drawn rows and one written by hand are caught, drawn
  row 17 is shown equivalent (``tests/mutations.csv``, CI of a2f9b6b);
  rows 25 to 31 lie in the spy. The new simulation assertions that hold
  the local_clk copies to what they replace were each seen to fire on a
  planted fault (``runs/local_clk.md``).
* Unit growth against release 1.0, each unit synthesized alone
  (``make unit-growth``, ``runs/unit_growth.md``): the trigger queue and
  record builder +78.4 % LUT4 and +19.4 % flip-flops, the scalers +6.3 %
  LUT4 and +12.4 % flip-flops, the farm packetizer -1.0 % LUT4, and the
  new spy collector 1,081 LUT4, 442 flip-flops, 180 distributed RAMs and 3
  block RAMs.

Full bursts
~~~~~~~~~~~

A 4.3 s burst at the table's rates, with network reordering, the spy on
for every stream, about 0.1 % of each stream's frames delayed 100 to 500
ticks past the horizon and a 300 µs spell of wholly late CHOD frames that
overfills the spy FIFO, ran for each variant through ``make bursts`` on
the RTL of 121fe78 (``runs/burst_spy.md``):

======= ============ =========== ============= ========= ================ ==========================
Variant Triggers     Spy entries CHOD refused  Farm      Largest latency  Differences from the model
        and records  forwarded                 frames
======= ============ =========== ============= ========= ================ ==========================
A       2,023,772    249,635     3,272         198,741   31.21 µs         0 (6 adopted decisions)
B       1,693,879    249,578     3,329         196,987   31.16 µs         0 (6 adopted decisions)
======= ============ =========== ============= ========= ================ ==========================

On every stream the late primitives equal those queued plus those
refused, and the entries on the farm port equal SPY_QUEUED. The late
rates are 0.086 to 0.111 % and the collision rates 0.11 to 1.68 % per
stream, so 98.21 to 99.81 % of each stream's primitives were stored and
swept. In both variants five adopted decisions are primitives that the
RTL classified late four ticks after the model's estimate of their
arrival, behind the spell, within the band, and one is the first commit's
response. B's merge joined 1,590 duplicate pairs. B's compare was first
run by hand with the runner's command, while the runner's own waited its
turn, and then passed in the runner too.

Known issues
~~~~~~~~~~~~

* The growth of the record builder (+78 % LUT4) and of the scalers'
  flip-flops (+12.4 %) exceeds the requirements' estimate of under a
  tenth; the scalers' LUT4 grow by 6.3 %. The figures stand as measured.
* local_clk meets with 0.7 to 6.5 % margin and missed on seed 2 of both
  variants; its worst path on four of seven runs is the transmit MAC's
  header byte lookup, which this release does not change. B seed 3 did
  not route.
* Entries in records that a core reset loses with the record crossing are
  not counted in SPY_DISCARDED; below about 0.99 MHz of triggers the link
  carries more than 115 bytes per trigger record, although it stays below
  its rate.
* No case has a trigger record and a spy record behind the same
  end-of-burst marker.
* The compare adopts what depends on crossing timing: the cycle of each
  spy take and with it the record that carries each entry, and the place
  of spy records among trigger records (verification guide, section
  Late-primitive spy).
* The listed miss ``sob_without_eob_beam``: a frame that the unpack reads
  across an SOB without EOB is reported by the model as not modelled.
* The global clock network's insertion delay, the PLL's static phase offset
  and the DELAYG tap delay are not in the timing data that nextpnr uses and
  are assumed in the interface budgets; none was measured on hardware.
* nextpnr 0.11.1 writes no DRIVE on the LVCMOS25 pins, which keep the
  default drive; the fast slew's edge rate on the RGMII transmit pins is
  left to the board's simulation (board hand-off, section I/O settings).
* A trigger whose third beat was sampled up to four ticks before a TTC
  clock stop can lose its record although the TTC system received it
  (specification, section TTC clock stop).
* The block RAM FIFOs have no routed write-side figure; the hold check
  leaves out crossings between unrelated clocks and the global network's
  skew; no check in the flow counts LUT levels.

The README's Open list gives each with its reason.

Release 1.0
-----------

Release 1.0 is the first complete build of the Level-0 trigger processor
for the LFE5U-85F, speed grade 8, CABGA554: variant A with the RICH stream
as the fixed reference and variant B with any reference per mask and the
merge, from one source. It is the commit of the main branch that adds this
version of these notes, and the README names it. Its RTL, constraints and
flow settings are those of commit 2797be8, and every figure below names the
run that made it. A first candidate, commit bbaadc9, had the same RTL,
constraints and bitstreams, and two probe faults still passed every case
there. The model and cases of this release catch both (section
Verification).

Bitstreams
~~~~~~~~~~

``make full`` on a checkout of 2797be8 packs the committed seed 1 of each
variant (``ecppack --compress``):

======= ======================================================================= ==========
Variant SHA-256                                                                 Bytes
======= ======================================================================= ==========
A       ``cc2b73651fac1cf18dd7a812be8dd4e6bebd9850448dfa8dc6bbd832928274a8``    1,203,784
B       ``0b6dca687e2db954f24922f055d6e09b872b566a0b5d460ab48b56c407f35d05``    1,413,262
======= ======================================================================= ==========

The shell is placed in A's run of seed 1 and B is placed with every shell
cell locked to A's sites (floorplan, section Shell lock), so the two images
share the placement of every shell cell.

``make full`` on a fresh clone of commit 7b7fdba with an empty build folder
gave the same two hashes, the same routed configurations of A and B seed 1
byte for byte as a fresh clone of bbaadc9, and the same frequencies on all
eight runs. Every check passed except the coverage check, which failed on
two reasons that named no uncovered line, because the new case
``commit_response`` covers them. Commit 2788c52 removed the two reasons,
and ``make full`` of 2788c52 in the same build folder passed. The release
commit differs from 2788c52 in documents and run records only.

Resources
~~~~~~~~~

From the routed runs of seed 1 (``python3 flow/resources.py``):

==================================================== ================= ================= =========
Resource                                             A                 B                 Available
==================================================== ================= ================= =========
LUT4 sites (TRELLIS_COMB)                            34,116 (40.8 %)   46,144 (55.2 %)   83,640
of which distributed RAM                             620               708
distributed RAM write ports (TRELLIS_RAMW)           155               177               10,455
flip-flops (TRELLIS_FF)                              37,319 (44.6 %)   42,911 (51.3 %)   83,640
block RAM (DP16KD)                                   118 (56.7 %)      130 (62.5 %)      208
I/O pins (TRELLIS_IO)                                130               130               365
I/O logic, side banks (IOLOGIC)                      77                77                224
I/O logic, top and bottom banks (SIOLOGIC)           17                17                141
PLLs (EHXPLLL)                                       2                 2                 4
global clocks (DCCA)                                 10                10                56
==================================================== ================= ================= =========

Timing
~~~~~~

``make full`` of 2797be8, in MHz. Every run of both variants on seeds 1 to
4 met every clock, setup and hold, with router2's timing-driven rip-up and
no ``--timing-allow-fail``; the closure check needs the committed seed and
one other and found all four.

============ ====== ====== ====== ====== ====== ====== ====== ====== ======
Clock        Target A s1   A s2   A s3   A s4   B s1   B s2   B s3   B s4
============ ====== ====== ====== ====== ====== ====== ====== ====== ======
core_clk     80     102.15 100.39 107.47 90.33  100.02 95.41  92.51  90.38
local_clk    125    129.94 136.18 127.71 129.63 126.15 127.24 126.33 132.03
rx_clk, low  125    155.84 167.87 163.59 168.63 156.23 151.65 150.26 154.61
ttc_clk      40     78.29  76.44  76.61  75.54  79.53  79.47  81.02  74.64
============ ====== ====== ====== ====== ====== ====== ====== ====== ======

The interface budgets are met from routed figures on every run (clock and
reset plan, section Routed interface figures): TTC output margins 2.49 ns
setup and 12.48 ns hold against 1.0 ns, TTC input margins at least 5.48 ns
and 11.86 ns, RGMII receive setup margin 0.45 ns with the assumed zero
hold, no routed RGMII transmit skew. Every crossing is within its routed
bound on all eight runs.

Verification
~~~~~~~~~~~~

CI (``make ci`` through ``.ci/run``) passed on a clean clone of commit
d669171 with an empty HOME in 384 s, and on one of the release commit
9fc5af5 in 461 s (``runs/ci.md``).

* Top-level cases: 101 of 109 case runs match the model with zero
  differences, and the other eight, four cases in both variants, are
  listed misses (known issues, below). The model follows the ordering
  buffer of the core a cycle at a time, and the compare checks the time of
  every commit's response.
* Line coverage by the top-level cases: A 95.7 %, B 95.7 %, merged 95.8 %
  (``make full`` of 7b7fdba and 2788c52).
* The smoke case on the synthesized netlists matches the model and the RTL
  (1,033 s for A, 1,403 s for B, ``make full`` of 7b7fdba); the four-state
  run in Icarus shows every control output known after reset.
* Planted faults: 22 drawn rows and one written by hand are caught and
  drawn row 17 is shown equivalent (``tests/mutations.csv``). Of the eight
  probe faults that once passed every case, six are caught by a case, and
  the scalers' index range and the receive MAC's ``dst_own`` reset value
  are shown equivalent from the RTL (verification guide, section Planted
  faults).

Full bursts
~~~~~~~~~~~

A 4.3 s burst at the table's rates, with network reordering, ran for each
variant through ``make bursts`` on the RTL of commit 3627e3a, which is the
release's RTL, and matched the model with zero differences and no adopted
decision (``runs/burst.md``):

======= ============================ =========== ================ ============= ==========
Variant Triggers sent and recorded   Farm frames Largest latency  Differences   Simulation
======= ============================ =========== ================ ============= ==========
A       2,026,383                    198,575     31.21 µs         0             2.2 h
B       1,696,051 (1,606 merged)     196,782     31.14 µs         0             2.6 h
======= ============================ =========== ================ ============= ==========

No primitive was late, and the collision rates were 0.11 % to 1.68 % per
stream, so 98.32 % to 99.89 % of each stream's primitives were stored and
swept. The model of the release compared the outputs of both runs again,
with zero differences and one adopted decision each (the first commit's
response, timed from the response before it), and no tick lost its
candidates in the ordering buffer. The bursts were not simulated again,
because the RTL is unchanged.

Known issues
~~~~~~~~~~~~

* The global clock network's insertion delay, the PLL's static phase offset
  and the DELAYG tap delay are not in the timing data that nextpnr uses and
  are assumed in the interface budgets; none was measured on hardware.
* local_clk meets with 1 to 9 % margin; without router2's rip-up it missed
  on six of seven routed runs of 3627e3a.
* Four cases are listed misses in both variants: ``sob_without_eob_beam``
  (a frame read across an SOB without EOB is not modelled),
  ``reset_core_in_flight`` (a trigger leaving the core as a core reset
  arrives is counted by the RTL and not by the model), ``eob_with_beam``
  (a record built from primitives after an EOB leaves after that burst's
  scaler frames and counts in the next burst, which may be an RTL fault)
  and ``rx6_release_cut`` (the model expects an answer to a request that
  port 6's power-up release cuts).
* A trigger whose third beat was sampled up to four ticks before a TTC
  clock stop can lose its record although the TTC system received it
  (specification, section TTC clock stop).
* The block RAM FIFOs have no routed write-side figure; the hold check
  leaves out crossings between unrelated clocks and the global network's
  skew; no check in the flow counts LUT levels.
* The LPF sets no drive strength and a pull only on MDIO and INT_N.

The README's Open list gives each with its reason.
