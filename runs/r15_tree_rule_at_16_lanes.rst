r15: the 16-lane macro on the new tree rule and the port reference fix
======================================================================

The tree rule of x04 (2a7bdd3, d0e4b99) and the global route's port
reference fix of x05 (bf404dd) are the flow of both macros, and both move the
16-lane databases from the tree stage on. This run is the 16-lane macro's
first full pass with them. The RTL is the frozen one (76f767b), and the SDC,
its budgets, the uncertainty and the derates are unchanged.

The run
-------

A fresh clone of bf404dd with an empty build folder, 14 threads in every
stage, in two invocations in the same clone: ``make grt`` from 01:06 UTC,
beside the first stages of x05 (32 min 50 s, peak 3.8 GB), and ``make
signoff`` from 04:17, once x05 had ended, so that the two detailed routes did
not share the memory. The second invocation found every stage up to the
global route up to date and started at the detailed route. Because of that
split it is not the one-invocation run that a release needs.

* Synthesis and the stitched database are r14's (SHA-1 74d09aa and
  99d1d5d), and the tree stage's database is that of the tree trial in the
  record of x04 (de476de, there at 4 threads).
* Tree stage: register spread 68.6 ps at SS on the tree (r14 80.6), 4,165
  hold buffers from the tree's repair (r14 4,979), setup +1.5 ps at SS and
  hold +1.4 ps at FF after the repair; port registers from 34.3 ps ahead to
  6.3 ps behind the mean at SS on the stage's estimate
  (``4_1_port_clocks.txt``).
* Global route: 512 repair cells, 470 of them hold buffers (r14: 205 hold
  buffers), setup +10.0 ps at SS, hold +5.0 ps at FF, no overflow. Its
  database is e99b64a.
* Detailed route: 51 min, five iterations (28,159, 2,948, 1,774, 63, 0).
* ECO: before it setup +25.1 ps at SS, hold +0.8 ps at FF, and 2 slew pins
  (worst -50.7 ps of slack). It inserted 38 cells (31 hold buffers, 7 slew
  buffers) and resized one; its route took four iterations (149, 7, 4, 0),
  and after it setup read +24.6 ps at SS and hold +3.0 ps at FF.

The second invocation took 1 h 52 min 43 s at a peak resident memory of
42.5 GB (``/usr/bin/time``), in the detailed route. It ended::

    SIGNOFF FAIL omsk_kvg (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    own checks: status 0, sign-off run: status 1

``rebuilt`` failed on the two Liberty views only, since the committed ones
were r14's; the LEF and the pin order are unchanged. The views are now r15's.
Every own check passed, each fault case failing as it must. ``lock`` was not
applicable because the clone has no lock folder beside it.

Figures
-------

From the sign-off run of r15 unless said.

========================================== ================ ================
figure                                     r14              r15
========================================== ================ ================
setup slack at SS                          +14.1 ps         +24.6 ps
hold slack at FF, SS, TT                   +3.0, +5.7, +6.9 +2.0, +5.2, +6.3
port skew at SS (limit 47.15)              46.1 ps          31.7 ps
spread on the tree at SS (our 94)          80.6 ps          68.6 ps
spread on the final layout at SS, FF       82.5, 56.4 ps    65.8, 58.4 ps
latest register, tree / final, SS          434.4 / 401.0    420.6 / 383.1
hold buffers in the final layout           5,226            4,666
  from the tree, global route, ECO         4,979, 205, 42   4,165, 470, 31
power at TT on the workload                118.5 mW         117.5 mW
  of which clock, macros                   18.3, 64.8 mW    17.4, 64.8 mW
IR drop VDD, VSS                           0.58%, 0.53%     0.66%, 0.54%
cells without fill and taps (flow)         96,021           95,384
standard-cell area                         13,481.2 um2     13,415.2 um2
wire                                       846,441 um       842,857 um
SLVT share (``make check-vt``)             11.0%            11.1%
least input margin (``check-handoff``)     73.2 ps          90.2 ps
                                           (``out_ready``)  (``out_ready``)
least output margin                        63.4 ps          58.6 ps
                                           (``axi_arid[4]``) (``axi_arid[4]``)
========================================== ================ ================

The spreads are ``make check-clock`` on the tree stage's database and ``make
check-clock-final`` on the final layout; the hold buffers are ``make
hold-report-final`` (340.2 um2): 3,768 on D pins fed from input ports, 381
on SRAM inputs, 375 on scan links from registers. The worst setup path at SS
is inside the dot product (``dot/g_lane[6].lane_unit/shift[1]`` to
``dot/accumulate_sum[36]``), the worst hold at FF a pass-through input
(``pass_in[255]``, +2.0 ps). The worst slew is 280 ps at SS (limit 320). The
port skew's register is ``pass/stage_west[156]``, early by 31.7 ps. The
aims of r14's record, at most 4,658 hold buffers and less power than r12's
116.3 mW, are still not met, by 8 buffers and 1.2 mW.

The crossbar nets (``make check-crossbar``): 3,104 nets, 54.4 um a net on
average, no overflow.

.. image:: images/r15_grt_congestion.png

.. image:: images/r15_routed.png

Not done here: the release run. The views committed from this run have to
be rebuilt by one ``make signoff`` on a clean clone of a commit that holds
them, and judged with ``--release``.
