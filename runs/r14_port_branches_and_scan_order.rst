r14: port registers on early branches and scan order by leaf arrival
====================================================================

r12's layout held 9,317 hold buffers (8,710 from the tree stage, 591 from the
global route's repair, 16 from the ECO). At the tree, 60% of them delayed D
pins fed from input ports and 38% sat on scan links between clock leaves. This
run takes two changes to the tree stage through ``make signoff`` on a fresh
clone of commit 312c324 with an empty build folder, in one invocation, with 14
threads in every stage. The RTL is the frozen one (76f767b), and the SDC, its
budgets, the uncertainty and the derates are unchanged.

* Port registers (``flow/scripts/port_clocks.tcl``). The 1,750 flops that
  capture ``axi_*``, ``cmd_*``, ``out_ready`` and ``pass_in`` are grouped by
  leaf, and each group joins a tree net one or two levels higher through a
  branch buffer and a leaf buffer of its own, so that it is clocked ahead of
  the mean, and never more than 42 ps ahead at SS.
* Scan order (``flow/scripts/scan_order.tcl``). Each chain keeps its flops and
  its end, and the flops are ordered again by leaf, in bands of 8 ps of leaf
  arrival at FF from the latest to the earliest.
* The tree's timing and hold repair moved to a session of its own
  (``flow/scripts/cts_repair.tcl``), so that the SDC picks its reference
  register at the new mean.

The plan and the review rows G1 to G7 are in the specification (Port
registers, Scan order) and the design review.

Trials at the tree
------------------

Each trial ran the tree stage on r12's stitched database, which r14 rebuilt
bit for bit (SHA-1 99d1d5d). The counts are the hold repair's own (RSZ-0032).
t1 to t3 repaired in the tree's session, where the reference register of the
port budgets had been chosen before the port registers moved; a fresh session
of t1 read a hold WNS of -21.8 ps at FF where the stage had left -2.6 ps, so
their counts are too low and led to ``cts_repair.tcl``.

===== ============================================================== ========= ===========================================
trial change                                                         hold bufs result
===== ============================================================== ========= ===========================================
t1    each group's leaf buffer on an ancestor net, no bound; scan    3,518     stale reference (see above); up to 18
      order by bands                                                           groups on one net, command and
                                                                               pass-through registers 15 ps later
t2    at most 6 loads and 40 um a joined net                         5,829     127 of 235 groups moved
t3    branch buffers, 8 groups each                                  4,103     stale reference
t4    repair in its own session                                      5,683     port D 3,566, scan SI 1,856
t6    a leaf's flops together in the scan order; ``BUFx16f`` on late 5,055     port D 4,377, scan SI 354; links across
      branches                                                                 leaves 8,680 to 1,840
t8    16 groups a branch; ``BUFx16f`` drivers on the joined nets     4,979     port D 4,382, scan SI 362, SRAM 162;
                                                                               register spread 80.6 ps (95.2 in t6)
t9    late branches one more level, branch cell chosen from           4,756     register spread 92.9 ps against 94 ps
      ``BUFx16f`` to ``BUFx4f``
===== ============================================================== ========= ===========================================

t8 is the flow of 312c324 and r14's tree stage (4_1_cts.odb SHA-1 466f206 in
both). t9 was not taken, because its register spread left 1.1 ps to the
project's limit and its gain was 223 buffers. Its script is not in the
repository.

t7 repeated t6 with a rule that splits a branch whose groups cannot all rise;
it never applied, and the database equalled t6's, so the rule was dropped.

The run
-------

``make signoff`` on a fresh clone of 312c324 started at 23:58 UTC and took
2 h 04 min of wall time (``/usr/bin/time``; peak resident memory 41.3 GB, in
the detailed route). It ended::

    SIGNOFF FAIL omsk_kvg (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    own checks: status 0, sign-off run: status 1

``rebuilt`` failed only because the committed views were still r12's: both
Liberty views differ (8,009 entries at SS, 7,760 at FF), and the LEF and the
pin order are equal. Every other check and every own check passed, and every
fault case failed as it must. Its stitched database equals r12's (SHA-1
99d1d5d) and its tree database the trial t8's (466f206). The detailed route
took 47 min and 5 iterations to 0 violations (27,871, 2,870, 1,727, 30, 0),
and the ECO repaired 1 slew pin and 1 hold endpoint with 47 new cells and
routed in 3 iterations (209, 2, 0).

Commit 0f62e10 holds r14's views (``make handoff-commit``) and its
``runs/signoff.csv``. The flow files that the stages read are the same at
312c324 and 0f62e10 (the commits between them change documents, the views, a
report script and the list of reports that ``make signoff`` starts), and the
flow has repeated database for database from a clean clone since r12 (r13,
and here the stitched and tree databases), so the views were judged by a
sign-off run with ``--release`` on r14's own build at 0f62e10 rather than by a
second whole run::

    SIGNOFF PASS omsk_kvg: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true`` in its report (rebuilt 4 of 4, slack 42 of 42,
electrical 13 of 13, record 23 of 23; 21 min with 12 jobs).

A first run with ``--release`` (02:09 UTC, 4 jobs) had also passed, but while
it ran, ``make pass-slew-report`` with ``RESULTS_DIR`` set to r14's build
rebuilt every stage from synthesis into that folder, since the report target
depended on the final database and the checkout's flow files were newer than
r14's results. It was stopped at 02:47 in the detailed route. The rebuilt
databases up to the tree, made with 4 threads, have the same SHA-1 as before
(``1_synth.odb`` 74d09aa, ``3_3_stitch.odb`` 99d1d5d, ``4_1_cts.odb``
466f206, all equal to r12's or t8's), the synthesized netlist differs from
r12's only in the source paths of its ``src`` attributes, and
``5_1_grt.odb`` is a rebuilt one; the routed and final databases, the SPEF,
the GDS and the views were not touched. Its gate-level simulation may have
read the rebuilt netlist, so the sign-off run with ``--release`` was run
again, as above. ``pass-slew-report`` no longer depends on the final
database and stops on a missing one instead.

Before and after
----------------

Hold buffers are counted by ``make hold-report`` (the tree's database,
placement parasitics) and ``make hold-report-final`` (the final layout with
its SPEF). The other figures are the sign-off run's.

=============================================== ================= =================
figure                                          r12               r14
=============================================== ================= =================
hold buffers at the tree                        8,710             4,979
hold buffers in the final layout                9,317             5,226
  from the tree, global route, ECO              8,710, 591, 16    4,979, 205, 42
  on D pins fed from input ports                5,497             4,437
  on scan links                                 3,447             400
  on SRAM inputs                                308               291
  other                                         65                98
hold buffers' area                              679.2 um2         381.0 um2
hold buffers' leakage at SS                     8.8 uW            4.9 uW
cells without fill, taps and macros             99,881            96,021
standard-cell area                              13,703.9 um2      13,481.2 um2
power at TT on the workload                     116.3 mW          118.5 mW
  of which clock                                15.8 mW           18.3 mW
setup at SS (func)                              +24.3 ps          +14.1 ps
hold at FF (func and shift)                     +3.0 ps           +3.0 ps
hold at SS                                      +14.5 ps          +5.7 ps
port skew at SS (limit 47.2 ps)                 22.9 ps           46.1 ps
register spread on the tree at SS (limit 94)    74.5 ps           80.6 ps
least input margin (``check-handoff``)          83.3 ps           73.2 ps
                                                (``axi_arready``) (``out_ready``)
least output margin                             31.0 ps           63.4 ps
wire                                            838,115 um        846,441 um
IR drop VDD, VSS                                0.57%, 0.47%      0.58%, 0.53%
worst pass-through pin at SS (aim 256 ps)       231.3 ps          224.6 ps
=============================================== ================= =================

The hold buffers fell by 44% and the cell area by 223 um2, but the aim of at
most 4,658 hold buffers was missed by 568, and the power at TT rose by
2.2 mW, all of it in the clock (the 21 branch buffers, 218 new leaf buffers
and the ``BUFx16f`` cells of the port branches). The scan reorder removed 88%
of the scan-link buffers. The port registers keep 3.3 buffers on each of
their 1,336 buffered D pins, against 3.9 in r12.

Port registers against the mean
-------------------------------

``make port-arrival-report`` (final layout and SPEF, one corner a session;
run by hand on both builds, since r14's clone predates the report), least /
median / most in ps:

=========== ============================ ============================ ============================ ============================
interface   r12 SS                       r14 SS                       r12 FF                       r14 FF
=========== ============================ ============================ ============================ ============================
AXI         -13.8 / +3.4 / +15.6         -40.4 / -17.6 / -5.6         -9.5 / +3.4 / +12.7          -23.3 / -7.7 / +0.7
command     -11.1 / +9.6 / +22.9         -44.6 / -32.1 / -23.5        -6.7 / +6.4 / +19.0          -24.0 / -15.1 / -7.4
south       -5.6 / +3.2 / +10.1          -27.0 / -20.2 / +6.7         -3.5 / +2.1 / +8.4           -16.8 / -10.6 / +3.5
pass        -12.5 / +2.1 / +14.3         -46.1 / -18.7 / -7.9         -10.3 / +0.8 / +10.3         -25.7 / -8.5 / -0.8
=========== ============================ ============================ ============================ ============================

Every interface's median now arrives ahead of the mean at both corners, and
the command and pass-through registers all do. A few AXI and south registers
still arrive up to 6.7 ps after the mean at SS (0.7 and 3.5 ps at FF), in
branches that could not rise without passing the floor. The tree stage's own
estimate (``4_1_port_clocks.txt``, placement parasitics) had the earliest
pass-through register 33.8 ps ahead at SS; extracted, it is 46.1 ps ahead, so
the port skew is 1.1 ps inside its limit. The floor of 42 ps holds only on
the estimate, which the next change must take into account.

Scan links at FF (``4_1_scan_order.txt``)::

    before:  16057 links,   8689 across leaves,   4367 of them late to early,  1170 early to late by more than 8 ps,  28387 um of scan wire
    after:   16057 links,   1841 across leaves,    955 of them late to early,     7 early to late by more than 8 ps,  39683 um of scan wire

What limits the hold buffers
----------------------------

A port register needs about 38 ps of data delay at FF when it is clocked at
the mean (both clock paths derated 5%, 8 ps uncertainty, its hold time), and
the port skew limit of 47.2 ps at SS bounds how early it may be clocked. A
tree level is 20 to 35 ps at SS but gains less at FF, most of all on the
wire-heavy command and pass-through branches (32.1 ps ahead at SS is 15.1 at
FF), so at the floor a port D pin still needs one to two buffers. Four
attempts at the tree, each from the cause (t4, t6, t8 and t9 above), gave
5,683, 5,055, 4,979 and 4,756 buffers at the tree. t9's sizing of the branch
cells gave the best count but left 1.1 ps to the register spread limit, and
the extracted layout moves the earliest registers about 12 ps further out
than the estimate, so it was not taken.

Not done or not checked
-----------------------

* The aims on hold buffers (at most 4,658) and on power (below 116.3 mW) are
  missed; the cell area aim is met. The four attempts at the tree were aimed
  at the hold buffers; no attempt was made to win back the 2.4 mW that the
  port branches add to the clock, for example with fewer or smaller branch
  and leaf buffers.
* The port skew margin at SS is 1.1 ps.
* The tree stage's check that each chain traces back to its new order has not
  been shown to fail on a wrong order.
* The scan-in paths and the links into the kept chain ends (review row G7)
  were not reported on their own.
