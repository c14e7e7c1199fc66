r07: routed layout, GDS and the first whole sign-off run
=========================================================

The frozen RTL was taken from synthesis to GDS on a new build machine, since
r06's databases did not survive the old one. The flow ran with 14 threads
(``NUM_CORES``) throughout. Up to the clock tree it repeated r06 within a few
picoseconds: 87,699 cells at synthesis, placed setup +1.0 ps at SS, 16,066
scan flops in chains of 2,008 and 2,009, and 12,938 hold buffers at the tree.
Commit 9f9fcff carries the flow's changes up to global route, and commit
90ad145 the trunk rule with which the layout was finished.

========================== ================ ================
figure                     r06              r07
========================== ================ ================
placed setup WNS at SS     +1.0 ps          +1.0 ps
setup WNS after the tree   +1.8 ps          +1.6 ps
hold WNS at FF, tree       -0.6 ps (1 ep.)  -1.7 ps (8 ep.)
setup WNS, global route    +0.5 ps          +0.1 ps
hold WNS at FF, global rt. +5.1 ps          +4.3 ps
global-route overflow      0                0
detailed-route violations  not routed       0 after 8 iterations
setup WNS at SS, extracted n/a              +12.0 ps
hold WNS at FF, extracted  n/a              +1.9 ps
cells without fill, taps   n/a              102,692 (13,813 um2)
========================== ================ ================

Slacks are the flow's own, in its flow mode, with the project's extraction of
the routed layout at the end. The sign-off run's figures follow below.

Global route
------------

r05's detailed route had most of its faults on M2 (9,501 end-of-line
keep-out faults of 40,426 after the first iteration). The global router had
put 37.0% of the M2 capacity and 31.5% of M3 to use, against 9.8% of M5 and
1.3% of M7. The adjustments went from 0.3 and 0.25 to 0.55 and 0.45 on M2 and
M3, and from 0.15 to 0.2 on M4:

=========== ================ ================
layer       demand, 0.3/0.25 demand, 0.55/0.45
=========== ================ ================
M2          323,528          233,614
M3          402,537          336,312
M4          307,789          353,022
M5          118,372          198,791
M6          311,598          352,997
M7          11,923           19,515
=========== ================ ================

Neither setting overflowed, and setup and hold after the repair were the same
(+0.0 ps and +5.0 ps at FF). Wire length rose by 1.1% (1,019,369 to
1,030,998 um). Fill and decap cells now go in at the end of global route,
before the detailed route, in all three Vt flavours. With the first setting
only LVT fill was listed, and the placer stopped (``DPL-0050 No fillers found
for RVTN``).

Detailed route
--------------

The first detailed route kept r05's trunk rule of double width and double
spacing. Its first iteration took 19 minutes (r05: 51 at 8 threads) and left
36,759 violations. It then fell to 938 after twelve iterations and was slowing
down, by about 7% an iteration:

=========== ========== ========== ========== ========== ========== ==========
iteration   0          1          2          3          6          11
=========== ========== ========== ========== ========== ========== ==========
violations  36,759     7,636      6,622      2,761      1,436      938
minutes     19.3       25.8       17.4       11.2       4.9        5.4
=========== ========== ========== ========== ========== ========== ==========

At iteration 10, 967 of the 1,007 violations were rect-only faults, and 955
of all violations lay on clock nets. The worst nets were the trunk nets of
the query-buffer gates::

    violation type: Rect Only      M4 520, M5 333, M2 75, M3 27 on clock nets
    net:clknet_2_3__leaf_cmd\/g_buffer\[0\].g_quarter\[0\].gated_clk   24
    net:clknet_2_1__leaf_cmd\/g_buffer\[0\].g_quarter\[1\].gated_clk   24
    net:clknet_0_core_clk_regs                                          15

The router could not join the double-width wires to the buffer pins and vias
with plain rectangles. The route was stopped, and the trunk rule became double
spacing at the default width (commit 90ad145). The tree and global route were
run again. The narrower trunk raised the mean register arrival at SS from
368.4 to 398.7 ps, and left -1.7 ps of hold at FF on 8 endpoints after the
tree, which global-route repair took to +4.3 ps.

The second detailed route finished clean in 62 minutes, with a peak of
40.4 GB::

    iteration   0       1      2      3    4   5   6   7
    violations  27,929  3,043  1,877  47   2   1   1   0
    Total wire length = 873228 um.   Total number of vias = 1026727.
    [INFO DRT-0267] cpu time = 12:51:40, elapsed time = 01:01:59, peak = 40438.55 (MB)

Wire length by layer: M2 127,763 um, M3 204,353, M4 221,018, M5 113,859,
M6 194,017 and M7 12,216. The router's antenna check found nothing.

ECO, fill and GDS
-----------------

The ECO stage extracted the routed layout and found no setup or hold
violation in the flow mode (setup +12.0 ps at SS, hold +20.0 ps at SS and
+1.9 ps at FF), so it changed nothing. The fill was already in place. The
final stage wrote the DEF, netlist and SPEF, and the GDS was streamed with the
platform's KLayout layer map. The two SRAM masters have no layout in the kit,
so they are left empty in the GDS (``GDS_ALLOW_EMPTY``)::

    [WARNING] LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

.. image:: images/r07_routed.png
   :width: 600

The flow's final report lists 560 pins over the 320 ps slew limit at SS. Of
these, 522 are ``D`` pins of the east pass-through stage
(``pass/pass_out[*]``), up to 995 ps. Each of those nets runs about 275 um
across the bank row from its ``INVx4`` beside the west flop, unbuffered by
design, and carries 74 fF of wire. Setup on these paths is met with 380 ps to
spare. An ``INVx13`` in place of the ``INVx4`` only took the worst slew from
995 to 894 ps, because the wire's own resistance sets it. The other 38 pins
are up to 92 ps over. They come from extraction, since the ECO stage repairs
only when timing fails.

Own checks
----------

``make own-checks`` passed (status 0) on r07's databases, each fault case
failing as it must:

============================ ===================================================
check                        result
============================ ===================================================
``check-startup``            no control output unknown after reset
``check-latency``            18 cycles for all 4,096 tokens
``check-vt``                 SLVT 10,534 of 102,692 routed cells (10.3%)
``check-utilization``        die 280.368 x 175.500 um (1.5975:1), 48.00% sizing,
                             38.6% of the free core at the end
``check-clock``              core_clk 372.7 to 444.6 ps at SS (spread 71.9 ps),
                             228.9 to 279.7 ps at FF, after the tree
``check-crossbar``           3,104 nets, 179,907 um, no overflow
``check-physical-stitched``  chains of 2,009, 2,009 and six of 2,008 flops
``check-scan``               all eight chains shifted, 4,144 to 4,145 bits each
                             (871 s); the bypassed flop failed chain 3 alone
``check-handoff``            LEF, both Liberty views and the netlist agree
============================ ===================================================

``check-vt``, ``check-utilization`` and ``check-handoff`` were run again on
the final database of the second pass described below, with the same
figures.

Sign-off run
------------

The first whole run (``signoff run signoff/omsk_kvg.toml --record -j 12``)
failed electrical, slack, drc and lvs, and was stopped before its routing,
clock and constraint checks finished. Three of the failures had causes in the
flow and the SDC, and were fixed before a second whole run:

* drc and lvs: 29,052 V1 enclosure faults (``V1.M2.EN.2``), 1,548 and 221
  corner-spacing faults on M3 and M2, 9 V1 spacing and 6 M4 spacing faults,
  and 14 M2 shapes of the database missing from the GDS. The ECO stage had
  extracted parasitics in the session that then saved ``5_3_eco.odb``, and
  extraction drops the router's patches from the database it runs on. The
  extraction now runs in a session of its own (``flow/scripts/extract.tcl``)
  that never saves, and the ECO reads its SPEF (commit e72f64f).
* slack: hold in shift mode, -259 ps at SS on 44 endpoints, worst from
  ``apb.request`` to ``regs/request_synchronizer.first_stage``. Shift mode timed
  the functional crossing from apb_clk to core_clk for hold, with core_clk's
  tree some 300 ps later than apb_clk's. No chain crosses in that direction,
  and the core_clk flops fed from apb_clk take their scan input in shift mode
  or are synchronizer first stages outside the chains, so the hold false path
  from apb_clk to core_clk now holds in every mode (commit e72f64f). The
  direction from core_clk to apb_clk, which chain 7 crosses through its
  lockup latch, stays timed for hold in shift mode.

The second whole run, on the layout rebuilt from the ECO stage on (same cells
and wires, patches kept), ended::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 560 pins over; worst pass/pass_out[157]$_DFF_P_/D 0.9946 ns (at most 0.32)
    FAIL  sdc          19 of 21 items passed
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    SIGNOFF FAIL omsk_kvg (not signed off): 26 passed; failed: electrical, sdc;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ==============================================================
check               figure
=================== ==============================================================
slack               setup +12.0 ps (func, SS), hold +1.9 ps (func, FF),
                    shift setup +4.53 ns, every corner and mode met
clocks              core_clk mean arrival 370.7 ps at SS, skew 70.2 ps,
                    port skew 36.2 ps (at most 47.2), clock slew 38.3 ps
routing             0 violations, 873,228 um, 1,026,727 vias, no open or short
drc                 0 violations in the 105 windows drawn (47,631 markers in
                    rules that stock blocks break too)
lvs                 0 opens, 0 shorts, every port on its net
ir                  VDD 0.99% (6.9 mV), VSS 0.93% (6.5 mV), limit 3%
power               115.7 mW at TT on the workload (macros 64.8 mW)
coverage            lines 98.9%, branches 98.5%
mutants             29 of 30, control 18 of 20
gatesim, rtl, equiv 20 of 20 runs; 6 of 6 items each
placement           die 280.368 x 175.500 um, 102,692 cells, 13,813 um2
=================== ==============================================================

The electrical miss is the pass-through slew described above, and stands in
``signoff/pending``. The sdc miss is the scan ports' budget in the functional
mode, which the SDC gives (the tester's 40% of the period, 377.2 ps) and the
sign-off configuration did not list. The configuration now lists it. The run
also wrote ``runs/signoff.csv`` (20 figures).

The first run's drc, lvs and slack figures above come from the layout before
the ECO fix. The own checks ran on that first final database, which has the
same cells and placement as the second.

What was not checked
--------------------

* ``check-scan`` shifted the chains of the stitched netlist, before the tree
  and hold buffers. The chains of the final netlist were not simulated.
* ``check-clock`` read the database after the tree, with placement parasitics,
  not the extracted final layout.
