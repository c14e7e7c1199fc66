x02: first full pass of the derivative omsk_kvg_x32
====================================================

``make signoff-x32`` on a fresh clone of fe17d35 with an empty build folder,
one invocation, 12 threads, started at 04:55 UTC. It built every stage from
synthesis to the GDS at 32 lanes, the hand-off views, the own checks, the
hold and port arrival reports and the sign-off run with ``--record``. It took
2 h 20 min of wall time (``/usr/bin/time``), with a peak resident memory of
44.3 GB; the detailed route peaked at 42.2 GB and the ECO's route at 43.3 GB
of the 48 GiB. It ended::

    SIGNOFF FAIL omsk_kvg_x32 (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record
    own checks: status 2, sign-off run: status 1

``rebuilt`` failed because no views of the derivative were committed yet. They
are now, from this run (``handoff/omsk_kvg_x32``), and ``signoff run
signoff/omsk_kvg_x32.toml --only rebuilt`` on x02's build passes 4 of 4. The
own checks that failed are ``check-clock`` and ``check-clock-final``. Every
other own check passed, and every fault case failed as it must.

Stages
------

================ ========== ========== ========== ========== ========== ===========
stage            WNS SS     TNS SS     hold FF    overflow   DRC        cells
================ ========== ========== ========== ========== ========== ===========
placement        +11.1      0.0        +11.9 SS   n/a        n/a        125,869 inst.
clock tree       +1.2       0.0        -24.0      n/a        n/a        7,549 repair
global route     +10.7      0.0        +5.1       0          n/a        766 repair
detailed route   +12.0      0.0        -2.4       0          0          n/a
ECO              +13.3      0.0        +3.2       0          0          109,892
================ ========== ========== ========== ========== ========== ===========

The figures are the flow's own (ps), the routed ones on its extraction. The
detailed route took 54 min and nine iterations to no violation (31,032,
3,089, 1,777, 50, 13, 9, 8, 8, 0). The ECO changed 30 cells for 6 hold
endpoints at FF (-2.4 ps) and 3 slew nets, and its route took four
iterations (137, 5, 2, 0) in 14 min.

Sign-off figures
----------------

From the sign-off run's ``report.json``, against r14 (``omsk_kvg``, release
1.1):

================================ ================ ================
figure                           r14 (16 lanes)   x02 (32 lanes)
================================ ================ ================
setup slack at SS                +14.1 ps         +6.5 ps
hold slack at FF                 +3.0 ps          +3.2 ps
hold slack at SS                 +5.7 ps          +5.1 ps
port skew at SS (limit 47.15)    46.1 ps          97.5 ps
power at TT, workload            118.5 mW         124.4 mW
of which macros, clock           64.8, 18.3 mW    64.9, 19.2 mW
IR drop VDD, VSS                 0.58%, 0.53%     0.68%, 0.73%
cells without fill and taps      96,021           109,892
standard-cell area               13,481.2 um2     15,338.2 um2
die                              280.37 x 175.50  289.33 x 181.17
wire                             846,441 um       946,603 um
hold buffers, final layout       5,226            8,274
SLVT share of the cells          11.0%            12.2%
worst pass-through pin at SS     224.6 ps         186.2 ps
stream overhead (limit 1,800)    65 cycles        260 cycles
interleaved overhead             recorded         640 cycles
================================ ================ ================

The worst paths of the sign-off run::

    setup, func, SS:  0.0065 ns  out_ready -> out/out_data[206]
    hold, func, FF:   0.0032 ns  axi_rx/queue_data[1][1889] -> staging/g_pair[3].g_bank[0].bank/macro (wd_in)

The IR drop is static, with the sources on the 29 M7 strap pins of each rail
(4.79 mV on VDD, 5.08 mV on VSS at 0.70 V). The power rests on the
specification's SRAM power and on activity without cell delays. The crossbar
report (``make check-crossbar``) gives 3,113 nets and 174,890 um of wire with
no overflow. ``make pass-slew-report LANES=32`` on x02's build, run after the
invocation, gave 110.0, 186.2 and 101.1 ps at the worst first repeater, second
repeater and east flop, all inside the aim of 256 ps. ``check-handoff`` passed
with a least input margin of 2.4 ps (``out_ready``, insertion 473.7 ps) and a
least output margin of 81.8 ps (``out_valid``).

The misses
----------

The sign-off ``clocks`` check found two port registers up to 97.5 ps after the
mean at SS (``axi_rx/queue_data[1][1329]`` at 475.5 ps, mean 378.0 ps)::

    fail port_skew/func/SS/core_clk: 0.097463 ns (at most 0.04715), axi_rx/queue_data[1][1329]$_DFFE_PP_/CLK at 0.4755, mean 0.378; 2 of 2390 port registers over

``check-clock`` on the tree gave 363.0 to 547.5 ps at SS, a spread of 184.5 ps
against our 94 ps (r14: 80.6 ps), and ``check-clock-final`` 140.6 ps at SS and
112.3 ps at FF. Before the tree stage's port-register moves, registers already
spread from -32.8 to +139.7 ps around the mean (r14: -37.0 to +52.3).

Cause. We listed the latest registers with their leaf and branch buffers on
``4_1_cts.odb``. About 100 registers of the AXI strip over P3 (x 236 to 248 um,
y 154 to 165 um) hang on the branch buffer ``clkbuf_7_122__f_core_clk_regs``,
which stands in the east column at (264.1, 94.3), beside the bank row and
65 um from its nine leaf buffers. Their arrival is 544 to 548 ps. The tree
stage moves a branch buffer that drives only leaf buffers to their centre
(``flow/scripts/cts.tcl``, BRANCH BUFFERS), and moved its three neighbours
(``clkbuf_7_120``, ``_121`` and ``_123``) 81 to 99 um. ``clkbuf_7_122`` also
drives ``clkload45``, a dummy load that the tree builder adds for balance, so
the rule passed it by. Its parent ``clkbuf_6_61_0`` stands in the east column
too. At 16 lanes the bank row stands 9 um further west and 4 um lower, and the
H-tree's branch points fell elsewhere.

Trials. From x02's stitched database, with a copy of the tree stage outside the
checkout:

======================================================= =========== ========== ===========
tree stage                                              spread SS   latest SS  hold cells
======================================================= =========== ========== ===========
x02 as built                                            184.5 ps    547.5 ps   7,549
dummy loads left out of the branch rule (t1)            115.9 ps    472.4 ps   6,582
t1 and the rule applied to the upper levels as well     119.2 (1)   n/a        3,131
======================================================= =========== ========== ===========

(1) before the port-register moves, from the stage's own report; the other two
figures are ``make check-clock`` on the repaired tree.

t1 moved 22 branch buffers (x02: 12) and leaves the latest registers under the
moved branches ``clkbuf_7_106`` and ``_107`` at about 471 ps, whose wires from
their parents grew by 50 to 70 um. The second trial left 268 hold endpoints
at FF, down to -10.7 ps, after the tree's repair. Neither meets 94 ps. The t1
rule also moves branches at 16 lanes (19 moves against r14's 8, from r14's
stitched database), so it would change the 16-lane databases. No trial was
committed.

What the misses need: the branches of the north strip over P3 and P2 placed
over their leaves with their parents (a level-6 buffer beside the moved pair,
or a stronger one on the lengthened wire), for the derivative alone or with
the 16-lane macro signed off again; then a tree that meets 94 ps, after which
the port registers' lead can be set against the new mean as for r14.

Not done: a second full pass, and the release bars of the derivative.

Repeat from a clean clone (x03)
-------------------------------

``make signoff-x32`` on a fresh clone of 3981d97 (the same RTL and flow as
fe17d35, with x02's views and the pending list committed), 12 threads, took
2 h 17 min 20 s at a peak of 44.5 GB. It gave x02's figures again, digit for
digit: setup +6.488 ps at SS, hold +3.199 ps at FF, 99,054 cells at synthesis,
15,338 um2 of cells routed, 946,600 um of wire, 124.45 mW, SLVT 12.2%, and the
same clock figures (tree spread 184.5 ps, final 140.6 ps at SS and 112.3 ps at
FF, port skew 97.5 ps at SS). With the views and the pending rows in, the
sign-off run ended::

    SIGNOFF OPEN omsk_kvg_x32 (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 4 of 4 against the committed views. The own checks failed
``check-clock`` and ``check-clock-final`` only; every fault case failed as it
must, and both scan shift checks passed on 8 chains.
