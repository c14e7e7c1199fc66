r16 and x06: release 1.2, both macros from clean clones of one commit
=====================================================================

Release 1.2 is commit 90dfcaf. It holds the flow of bf404dd, the Liberty
views of r15 in ``handoff/`` and those of x05 in ``handoff/omsk_kvg_x32``, and
no pending row. Each macro was signed off by one ``make`` invocation on a
fresh clone of 90dfcaf with an empty build folder, at the thread count that
``flow/config.mk`` pins (14 at 16 lanes, 12 at 32 lanes), followed by a
sign-off run with ``--release`` on the same build. The RTL is the frozen one
(76f767b at 16 lanes, f640eef at 32 lanes).

The two runs
------------

Both clones lay in one folder on one machine (15 cores, 47 GiB). The two
detailed routes cannot share the memory (r15's peaked at 42.5 GB, x05's at
45.6 GB), so the runs were started three minutes apart and a watcher script
outside the repository paused the derivative's processes with ``SIGSTOP``
whenever the 16-lane run was in its detailed route or ECO, and released them
with ``SIGCONT`` afterwards. A paused process keeps its memory and its state;
the pause changes only the wall time. The derivative was paused at the start
of its global route (3.3 GB resident) from 08:28 to 10:07 UTC, apart from 30 s
while the 16-lane run extracted its routed layout.

======================== ============================= =============================
                         r16 (``omsk_kvg``)            x06 (``omsk_kvg_x32``)
======================== ============================= =============================
command                  ``make signoff``              ``make signoff-x32``
clone                    90dfcaf, empty ``build/``     90dfcaf, empty ``build/``
threads                  14                            12
started (UTC)            08:01:34                      08:04:30
wall time                2 h 05 min 27 s               3 h 54 min 14 s, of which
                                                       about 1 h 38 min paused
peak resident memory     42.1 GB, detailed route       45.1 GB, detailed route
                         (``/usr/bin/time``)           (``/usr/bin/time``)
exit status              0                             0
======================== ============================= =============================

The machine's used memory, sampled every 30 s, peaked at 44.9 GiB during
r16's ECO route with x06 paused beside it, and at 45.2 GiB at 11:34 when
r16's ``--release`` run and x06's own sign-off checks ran side by side.

Verdicts as printed
-------------------

r16::

    SIGNOFF PASS omsk_kvg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own checks: status 0, sign-off run: status 0

``lock`` was not applicable in r16's own sign-off run because the clone had
no specification folder beside it; it was provided before x06's sign-off run
and both ``--release`` runs, which compared the lock and passed it.

x06::

    SIGNOFF PASS omsk_kvg_x32: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: status 0, sign-off run: status 0

``rebuilt`` passed 4 of 4 in both: the LEF, both Liberty views and the pin
order that each run built equal the committed ones. ``record`` wrote the
runs' figures to ``runs/signoff.csv`` in each clone, which then equalled the
committed file; the goals passed (2 of 2 at 16 lanes, 4 of 4 at 32 lanes,
the die area of 52,418 um2 against the outline goal of 52,450 among them).
Every own check passed and every fault case failed as it must, the tree
stage's chain-order case among them (``check-scan-order-fault``: "the wrong
order of chain 0 failed as it must").

``signoff run signoff/omsk_kvg.toml --release --out
build/signoff/omsk_kvg_release`` on r16's build, 11:24 to 11:49 UTC, 25 min,
peak 11.4 GB::

    SIGNOFF PASS omsk_kvg: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true`` and nothing listed as not run in its report; lock 3 of
3, rebuilt 4 of 4, slack 42 of 42, clocks 16 of 16, record 23 of 23.

``signoff run signoff/omsk_kvg_x32.toml --release --out
build/signoff/omsk_kvg_x32_release`` on x06's build, 12:24 to 12:49 UTC,
25 min, peak 13.1 GB, alone on the machine::

    SIGNOFF PASS omsk_kvg_x32: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true`` and nothing listed as not run; lock 3 of 3, rebuilt 4
of 4, slack 42 of 42, clocks 16 of 16, record 25 of 25.

They repeated r15 and x05
-------------------------

================ ========== ========== ========== ==========
database         r15        r16        x05        x06
================ ========== ========== ========== ==========
1_synth.odb      74d09aa    74d09aa    not kept   8bf6506
3_3_stitch.odb   99d1d5d    99d1d5d    not kept   7f1097d
4_1_cts.odb      de476de    de476de    56ce279    56ce279
5_1_grt.odb      e99b64a    e99b64a    ecf278f    ecf278f
5_2_route.odb    not kept   f298500    not kept   7d58a92
6_final.odb      not kept   8ec71a0    not kept   a47bfc8
================ ========== ========== ========== ==========

x06's stitched database is the one of x04 (7f1097d) that the record of x04
built its tree trials from. The detailed routes took the same iterations as before: r16 28,159, 2,948,
1,774, 63, 0 (r15 the same); x06 30,083, 3,101, 1,794, 97, 16, 16, 0 (x05 the
same). x06's ECO inserted 75 cells and routed 148 nets again, as x05's did.
Every figure of the sign-off runs below equals r15's and x05's.

Figures of the release
----------------------

From the sign-off runs of r16 and x06 unless said.

================================== ============================ ============================
figure                             r16, 16 lanes                x06, 32 lanes
================================== ============================ ============================
setup at SS (func)                 +24.6 ps                     +0.094 ps
setup at TT / FF                   +149.8 / +212.9 ps           +144.1 / +206.2 ps
hold at FF / SS / TT               +2.0 / +5.2 / +6.3 ps        +2.4 / +4.7 / +6.7 ps
shift setup at SS                  +4,530.7 ps                  +4,527.1 ps
port skew at SS (limit 47.15 ps)   31.7 ps                      46.6 ps
register spread on the tree, SS    68.6 ps (352.0 to 420.6)     89.5 ps (357.8 to 447.3)
spread on the final layout SS/FF   65.8 / 58.4 ps               89.6 / 72.2 ps
latest register, tree / final SS   420.6 / 383.1 ps (our 471)   447.3 / 420.6 ps (our 471)
hold buffers (tree, grt, ECO)      4,666 (4,165, 470, 31)       5,806 (3,487, 2,249, 70)
power at TT, workload              117.5 mW, clock 17.4 mW      123.3 mW, clock 18.5 mW
IR drop VDD / VSS                  0.66% / 0.54%                0.71% / 0.65%
cells without fill and taps        95,384                       107,354
cell area                          13,415.2 um2                 15,137.4 um2
die                                280.368 x 175.5 um,          289.332 x 181.17 um,
                                   49,205 um2                   52,418 um2
wire                               842,857 um                   938,825 um
SLVT share (``make check-vt``)     11.1%                        12.5%
least hand-off margin in / out     90.2 ps (``out_ready``) /    75.7 ps (``out_ready``) /
(``make check-handoff``)           58.6 ps (``axi_arid[4]``)    76.7 ps (``axi_arid[4]``)
================================== ============================ ============================

The tree figures come from ``make check-clock`` and ``make
check-clock-final``, which ran as own checks in each invocation, and the hold
buffer counts from ``make hold-report-final``.

Pictures: ``images/r16_routed.png`` and ``images/x06_routed.png``, written
by each run's final stage.

.. image:: images/x06_routed.png

Thin margins and why
--------------------

* x06's setup at SS is +0.094 ps, on the dot product's adder tree (a lane's
  product into ``dot/tree_sum``), as in x05: the 32-lane dot product has one
  more adder level in the same cycle. It is met, and the record of x05 gives
  its path.
* x06's port skew is 46.6 ps against 47.15 ps: the latest port register
  (``axi_rx/queue_addr[1][28]``) sits on a leaf 46.6 ps after the mean, which
  the tree's balance and not the port branches decides.
* Hold inside both macros is met by 2.0 and 2.4 ps at FF, the ECO's own hold
  margin less the difference between its timing and sign-off's.

CI on the release commit
------------------------

``.ci/run`` (CI=true, an empty HOME) on a fresh clone of 90dfcaf, 12:49 to
13:05 UTC, after both release runs had ended and with nothing else running:
exit status 0 in 953 s; the parts side by side took 951 s (at 16 lanes
placement 676 s, early run 153 s, physical check 10 s, goals 43 s, bench part
211 s; at 32 lanes 785, 166, 12, 44 and 224 s; tests 73 s).

Not run
-------

* The release runs were not repeated; each is one invocation.
* r16's own sign-off run had no specification folder beside its clone, so
  its ``lock`` check was not applicable; the ``--release`` run on the same
  build compared the lock and passed it.
* No flat timing of a top with these views was run.
