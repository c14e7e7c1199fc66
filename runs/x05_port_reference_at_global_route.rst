x05: hold from input ports repaired before the detailed route
==============================================================

x04 met the clock limits and missed hold at sign-off on paths from input
ports (-12.9 ps at FF on 1,001 endpoints), where the flow's own reports read
hold as met. Its record found the cause in the ECO stage, which read the SDC
before the SPEF. This run found the same cause at the global route, fixed
both, and is the derivative's third full pass.

Cause at the global route
-------------------------

The SDC counts every port budget from one register, the one nearest the mean
clock arrival at every corner (``at_mean_arrival``), chosen when the SDC is
read and kept as the ``-reference_pin`` of every input and output delay. A
stage that reads the SDC before it has parasitics chooses that register on
arrivals without wires. On the extracted layout, the register that the
choice gives is clocked about 17 ps ahead of the mean at FF, and every input
path loses that much hold.

We read x04's global-routed database (``5_1_grt.odb``) in sessions of our
own, outside the checkout, with the global route run again
and its parasitics estimated, the SDC read before or after them:

==================================== ================================ =============== ================
SDC read                             reference register               hold WNS at FF  hold endpoints
==================================== ================================ =============== ================
before the parasitics (as up to x04) ``axi_rx/queue_addr[0][17]``     -3.3 ps         11
after the global route's parasitics  ``out/skid_data[5][237]``        -21.7 ps        1,304
after x04's routed SPEF (5_2_route)  ``out/skid_in[234]``             -19.7 ps        1,051
==================================== ================================ =============== ================

So the global route's repair had repaired input hold against a reference
that the extracted layout does not keep, and the misses reached the detailed
route. The estimate on placement parasitics alone is no guide here: with it
the reference register read 303.8 ps at FF, against 221.2 ps extracted.

Fix
---

Commit bf404dd:

* ``flow/scripts/grt.tcl`` reads the SDC after the global route and its
  estimated parasitics, so that its two repair rounds count the budgets from
  the register that the extracted layout will choose.
* ``flow/scripts/eco.tcl``, ``flow/scripts/final.tcl`` and
  ``scripts/hold_buffers.tcl`` read the SPEF, then the SDC, then the SPEF
  again. The second read is needed because the SDC's port loads come after
  the first one: on x04's routed layout the SS setup slack of ``out_valid``
  read 89.8 ps before it and 82.5 ps after it (``signoff help timing``
  states that a load set after the parasitics is timed wrongly until they are
  read again).

The tree stage is unchanged: x05's ``4_1_cts.odb`` is x04's (SHA-1 56ce279).
A trial of the new global-route stage from that database, at 12 threads
beside the run, gave the database that x05 then built (SHA-1 ecf278f).

The run
-------

``make signoff-x32`` on a fresh clone of bf404dd, empty build folder, 12
threads, started at 01:06 UTC beside the first stages of the 16-lane run r15
(which stopped after its global route until x05 ended). Wall time 3 h 06 min
53 s, peak resident memory 45.6 GB (``/usr/bin/time``), in the detailed
route. Global route 27 min, detailed route 67 min in seven iterations
(30,083, 3,101, 1,794, 97, 16, 16, 0), ECO 24 min, sign-off run 34 min.

* Global route: 2,316 repair cells, 2,249 of them hold buffers (x04: 446 and
  375), setup +11.8 ps at SS, hold +5.0 ps at FF, no overflow.
* ECO: before it, setup +0.1 ps at SS and hold -8.1 ps at FF on 19 endpoints
  (x04 with the old order: -6.4 ps on 19; x04's routed database with the new
  order: -19.7 ps on 1,051). It inserted 75 cells (70 hold buffers, 5 slew
  buffers), and its route took four iterations (145, 7, 4, 0). After it:
  setup +0.1 ps at SS, hold +2.9 ps at FF and +4.7 ps at SS.

It ended::

    SIGNOFF FAIL omsk_kvg_x32 (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    own checks: status 0, sign-off run: status 1

* ``slack``: 42 of 43 items passed. The one that failed is the pending row
  for hold, which had nothing left under it (``remove the row``); it is
  removed. Every setup, hold and output item of both modes at SS, TT and FF
  passed.
* ``rebuilt``: the LEF and the pin order equal the committed ones; the two
  Liberty views differ, and are now x05's.

Every own check passed, each fault case failing as it must.

Figures
-------

From the sign-off run of x05 unless said.

========================================== ================ ================ ================
figure                                     r14 (16 lanes)   x04 (32 lanes)   x05 (32 lanes)
========================================== ================ ================ ================
setup slack at SS                          +14.1 ps         +15.4 ps         +0.094 ps
hold slack at FF                           +3.0 ps          -12.9 ps         +2.4 ps
hold slack at SS, TT                       +5.7, +6.9 ps    -12.0, -8.8 ps   +4.7, +6.7 ps
port skew at SS (limit 47.15)              46.1 ps          46.8 ps          46.6 ps
spread on the tree at SS (our 94)          80.6 ps          89.5 ps          89.5 ps
spread on the final layout at SS, FF       82.5, 56.4 ps    89.9, 72.5 ps    89.6, 72.2 ps
latest register, tree / final, SS          434.4 / 401.0    447.3 / 421.3    447.3 / 420.6
hold buffers in the final layout           5,226            3,917            5,806
  from the tree, global route, ECO         4,979, 205, 42   3,487, 375, 55   3,487, 2,249, 70
power at TT on the workload                118.5 mW         122.92 mW        123.32 mW
IR drop VDD, VSS                           0.58%, 0.53%     0.71%, 0.65%     0.71%, 0.65%
cells without fill and taps (flow)         96,021           105,467          107,354
standard-cell area                         13,481.2 um2     15,000 um2       15,137.4 um2
wire                                       846,441 um       933,075 um       938,825 um
SLVT share (``make check-vt``)             11.0%            12.7%            12.5%
least input margin (``check-handoff``)     73.2 ps          102.2 ps         75.7 ps
                                           (``out_ready``)  (``axi_arready``) (``out_ready``)
least output margin                        63.4 ps          75.9 ps          76.7 ps
                                                            (``axi_arid[4]``) (``axi_arid[4]``)
========================================== ================ ================ ================

The spread on the tree is ``make check-clock`` on the tree stage's database, the
spread on the final layout ``make check-clock-final``. The hold buffers are
``make hold-report-final`` (BUFx2 only, 423.3 um2, 5.5 uW of leakage at SS);
by endpoint class, 4,376 on D pins fed from input ports (tree 2,491, global
route 1,877, ECO 8), 842 on SRAM inputs, 406 on scan links from registers
and 182 on other pins.

Margins that stay thin
----------------------

* Setup at SS, +0.094 ps, on ``dot/g_lane[23].lane_unit/product[7]`` to
  ``dot/tree_sum[126]``, the same endpoint as x04's worst (+15.4 ps). The
  global route left it at +11.8 ps; the detailed route took 11.7 ps, and the
  ECO repairs setup without margin, so it stopped at zero. The path is inside
  the dot product's adder tree and does not depend on the port reference.
  The 2,249 hold buffers of the global route moved cells around the input
  strips; we have not traced how much of the loss comes from them. The flow
  repeats digit for digit at a pinned thread count (x02/x03, r12/r13, and
  the tree and global-route databases of this run), so a repeat of this
  commit gives the same slack; a change anywhere upstream can turn it.
* Port skew, 46.6 ps against 47.15, on ``axi_rx/queue_addr[1][28]``, clocked
  late (409.8 ps against a mean of 363.3 ps at SS). It hangs on a level-7
  branch (``clkbuf_7_106__f``) reached over two wires of about 60 ps each;
  the tree rule moves leaf branches and upgrades late long ones, but this
  branch stays BUFx12. The register launches to output and internal paths,
  so its late clock costs no timing margin, only the skew limit.
* Hold at FF, +2.4 ps (``pass_in[239]``), inside the ECO's 3 ps margin.

The crossbar nets (``make check-crossbar``): 3,104 nets, 57.1 um a net on
average, no overflow.

Port registers against the mean on the final layout (``make
port-arrival-report``, least / median / most, ps):

=========== ============================ ============================
interface   SS (mean 363.3 ps)           FF (mean 237.9 ps)
=========== ============================ ============================
AXI         -34.4 / -7.5 / +30.2         -19.4 / -1.8 / +30.6
command     -16.6 / -11.8 / +0.4         -2.5 / +4.0 / +8.1
south       -32.5 / -21.2 / +15.6        -20.4 / -9.3 / +19.2
pass        -21.2 / -17.4 / -7.3         -16.3 / -12.3 / -4.2
=========== ============================ ============================

.. image:: images/x05_grt_congestion.png

.. image:: images/x05_routed.png

Not done here: the release runs. The views committed from this run still
have to be rebuilt by a ``make signoff-x32`` on a clean clone of a commit
that holds them, and judged with ``--release``.
