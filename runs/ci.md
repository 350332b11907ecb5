# CI without full-size place and route

Until commit 0ac9b0f, CI placed, routed and packed both variants, and a
clean-clone run took 35.5 to 38.3 minutes, about 31 of them in B's seed
race (runs/pnr_third.md). Since commit a698941 CI synthesizes both
variants and runs nextpnr `--pack-only` on each, and `flow/pack_check.py`
fails the step when the utilisation section is missing, a line does not
parse, a resource is over capacity or nextpnr did not finish. Full-size
place and route runs in `make full`.

Each run below is `.ci/run` from a fresh `git clone` of the commit, with an
empty HOME (`env -i PATH=$PATH HOME= CI=true bash .ci/run`), on the
15-core machine while other work shared it.

| Commit | Steps added since the run before | Case runs | Planted faults | Result | Time |
|---|---|---|---|---|---|
| a698941 | packing instead of place and route | 32 passed, 6 listed | 6 caught | pass | 780 s |
| 7ba4259 | reset cases, scaler and conservation checks, testbench script tests | 56 passed, 14 listed | 6 caught | pass | 992 s |
| bb80666 | reset faults fixed, BUSY-wait scaler | 72 passed | 6 caught | pass | 656 s |
| 4bd098b | four-state run, variant core bench, gray counter bench, loss reset check | 74 passed | 6 caught | pass | 729 s |
| 0929087 | planted-fault rows 7 to 11 drawn over the core, control block, record builder, transmit MAC and LPF, each RTL row on its own Verilator build | 74 passed | 10 drawn and 1 hand-written caught | pass | 783 s |
| 762bcb5 | core region at the bottom of the die, committed seed 3, coverage reasons (no CI step changed) | 74 passed | 10 drawn and 1 hand-written caught | pass | 678 s |
| 83f44bc | active configuration held in the core, boundary check in the pack step, band floorplan | 74 passed | 10 drawn and 1 hand-written caught | pass | 643 s |
| ed5e490 | run records and documents only since 83f44bc | 74 passed | 10 drawn and 1 hand-written caught | pass | 425 s |
| 874bb2d | configuration word by word, commit cases near an SOB, transfer tests in the control, store, variant and trigger benches, known timing misses | 78 passed | 10 drawn and 1 hand-written caught | pass | 765 s |
| 4c82a76 | one shared configuration word encoder in the store and variant benches | 78 passed | 10 drawn and 1 hand-written caught | pass | 777 s |
| f960160 | stream parts of the masks, receive reset synchronizers in the MAC, two trigger queue copies, endpoint cut, B's core placed without the lock, core extraction tests | 78 passed | 10 drawn and 1 hand-written caught | pass | 1,148 s |
| cbf33f4 | ordering payload in block RAM, lane result copies, closure verdict tests (machine otherwise idle) | 78 passed | 10 drawn and 1 hand-written caught | pass | 417 s |
| f41ecf9 | constant drivers in their flip-flop's region, marker flag copy, store late limit registers, per-lane centre selection, MAC byte strobe copies (beside two make full runs) | 78 passed | 10 drawn and 1 hand-written caught | pass | 407 s |
| 85cec2a | run records and README only, on an otherwise idle machine | 78 passed | 10 drawn and 1 hand-written caught | pass | 381 s |
| b39cc7f | receive MAC tests a stage early, lane candidates a stage ahead, frame FIFO free pointer in two steps, shell mapped for the least average depth, stream stripes, shell placed in B's run, model folders rebuilt across checkouts (beside a make full run, a coverage run and the netlist smoke cases) | 78 passed | 10 drawn and 1 hand-written caught | pass | 541 s |
| 44e8de0 | lane candidates back in the last stage (beside a make full run, a coverage run and the netlist smoke cases) | 78 passed | 10 drawn and 1 hand-written caught | pass | 476 s |
| 367b012 | run records and README only, on an otherwise idle machine | 78 passed | 10 drawn and 1 hand-written caught | pass | 372 s |
| 47c8a66 | control endpoint's response length and last flag registered, core band to y 45 with the window registers in their stripes, committed seed 1 (beside the netlist smoke case of B) | 78 passed | 10 drawn and 1 hand-written caught | pass | 413 s |
| e97b7b7 | coverage check strict on reasons, run records and README, on an otherwise idle machine | 78 passed | 10 drawn and 1 hand-written caught | pass | 408 s |
| fee5b7e | TTC outputs from ODDRX1F cells, TTC PLL fed back from CLKOS, MDC divider checks, interface timing and write-side checks, MDIO, snapshot, after-copy, backlog and age-limit modelling, new cases and planted-fault draw, shell placed in A's run (beside two full-burst simulations) | 97 passed, 8 listed misses | 22 drawn and 1 hand-written caught, 1 equivalent | pass | 452 s |
| bbaadc9 | release notes, README, run records and a clock plan note after fee5b7e, beside a make full run from an empty build folder | 97 passed, 8 listed misses | 22 drawn and 1 hand-written caught, 1 equivalent | pass | 405 s |
| d669171 | model of the ordering buffer, COVF lines traced, commit response check, cases order_full_sob and commit_response, fault kind dense (beside a full-burst model compare) | 101 passed, 8 listed misses | 22 drawn and 1 hand-written caught, 1 equivalent | pass | 384 s |
| 9fc5af5 | release 1.0: coverage reasons, run records, release notes and README after d669171, on an otherwise idle machine | 101 passed, 8 listed misses | 22 drawn and 1 hand-written caught, 1 equivalent | pass | 461 s |
| dddc301 | late-primitive spy in the RTL, model and cases, spy collector bench, spy group of planted faults, I/O settings check, release 1.0 findings | 127 passed, 2 listed misses | not reached | fail: the port bench and the lint of `l0tp_mac_rx` met the new RXUP trace | stopped after about 520 s |
| 8df6967 | RXUP trace and port bench fixed, README | 127 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent, row 1 ambiguous | fail: row 1's line hint no longer picked one of three copies of its text | stopped after about 515 s |
| a5d57b1 | row 1's line hint, one farm frame reader in the model | 127 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 693 s |
| a2f9b6b | local_clk fixes, core placement rule, bursts with the spy, make full record of 121fe78 | 127 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 546 s |
| 3e692d2 | release 1.1: run records, release notes and README after a2f9b6b, beside the runner's compare of B's burst | 127 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 686 s |
| 380b237 | mends of the release 1.1 defects, their cases and checks, model corrections, documents (beside a make full run and two netlist smoke cases) | 144 passed, 2 listed misses | 28 drawn and 1 hand-written caught, 1 equivalent, row 1 ambiguous, row 2 not counted | fail: the store bench met the time base's new lock-out assertion and end, so the unit step stopped before the trigger, spy, network, control and loss-reset benches; row 1's line hint no longer picked one of three copies of its text | about 1,040 s |
| abb5064 | store bench at the new lock-out end with the lock-out assertion counted, loss reset check stopped at the sender's quiet answer, row 1's line hint (beside a make full run and two netlist smoke cases) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,447 s |
| f01ed8c | coverage reason removed, place-and-route limit 9,000 s, crossing check with the new synchronizers listed and deep-only RAM reads accepted, README and run records (beside four place-and-route runs) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,134 s |
| c6f6ecd | packetizer scan on registered slot flags, transmit MAC header bytes in two registered steps, the model's local freeze band from the SOB line (beside eight place-and-route runs of make full) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,565 s |
| ba284e0 | core packing limit 1,450 and its test, README, release notes and run records (beside B core placements and locked runs) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,288 s |
| 0d5e579 | run records, README and release notes of the second layout (beside B's locked runs) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,329 s |
| a159753 | core placements judged by estimated routing demand, shell in A's run of seed 2, committed seed per variant in the closure check, their tests (beside B's locked runs and make full) | 144 passed, 2 listed misses | 29 drawn and 1 hand-written caught, 1 equivalent | pass | 1,115 s |

Lines from the run of commit 874bb2d:

    pack A: fits the device
    pack B: fits the device
    78 passed, 0 failed
    variant core unit tests: 66 passed, 0 failed
    603 passed in 44.21s
    fourstate: every variant passed
    drawn rows: 10 caught, 0 survived, 0 gone
    rows written by hand: 1 caught, 0 survived, 0 gone
    ci: every step passed
    ci: finished in 765 s

Lines from the run of commit 0929087:

    pack A: fits the device
    pack B: fits the device
    74 passed, 0 failed
    548 passed in 60.26s (0:01:00)
    drawn rows: 10 caught, 0 survived, 0 gone
    rows written by hand: 1 caught, 0 survived, 0 gone
    ci: every step passed
    ci: finished in 783 s

Lines from the run of commit f960160, made while two place-and-route runs
of B took four to six cores of the machine:

    pack A: fits the device
    pack B: fits the device
    78 passed, 0 failed
    variant core unit tests: 66 passed, 0 failed
    606 passed in 47.72s
    fourstate: every variant passed
    drawn rows: 10 caught, 0 survived, 0 gone
    rows written by hand: 1 caught, 0 survived, 0 gone
    ci: every step passed
    ci: finished in 1148 s

The load of the other work moved the times by minutes, so the table shows
that CI stays under 20 minutes, not what each step costs.

The two failed runs of dddc301 and 8df6967 stopped at their first failing
step, so their times are those of the log's last write after the start,
not of a whole run. Lines from the run of a5d57b1, made beside
place-and-route runs of B and a coverage run:

    127 passed, 2 failed
    drawn rows: 29 caught, 0 survived, 0 gone, 1 equivalent
    rows written by hand: 1 caught, 0 survived, 0 gone
    ci: every step passed
    ci: finished in 693 s

## CI of the release 1.1 RTL

`.ci/run` on a clean clone of commit a2f9b6b (the RTL, constraints and
flow of 121fe78, with run records and documents after it) with an empty
HOME, on 2026-12-24, beside the two full bursts:

    831 passed in 35.42s
    run_case: 129 runs, 4 at a time
    127 passed, 2 failed
    drawn rows: 29 caught, 0 survived, 0 gone, 1 equivalent
    rows written by hand: 1 caught, 0 survived, 0 gone
    ci: every step passed
    ci: finished in 546 s

The two failed case runs are the listed miss `sob_without_eob_beam` in A
and B.
