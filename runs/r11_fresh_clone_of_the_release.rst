r11: a fresh clone of the release's flow files
==============================================

``make signoff`` on a fresh clone of commit 39b6013 with an empty build
folder, 14 threads, started while r10's sign-off run was ending. 39b6013
differs from r10's commit 7c7413e only in the committed hand-off views and
the pending list, which no stage reads, so this run was to rebuild r10's
layout and end SIGNOFF PASS with views equal to the committed ones.

It did not repeat r10
---------------------

Every database up to the stitched placement (``1_synth.odb`` to
``3_3_stitch.odb``) had the same SHA-1 as r10's. The tree stage's database
differed. Its log equals r10's line for line, every repair table and the
summary included (8,629 hold buffers, setup +0.2 ps, hold at FF -15.8 ps on
328 endpoints), up to the stage's last ``optimize_mirroring``, which mirrored
38,514 cells where r10's mirrored 38,517 (HPWL after 722,571.0 against
722,571.2 um, the same 732,123.0 um before). Two sessions of
``optimize_mirroring`` on r10's saved tree database, started side by side,
mirrored the same 5,948 cells each, so the command does not differ on every
call; why it did here was not found at the time (the cause, an unstable
sort of equal-length nets in an order taken from memory addresses, is in the
record of r12). From there the runs part:

=========================== ================== ==================
figure                      r10                r11
=========================== ================== ==================
tree (summary)              equal              equal
hold endpoints, GRT round 1 1,100              1,146
global-route repair cells   1,461              1,650
setup / hold FF, global rt. +10.2 / +5.0 ps    +10.3 / +5.0 ps
detailed route              0 after 7 it.,     0 after 8 it.,
                            64 min             74 min
routed, extracted (flow)    +23.2 / +0.4 ps    +24.0 / +0.0 ps
slew pins over the limit    0                  1 (1.5 ps over)
=========================== ================== ==================

The stages up to the global route ran beside CI (``.ci/run`` on a clean clone
of 39b6013) and the repeated sign-off run of r10's build; the detailed route
ran alone, apart from short timing scripts.

ECO stage
---------

The routed layout failed the slew check on one pin, so the ECO stage
repaired: 4 slew nets (5 buffers, 1 cell resized) and, with its 3 ps hold
margin, 37 hold endpoints (37 buffers). This is the first whole run whose ECO
took the clock trunks' rule off before its detailed route.

The ECO's detailed route converged in one round, without a pin that lacked an
access point: 195 violations after the first iteration, 6, 6, and 0 after the
fourth, in 18 minutes (``5_3_eco.log``). The flow's extraction after it
(``5_eco_summary.txt``):

=========================== ================== ==================
r11, flow mode              before the ECO     after the ECO
=========================== ================== ==================
setup WNS at SS             +24.0 ps           +24.1 ps
hold WNS at SS              +12.1 ps           +12.1 ps
hold WNS at FF              +0.0 ps            +3.0 ps
slew violations             1 (-1.5 ps)        0 (worst slack +32.2 ps)
capacitance violations      0                  0
cells changed               -                  42 new, 1 resized
nets routed again           -                  87
=========================== ================== ==================

r09's ECO routes had not converged in 68 and 46 minutes; with the trunk rule
taken off, this one took 18.

Views
-----

r11's hand-off views passed ``check-handoff``; its LEF and pin order equal the
committed ones (r10's), and both Liberty views differ. ``signoff run
signoff/omsk_kvg.toml --only rebuilt --out build/signoff/rebuilt_only`` on
r11's build, run as soon as the views were written: ``FAIL rebuilt 2 of 4``,
3,552 entries of the SS view and 3,234 of the FF view outside 1% and 0.5 ps,
for example the ``axi_arvalid`` clock-to-output at SS (598.7 committed against
591.8 ps) and the ``axi_arready`` setup at FF (5.5 against 7.9 ps). r11's
whole sign-off run, which was started by ``make signoff`` after the views,
must therefore end SIGNOFF FAIL on rebuilt; it had not ended when this record
was written (11:42 UTC), and its other checks are not in this record.

What it shows
-------------

- The ECO stage with the trunk rule taken off repairs and routes in one
  round; the cause of r09's non-converging ECO route is confirmed.
- The flow does not repeat exactly at a fixed thread count: the tree stage
  gave a different database from the same inputs, and the committed views
  of one run are not equal within 1% to those of another. A release needs
  either a tree stage that repeats exactly, or views committed from the very
  build that the release run makes and judged in that run; the second is not
  possible in one invocation, since ``rebuilt`` compares with committed
  files.
