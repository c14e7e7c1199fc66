b02: bench, coverage and mutants of omsk_kvg_x32 at 32 lanes
============================================================

``signoff run signoff/omsk_kvg_x32.toml --only lock,design,bench,coverage,mutants -j 3``,
the part ``function_x32`` of ``make test`` in ``.ci/run`` on a clean clone of
commit 3981d97 (RTL as frozen at f640eef), and the ``bench`` and ``goals``
checks of its part ``goals_x32`` on the globally placed database of the same
run. The clone had no lock folder beside it, so ``lock`` was not applicable
there; the sign-off run of x02 compared it and passed. Excerpt of the log::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 92 (control): rtl/kvg_cmd.sv:147: 'quarter == 2'(q)' stuck at 1, in the logic of cmd.g_buffer[0].g_quarter[3].write_enable
            note: survivor 103 (control): rtl/kvg_gather.sv:204: 'state == ADDRESS_HIGH' inverted as the condition of 'if (state == ADDRESS_HIGH) begin', in the logic of gather.v_tile_addr
    figures: bench_lanes=32 bench_stream_cycles=16644 bench_bound_stream_cycles=16548 bench_interleave_stream_cycles=17024 bench_skew_stream_cycles=17168 bench_short_cycles_per_token=10 bench_short_cycles_per_token_x100=1016

    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=52418 core_area_um2=51407 cell_area_um2=14090 stream_overhead_cycles=260 lanes=32 interleave_overhead_cycles=640

============================= ===================================================
item                          result at 32 lanes
============================= ===================================================
bench runs                    11 of 11, 15 of 15 items
lines covered                 98.939% (1,586 of 1,603; at least 90%)
branches covered              98.584% (766 of 777; at least 90%)
mutants, all                  30 of 30 caught, 2 more proved equivalent (at least 26)
mutants, control              18 of 20 caught (at least 14)
workload                      16,644 cycles for 4,096 tokens (limit 18,184; overhead 260)
bound (latency 400 cycles)    16,548 cycles
interleave (8 IDs)            17,024 cycles (overhead 640, recorded)
skew                          17,168 cycles
short jobs                    10.16 cycles a token
latency                       20 cycles for all 4,096 tokens, at the limit of 20
                              (``make check-latency LANES=32`` on 3981d97)
============================= ===================================================

The two survivors are the 16-lane ones at lines 147 and 204 (record b01), with
the same reasons; the 16-lane survivor at ``kvg_axi_rx.sv`` line 123 is not
among the survivors at 32 lanes. A test that caught either would need a bench
change, and the testbench is locked: for line 147, quarter 3 of buffer 0 read
before beat 4 of its command is accepted; for line 204, ``V_BASE`` rewritten
while a job runs. The interface allows neither, so both stay listed as
survivors.

The interleaved run returns beats over 8 IDs in one fixed order. A case of
random interleaving, which would show the interleaved rate for every order, is
not in the locked testbench.
