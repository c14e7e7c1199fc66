r17 and x07: hand-off views with the SDC read after the final SPEF
==================================================================

The hand-off SDC writer (``flow/scripts/handoff_sdc.tcl``) loaded the SS
libraries alone and read the project's SDC on ``6_final.odb`` with no
parasitics, so the ``-reference_pin`` of every port delay in
``omsk_kvg_func.sdc`` and ``omsk_kvg_shift.sdc`` was the register nearest the
mean of SS arrivals without wires. The Liberty writer
(``flow/scripts/handoff_lib.tcl``) read the SDC before its SPEF too. Commit
050905e makes the SDC writer load SS and FF, read ``6_final.spef`` at both
corners, read the SDC and read the SPEF again, as ``flow/scripts/final.tcl``
does, and print the register of each clock as a ``NOTE reference`` line; the
Liberty writer keeps one corner a session and reads the SDC between two reads
of the SPEF. No stage of the layout reads either script.

The runs
--------

Two fresh clones of 3d7dcaf on one machine (15 cores, 47 GiB), empty build
folders, threads as ``flow/config.mk`` pins them. A watcher outside the
repository paused x07 with ``SIGSTOP`` from the end of its global route until
r17's layout and views were written, so that the detailed routes did not
share the memory.

====================== ================================ ================================
                       r17 (``omsk_kvg``)               x07 (``omsk_kvg_x32``)
====================== ================================ ================================
command                ``make gds``                     ``make gds LANES=32``
threads                14                               12
started (UTC)          22:30, 2026-12-23                22:30, 2026-12-23
wall time              1 h 49 min 40 s                  3 h 38 min 24 s, paused from
                                                        23:19 to 00:31
peak resident memory   43.0 GB (``/usr/bin/time``)      45.4 GB (``/usr/bin/time``)
exit status            0                                0
====================== ================================ ================================

Every database that r16 and x06 recorded came out with the same SHA-1:
r17 ``1_synth.odb`` 74d09aa, ``3_3_stitch.odb`` 99d1d5d, ``4_1_cts.odb``
de476de, ``5_1_grt.odb`` e99b64a, ``5_2_route.odb`` f298500,
``6_final.odb`` 8ec71a0; x07 8bf6506, 7f1097d, 56ce279, ``5_2_route.odb``
7d58a92, ``6_final.odb`` a47bfc8. The layouts are those of release 1.2, and
their pictures are ``images/r16_routed.png`` and ``images/x06_routed.png``.

On each final database ``make handoff`` ran twice: first with the scripts of
3d7dcaf (the views as release 1.2 delivered them), then, after pulling
050905e, with the corrected scripts. Each run of ``make handoff`` ended
``CHECK HANDOFF PASSED`` with the same ``NOTE budget`` lines before and
after (least margins 90.2 ps in, 58.6 ps out at 16 lanes; 75.7 and 76.7 ps
at 32 lanes).

Reference registers
-------------------

The register of each clock in the views before and after, as the ``NOTE
reference`` lines and the files give them (clock pins ``/CLK`` of the named
flops):

======= ======= ========== ============================================== ====================================
macro   view    clock      before (3d7dcaf)                               after (050905e)
======= ======= ========== ============================================== ====================================
16      func    core_clk   ``axi_rx/queue_data[0][102]``                  ``axi_rx/queue_data[1][25]``
16      shift   core_clk   ``axi_rx/queue_data[0][102]``                  ``axi_rx/queue_data[1][1908]``
16      both    apb_clk    ``apb.acknowledge_synchronizer.first_stage``   ``apb.acknowledge_synchronizer.q``
32      func    core_clk   ``staging/k_select_read[3]``                   ``pass/pass_out[41]``
32      shift   core_clk   ``regs/descriptor_factor[105]``                ``axi_rx/queue_data[1][1801]``
32      both    apb_clk    ``apb.acknowledge_synchronizer.first_stage``   ``apb.request_wdata[14]``
======= ======= ========== ============================================== ====================================

The final stage reads the SDC in the flow's own mode. The corrected writer
run by hand with ``SIGNOFF_MODE=flow`` on each final database, which is the
final stage's read order on the same database and SPEF, named
``axi_rx/queue_data[1][25]`` and ``apb.acknowledge_synchronizer.q`` at 16
lanes and ``pass/pass_out[41]`` and ``apb.request_wdata[14]`` at 32 lanes:
the functional views now carry the final stage's registers.

Sign-off does not choose one register. It reads the SDC in one session a
corner, and its ``effective.sdc`` of each session of the ``--release`` runs
below names these ``core_clk`` registers, the same in func and shift:

====== ==================================== ================================================ ==============================
macro  SS                                   TT                                               FF
====== ==================================== ================================================ ==============================
16     ``out/skid_in[158]``                 ``axi_rx/queue_data[1][1218]``                   ``cmd/beat_data[162]``
32     ``pass/pass_out[121]``               ``dot/g_lane[10].lane_unit/product[1]``          ``dot/partial_sum[6]``
====== ==================================== ================================================ ==============================

and for ``apb_clk`` ``apb.acknowledge_synchronizer.q``, the same, and
``apb.apb_prdata[12]`` at 16 lanes, ``apb.request_wdata[14]``,
``apb.request_address[6]`` and ``apb.apb_prdata[22]`` at 32 lanes. A
one-corner session of the writer (SS libraries and SPEF only, run by hand) in
func mode named ``out/skid_in[158]`` at 16 lanes, sign-off's SS register; in
shift mode it named ``axi_rx/queue_data[0][1504]``, not sign-off's.

Clock arrivals of these registers (rise, midway between early and late, in
ps) on the final database with the final SPEF at SS and FF, printed by a
session outside the repository with the SDC's own arrival procedures, against
the mean of every register in the functional mode:

======= =============================== ========== ========== ============ ============
macro   register                        SS         FF         SS - mean    FF - mean
======= =============================== ========== ========== ============ ============
16      mean, func                      344.58     221.89
16      before, func and shift          341.23     223.60     -3.35        +1.71
16      after, func                     344.60     221.89     +0.02        0.00
16      after, shift                    345.52     224.88     +0.94        +2.99
16      sign-off SS / FF                344.58     221.89     0.00         0.00
32      mean, func                      363.26     237.90
32      before, func                    386.89     260.24     +23.63       +22.34
32      before, shift                   345.17     224.07     -18.09       -13.83
32      after, func                     363.41     237.86     +0.15        -0.04
32      after, shift                    364.74     240.71     +1.48        +2.81
32      sign-off SS / FF                363.26     237.90     0.00         0.00
======= =============================== ========== ========== ============ ============

A port delay counted from a register that arrives later than sign-off's makes
input hold and output setup read better by the difference, and input setup
and output hold worse. So a top timing the delivered netlist, SPEF and func
SDC of release 1.2 at 32 lanes read input hold at FF 22.3 ps better and
output setup at SS 23.6 ps better than sign-off; at 16 lanes input setup at
SS read 3.4 ps and input hold at FF 1.7 ps better. With the corrected views
the functional difference is at most 0.15 ps. These figures follow from the
arrivals above; no block-level timing of the views was run.

The shift views stay off: +2.99 ps at FF at 16 lanes (1.71 before) and
+2.81 ps at 32 lanes (-13.83 before). In shift mode the SDC holds
``scan_en`` at 1, and the kit's clock-gate model then passes no clock edge in
OpenSTA, so the gated registers leave the mean that the writer finds (364.71
and 240.74 ps at 32 lanes against 363.26 and 237.90 in func). Sign-off times
those registers and takes the functional mode's register in shift mode too.
The 16-lane shift view is therefore 1.3 ps further from sign-off at FF than
before, and 2.4 ps nearer at SS.

Views
-----

* 16 lanes: the LEF, both Liberty views and the pin order came out byte for
  byte equal to the committed ones, before and after.
* 32 lanes: before, all four equalled the committed ones; after, both
  Liberty views list the two setup groups of ``core_rst_n`` (against
  ``apb_clk`` and against ``core_clk``) in the other order, with the same
  values; no other line changed. They were committed in 4d64b11 with ``make
  handoff-commit LANES=32``.
* Both SDC views of both macros differ only in the ``-reference_pin`` of the
  port delays and in four added lines: with both corners loaded, the 10%
  derates of the two SRAM masters are written once for each corner's
  library, with equal values.

Sign-off
--------

``signoff run signoff/omsk_kvg.toml --release --out
build/signoff/omsk_kvg_release`` on r17's build with the files of 3286ec1
(the committed views unchanged at 16 lanes), 22 min 58 s, peak 13.0 GB::

    SIGNOFF PASS omsk_kvg: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true``; rebuilt 4 of 4, lock 3 of 3, slack 42 of 42, record
23 of 23; setup +24.6 ps at SS, hold +2.0 ps at FF, 117.5 mW, as r16.

``signoff run signoff/omsk_kvg_x32.toml --release --out
build/signoff/omsk_kvg_x32_release`` on x07's build with the files of
4d64b11 (the new Liberty views committed), 30 min 39 s, beside r17's run for
its first minutes, peak 12.3 GB::

    SIGNOFF PASS omsk_kvg_x32: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true``; rebuilt 4 of 4, lock 3 of 3, slack 42 of 42, clocks
16 of 16, record 25 of 25.

CI: ``.ci/run`` (CI=true, an empty HOME) on a fresh clone of 4d64b11, beside
x07's ``--release`` run: exit status 0 in 1,169 s.

Not run
-------

* ``make signoff`` was not run on these clones: their own checks, hold
  reports and the sign-off run with ``--record`` were not repeated. The
  databases equal r16's and x06's, whose runs did them.
* No block-level or flat timing of the delivered netlist, SPEF and SDC views
  was run; the effect of the reference is read from the arrivals above.

Open
----

* The shift views count from a register up to 3.0 ps later at FF than
  sign-off's, for the clock-gate model named above.
* One SDC view serves both corners, while sign-off takes another register at
  each corner; the functional difference is at most 0.15 ps.
