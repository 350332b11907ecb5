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

``tx<port>.txt``: one line a transmitted frame, ``<time_ps> <hex>``, from the
destination MAC through the FCS. The testbench checks preamble, SFD, TX_CTL
framing and the minimum gap, and writes ``ERROR`` lines here when they are
wrong.

``trace.txt``: the RTL's trace lines in the format of the specification,
each preceded by the simulation time in picoseconds.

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

CI plants faults in copies of the design and its constraints and fails
unless the checks catch every one of them. The faults are listed in
``tests/mutations.csv``, one row each, and ``flow/mutate.py`` both draws new
rows and runs the table. A row is removed only when its fault does not build
or its line is gone, and later draws only add rows. The first five rows were
drawn and run once before the table was first committed. That run changed no
row. Row 6 was written by hand, with an operator from the list below, in the
variant core's ordering buffer, which no drawing group covers: it frees the
slot of every tick with candidates as soon as its bundle is queued (and
keeps the slots of empty ticks), so later ticks overwrite payloads that are
still to be sent. Its check is one top-level case of B and takes about
60 s; it has no seed because it was not drawn.

A weakness found while writing row 6: in a version of the ordering buffer
with the payload in block RAM (tried and not kept, see the third
place-and-route record), a fault that freed every slot at commit passed 14
of the 19 top-level cases of B, full_rate among them; only the two
mid-burst commit cases failed without being listed misses. The cases
rarely keep a slot busy while later ticks are ordered, so a fault in slot
reuse is caught by few of them.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Files
     - Check
     - Time on one core
   * - ``l0tp_slot_store``, ``l0tp_unpack``, ``l0tp_timebase``
     - ``python3 tb/unit/store/run.py``
     - 45 s, two simulations at once
   * - ``l0tp_trigger_queue``, ``l0tp_ttc``
     - ``bash tb/unit/trigger/run.sh``
     - about 220 s
   * - ``flow/l0tp.lpf``
     - ``python3 flow/check_pins.py``
     - under 1 s
   * - ``l0tp_order`` (row 6 only)
     - ``python3 tb/run_case.py tests/cases/commit_mid_burst.yaml --variant B``
     - about 60 s, most of it building the B model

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
============ ========= =====================================================

Faults are drawn only from statement lines. Comments, declarations, the
module header, ``for`` headers and every line inside a conditional
compilation block (trace and simulation code) are skipped. The store bench
plants its own faults by matching whole lines, so those lines are skipped as
well, because a changed line would make the bench fail for the wrong reason.

Drawing rows
~~~~~~~~~~~~

To add rows, you run for example::

   python3 flow/mutate.py draw 2 --group store --seed 1

Each row is drawn from a generator seeded with the seed and its row number,
both of which go in the row, so the same draw on the same sources gives the
same row. The group (store, trigger or lpf) can be given or left to the
draw. A site that the table already holds is never drawn again.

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
to ``build/mutation/<row>/``, the fault is planted in the copy, and the
check is run from the copy's root. A fault in the RTL must first elaborate
in Yosys (``read_slang`` with the check's own sources), otherwise it is
reported as not built. The check must then fail. A row whose line cannot be
found, neither at its number nor exactly once elsewhere in the file, is
reported as gone and is not counted as caught.

Every check is also run once on an unchanged copy and must pass there,
because a check that fails anyway proves nothing. The rows run in parallel
on three cores (``--cores``), the trigger bench first, and every check has a
limit of 600 s. The run ends with a line such as
``5 caught, 0 survived, 0 gone`` and exits with an error unless every row
that is not equivalent was caught, at least three were caught and at least
one of them is in the constraints.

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
* a port whose ball, bank, direction or I/O standard differs from the pin
  and bank plan,
* an LPF that differs from what ``flow/pinplan.py`` writes now, which is run
  in a scratch folder.

An LPF line or a port declaration that the check cannot parse is an error.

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

Each check was also seen to fail on a bad input. The pin check failed on
eleven planted LPF and port list faults (a ball used twice, an RXC off its
PCLKT pin, an unknown ball, a mixed bank, a missing or lowered FREQUENCY, a
missing IOBUF, a second LOCATE, an unknown port, an unparsable LPF line and
an unparsable port) and on a missing Trellis database, and passed on an
unchanged copy. ``flow/mutate.py run`` failed on a scratch table with a
fault identical to its line (survived), a line that is gone, a fault that
does not build and a check that fails on the unchanged copy.

The LPF faults get no build step, since their lines are well formed by
construction and nextpnr is not run on them. A fault that makes a check
hang counts as an error after 600 s, not as caught.
