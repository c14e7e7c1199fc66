r10: SRAM clock one level up, a clean route and no ECO
=====================================================

r09's whole run failed hold at FF on SRAM write-data inputs and slew on four
pins, and its ECO route did not converge. This run took two changes through
``make signoff`` on a fresh clone of commit 7c7413e with an empty build
folder, in one invocation, with 14 threads (``NUM_CORES``) in every stage: the
SRAM clock pins hang one level up the tree (commit 1804b6b), and the ECO takes
the clock trunks' double-spacing rule off before its detailed route (7c7413e).
The RTL is the frozen one (76f767b). The invocation took 2 h 38 min of wall
time (``/usr/bin/time``), the routed layout 1 h 51 min of it.

=========================== ================== ==================
figure                      r09                r10
=========================== ================== ==================
placed setup WNS at SS      +5.9 ps            +5.9 ps
hold buffers at the tree    9,756              8,629
hold WNS at FF, tree        -15.6 ps (394 ep.) -15.8 ps (328 ep.)
setup WNS, global route     +10.2 ps           +10.2 ps
hold WNS at FF, global rt.  +5.0 ps            +5.0 ps
global-route repair cells   1,711              1,461
global-route overflow       0                  0
detailed-route violations   0 after 5 it.      0 after 7 iterations (64 min)
routed, extracted (flow)    +22.7 / -2.9 ps    +23.2 / +0.4 ps
slew pins over 320 ps       4 (worst 340 ps)   0 (worst 308 ps)
ECO                         did not converge   nothing to repair
cells without fill, taps    101,967            100,590 (13,755 um2)
wire length (sign-off)      839,261 um         837,722 um
=========================== ================== ==================

Slacks in the table are the flow's own in its flow mode (setup at SS / hold
at FF) unless named otherwise. The placement is r09's, bit for bit (the
changes act from the tree on), and so is its picture.

SRAM clock and hold
-------------------

r09 missed hold at FF by 2.9 ps on 12 SRAM write-data inputs after routing.
The tree stage now hangs each SRAM clock pin on the input net of its nearest
leaf buffer, one level up the tree, instead of on a leaf (log of the tree
stage: 1.7 to 6.3 um from that buffer). The SRAMs are clocked earlier, which
gives their inputs hold time. At the tree, the hold buffers fell from 9,756 to
8,629 (``make hold-report``; 711.2 to 629.1 um2, leakage 9.2 to 8.1 uW at
SS), and those on SRAM inputs from 1,277 on 890 endpoints to 123 on 149. The
global route put in 1,461 repair cells (r09 1,711). After the detailed route
the extracted layout had +0.4 ps of hold at FF and no slew, capacitance, setup
or hold violation, so the ECO stage kept the routed layout as its own without
a repair (``5_eco_summary.txt``: "No repair: nothing failed"). The sign-off
run read the same +0.4 ps at FF, on
``axi_rx/queue_data[1][1879]`` to ``wd_in[87]`` of bank P3.0: the hold at
SRAM inputs is met, with almost nothing to spare.

The four slew pins of r09 are gone: the worst slew at SS is 308.4 ps
(``axi_rx/_24476_/Y``, limit 320). Why r09's two nets grew by a third in the
detailed route was not looked into further: r09's ``axi_rx/_17212_`` ran 84 um
from an ``INVx1`` at (90, 61) to an ``OA211x2`` at (18, 73), 21.1 fF of wire
after extraction.

Clock spread: a miss of the own tree check
------------------------------------------

The SRAM clock pins on the leaf buffers' input nets load those nets, and
every leaf under them arrives later. ``make check-clock`` on the tree
(placement parasitics, SS, derates off) failed: register spread 98.2 ps
against our limit of 94 ps (r09 87.1), the latest register at 453.2 ps (r09
442.1). A script outside the flow read r10's tree database, registers by leaf
buffer: the 70 leaves whose input net carries an SRAM clock pin reach
453.2 ps, the other 1,414 at most 441.5 ps, and the seven latest leaves all
hang on ``clknet_7_107__leaf_core_clk_regs`` and
``clknet_7_105__leaf_core_clk_regs``, the nets that carry the clock pins of
pair P2's banks. On the extracted final layout the spread is 93.3 ps at SS
(r09 78.3, passes by 0.7 ps) and 66.4 ps at FF (r09 56.1); the sign-off run's
port skew is 37.7 ps (r09 30.3, limit 47.2) and its clocks check passes. The
own tree check stays failing, and is listed.

A trial outside the flow on r10's tree database (no repair, no placement
change, the same estimate as the check) swapped the ten buffers that drive
those nets, all ``BUFx12_ASAP7_75t_L``, for a stronger one: with
``BUFx16f_ASAP7_75t_L`` the register spread at SS fell to 88.4 ps (latest
register 443.4 ps) and the SRAMs were clocked about 10 ps earlier (377.6 to
409.1 ps, was 388.5 to 417.1); ``BUFx24_ASAP7_75t_L`` gave 89.4 ps, and the RVT
``BUFx16f`` 99.1 ps. The swap is not in the flow: it changes the layout and
the hand-off views, so it waits for a run of its own, where the setup of the
paths into the SRAMs (captured earlier) must be judged too.

ECO route
---------

The ECO stage had nothing to repair in this run, so its route with the
trunk rule taken off ran only in the trial on r09's routed database (222
faults after the first iteration of the round after the retry, 7 after the
second; it was stopped there). Run r11 then repaired in its ECO stage, and
that route converged (record of r11).

Sign-off run
------------

``SIGNOFF FAIL omsk_kvg (not signed off): 26 passed; failed: slack,
electrical, rebuilt; not applicable: frozen, antenna, levels, faults,
record``. All three failures came from committed files, not from the layout:

- slack and electrical each failed on one pending row with nothing failing
  under it (``nothing fails under the pending row ...: remove the row``),
  the two rows of r09; every slack and electrical item passed;
- rebuilt failed on both Liberty views (4,376 and 5,534 entries off r09's
  committed ones, for example ``apb_psel`` pin capacitance 1.4530 against
  1.1705 fF at SS); LEF and pin order were equal.

The views of this run and an empty pending list are committed in 39b6013, and
the run's figures in ``runs/signoff.csv`` (``--record``) and its pictures in
33861bd. The clone was then moved to 33861bd (``git pull``; of the files that
the flow reads, none changed) and ``signoff run signoff/omsk_kvg.toml
--release --out build/signoff/release`` judged r10's build again, with
nothing rebuilt: ``SIGNOFF PASS omsk_kvg: 30 passed; not applicable: frozen,
antenna, levels, faults``, with ``release: true`` in its report. rebuilt
passed 4 of 4, slack 42 of 42, electrical 13 of 13, and record 23 of 23
against the figures that the first run had written. This is a sign-off run on
a layout that ``make signoff`` made from a fresh clone, but not one
invocation of ``make signoff`` ending SIGNOFF PASS.

================================ =================== ===================
check                            r09 (without ECO)   r10
================================ =================== ===================
setup at SS, func                +21.6 ps            +20.3 ps
setup at TT / FF, func           +147.0 / +214.3 ps  +141.3 / +205.9 ps
setup at SS, shift               +4,517 ps           +4,519 ps
hold at FF, func and shift       -2.9 ps (12 ep.)    +0.4 ps
hold at SS / TT                  +15.0 / +6.5 ps     +13.4 / +7.1 ps
slew pins over 320 ps at SS      4 (worst 340 ps)    0 (worst 308.4 ps)
capacitance, worst at SS         pass                11.3 fF (limit 23.0)
clocks (port skew, limit 47.2)   30.3 ps             37.7 ps
clock slew at TT (limit 60)      pass                29.1 ps
routing, drc, lvs, sdc           pass                pass
IR drop VDD / VSS                0.57% / 0.47%       0.57% / 0.47%
power at TT, workload            116.3 mW            116.3 mW
wire length                      839,261 um          837,722 um
================================ =================== ===================

Own checks
----------

From ``make signoff`` (``own_checks.log``, status 2): every check passed
except ``check-clock`` on the tree (above), and every fault case failed as it
must. check-startup, check-latency (18 cycles), check-vt (SLVT 10.5%),
check-utilization, check-clock-final (93.3 ps at SS, 66.4 ps at FF),
check-crossbar (3,104 nets, 168,145 um, no overflow), check-physical,
check-scan and check-scan-final (eight chains of 2,008 to 2,009 flops, each
shifted in simulation of the stitched and of the final netlist), and
check-handoff (least margins 65.8 ps on inputs, at ``out_ready``, and 35.3 ps
on outputs, at ``axi_araddr[23]``).

Pass-through slew on the final layout at SS (``make pass-slew-report``):
first repeaters worst 94.8 ps, second repeaters 223.9 ps
(``pass/repeater_1_524/A``; r09 173.2), east flops 92.0 ps; none over the
256 ps aim.

What is left
------------

- ``check-clock`` on the tree: 98.2 ps of register spread against 94 ps, from
  the SRAM clock pins on the leaf buffers' input nets; a stronger driver of
  those nets gave 88.4 ps in a trial, not yet in the flow.
- Hold at FF has 0.4 ps of margin inside the macro.
- Hold buffers: 8,629 at the tree; the port-register and scan-link classes
  (5,063 and 3,391 of them) are unchanged.
