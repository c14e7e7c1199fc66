Omsk-KVG integration notes
==========================

Omsk-KVG is one flat hard macro in each attention core. It sits between the
core's NoC router to the north and its PxV engine to the south, and it carries
the PxV engine's result bus from west to east. These notes list what the
parent must provide and what it can rely on.

Neighbours
----------

================= ======= ================================================================
neighbour         edge    ports
================= ======= ================================================================
NoC router        north   ``axi_*``, AXI4 read master, 512-bit data, 32 IDs
PxV engine        south   ``out_*``, V stream with p, c and end records
command scheduler west    ``cmd_*``, reached across the core
APB               west    ``apb_p*``, ``apb_clk``, ``apb_rst_n``
PxV result bus    west in ``pass_in``, 560 bits
PxV result bus    east    ``pass_out``, 560 bits, two ``core_clk`` cycles after ``pass_in``
clocks and resets west    ``core_clk``, ``core_rst_n``, scan ports
================= ======= ================================================================

Pins are placed by script in bus order, least significant bit first from the
south on the west and east edges and from the west on the north and south
edges. West and east pins are on M4 and M6, north and south pins on M5 and M7.
``axi_rdata[255:0]`` lies over the west half of the bank row and
``axi_rdata[511:256]`` over the east half. The abstract LEF written by
``make handoff`` (see Hand-off views) gives every pin's position for the
attention-core top.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at
the macro's port registers. The parent must meet the other side of each.

============== ============ ============
interface      input (ps)   output (ps)
============== ============ ============
``axi_``       425          425
``cmd_``       515          515
``out_``       380          380
``pass_``      470          470
``apb_p``      4,000        4,000
============== ============ ============

Router contract
---------------

* The router must return the beats of one ID in order. It may return different
  IDs in any order and may interleave their beats.
* The sustained figure (a 4,096-token context within ``4096 * 128 / LANES +
  1,800`` cycles of its first beat) needs AXI at full rate, one beat a cycle
  when the macro has bursts outstanding, and a memory latency below the bound
  given in the specification (Throughput). Bursts returned whole and in any
  order meet it. Beat-level interleaving is handled at a rate that the testbench
  reports.
* The router must use ``core_rst_n`` as its ARESETn, so that no beat of a burst
  issued before a core reset is returned after it. The macro abandons all
  outstanding bursts at a core reset.
* The macro never issues a burst that crosses a 4 KB boundary (tiles are 2 KB
  aligned).

Resets
------

* ``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and may be
  released at any time. Each is synchronized inside the macro.
* ``core_rst_n`` must stay low for at least four ``apb_clk`` periods (40 ns)
  and four ``core_clk`` periods, so that the APB side sees every core reset.
* ``apb_rst_n`` must stay low for at least four ``apb_clk`` periods.
* Both clocks must run during a reset, because every register is reset
  synchronously. The ports are held idle from the moment a reset is asserted.

What the parent provides
------------------------

* ``core_clk`` at 943 ps and ``apb_clk`` at 10 ns, both from the clock tree of
  the attention core. The macro balances its own tree; the parent sees the
  insertion delay in the Liberty views.
* ``test_mode`` and ``scan_en`` held low in functional mode, and high in scan
  shift with both clocks at 100 MHz. ``scan_in[7:0]`` and ``scan_out[7:0]``
  connect to the chip's scan controller (see Scan chains below).
* Supply on the M7 straps of the macro, VDD and VSS. The macro's own static IR
  drop is counted against the specification's 3% per rail; the parent's grid
  adds to it.
* Routing above the macro is blocked on M1 to M7. M8 and above are free.

Hand-off views
--------------

``make handoff`` writes the views for the attention-core top into
``build/flow/handoff/``. It reads the final database (``6_final.odb``) and the
final results next to it, and it never starts a stage of the flow. When one of
its sources is missing, the target names it and stops.

======================= ============================================================
file                    contents
======================= ============================================================
``omsk_kvg.gds``        layout, a copy of ``6_final.gds`` (streamed from the final DEF)
``omsk_kvg.v``          netlist, a copy of ``6_final.v``, without supply ports
``omsk_kvg.spef``       parasitics extracted by the final stage, a copy of ``6_final.spef``
``omsk_kvg.lef``        abstract for placement and routing of the parent
``omsk_kvg_ss.lib``     timing model at SS (0.63 V, 100 C)
``omsk_kvg_ff.lib``     timing model at FF (0.77 V, 0 C)
``omsk_kvg_func.sdc``   constraints of the functional mode
``omsk_kvg_shift.sdc``  constraints of scan shift
======================= ============================================================

Abstract
~~~~~~~~

The LEF is written by ``write_abstract_lef`` with the occupied layers bloated.
It has the pins where the flow placed them, VDD and VSS on the M7 straps, and
one obstruction over the whole outline on every layer that the block uses (M1
to M7 and the Vt implant layers).

Timing models
~~~~~~~~~~~~~

The Liberty views are written by ``write_timing_model`` in the functional mode,
with the clocks propagated and the final SPEF read, so the clock pins carry
the insertion delay of the macro's own tree.

* Each corner is written in an OpenROAD session of its own, with only that
  corner's libraries loaded. With both corners loaded, the FF view gets the SS
  clock-to-output arcs, and hold at the parent looks better than it is.
* The model is written from a copy of the SDC without ``set_driving_cell``.
  The tool counts the input ports' driving cell into every arc, the clock
  ports included, and the parent times its own drivers on top of that.
* ``write_timing_model`` lists VDD and VSS as signal inputs without timing. The
  script rewrites them as ``pg_pin`` groups with a ``voltage_map`` at the
  corner's nominal voltage.
* The ``area`` attribute is the tool's sum of the cell and macro areas. The
  outline is the ``SIZE`` of the LEF.

Constraints
~~~~~~~~~~~

The SDC views are written by OpenSTA's ``write_sdc`` after the project's SDC
has been read on the final database with the clock tree built, once with
``SIGNOFF_MODE=func`` and once with ``SIGNOFF_MODE=shift``. They are not copies
of the project's SDC. Every constraint is resolved to ports, pins and clocks,
so the files need none of the procedures that the project's SDC sources. Note
that the port delays count from the clock pin of a port register
(``-reference_pin``), so the files name instances of ``omsk_kvg.v`` and go
with that netlist. They keep the BUFx4 driving cell and the 3 fF load of the
block-level analysis.

Checks
~~~~~~

``make handoff`` ends with ``make check-handoff``, which fails unless the views
agree:

* the LEF signal pins and the pins of both Liberty views are the same set, with
  the same directions,
* the LEF supply pins are ``pg_pin`` groups of the right type in both Liberty
  views,
* every port of the netlist's top module is in the LEF and in both Liberty
  views, with the same direction.

``make check-handoff-fault`` runs the check on the mismatched views in
``tests/cases/handoff_mismatch``, which must fail on each of their four faults.

The scripts can be tried on an earlier database, for example
``make handoff HANDOFF_ODB=build/flow/results/4_1_cts.odb HANDOFF_COPIES=v
HANDOFF_NETLIST=NETLIST.v`` with a netlist written from that database. Without
a SPEF the timing models use placement estimates, and their log says so.
Such views serve to try the scripts and are not handed off.

Scan chains
-----------

The chains are stitched by location, so their lengths follow the layout. In
run r06 (the frozen RTL) they are:

========= ======= ===============================================================
chain     flops   notes
========= ======= ===============================================================
0, 1      2,009   ``core_clk``
2 to 6    2,008   ``core_clk``
7         2,008   1,922 ``core_clk`` flops, the lockup latch, 86 ``apb_clk`` flops
========= ======= ===============================================================

Every flop inverts, so a bit leaves ``scan_out[i]`` inverted when chain i has
an odd length. The order of each chain is in the flow's chain report
(``3_3_scan_chains.txt``), from which the tester's patterns are built.

Software rules
--------------

* Write the block table, ``K_BASE``, ``V_BASE`` and ``LAYOUT`` while
  ``STATUS.BUSY`` is clear. A block-table entry may also be written while a
  job runs if no queued or running job reaches it.
* A descriptor may be rewritten at any time. A command uses the values that
  the descriptor held when its last beat was accepted.
* After a core reset, registers and descriptors read 0 and must be written
  again. The block table keeps its contents, except an entry whose write
  overlapped the reset.
* An APB access that completes with PSLVERR during or just after a core reset
  must be repeated once ``STATUS`` can be read without error.
