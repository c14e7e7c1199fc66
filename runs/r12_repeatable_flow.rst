r12: a flow that repeats, and the SRAM feed buffers
===================================================

r11 had shown that two ``make signoff`` runs of the same flow files part in
the tree stage, so the views that one run commits cannot pass ``rebuilt`` in
the next. This run took two changes through ``make signoff`` on a fresh clone
of commit 8a6905c with an empty build folder, in one invocation, with 14
threads (``NUM_CORES``) in every stage: mirroring in a fixed order in place of
``optimize_mirroring`` (8a6905c), and a stronger driver on the ten clock-tree
branches that carry the SRAM clock pins (3ce97aa and e9f17cb). The RTL is the
frozen one (76f767b). The invocation took 2 h 52 min of wall time
(``/usr/bin/time``; peak resident memory 41.6 GB, in the detailed route),
with a CI run at the lowest priority beside it for part of the time.

A first whole run of 8a6905c was started on another machine of the same kind;
that machine was shut down during its detailed route, and its build was lost.
Its databases up to the global route are compared below; nothing else of it
is used here.

Why r10 and r11 parted
----------------------

OpenROAD's ``optimize_mirroring`` gathers the nets from a table keyed by
object address and sorts them by half-perimeter length with a sort that is
not stable, so nets of equal length are taken in an order that depends on
where they lie in memory. Starting the stages without address randomization
(``setarch -R``, commit 3ce97aa, still in ``flow/flow.mk``) was not enough:
two tree stages from r10's stitched database, started that way, mirrored
38,441 and 38,442 cells and wrote databases of different SHA-1.

Commit 8a6905c puts ``mirror_cells`` (``flow/scripts/stage.tcl``) in its
place in the placement, stitch and tree stages. It takes the nets of at most
``MIRROR_MAX_TERMS`` (100) pins, sorted by half-perimeter length, longest
first, then by name; for each cell on the edge of such a net's box it tries
the mirror (R0 with MY, MX with R180) and keeps it if the summed length of
the cell's nets does not grow. The same two tree stages from r10's stitched
database, with it, wrote bit-identical databases before and after mirroring:
38,445 cells mirrored, half-perimeter length 732,018.9 to 722,481.8 um (the
stock command: 722,560 um). In r12 (logs of the stages):

=============== ========================== ==============================
stage           cells mirrored             half-perimeter (um)
=============== ========================== ==============================
placement       32,986 of 84,631 on edges  675,037.8 to 668,979.9
stitch          33,089 of 84,613           694,893.5 to 687,140.0
tree            38,565 of 94,334           732,178.5 to 722,640.0
=============== ========================== ==============================

Repeats
-------

SHA-1 of the databases of three builds of the same flow files: r12; the
lost first run of 8a6905c (on another machine); and ``make grt`` on a second
fresh clone of 8a6905c, run beside that first run on that machine.

=============== ============ ============ ============
database        r12          first run    second clone
=============== ============ ============ ============
3_2_global.odb  34b684e      34b684e      34b684e
3_2_place.odb   a4c7c8e      a4c7c8e      a4c7c8e
3_3_stitch.odb  99d1d5d      99d1d5d      99d1d5d
4_1_cts.odb     c17ea3a      c17ea3a      c17ea3a
5_1_grt.odb     464cfa2      464cfa2      464cfa2
=============== ============ ============ ============

The flow now repeats through the global route, across two machines. The
detailed route, the ECO and the views are judged by the next whole run from
a fresh clone, which starts from r12's committed views.

SRAM feed buffers
-----------------

After the SRAM clock pins are hung on their branch nets, the tree stage gives
the buffer that drives each such net ``CTS_SRAM_FEED_BUFFER``
(``BUFx16f_ASAP7_75t_L``; the stage stops with an error on an unknown cell).
In r12 it replaced ten ``BUFx12_ASAP7_75t_L`` (log of the tree stage, "SRAM
feed"). ``make check-clock`` on the tree, which failed in r10, now passes:

=================================== ================== ==================
check-clock (register arrival)      r10                r12
=================================== ================== ==================
tree, SS, placement parasitics      98.2 ps (fail)     74.5 ps, 357.8 to
                                                       432.4 ps
tree, FF                            -                  55.0 ps
final layout, SS, extracted         93.3 ps            69.1 ps, 326.2 to
                                                       395.2 ps
final layout, FF, extracted         66.4 ps            49.3 ps
sign-off port skew, core_clk, SS    37.7 ps            22.9 ps (limit 47.2)
=================================== ================== ==================

Stages
------

=========================== ================== ==================
figure                      r10                r12
=========================== ================== ==================
placed setup WNS at SS      +5.9 ps            +5.9 ps
tree: setup / hold FF       +0.2 / -15.8 ps    -9.5 / -12.8 ps
hold buffers at the tree    8,629              8,710
setup / hold FF, global rt. +10.2 / +5.0 ps    +10.4 / +5.0 ps
global-route repair cells   1,461              639
global-route overflow       0                  0
detailed-route violations   0 after 7 it.,     0 after 7 it.,
                            64 min             64 min (stage 70)
routed, extracted (flow)    +23.2 / +0.4 ps    +27.1 / +1.4 ps
slew pins over 320 ps       0                  4 (worst 14.5 ps over)
ECO                         nothing to repair  7 slew nets, 16 hold
                                               endpoints, 26 cells
after the ECO (flow)        -                  +27.1 / +3.0 ps, no
                                               slew violation
cells without fill, taps    100,590 (13,755    99,881 (13,704 um2)
                            um2)
wire length (sign-off)      837,722 um         838,115 um
=========================== ================== ==================

Slacks are the flow's own in its flow mode (setup at SS / hold at FF). The
tree's summary has one setup endpoint at -9.5 ps and 448 hold endpoints at FF
(TNS -1,693.9 ps) before the global route's repair, which met both.

The ECO stage (``5_eco_summary.txt``, ``5_eco_changes.txt``) repaired 7 slew
nets (8 buffers, 2 cells resized) and, with its 3 ps hold margin, 16 hold
endpoints at SRAM write-data inputs (16 buffers), routed 52 nets again with
the trunk rule off, and converged in one round: 188, 13, 3 and 0 violations
in four iterations. The stage took 26 minutes, extraction included.

Hold buffers (``make hold-report`` on the tree): 8,710 of 99,218 cells,
635.0 um2, 8.2 uW of leakage at SS; 60.2% on functional D pins fed from input
ports, 37.7% on scan links, 1.5% on SRAM inputs. Chain reordering by leaf
and port registers on early leaves are still not done.

Pass-through slew at SS on the final layout (``make pass-slew-report``, run
by hand on r12's build): first repeaters worst 101.4 ps, second repeaters
231.3 ps (``pass/repeater_1_502/A``), east flops 100.3 ps; none over the
256 ps aim.

Sign-off run
------------

``SIGNOFF FAIL omsk_kvg (not signed off): 28 passed; failed: rebuilt; not
applicable: frozen, antenna, levels, faults, record``. rebuilt failed as it
had to: the committed Liberty views were r10's (7,762 entries of the SS view
and 7,456 of the FF view differ); LEF and pin order were equal. The views of
this run are committed in ffeb3b0, and its figures (``runs/signoff.csv``,
written by ``--record``) and pictures with this record.

================================ =================== ===================
check                            r10                 r12
================================ =================== ===================
setup at SS, func                +20.3 ps            +24.3 ps
setup at TT / FF, func           +141.3 / +205.9 ps  +151.4 / +216.4 ps
setup at SS, shift               +4,519 ps           +4,509 ps
hold at FF, func and shift       +0.4 ps             +3.0 ps (SRAM
                                                     write data, P0.1)
hold at SS / TT                  +13.4 / +7.1 ps     +14.5 / +7.9 ps
output setup at SS               -                   +43.4 ps
                                                     (``axi_araddr[23]``)
slew, worst at SS                308.4 ps            284.7 ps (limit 320)
capacitance, worst at SS         11.3 fF             10.6 fF (limit 23.0)
clocks (port skew, limit 47.2)   37.7 ps             22.9 ps
clock slew at TT (limit 60)      29.1 ps             30.3 ps
routing, drc, lvs, sdc           pass                pass
IR drop VDD / VSS                0.57% / 0.47%       0.57% / 0.47%
power at TT, workload            116.3 mW            116.3 mW
================================ =================== ===================

Own checks
----------

From ``make signoff`` (``own_checks.log``, status 0): every check passed and
every fault case failed as it must. check-startup, check-latency (18
cycles), check-vt (SLVT 10.6%), check-utilization, check-clock and
check-clock-final (above), check-crossbar (3,104 nets, no overflow, 54.7 um a
net on average), check-physical, check-scan and check-scan-final (eight
chains of 2,008 to 2,009 flops, each shifted in simulation of the stitched
and of the final netlist), and check-handoff (least margins 83.3 ps on
inputs, at ``axi_arready``, and 31.0 ps on outputs, at ``axi_araddr[23]``).

What is left
------------

- Whether the detailed route and the ECO repeat: the next whole run, from a
  fresh clone of the commit with r12's views.
- Hold at FF has 3.0 ps of margin inside the macro, the ECO's own margin.
- Hold buffers: the port-register and scan-link classes are unchanged.
