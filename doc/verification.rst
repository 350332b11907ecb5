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
