r13: one make signoff from a clean clone
=======================================

``make signoff`` on a fresh clone of commit ffeb3b0 with an empty build
folder, in one invocation, with 14 threads in every stage. ffeb3b0 holds the
hand-off views of run r12 (commit 8a6905c); of the files that the flow reads,
none differs between the two commits. The run was to repeat r12 and end with
views equal to the committed ones. It started at 15:55 UTC, while r12's
sign-off run and a CI run were still going, and its detailed route and ECO
ran alone apart from short scripts. The invocation took 3 h 15 min of wall
time (``/usr/bin/time``) and exited with status 0.

It repeated r12
---------------

All sixteen databases of the flow, ``1_synth.odb`` to ``6_final.odb``, have
the same SHA-1 in r13 as in r12; some of them:

=============== ============ ============
database        r12          r13
=============== ============ ============
3_3_stitch.odb  99d1d5d      99d1d5d
4_1_cts.odb     c17ea3a      c17ea3a
5_1_grt.odb     464cfa2      464cfa2
5_2_route.odb   3da185d      3da185d
5_3_eco.odb     7ef18ef      7ef18ef
6_final.odb     7ef18ef      7ef18ef
=============== ============ ============

The detailed route gave the same violation counts in each of its seven
iterations (27,896, 2,960, 1,643, 40, 1, 1, 0), and the ECO's route the same
four (188, 13, 3, 0). The SPEF files differ only in their ``*DATE`` line, and
the GDS files only in the dates of their library and structure records (a
record-by-record comparison with those dates left out, outside the
repository: 14,651,835 records each, all equal). The LEF, both Liberty views
and the pin order that r13 built are byte-for-byte equal to the committed
ones.

Sign-off run
------------

``SIGNOFF PASS omsk_kvg: 29 passed; not applicable: frozen, antenna, levels,
faults, record``. rebuilt passed 4 of 4 (the LEF, both Liberty views and the
pin order equal to the committed ones), and record wrote its 21 figures to
``runs/signoff.csv``; they equal those of r12, which b1485f2 commits. Its
figures are r12's, since the database is the same: setup +24.3 ps at SS
(+151.4 TT, +216.4 FF), hold +3.0 ps at FF, +14.5 at SS, +7.9 at TT, shift
setup +4,509 ps, worst slew 284.7 ps at SS, port skew 22.9 ps, IR drop 0.57%
and 0.47%, 116.3 mW at TT, 838,115 um of wire (table in the record of r12).
The sign-off checks took 2,616 s beside the own checks and another sign-off
run.

Own checks
----------

``own checks: status 0, sign-off run: status 0``. Every own check passed
on r13's layout and every fault case failed as it must: check-startup,
check-latency (18 cycles), check-vt, check-utilization, check-clock (74.5 ps
of register spread on the tree), check-clock-final (SS and FF),
check-crossbar, check-physical, check-scan and check-scan-final (eight
chains), and check-handoff.

Release run and what is left
----------------------------

- ``signoff run --release`` was run on r12's build, which is bit-identical,
  with the files of b1485f2 (r12's figures in ``runs/signoff.csv``): ``SIGNOFF
  PASS omsk_kvg: 30 passed; not applicable: frozen, antenna, levels,
  faults``, ``release: true``, record 23 of 23. It was not run on r13's own
  build.
- Hold at FF has 3.0 ps of margin inside the macro; the port-register and
  scan-link hold buffers are unchanged.
