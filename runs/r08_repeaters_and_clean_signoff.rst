r08: pass-through repeaters, ECO repair and one make signoff from a clean clone
===============================================================================

r07's whole run failed electrical and sdc. This run took the fixes of both
through ``make signoff`` on a fresh clone of commit 387ae4f with an empty
build folder, with 14 threads (``NUM_CORES``) in every stage. The RTL is the
frozen one (76f767b). The run stopped after 192 minutes in the ECO stage's
detailed route, on a pin that lost its access point (``DRT-1231``, below). The
stages after it, the own checks and the whole sign-off run were then made by a
second ``make signoff`` in the same clone, with the routed database copied in
place of the ECO's by hand, so that the sign-off figures below are those of
the routed layout without the ECO.

========================== ================ ================
figure                     r07              r08
========================== ================ ================
placed setup WNS at SS     +1.0 ps          +5.9 ps
hold buffers at the tree   12,938           9,790
hold WNS at FF, tree       -1.7 ps (8 ep.)  -15.6 ps (378 ep.)
setup WNS, global route    +0.1 ps          +0.2 ps
hold WNS at FF, global rt. +4.3 ps          -8.6 ps (4 ep.)
global-route overflow      0                0
detailed-route violations  0 after 8 it.    0 after 6 iterations (78 min)
extracted, before the ECO  +12.0 / +1.9 ps  -8.1 / -7.1 ps, 20 slew pins
ECO                        no change        stopped (DRT-1231), skipped
cells without fill, taps   102,692          101,813 (13,839 um2)
========================== ================ ================

Slacks are the flow's own in its flow mode (setup at SS / hold at FF). The
sign-off run's figures follow below.

Pass-through slew
-----------------

In r07 each of the 560 pass-through bits crossed the die as one net of about
276 um from an ``INVx4`` beside the west flop, and the east flops saw up to
995 ps of slew at SS against the 320 ps limit. The specification's section on
repeater spacing derives two repeaters a net from r07's figures. The gaps east
of P0 and P2 are widened by 4.32 um into repeater bays, the bank row moved
8.64 um west to make room, and ``flow/scripts/repeaters.tcl`` inserts a
``BUFx6f`` on every net in each bay before global placement, in the row of the
bit's pins, fixed, and fills the rest of the bay with fixed filler so that no
other cell enters it before the ECO::

    Repeaters: 560 in bay 0 from 93.342 to 97.662 um, 327 row pieces, 9626 fill cells
    Repeaters: 560 in bay 1 from 200.542 to 204.862 um, 327 row pieces, 9626 fill cells

The first trials showed two faults of the placement around them, both fixed
before this run. Placed freely, a fifth of the east flops stayed toward the
middle of the die (up to 179 um after the second repeater), and the west flops
stayed at the west edge (up to 119 um before the first). After global
placement the stage now puts each west flop with its inverter beside the bank
row, and each east flop with the cells to its pin 4 um inside the east edge,
both at the pin's height. The segments of r08 are 52.3 to 58.2 um, 107.2 um
and 74.0 to 77.7 um (Manhattan, between cell centres, global placement).

On r08's final layout with its extraction, at SS (OpenSTA, ``slew_max`` of
each pin)::

    first repeater A: 560 pins, median 72.0, worst 168.0 ps, over 256 ps 0, over 320 ps 0
    second repeater A: 560 pins, median 106.9, worst 344.8 ps, over 256 ps 12, over 320 ps 2
    east flop D: 560 pins, median 64.9, worst 165.5 ps, over 256 ps 0, over 320 ps 0

The first and last segments are well inside the 256 ps aim. The middle one,
107 um between the bays, has a median of 107 ps, but 12 nets exceed the aim
and two the limit (``pass/repeater_1_148/A`` and ``_124/A``, 345 ps). Net 148
carries 38.5 fF of wire, about 30% more than its straight length gives, so
the router took it off M6 or around something in the P1 and P2 pairs. The
cure is a layer rule for these nets (M6 and M7 only) or a stronger first
repeater, not tried yet.

Other slew pins and the ECO
---------------------------

In r07 the ECO stage repaired only when timing failed, and 38 further pins
were up to 92 ps over the slew limit after extraction. The ECO stage now
repairs slew and capacitance (10% margin), then setup and hold (3 ps margin),
on the extracted routed layout every time, routes the changed nets again and
extracts once more. Global route also keeps a 10% slew and capacitance margin
now. A trial on r07's routed database found two faults of the stage, both
fixed before this run: the fill that the legalizer placed again after the
repair put decap cells on routed M1 wires (861 router faults at 30% of the
first iteration), and then, with the old fill put back by script, the
legalizer's fill ignored the restored cells (646,448 overlaps). The stage now
puts back every fill cell that no changed cell overlaps and fills the freed
space with plain filler of the flavour that stood there.

r08's ECO read the routed layout's extraction (flow mode)::

    Before the ECO:
    setup WNS at SS: -8.1 ps
    setup TNS at SS: -21.3 ps
    hold WNS at SS: 12.0 ps
    hold WNS at FF: -7.1 ps
    hold TNS at FF: -9.6 ps
    setup endpoints failing: 3
    hold endpoints failing: 3
    slew violations: 20, worst slack -41.1 ps
    capacitance violations: 0

It repaired 21 slew nets (19 buffers, one cell resized), the 3 setup
endpoints (8 cells resized, estimated +4.5 ps) and 56 hold endpoints (57
buffers), and put back 158,869 of 159,018 fill cells with 551 plain fillers.
The detailed route of the changed nets then ran over the whole die: its first
iteration took 22 minutes and left 3,414 violations, the second 1,783, and
ten minutes into the third it stopped::

    [ERROR DRT-1231] Pin out/pc_entry\[5\]\[43\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 181 DRT-1231

The pin is on a ``scan_en`` net that the ECO did not touch. A cell put next to
its flop by the repair or by the legalizer took the pin's access, and the
router stops on such a pin instead of reporting it. The cure known for this
(destroying the wires of the pin's net as well and routing again) is not in
the stage yet, and the stage keeps the error. The first iteration's 3,414
violations also show that the new cells landed on routed wires of nets that
were not rerouted, so the stage should destroy the wires of every net that
passes over a changed cell, not only those on its pins.

sdc
---

The scan ports' functional budget ([0, 0.3772] ns, the tester's 40% of the
period) is listed in ``signoff/omsk_kvg.toml`` since r07's run. r08's whole run judged it and the sdc check passed (21 of 21 items), so both
sdc rows left the pending list.

Hold buffers
------------

``make hold-report`` splits the hold buffers of a database by the pin that
each chain delays and by the clock gate of that pin. On r07's tree:

================================= ======= ====== ========= ============
start to endpoint                 buffers share  endpoints per endpoint
================================= ======= ====== ========= ============
input port to functional D        6,263   48.4%  1,336     4.69
register output to scan SI        4,522   35.0%  2,731     1.66
register output to SRAM input     2,077   16.1%  1,052     1.97
other                             76      0.6%
================================= ======= ====== ========= ============

The largest class is the input ports. Their minimum input delay of 0 counts
from the mean clock arrival (235.1 ps at FF on r07), and the port registers
capture 38 to 68 ps later, so each needs about 80 ps of delay (for example
``cmd/beat_data[16]/D``, capture at 303.4 ps). The scan links come second:
every one of the 2,733 links below the margin joins two different clock
leaves, and none of the 7,689 links within one leaf does. About 1,490 links
met hold without buffers and took them for the 10 ps margin of the tree
stage alone. The SRAM inputs carry the kit's 50 ps hold against a clock that
reaches the macros about 44 ps after the registers that launch to them.

This run lowers the tree stage's hold margin from 10 to 5 ps, the margin that
global route already used, since global route and the ECO repair hold again
on better parasitics. The count at the tree fell from 12,938 to 9,790:

====================== ============ ============
figure (after the tree) r07 (10 ps)  r08 (5 ps)
====================== ============ ============
hold buffers            12,938       9,790
share of cells          12.7%        9.8%
cell area               943.2 um2    713.7 um2
leakage at SS           12.2 uW      9.2 uW
input port to D         6,263        5,076
scan SI                 4,522        3,369
SRAM input              2,077        1,277
====================== ============ ============

Hold buffers are ``BUFx2_ASAP7_75t_R`` of 0.073 um2. Their share of the total
power is small: the whole block drew 117.0 mW at TT on the workload in r08's
sign-off run (115.7 mW in r07, which had no repeaters). The smaller margin left
hold at FF at -15.6 ps on 378 endpoints after the tree (r07: -1.7 ps on 8),
which global route repaired to -8.6 ps on 4.

Reordering the chains by clock leaf after the tree (at most the 4,528 scan
buffers), putting the port registers on early leaves (about 5,000 of the port
buffers) and hanging the SRAM clock pins one level higher (about 1,800) are
left for a later run, each with its estimate from the report.

Sign-off run
------------

``SIGNOFF FAIL omsk_kvg (not signed off): 26 passed; failed: slack,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The run wrote its 21 figures to ``runs/signoff.csv`` (``--record``).

=============================== =================== ===================
check                           r07                 r08 (without ECO)
=============================== =================== ===================
setup at SS, func               +12.0 ps            -8.1 ps (3 ep.)
hold at FF, func and shift      +1.9 ps             -7.1 ps (3 ep.)
slew pins over 320 ps at SS     560 (worst 995 ps)  20 (worst 361 ps)
sdc                             fail (scan ports)   pass
clocks (port skew, limit 47.2)  36.2 ps             45.7 ps
routing, drc, lvs               pass                pass
IR drop VDD, VSS                0.99%, 0.93%        0.57%, 0.47%
power at TT, workload           115.7 mW            117.0 mW
wire length                     873,228 um          887,858 um
=============================== =================== ===================

The flow's own extraction gave the same slacks as the sign-off run (-8.1 ps
and -7.1 ps), so the ECO stage works on the right figures.

Own checks
----------

``make own-checks`` ended with status 2: every check and fault case passed
but ``check-clock`` and ``check-clock-final``.

* ``check-clock`` (tree database): core_clk spread 101.0 ps at SS (355.0 to
  456.0 ps) against our limit of 94 ps. r07 had 71.9 ps.
* ``check-clock-final`` (final layout, extracted): 94.5 ps at SS (331.5 to
  426.0 ps), just over 94 ps; 74.6 ps at FF passes.
* ``check-scan`` and ``check-scan-final``: all eight chains (2,008 and 2,009
  flops) shifted in both netlists; the fault case failed chain 3 alone.
* ``check-vt`` 10.3% SLVT of 101,813 cells; ``check-utilization`` 48.00% at
  1.5975:1; ``check-crossbar`` 3,104 nets, 190,375 um, no overflow;
  ``check-handoff`` passed (least margins 66.0 ps in, 38.1 ps out).

What failed or went unchecked
-----------------------------

* The ECO stage failed (``DRT-1231``), and the sign-off figures are those of
  the routed layout without it. Its repair was not judged.
* The clock spread grew from 71.9 to 101.0 ps after the tree. The cause was
  not looked for in this run.
* The review of the floorplan asked for the overflow in the bay columns at
  global route. The final congestion report has no overflow anywhere, but the
  bay columns were not measured on their own.
* ``[[rebuilt]]`` was added after the run, with the views that this run
  built committed in ``handoff/``. ``signoff run --only rebuilt`` on the same
  build passed 4 of 4, which shows only that the views were copied whole.
* ``check-clock-fault`` gained its one-corner cases after the run's commit,
  and they were tried on r07's tree only.
