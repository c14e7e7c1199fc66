x01: first synthesis and placement of the derivative omsk_kvg_x32
===================================================================

The derivative is the RTL of release 1.1 built with ``KVG_LANES=32``, with the
output skid at 12 beats (the depth follows the token period, so 8 at 16
lanes). We synthesized it with ``make synth LANES=32`` at commit f895056 and
placed it with ``make place LANES=32 NUM_CORES=8`` from the flow of ddff41d,
unchanged from release 1.1 apart from the variant setting. The same RTL at 16
lanes gave ``1_synth.odb`` with r14's SHA-1 (74d09aa), and so did the RTL of
f640eef, whose only change is the form of the skid's depth.

First synthesis
---------------

From ``synth_cells.txt`` of each level:

======================= ============== =================
figure                  omsk_kvg (r14) omsk_kvg_x32 (x01)
======================= ============== =================
cells                   87,699         99,054
of which buffers        7,973          9,223
registers               16,090         17,746
cell area (um2)         11,208         12,736
SLVT share              17.2%          19.5%
======================= ============== =================

The units that grow are the dot product (20,395 to 26,938 cells, the 16 further
lanes and their adder tree) and the output (12,972 to 17,715, four more skid
beats of 269 flops with their write enables and read multiplexers). The other
units are within 60 cells of r14's. The derivative has 12.9% more cells and
13.6% more cell area than the release. The cell estimate of the derivative is
therefore about 99,000 cells at synthesis, against about 88,000 for
``omsk_kvg``. The 50,000 of the requirements stays an estimate that neither
meets, and nothing is padded or cut to move the count.

Outline
-------

The floorplan stage sizes the core so that the synthesized cells and the
macros fill 48% of it, at 1.6:1, with a margin of 1.08 um on every side::

    Floorplan: cells 12736 um2, macros 11938 um2, core 287.172 x 179.010 um (48.0% utilization)
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 289.332 181.170 ) um

The die is 289.33 x 181.17 um, 52,418 um2 (1.597:1), against 280.37 x 175.50 um
(49,205 um2) for ``omsk_kvg``. The plan's estimate was about 52,100 um2.
The banks keep their pitch, so the bank row moves 9.0 um east and 3.8 um north
and the west column, the north strip and the south strip take the growth.
Every position comes from the same scripts by query.

Placement
---------

The placed stage times at SS with the scan flops swapped in, the clock gates,
5% derates and 28 ps of setup uncertainty, with ideal clocks.

======================= ============== =================
figure                  r14            x01
======================= ============== =================
setup WNS at SS (ps)    +5.9           +11.1
setup TNS at SS (ps)    0.0            0.0
hold WNS at SS (ps)     +11.8          +11.9
instances               115,020        125,869
cell area (um2)         13,295         14,898
======================= ============== =================

No endpoint fails. The worst paths, one for each pair of units::

    11.1 axi_arready -> gather/lookup_index[3]
    37.6 dot/g_lane[22].lane_unit/shift[1] -> dot/tree_sum[124]
    55.6 south_gate.gate_third -> out_valid
    58.8 gather/kv -> axi_araddr[34]

The 32-lane adder tree keeps 37.6 ps, so the lane array needs no further
stage. The placed picture (``runs/images/x01_placed.png``) shows the same
arrangement as r14: banks in four pairs across the middle, the lanes and the
output south of the row, AXI north, tables west.

Not done in this run: the clock tree and the routes, which run x02 builds from
a clean clone.
