# make full for release 1.0

Runs of 2026-12-23: `make full FULL_JOBS=6` on a fresh clone of commit
7b7fdba with an empty build folder, beside the model compare of a full
burst, and then `make full` of commit 2788c52 in the same
build folder. The RTL, constraints and flow settings are those of 2797be8.

## Result of 7b7fdba

Every place-and-route run met every clock on all four seeds of both
variants, with the same frequencies as `make full` of 2797be8, and the
shell compare, crossing check, interface timing check, closure check and
both netlist smoke cases passed. The bitstreams of seed 1 were the same,
and so were the routed configurations, byte for byte, of the run of
bbaadc9 from an empty build folder:

    closure: A met on seeds 1, 2, 3, 4, not met on none (committed seed 1): closed
    closure: B met on seeds 1, 2, 3, 4, not met on none (committed seed 1): closed
    shell_lock: ...B-s4-.../routed.json: 51219 shell cells, 0 moved, 0 missing, 0 extra, 0 with another data input, PASS
    netlist: variant A PASS (netlist build 472 s, netlist simulation 478 s, 1033 s in all)
    netlist: variant B PASS (netlist build 668 s, netlist simulation 643 s, 1403 s in all)
    cc2b73651fac1cf18dd7a812be8dd4e6bebd9850448dfa8dc6bbd832928274a8  A seed 1 l0tp.bit
    0b6dca687e2db954f24922f055d6e09b872b566a0b5d460ab48b56c407f35d05  B seed 1 l0tp.bit

The coverage check failed, and with it the run:

    coverage: FAIL, 0 uncovered lines without a reason and 2 reasons that match no line
      line 32: l0tp_control_config.sv | refused      <= 1'b1; ... refused_word <= word_2;
      line 33: l0tp_control_config.sv | config_error  <= 1'b1; ... error_address <= ...

## Cause and fix

The case `commit_response`, added with the commit response check, sends a
commit that is refused, so the two lines that set `refused` and
CONFIG_ERROR are now covered, and their test-gap reasons named no line.
Commit 2788c52 removed them. `make full` of 2788c52 in the same folder
reused every place-and-route run and the netlist smoke results, ran the
coverage again and passed:

    coverage: variant A 95.7 % (3153 of 3294 lines)
    coverage: variant B 95.7 % (3190 of 3332 lines)
    coverage: merged 95.8 % (3200 of 3340 lines)
    coverage: PASS, every figure at or above 90 %

| Figure | make full of 2797be8 | make full of 7b7fdba and 2788c52 |
|---|---|---|
| core_clk, A and B seed 1 | 102.15, 100.02 MHz | 102.15, 100.02 MHz |
| local_clk, A and B seed 1 | 129.94, 126.15 MHz | 129.94, 126.15 MHz |
| coverage A, B, merged | 95.6, 95.6, 95.7 % | 95.7, 95.7, 95.8 % |
| netlist smoke A, B | 1,090 s, 1,520 s | 1,033 s, 1,403 s |
| bitstream hashes | cc2b7365..., 0b6dca68... | the same |

## Not checked

The second `make full` did not start from an empty folder, so only the
coverage step ran again after the fix. The smoke times depend on the load
of the machine and are not a figure of the design.
