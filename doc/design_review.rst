Design Review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Every fault that could be shown with a
failing case is listed below with its fix and the test or run that covers
it. A test marked *planned* is named but does not exist yet. Later changes of
the architecture are reviewed the same way and add rows.

Severity is high when the fault loses or invents triggers, records or counts
without a trace, and medium when it costs a budget or an explanation.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A primitive for slot X passes the late check one cycle before the
       sweep reads X, and is written after the read. The window never sees
       it, the clear erases it, and no counter moves.
     - high
     - The late decision is made at the insert stage against the last slot
       read plus a guard G of 4 ticks that covers the insert pipeline.
       Accepted equals swept plus collisions for every stream.
     - Store unit bench (``late_edge``, 40 primitives one cycle apart across
       the edge, and the guard check in every test), case ``late_edge`` (82
       primitives one core cycle apart across the edge, 52 counted late and 30
       accepted, passing in both variants), conservation check in every case.
   * - R2
     - One primitive at the late edge is accepted by the RTL and counted
       late by the model, so a downscaled mask picks different events ever
       after and every later record differs.
     - high
     - The RTL prints every timing-dependent decision. The model checks
       each one against its band, lists it and adopts it. The same holds
       for frame drops, queue drops and TTC outcomes.
     - Compare step of every case. Case ``late_edge`` makes the model adopt
       five decisions of the RTL at the late edge and passes with zero
       differences in both variants. Case ``full_rate`` passes with zero
       differences but has no decision to adopt.
   * - R3
     - An 8-byte primitive with framing costs 8.40 bytes at 183 per frame,
       over the 8 bytes allowed.
     - high
     - A 6-byte primitive with a 16-bit offset from a 32-bit base in a
       12-byte stream header, so a primitive costs 6 + 78/N bytes.
     - Link budget in the specification, model tests of the cost 6 + 78/N and
       the stream table (``test_budget.py``), the generator's
       bytes-per-primitive check (``test_generator.py``).
   * - R4
     - Two boards with full 183-primitive frames make primitives 53 µs old
       on arrival, beyond the 51.2 µs ring.
     - high
     - Boards close a frame at 243 primitives or when the oldest is T_f old.
       D is derived from T_f, the boards and the drain, with
       D + F + G + 3 <= 2048.
     - Specification (Horizon), model tests of the age on arrival and the frame
       close time (``test_generator.py``), case ``full_rate`` with no late
       primitive on any stream (both variants).
   * - R5
     - One insert a cycle and one clear a tick oversubscribe the write port,
       and a second primitive for a slot read one cycle after the first
       overwrites it.
     - high
     - One insert cycle and one clear cycle per tick, 40 M inserts/s, with a
       bypass for consecutive inserts to one slot.
     - Store unit bench (``same_slot``, ``frame_243``, and a planted fault
       without the bypass that ``same_slot`` catches), case ``same_slot``
       (passes in both variants).
   * - R6
     - In A a control primitive with a RICH partner 3 fine units away gives a
       record that shows RICH missing.
     - medium
     - None in A, which keeps today's behaviour and marks the other streams
       as not searched. In B the control stream's own lane results go into
       its records.
     - Variant unit bench (``control_rich``, both variants in Icarus and
       Verilator), case ``control_partner`` (passes in both variants). The
       variant bench runs with ``tb/unit/variant/run.sh`` and is not part of
       ``make ci``.
   * - R7
     - The end-of-burst copy taken at EOB misses everything the sweep has not
       yet reached, and an SOB without EOB loses the burst's scalers.
     - high
     - The copy waits for the sweep to pass EOB plus a grace time and for
       the trigger path to drain. An SOB without EOB takes a flagged copy
       first. Later arrivals have their own scaler.
     - Store unit bench (``eob``), trigger path unit bench (``eob``), control
       unit bench (``banks``, arrivals after the copy), end-of-burst copy and
       bank read-back in every case, cases ``sob_without_eob`` and
       ``sob_without_eob_busy`` (pass in both variants), late arrivals after
       the copy in case ``after_copy`` (passes in both variants). A primitive
       accepted after the copy is not covered, because the model reports it
       as not modelled.
   * - R8
     - A full core reset on TTC loss clears the burst's counts and drops
       queued records of triggers already sent.
     - high
     - The TTC-loss hold covers time base, store, lanes, masks, merge and
       queue only. Scalers and the record FIFO survive, and the loss is
       flagged in the scaler records.
     - Trigger path unit bench (``loss``), cases ``ttc_stop``,
       ``ttc_stop_received`` and ``ttc_stop_busy`` (pass in both variants).
   * - R9
     - An rx domain reset alone clears a gray pointer while core_clk samples
       it, and 111 uncommitted words become false primitives.
     - high
     - Both sides of every asynchronous FIFO are reset by the OR of both
       domain resets, each released through its own synchronizer, and a
       transfer is accepted only after both sides have left reset.
     - Frame FIFO stress bench of the network unit tests (resets of either side
       at random times), reset checks in every case, cases ``rx_reset``,
       ``reset_rx0``, ``core_reset``, ``ttc_reset``, ``osc_stop`` and
       ``osc_stop_recover`` (pass in both variants).
   * - R10
     - A trigger queued just before BUSY is held 1 ms is sent after the
       latency limit, and triggers queued before CHOKE is seen are sent
       during CHOKE.
     - high
     - The TTC sender checks CHOKE, ERROR and age again at the head of its
       FIFO. Only a sent trigger releases its record.
     - Trigger path unit bench (``busy_age`` with BUSY held 1.2 ms, ``choke``),
       cases ``busy``, ``choke``, ``trigger_outcomes`` and ``review_busy_1ms``
       (pass in both variants). In ``review_busy_1ms`` BUSY is held 1.05 ms at
       the default TTC_MAX_AGE, three triggers are discarded for age, and the
       first one sent after BUSY ends 984.4 µs after its timestamp.
   * - R11
     - Sixteen masks selecting one of five reference results and the merge
       push the B core to 26,000 to 28,000 LUTs, above a region sized for
       24,000.
     - medium
     - The central region is sized from a synthesized B core at no more than
       80 % fill before the shell placement is frozen.
     - The core band of the floorplan (``flow/floorplan.py``, x 2 to 124
       and y 2 to 45, 40,344 LUT sites) holds B's core at 44.1 % of its LUTs
       and 50.9 % of its flip-flops, as the placer's fill table reports in
       every run of B; the 80 % of the plan proved an upper bound that B
       did not route at (row D16).
   * - R12
     - At least 49 burst scalers of 26 bits or more do not fit one 96-byte
       record.
     - medium
     - A numbered series of scaler records at full width.
     - Scaler records compared with the model in every case, model test of the
       scaler record layout (``test_records.py``), trigger path unit bench
       (``eob``, the whole series).

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a TTC loss, triggers in the queue and the TTC FIFO never get an
       outcome. The next "sent" outcome releases a dead trigger's record and
       every later record is five behind.
     - high
     - Outcomes carry a tag. On loss the core applies the outcomes already
       crossed, marks the rest lost, frees their slots and only then resets
       both crossings, before it accepts the next SOB.
     - Protocol model with two planted faults (``make model``, both fail),
       trigger path unit bench (``loss``), case ``ttc_stop`` (passes in both
       variants).
   * - S2
     - A horizon committed in mid-burst moves the sweep by 100 slots, which
       are never read or cleared, and 34 accepted primitives a stream vanish.
     - high
     - Every configuration commit takes effect at the next accepted SOB and
       never between SOBs. CONFIG_PENDING shows a waiting commit.
     - Store unit bench, which contains the time base (``config_at_sob``, and a
       planted fault that it catches). Case ``commit_mid_burst``, which commits
       a horizon of 800 in mid-burst (passes in both variants).
   * - S3
     - A frame commit moves a gray pointer by a whole frame, so a sample in
       mid-change can decode to a pointer beyond the committed data.
     - high
     - The commit crosses as a gray word pointer that follows the committed
       frame start by one word per cycle. Free space returns as the read
       pointer, which steps by one word.
     - Frame FIFO gray counter bench (``tb/unit/net/run_gray.py``). Under
       drifting clocks and through wrap, every step of the gray register that
       carries commits to the reader, and of the read pointer, changes one bit,
       and every mix of old and new bits decodes to the old or the new value. A
       commit that publishes a whole frame at once and a binary read pointer
       are planted and caught. The bench is not part of ``make ci``.
   * - S4
     - An asynchronous TTC-loss reset of the store and masks can corrupt the
       scalers and record FIFO that they drive and that must survive.
     - high
     - The TTC-loss hold is a level synchronous to core_clk, never an
       asynchronous reset of logic that feeds retained state.
     - Loss reset check (``tb/unit/trigger/check_loss_resets.py``): in the
       elaborated shell the loss reaches an asynchronous reset only at the
       reset synchronizers of the trigger and outcome crossings, and never the
       core's reset port, and a planted reset of the stores by the loss is
       caught. Trigger path unit bench (``loss``, ``resets``), store unit bench
       (``ttc_hold``), case ``ttc_stop`` with every scaler and record compared
       (passes in both variants). The check is not part of ``make ci``.
   * - S5
     - After a core reset the core runs with default masks while the
       registers still show the user's values.
     - high
     - The committed copy lives in local_clk, separate from the shadow copy,
       and is reloaded into the core after every core reset before an SOB is
       accepted.
     - Control unit bench (``reload``), case ``core_reset`` (passes in both
       variants).
   * - S6
     - A requested scaler copy and the end-of-burst copy overwrite each other
       in one bank, so software and the farm see mixed bursts.
     - medium
     - Two banks, each with a snapshot number. The end-of-burst bank is
       held until its records are sent and a request never touches it.
     - Control unit bench (``banks``), case ``snapshot`` (requests in a
       burst and while the end-of-burst copy waits, passes in both
       variants).

Findings during the design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - LKr at 3.3 MHz on two boards with an 8 µs flush gives 13 primitives a
       frame and 12 bytes a primitive, over the 8 bytes allowed.
     - medium
     - LKr uses one board and a 16 µs flush, 52.8 primitives a frame and
       7.48 bytes. Its age on arrival, 20.5 µs, stays inside D.
     - Link budget table in the specification, model test of the LKr row
       (``test_budget.py``), the generator's bytes-per-primitive check.
   * - D2
     - Stale slot entries from the previous burst look live after SOB resets
       the timestamp, because their lap can match the new one.
     - high
     - Each entry carries an epoch bit that every accepted SOB toggles, the
       store is cleared after every core reset, and an SOB within 4096
       ticks of the last one is ignored and counted.
     - Store unit bench (``epoch_stale``, ``reset_clear`` and ``sob_4096``,
       each with a planted fault that it catches), case ``sob_lockout`` (passes
       in both variants).
   * - D3
     - At a TTC loss, resetting both crossings at once drops outcomes of
       triggers that the TTC system already received, so the farm misses
       them.
     - high
     - The core drains every visible outcome before it marks the rest lost.
       A message cut by the clock stop gets no "sent" outcome.
     - Protocol model (``make model``), where the fault is planted and fails
       the invariant that every sent trigger keeps a record.
   * - D4
     - A VERSION register or record byte fed by the VARIANT parameter makes
       the shell netlist differ between the variants.
     - medium
     - The variant number comes from the core as a signal (``variant_id``,
       0x0A or 0x0B), registered in the shell and used by the control block
       for VERSION and by the record builder. The shell is synthesized once,
       with the core as a black box.
     - Shell netlist folder named after a hash of the shell's sources, the same
       for both variants. ``flow/check_variant.py`` runs on every synthesized
       core and fails unless ``variant_id`` is tied to the variant's number. It
       passes on the A and B cores of the current sources and fails on each of
       them checked as the other variant.
   * - D5
     - One combinational enable loads the 3,328-bit active configuration at
       an accepted SOB, and the enable net crosses the die (core_clk fails
       at 63 MHz).
     - medium
     - The wide part is loaded one cycle after the SOB from a copy delayed
       by one cycle, through one kept enable per 128 bits. Both copies sit
       in the variant core (``l0tp_config_take``), and the time base sends
       only the enables. The horizon, offsets and grace time are still
       loaded at the SOB.
     - Store unit bench with ``l0tp_config_take`` (``config_at_sob``,
       planted fault ``wide_config_kept``), case ``commit_mid_burst``
       (passes in both variants), full-size runs (core_clk 69.6 MHz in A's
       static run, runs/pnr_second.md).
   * - D6
     - After a core reset the records of the next burst carry burst number
       1 again, and the SOB-without-EOB mark of the interrupted burst is
       lost, because both came from core-reset registers.
     - medium
     - Records take the burst number and the mark from the scalers, which
       only the base reset clears. The mark carries the burst number of the
       burst it closes.
     - Case ``core_reset``, whose flagged series of the interrupted burst and
       records of the next burst are compared with the model (passes in both
       variants).
   * - D7
     - The static placer, and HeAP at its default timing weight, pack the B
       core so densely that router2 does not converge (overuse stalls
       between 2,000 and 8,000 wires).
     - high
     - B is placed by HeAP with a timing weight of 3 instead of 10, which
       keeps the near-critical core connections from pulling the core into
       one block; it routed with seeds 1 and 2 on the netlist that stalled
       at weight 10. Moving the ordering payload into block RAM made the
       routing worse without a floorplan, where the block RAM rows spread
       the core over the die, and was first not kept. In the band floorplan
       the payload is kept in the block RAM row inside the band, which
       takes 175 distributed RAMs out of B's core. The ordering payload was narrowed
       from 183 to 138 bits a source, which did not change the congested
       groups. The core region of the floorplan was enlarged from 78.9 % to
       60.3 % fill for B and moved to the bottom of the die, because B did
       not route in the first region.
     - Full-size runs of B (runs/pnr_third.md, runs/b_routing.md,
       runs/floorplan.md): without a floorplan, at weight 3 and without the
       parallel refinement, seeds 1 to 4 routed; at weight 10 seed 1 routed
       and seed 2 stalled. CI packs B without placing it, so only
       ``make full`` (seeds 1 to 4, shell locked) shows whether B routes.
   * - D8
     - The TTC sender starts a message after TTC_CLK has stopped, before
       the loss reaches ttc_clk, and returns it as sent, so the farm gets a
       record of a trigger that the TTC system never received.
     - medium
     - The sender holds every outcome 24 ticks, "sent" from the sampling
       edge of the third beat, and drops what it holds once it sees the
       loss. The loss reaches it at most 21 ticks after the last TTC_CLK
       edge when the PLL reports the loss within 16 ticks (assumed), so a
       message not received whole never returns "sent". A message whose
       third beat was sampled up to four ticks before the last edge can
       lose its record, and the model adopts either outcome in a band of
       three ticks.
     - Cases ``ttc_stop`` (a message started after the stop, marked lost) and
       ``ttc_stop_received`` (a message received two ticks before the stop,
       marked lost), both passing in both variants, model tests of the hold
       against the loss (``test_stops.py``), trigger path unit bench
       (``busy_age`` with the later age discards).
   * - D9
     - Work of a burst still in the trigger path at an SOB without EOB is
       counted in the new burst at cycles the specification does not
       define.
     - low
     - The rule the RTL implements is now specified exactly: the old
       burst's core scalers freeze two cycles after the SOB cycle and its
       local scalers when the news reaches local_clk, every later event goes
       to the new burst, each counter class at a fixed cycle after its
       window strobe, and a trigger that meets the queue after the SOB cycle
       has its record in the new burst. The model follows it. A frame read
       across the SOB is still reported as not modelled.
     - Top-level case sob_without_eob_busy (passes in both variants; its
       conservation check leaves the outcomes-equal-records rule to the compare
       in the burst after such an SOB, and its latency check times an old
       burst's message from the SOB before it), model tests of the cut, the
       phase, the record burst and both freezes (``test_bursts.py``).
   * - D10
     - Synthesis merges the reset synchronizers of one clock that share an
       input, so one flip-flop resets all seven transmit MACs and the
       control block, and its net crosses the die (local_clk at 90.7 MHz
       in A).
     - medium
     - The synchronizer's flip-flops are kept, so each instance stays next
       to the logic it resets. Each unit of the control block and the farm
       side of the trigger path take the base reset through a synchronizer
       of their own, and the data registers of the endpoint, the
       configuration walk and the register read have no reset.
     - Shell netlist of the current sources, with seven transmit synchronizers
       of two kept flip-flops each. The worst local_clk path is no longer a
       reset net in A's run of the first seed race nor in A's CI run of 491f238
       (runs/pnr_third.md). In the eight runs of 775d6c7 (runs/shell_in_a.md)
       no worst local_clk path starts at a reset synchronizer (they run in
       port 5's transmit MAC, the PHY reset control, from the configuration
       RAM into the endpoint and from an MDIO master); of the
       routes without rip-up on 3627e3a, B seed 2's ran from the MDIO
       master's unit reset (7.26 ns of routing, runs/ripup.md). Control unit
       out of context (runs/ooc_control.md), whose worst local_clk path was
       a unit reset before the change.
   * - D11
     - Receive port 0 is reset while the core reads one of its frames. The
       reset empties the read side of the frame FIFO, but the unpack is not
       reset and takes the header of the next frame as the rest of the cut
       one, so it stores false primitives (case ``reset_rx0``, from
       ``b88/a5/9535`` on).
     - high
     - The unpack follows the receive reset of its port through a
       synchronizer in core_clk and goes back to the header state, so the
       next word it takes from the port is a stream header. Primitives read
       before the reset are kept and counted.
     - Case ``reset_rx0`` passes in both variants, with the cut frame and
       the frame lost behind it adopted by the compare. The frame FIFO
       check holds only the request FIFO's reader, which has no cut input,
       to uncut frames.
   * - D12
     - An SOB comes while the core reset holds the SOB crossing to core_clk
       in reset. The TTC block ignores it for its lock-out and passes the
       ignored event into the crossing in reset, so it is counted nowhere
       (case ``reset_core``). Outside the lock-out the TTC block would
       restart its timestamp on an SOB that the core never sees.
     - medium
     - While the crossing is in reset the TTC block takes no SOB or EOB. Such
       an SOB restarts nothing and starts no lock-out, and it is passed on as
       ignored once the crossing is out of reset. Every sampled SOB is traced
       with its fate (TSOB line), which the model checks and adopts.
     - Cases ``reset_core``, ``reset_ttc`` and ``reset_base``, passing in both
       variants, model tests of the SOB fates (``test_resets.py``).
   * - D13
     - PHY_RESET holds PHY5 in reset for 20 µs of a burst, and three farm
       frames are sent into it, so their records are lost without a count
       (case ``reset_phy5``).
     - high
     - A transmit port starts no frame while PHY_RESET holds its PHY, and
       PHY_RESET_N falls only once the frame in progress has ended. Farm
       frames wait in the record FIFO, and register responses and ARP
       replies wait in their MAC.
     - Case ``reset_phy5``, passing in both variants.
   * - D14
     - BUSY holds the TTC sender for 200 µs (case ``busy_credit``), and no
       scaler shows how long the sender waited, so a run record cannot tell
       BUSY from a slow trigger path.
     - low
     - Scaler 0x93 counts every tick in which the sender holds a trigger
       that it would send while BUSY is asserted. The count crosses to
       core_clk as a gray count and is traced run by run (WAIT line).
     - Cases ``busy``, ``busy_credit``, ``scalers_all`` and
       ``trigger_outcomes``, which compare it with the model in both
       variants.
   * - D15
     - Regions for single shell units (each port beside its bank, the
       stores along the block RAM rows, the control block, scalers, trigger
       path and TTC logic in rectangles of their own) stall HeAP: its
       spreading ignores regions and its legaliser never finds a site for a
       cell spread out of a narrow region.
     - medium
     - The floorplan has two regions, the core rectangle and the shell
       region around it. Within the shell region the placer keeps each
       unit where its timing pulls it, so shell units are not held beside
       their banks by a constraint.
     - Runs with unit regions in runs/floorplan.md (no first HeAP iteration
       in 9 to 12 minutes, and a cell that could not be placed with the
       cell time-out set). The cost in timing is not closed (A's core_clk
       66.6 MHz in the first region against 77.3 MHz without a floorplan).
   * - D16
     - B's core does not route in a core region sized at 80 % fill: with
       the region at x 26 to 95 (24,640 LUT sites, 78.9 % fill) router2
       stood at about 13,000 overused wires at its tenth iteration, against
       1,837 for the same netlist without a floorplan.
     - high
     - The core region is a band across the full width, x 2 to 124 and
       y 2 to 45 (40,344 LUT sites, 44.1 % LUT and 50.9 % flip-flop fill
       for B), and the shell region is the rectangle below it (65.4 % LUT
       fill in release 1.0, 75.4 % with the spy). The band first ended at y 40, where B routed on one to three
       of four seeds of a netlist. Regions of 3,916 and 3,828 tiles in the middle and at the
       bottom of the die made HeAP's legaliser stall and were given up.
       The plan's 80 % is an upper bound.
       The masks test each stream's conditions beside that stream's lanes,
       and in B each stream's lanes, mask part and condition copies keep
       to a fifth of the band with the stream's window registers
       (``flow/floorplan.py``, stripes of 33 to 34 % LUT fill). The shell
       is placed in A's run of the committed seed, with each stream's
       window registers in the shell columns of its stripe, and B is
       locked to it; B's core is placed in a run of B without the lock and
       then locked with A's shell.
     - tests/flow/test_floorplan.py checks the stripes, the shell window
       regions and the cell assignment. Without stripes B routed on two of four
       seeds in each make full run (seeds 1 to 3 of ef37e33, 1, 2 and 4 of
       4049632, 2 and 4 of ed8a648, 3 and 4 of 34af078). With stripes B
       placed and routed whole routed on all four seeds of 34af078, but
       B locked to A's shell routed on three seeds of e795b4a and none of
       e5ae4ec, and A routed with B's shell on all four seeds
       (runs/full_closure.md). In the make full run of 44e8de0 A routed on
       all four seeds and B on seeds 2, 3 and 4; B seed 1 did not route
       in three runs of this netlist. On the netlist of 31d5d1b B routed
       on seed 4 only; with the window registers in their stripes and the
       band to y 45 it routed on all four seeds in the trial runs and in
       the make full run of 24089f7 (runs/b_band.md). With A placing the
       shell, the window registers in their columns and router2's rip-up,
       B locked to A's shell met every clock on all four seeds of 775d6c7,
       the runs that the make full run of 2797be8 reuses
       (runs/shell_in_a.md). Covered: every run of both variants routed
       and met every clock in that run.
   * - D17
     - About 275 bits of the active configuration in A and 326 in B go from
       shell flip-flops straight into the core's carry chains and LUTs, so
       the locked shell sets part of the core's timing.
     - medium
     - The delayed and active copies of the wide configuration moved from
       the time base into the core, so the core's logic reads only core
       registers and the cycle at which a setting takes effect is
       unchanged. ``flow/boundary_check.py`` fails on any bit that crosses
       the boundary without a flip-flop at both ends; ``make synth`` and
       CI's pack step run it.
     - Boundary check: 0 of 4,058 crossing bits of A and 0 of 4,221 of B
       unregistered, against 275 and 323 on the netlists before the move;
       ``tests/flow/test_boundary_check.py``. Every output file of the 74
       top-level case runs is byte-identical before and after the move
       (runs/full_band.md).
   * - D18
     - The committed configuration crossed from the control block into
       core_clk and the core as parallel copies of 3,107 bits. In the band
       floorplan 39 to 46 % of router2's overuse lay on those nets, and A
       did not route on any of four seeds.
     - high
     - The copy walk streams each committed word into a frame FIFO to
       core_clk, closed by a word with the commit count. The core keeps an
       incoming and a staged copy and the time base swaps a complete copy
       in only outside an SOB's take and while no core stage may still
       load its settings. The shell loses about 6,500 flip-flops and the
       boundary carries 1,034 bits in A and 1,133 in B.
     - Every output of the 74 earlier top-level case runs is unchanged
       except the commit responses on port 6 (one local_clk cycle earlier)
       and the SOB trace line, which names the copy taken. The cases
       ``commit_near_sob`` and ``commit_near_sob_cycle`` place swaps from
       4.9 µs before to 8 cycles after an SOB, including the SOB's own
       cycle, and the model adopts the copy named on the SOB line inside a
       commit's band. The bound check ``tb/l0tp_config_check.sv`` compares
       the core's copy with the time base's at every stage load and was
       seen to fail on a guard cut to one cycle. Unit benches of the
       control block, the time base and the core test the frame, the
       reader and the swap. Routed runs: runs/full_serial.md.
   * - D19
     - B's unlocked core placement stopped in HeAP's first iteration after
       small shell changes (the marker flag copy, the control block's
       registered response length). The packer pairs each constant driver
       with the first flip-flop whose data is that constant, through DI;
       in B ground was paired with a core flip-flop while the floorplan
       kept the driver in the shell, so the pair fitted in no region.
     - medium
     - A constant driver goes to the region of the flip-flop paired with
       it, and in B's locked run the core flip-flops paired with a driver,
       which then sits at A's site, take the constant through M.
     - Runs: with a finite attempt limit nextpnr names ``$PACKER_GND`` as
       the cell it cannot place; after the fix all four of B's core
       placements of the marker-copy shell finish and the locked runs
       route ground to ``u_core.u_config.rst_stage`` through M
       (runs/full_closure.md, make full of 4049632). No test exercises
       the floorplan script outside nextpnr.
   * - D20
     - Receive logic at 125 MHz missed on the device with eight to ten LUT
       levels (the MAC's rule test from its byte count, the frame FIFO's
       Gray-to-binary conversion), where the same modules synthesized
       alone had four to five. ABC maps the flat shell for the least
       largest depth and then recovers area up to that depth in every
       cone, so each cone may grow as deep as the deepest one.
     - medium
     - The shell is mapped with ABC's ``&if -t`` (least average depth);
       the MAC's rules follow its byte count in registers and the frame
       FIFO converts its free pointer in two register steps.
     - Runs: with ``-t`` the receive MACs and frame FIFOs of the shell
       have at most six LUT levels (nine before) for 10 % more shell LUTs,
       and every receive clock of A met 125 MHz on all four seeds of
       e5ae4ec, slowest 144.59 MHz (runs/full_closure.md). The net unit
       benches and the 78 top-level cases pass on the RTL changes. No
       check counts LUT levels in the flow; the count was made with a
       script outside it.
   * - D21
     - A model folder in the shared build/ built from another checkout
       makes the coverage run and the netlist smoke case fail with "No
       rule to make target" on a source of that checkout, and coverage
       then counts lines of files outside rtl/.
     - medium
     - tb/Makefile and tb/netlist/run.py record the source root in each
       model folder and build a folder again whose record differs or is
       missing, whatever the file dates say.
     - Run: the coverage and netlist smoke steps of the make full run of
       e795b4a failed this way; a case run from another checkout then
       cleared build/tb/A and built it again. No test builds from two
       checkouts.
   * - D22
     - The TTC PLL fed back from CLKOP through a divider of 2, so the phase
       of ttc_clk against TTC_CLK rested on how two output dividers of
       different ratio count their coarse phase setting, which no source
       on this machine gives, and the TTC outputs left fabric flip-flops
       on the rising edge, whose hold margin at the TTC system was only
       the route to the pad that the placer chose for each seed.
     - high
     - The PLL feeds back from CLKOS, so the loop holds ttc_clk in phase
       with TTC_CLK. TRIG_VALID and TRIG_DATA leave ODDRX1F cells that
       show each value from the falling edge of ttc_clk
       (``l0tp_falling_out``), and the TTC system samples the same values
       on the same edges as before.
     - ``flow/io_timing.py`` in every ``make full`` run, which fails on a
       margin under 1.0 ns, on a TTC output not launched from such a cell
       and on a PLL that does not feed back from CLKOS; its tests in
       ``tests/flow/test_io_timing.py``. All 78 case runs and the trigger
       path unit bench pass on the change. The global network's insertion
       delay and the PLL's static phase offset are not in the timing data
       and stay assumed (clock and reset plan, section Interface budgets).
   * - D23
     - MDC was specified as local_clk divided by 50, exactly the clause 22
       limit of 2.5 MHz at the nominal frequency and above it with an
       oscillator that runs fast.
     - medium
     - MDC is local_clk divided by 52, 2.40 MHz, 2.4042 MHz with the
       oscillator 100 ppm fast. The control block already set this
       divider; the MDIO master's default and the documents now agree
       with it.
     - Control unit bench (``mdio``), which scales each MDC period to an
       oscillator 100 ppm fast and fails one under 400 ns, with the planted
       fault ``mdc_divider_50`` caught; the same check in the top-level
       MDIO bench.
   * - D24
     - The routed crossing check bounded only the read side of a word
       that crosses in a distributed RAM, from the read address to the
       read register, and nextpnr does not time the RAM's output from its
       write clock.
     - medium
     - Write-side rows for the scaler copy, trigger and outcome FIFOs add
       the RAM's write-to-output delay from the Trellis timing data and
       the routed read arrival behind it, bounded by the read periods
       that the write pointer's synchronizer guarantees (clock and reset
       plan, section RAM write side).
     - ``flow/crossing_delays.py`` on every routed run of ``make full``
       and ``tests/flow/test_crossing_delays.py``.

Review of the late-primitive spy
--------------------------------

The spy was reviewed the same way before its RTL was written, from the
requirements, the plan and the sections of this specification that it
touches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - D = 1200 and EOB_GRACE = 4000 put the end-of-burst marker near
       EOB + 5202 ticks. A CHOD board 5000 ticks late delivers its last
       frame between EOB + 4680 and EOB + 5000. If its 55 entries waited
       for the flush time they would land behind the marker, leave after
       the 13 scaler records in a frame numbered 0 again and count in the
       next burst. If spy records could not pass the marker, the copy would
       wait into its 65535-tick time-out and set flag bit 2.
     - high
     - At the end-of-burst boundary the builder writes every entry queued,
       in the staging FIFOs or the spy FIFO, without flush time or
       interval, and then the marker (specification, section Late-primitive
       spy, End of burst).
     - Case ``spy_tail``, passing in both variants: frame order, the burst
       of every count and no copy time-out.
   * - L2
     - One FIFO takes two writes a tick. Three scintillator streams late at
       once with 55 primitives each bring 165 entries in 55 ticks against
       110 writes. With one staging register per stream about 52 would be
       lost without a count, and late would differ from forwarded plus
       not forwarded.
     - high
     - A staging FIFO of 32 entries per stream ahead of a round-robin into
       the spy FIFO. A primitive that finds its staging FIFO full is
       counted as refused, in the cycle of its late count.
     - Case ``spy_all_streams`` with late frames on all five streams and
       staging refusals on each, and the check PRIM_LATE = SPY_QUEUED +
       SPY_REFUSED per stream in every copy and snapshot of every case,
       passing in both variants.
   * - L3
     - Counting an entry when it is written into a record, 40 entries
       still queued at an SOB without EOB are counted in the new burst, so
       a clean burst shows 40 more forwarded than late. Counting entries
       discarded by a core reset as not forwarded gives 140 for 100 late.
     - medium
     - Queued and refused are counted in the cycle of the late count, and
       entries discarded by a core reset go to a scaler of their own
       (SPY_DISCARDED).
     - Cases ``spy_core_reset`` (98 entries discarded, matched exactly)
       and ``spy_sob_without_eob``, passing in both variants. Entries in
       records that a core reset loses with the record crossing are not
       counted as discarded.
   * - L4
     - 1 MHz of triggers with one CHOD board of 6.9 MHz wholly late: trigger
       records carry 3 M entries a second and 2.9 M age into spy records,
       0.26 M records a second. 1.26 M records of 100.9 bytes are 127.5 MB/s,
       more than the link's 125 MB/s, and trigger records wait behind a
       full crossing.
     - medium
     - At most one spy record per SPY_INTERVAL (288 ticks, 7.2 µs), written
       only when no trigger record is ready. That adds at most 14 bytes a
       microsecond to the 100.9 bytes of a trigger record. Entries beyond
       it back up and are refused when the FIFOs are full.
     - Long case ``long/spy_1mhz``, passing in both variants at 1.022 MHz
       of triggers: 114.0 bytes of link per trigger record, 116.4 MB/s on
       average, record latency at most 61.3 µs and no trigger without
       credit. Below about 0.99 MHz of triggers the bytes per trigger
       record exceed 115, while the link stays below its rate.
   * - L5
     - Stream, timestamp, fine time and ID take 59 bits of an 8-byte entry
       and leave 5 for the lateness, while a late primitive is at least
       D - G - 1 = 1195 ticks old and a board 125 µs late needs 13 bits.
       The timestamp cannot be cut, because a burst spans 28 bits of ticks.
     - medium
     - Entries of 10 bytes with a 16-bit lateness that saturates, three in
       bytes 60 to 95 of a trigger record with a count, eight in a spy
       record. The record crossing's slot and the builder's write grow to
       carry them.
     - Farm record layout in the specification and the compare of every
       entry in every case.
   * - L6
     - Which trigger record carries an entry depends on when outcomes
       cross from ttc_clk and crossing slots are freed from local_clk, so
       with drifting clocks bytes 60 to 95 differ from a model that
       predicts them.
     - medium
     - The testbench traces every take of entries by the builder (SPYTAKE).
       The model adopts the cycle of each take, checks its count and then
       every entry, its order and every count exactly.
     - Case ``spy_drift``, passing in both variants, with half of its
       entries in trigger records.
