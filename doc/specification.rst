Omsk-KVG specification
======================

Omsk-KVG is the paged KV-cache gather and attention-score engine of one
attention core of an LLM serving accelerator. A command names a sequence, a KV
head and a 128-element FP8 query. The engine walks the sequence's block table,
fetches each 16-token K and V tile over AXI, computes one score per token on an
FP8 dot-product array, runs an online softmax, and streams BF16 probabilities
and rescale factors south together with the V vectors, in token order, to the
PxV engine. The PxV engine's 560-bit result bus crosses the macro west to east
through two register stages.

The macro is hardened flat in ASAP7 at 943 ps (1.06 GHz) at the SS corner
(0.63 V, 100 C), with ten SRAM macros. Ports, registers and stream formats are
given in the interface document (Omsk-KVG interface). Integration rules are in
the integration notes (Omsk-KVG integration notes).

Normal operation
----------------

Software writes the block table, the K and V base addresses, the page layout
and, for each sequence, its context length, its first block-table entry and its
FP32 score factor. The scheduler then sends a five-beat command. For a context
of N tokens the job covers ``ceil(N/16)`` blocks. For each block b the gather
unit reads entry ``(BASE + b) mod 512`` of the block table, forms the K and V
tile addresses and issues one 32-beat AXI burst for each. Returned beats are
written into eight staging banks. The K reader feeds each token's K vector to
the lanes, which multiply it element by element with the query. The products
are summed exactly, rounded once to FP32 and multiplied by the factor. The
softmax turns the score into a probability p and a rescale factor c. The V
reader sends the token's V vector south, four 256-bit beats with p and c on
each. After the last token an end beat carries the final running sum l and
running max m.

The PxV engine computes ``acc = acc * c + p * V`` for each token and divides
the result by l from the end beat. All rules below are chosen so that l is the
exact FP32 sum of the p values as sent, scaled by the c values as sent.

Units
-----

==================== =====================================================================
unit                 function
==================== =====================================================================
``kvg_apb``          APB4 slave on ``apb_clk``, one request at a time, four-phase handshake
``kvg_regs``         global registers, 16 sequence descriptors, status, in the core domain
``kvg_cmd``          five-beat command intake, two query buffers, job records
``kvg_block_table``  two ``fakeram7_256x32`` macros, lookups and APB accesses
``kvg_gather``       page walk, tile addresses, AR issue, tile and ID tracking
``kvg_axi_rx``       R-channel input register, holding buffer, bank write requests
``kvg_staging``      eight ``fakeram_256x128`` banks, bank schedule, write and read crossbar
``kvg_reader``       K read sequencer, V read sequencer on output credit, tile release
``kvg_lane``         one FP8 E4M3 multiply and alignment to the fixed-point format
``kvg_dot``          LANES lanes, exact adder tree, accumulator, FP32 rounding, factor multiply
``kvg_softmax``      running max, exp2 table, running sum, BF16 p and c
``kvg_out``          p and c FIFO, V skid, end beat, south stream register
``kvg_pass``         pass-through, two register stages, no reset
wrappers             ``kvg_sram_256x128``, ``kvg_sram_256x32``, ``kvg_clock_gate``,
                     ``kvg_sync``, ``kvg_reset_sync``, ``kvg_port_gate``
==================== =====================================================================

LANES is a package parameter, 16 or 32, taken from the define ``KVG_LANES``
and 16 without it. A token takes ``T = max(4, 128/LANES)`` cycles of the array,
so 4 cycles at 32 lanes and 8 at 16.

Formats and numerics
--------------------

FP8 E4M3
~~~~~~~~

Sign, four exponent bits with bias 7, three mantissa bits. There is no
infinity. ``S.1111.111`` is NaN. The largest magnitude is 448. Exponent 0 is
subnormal, with value ``0.mmm * 2^-6``. Every FP8 value is an integer
``m`` of at most 4 bits times ``2^(E-10)``, where E is the exponent field, or 1
for a subnormal, and m includes the hidden bit for a normal number.

Exact dot product
~~~~~~~~~~~~~~~~~

A product of two FP8 values is ``m1 * m2 * 2^(E1 + E2 - 20)``: an 8-bit integer
times a power of two from ``2^-18`` to ``2^10``. Each product is placed exactly
in a signed fixed-point number with its LSB at ``2^-18``. Its magnitude is
below ``2^36``. The 128 products of a token are summed exactly in a 44-bit
two's-complement accumulator, whose magnitude stays below ``2^43``. No
rounding happens before the sum is complete.

If any query or key element of the token is NaN, the score is NaN. Zero
products (either operand plus or minus zero) add zero.

The sum is then rounded once to FP32, to nearest with ties to even. It is
never subnormal (the smallest nonzero magnitude is ``2^-18``) and never
overflows (below ``2^25``). A zero sum is +0.

Score
~~~~~

The score is ``s = RNE32(sum * factor)``, the IEEE-754 binary32 product rounded
to nearest even, with these rules:

* A subnormal factor is taken as zero of the same sign.
* The product is rounded to 24 bits with an unbounded exponent and flushed to
  zero with its sign when that magnitude is below ``2^-126``.
* A NaN or infinite factor, a NaN sum, and a product that overflows give a NaN
  or infinite score.

A score that is NaN or infinite is invalid. Every other score is valid.

Online softmax
~~~~~~~~~~~~~~

For each job the softmax keeps four values: the running max m (FP32), the
reference R (an integer held as FP32), the running sum l (FP32) and a flag
that says whether a valid score has been seen. They start as m = minus
infinity, R undefined, l = +0 and no valid score.

For a valid score s:

#. ``ceil(s)`` is the smallest integer not below s, as FP32. For
   ``-1 < s <= 0`` it is +0.
#. On the job's first valid score, ``R' = ceil(s)`` and ``c = 0``. Otherwise
   ``R' = max(R, ceil(s))``, ``k = RNE32(R' - R)``, and ``c = 2^-k`` for
   ``k < 126`` and ``c = 0`` for ``k >= 126``. k is a whole number, so c is an
   exact power of two.
#. ``d = RNE32(R' - s)``, with a subnormal d taken as zero. d is at least 0,
   and may be infinite.
#. ``p = 0`` for ``d >= 126``. Otherwise ``D = floor(256 d)``, ``n = D >> 8``,
   ``i = D mod 256`` and ``p = T[i] * 2^-n``.
#. ``l' = RNE32(RNE32(l * c) + p)``, each step flushing a result below
   ``2^-126`` to +0. The product ``l * c`` is exact unless it is flushed.
#. ``m' = s`` on the first valid score or when ``s > m``, otherwise ``m' = m``.
   Plus and minus zero compare equal.

For an invalid score, p is the BF16 NaN 0x7FC0, c is 1.0 (0x3F80), m, R and l
keep their values and the job's invalid flag is set.

p and c leave as BF16. Both are exact in BF16 by construction: c is 0 or a
power of two from ``2^-125`` to 1, and p is a table value times ``2^-n`` with
``n <= 125``, which stays a normal number. l is the exact running sum of the
p values as sent, rescaled by the c values as sent, rounded once per token.
The reference R is a whole number, which is why c never needs rounding. A
rescale factor rounded to BF16 would lose every rise of the max below about
0.004 and leave l far from the sum of the p values sent.

exp2 table
~~~~~~~~~~

T has 256 entries, indexed by the top eight fraction bits of d. ``T[0] = 1.0``.
For ``i`` from 1 to 255, ``T[i] = round(256 * 2^(-i/256)) / 256``, the value
``2^(-i/256)`` rounded to eight significant bits (no case is a tie). Every
``T[i]`` for i of 1 or more lies in [0.5, 1), so its BF16 code is exponent
126 and a 7-bit mantissa. The appendix lists the mantissas.

Pipeline and latency
--------------------

Latency is counted from the core clock edge that reads the token's last K
quarter from its bank to the edge at which ``out_valid`` first shows the
token's probability, with ``out_ready`` high and the token's V beats in the
banks. It is at most 20 cycles.

=================================================== ========
stage                                               cycles
=================================================== ========
bank access and read bus to the lane input register 1
FP8 multiply, alignment, first adder levels         2
adder tree, accumulate, sum                         2
normalize, round to FP32                            3
FP32 multiply by the factor, round                  3
ceil, max, c                                        2
d, exp2 table, BF16 p                               3
p and c FIFO, output register                       2
total                                               18
=================================================== ========

The score leaves the dot product 11 cycles after the last K quarter is on the
read bus, and p and c leave the softmax 5 cycles later. The V words take one
extra register between the bank row and the output skid. At 16 lanes they
reach the skid before p, and a probe of the workload run found 18 cycles for
every one of its 4,096 tokens, which leaves 2 cycles of the 20 for distance.
At 32 lanes they arrive 2 cycles after p (see Derivative at 32 lanes).

The max compare closes in one cycle and the sum recurrence ``l * c + p`` within
one token period, because the softmax takes at most one score every T cycles.

Staging and the bank schedule
-----------------------------

A token's K or V vector is 1,024 bits: eight 128-bit words, four 256-bit
quarters, two 512-bit AXI beats. Beat h of a token holds quarters 2h and 2h+1.
Each bank holds one word of every token of every resident tile, so all eight
banks use the same address, ``{slot[2:0], kv, token[3:0]}``. Eight page slots
of K and V fill the 256 words.

The banks are paired, P0 = banks 0 and 1, P1 = 2 and 3, P2 = 4 and 5, P3 = 6
and 7. A quarter is stored in one pair, its low word in the even bank. Half E
is {P0, P2} and half O is {P1, P3}.

* Swizzle. Quarter 0 goes to P0, quarter 1 to P2, quarter 2 to P1 and quarter
  3 to P3. Beat 0 of a token is written to half E and beat 1 to half O. The low
  256 bits of a beat always go to P0 or P1, so the write path needs no
  multiplexer.
* Rotation. A free-running phase counter counts 0 to 3. In phases 0 and 1 the
  readers use half E and the writer half O. In phases 2 and 3 the writer uses
  half E and the readers half O.

================ ============= ============= =============
phase            V reader      K reader      writer
================ ============= ============= =============
0                q0 from P0    q1 from P2    half O
1                q1 from P2    q0 from P0    half O
2                q2 from P1    q3 from P3    half E
3                q3 from P3    q2 from P1    half E
================ ============= ============= =============

At 32 lanes the K reader reads quarters 1, 0, 3, 2 of a token in phases 0 to 3
and the query quarter is chosen to match. At 16 lanes the token period is 8
cycles. The K reader reads q1 in phase 0, q3 in phase 2 of the first group of
four cycles and q0 in phase 0, q2 in phase 2 of the second, each quarter
feeding the lanes for two cycles. The V reader reads one token in the first
four cycles of its period.

Every bank is busy in every cycle at 32 lanes. Per token period the array
reads one K token, the V port reads one V token and AXI delivers one token of
K and one of V.

Holding buffer
~~~~~~~~~~~~~~

A beat waits in the holding buffer until its half is the write half. The
buffer keeps a queue for each half and writes the oldest beat of the queue that
matches the write half, so whole bursts in any order stream at one beat a
cycle. Beats of one ID alternate halves. With beats of many IDs interleaved the
two queues can fill unevenly. Each queue holds four beats. ``axi_rready`` is
low when the queue of either half is full.

Tiles and IDs
~~~~~~~~~~~~~

The AXI ID is ``{generation, kv, slot[2:0]}``, which uses all 32 IDs. Each of
the 16 tiles (K and V of eight slots) is allocated and released on its own, and
its generation bit toggles at each allocation. The first AR of each tile
after a core reset carries generation 0. A per-ID beat counter gives the
token and half of each beat, because beats of one ID arrive in order.

* Slots are used as a ring. Block j of the stream of blocks (over all jobs)
  uses slot ``j mod 8``.
* The gather issues ARs in order, K of block j then V of block j, each only
  when its tile is free.
* A tile is released when its 32nd beat has been written and the last valid
  token of the block has been read from it. A late beat therefore never lands
  in a reused tile.
* A beat whose ID has no burst outstanding is taken, dropped and reported.

Readers and output credit
~~~~~~~~~~~~~~~~~~~~~~~~~

* The K read of a token is issued when its K and V beats are in the banks and
  fewer than eight tokens and end records lie between the K reader and the
  output register, one entry of the p and c FIFO each. Waiting for V keeps the
  K reader from running ahead of data the output will need, which would
  stretch the latency.
* A job's end record, which becomes its end beat, follows its last token
  through the K reader under the same limit, in job order, and alone for a job
  with ``LEN = 0``.
* The V read of a token is issued a fixed number of token periods after its K
  read, so that V and p meet in the output register, but only when the output
  has credit for four beats in its skid (8 beats at 16 lanes, 12 at 32).
  Without credit the V read waits and p and c wait in an eight-entry FIFO in
  ``kvg_out``.
* ``out_ready`` low therefore stops V reads, then K reads, and loses nothing.

Model checking
~~~~~~~~~~~~~~

The tile and ID protocol and the staging pipeline were model-checked with
rumur before their RTL (``make model``). The message model has one page slot
with both tiles and both generations (4 IDs), 4-beat bursts standing for
2-token tiles, jobs of 1 and 2 tokens and holding queues of 2. It reaches
6,078 states in under a second. The cycle model adds the four-phase rotation,
both readers, output credit with a 6-beat skid and a K-to-V distance of two
token periods, and reaches 238,332 states in about 70 seconds. Both check
ownership of every tile, that no word is read before it is written or
overwritten before it is read, token order at both readers, and that every job
finishes. The cycle model also checks that no bank is used twice in a cycle
and that no output beat is lost.

The models settled these rules, which the RTL follows:

* Written beats are counted per ID and per half. A token is in the banks when
  both half counts of both its K and its V tile exceed its index. One count per
  ID is wrong, because beat 2t+2 (half E) can be written before beat 2t+1
  (half O).
* A tile is complete, and may be released, only when all 32 beats are written
  (both half counts at 16). ``axi_rlast`` is a half-O beat and can be written
  before beat 30.
* The K reader checks that the K and V tiles of its slot carry the generation
  that it expects from its own wraps of the slot ring. A busy flag alone would
  let it read an earlier block's V data.
* Each tile's generation bit toggles at each AR of that tile, and its first
  AR after a core reset carries 0.
* The holding queues need at least 3 beats each for whole bursts at one beat a
  cycle. They have 4, because the RTL's input register counts toward full.
* With credit for four beats taken at the V read, and the bank data one cycle
  behind the read, the output skid must hold at least 6 beats. The RTL's
  credit loop is longer than the model's, and the skid holds 8 beats at 16
  lanes and 12 at 32 (see Skid depth).

The models leave out ``axi_arready`` low, resets, error responses, RLAST
mismatch, zero-length jobs, 16 lanes and the full score-pipeline distance. The
cycle model has one page slot, because two slots did not finish within the
five-minute limit. Each counterexample found while the rules were settled is a
testbench case.

Throughput
----------

One token per KV head every T cycles. AXI carries one beat a cycle at 32 lanes
(two K and two V beats a token) and half of that at 16. A tile is held from its
AR to its release, which is the memory latency L plus about 117 cycles. Eight
slots carry ``8 * 16 * T`` cycles of work, 512 at 32 lanes and 1,024 at 16, so
by the slots alone the stream has no gap while L stays below about 400 cycles
at 32 lanes and about 900 at 16. A 4,096-token context for one KV head must
finish within ``4096 * 128 / LANES + 1,800`` cycles from its first AXI beat.

The bound that the specification states is the latency at which the testbench
still meets that limit. It is 850 cycles at 16 lanes, the value the design is
built with, where the bench's ``bound`` run takes 32,871 cycles and the
workload run (L = 200) 32,833, against the limit of 34,568. The bound at 32
lanes is derived in Derivative at 32 lanes. With beats interleaved over up to
8 bursts the ``interleave`` run took 32,873 cycles in the bench's default
order, and at most 33,009 (overhead 241) over that order and seeds 1 to 16,
with a spread of 136 cycles (run b03, see Interleaved return).

Short jobs. A job's first tiles arrive one memory latency after its first AR.
The next command's query is loaded while a job runs and its walk starts as soon
as a tile is free and fewer than four jobs lie between the start of their walk
and the V reader's end record, so back-to-back jobs overlap their memory
latency with the previous job's tokens when the previous job is longer than
about L / T tokens.
Shorter jobs run at about ``(L + 40) / N`` cycles per token for N tokens. The
bench's ``short`` run, 200 back-to-back 16-token jobs, measures 12.3 cycles a
token at 16 lanes.

At 32 lanes
~~~~~~~~~~~

At 32 lanes T is 4, AXI runs at one beat a cycle and every bank is busy in
every cycle. The output skid's depth follows the token period, so the same
RTL meets the sustained limit there. The derivative built this way, its skid
depth and its bound are described in Derivative at 32 lanes.

Before the depth followed LANES, the skid held 8 beats at both lane counts.
At 32 lanes the credit of a token's last beat then came back one cycle after
the decision two token periods later, so the skid carried two tokens in every
three periods and the stream ran at 6 cycles a token. With the testbench's
output-gap check on, every stream run (``workload``, ``bound``, ``interleave``
and ``skew``) stopped at that gap within the first 17 tokens. With the check
off, the ``workload`` run took 24,640 cycles and the ``bound`` run 24,640 to
24,738 cycles for L from 0 to 600. A probe counted 2,046 of 6,142 V decisions
without credit in the workload run, with 3 beats free at each.

Clocks, resets and modes
------------------------

============ =============================== =================================
clock        period                          source
============ =============================== =================================
``core_clk`` 943 ps (func), 10 ns (shift)    port
``apb_clk``  10 ns, asynchronous to core     port
============ =============================== =================================

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks.

Resets
~~~~~~

Each domain has its own reset, and two kinds of circuit take it from the raw
reset port:

* ``kvg_reset_sync`` gives the fully synchronous reset, asserted and released
  by two flops clocked by the domain's clock, which resets every other flop of
  the domain synchronously;
* ``kvg_port_gate``, one at each interface (command, AXI, south stream, APB),
  is a chain of three flops with an asynchronous clear. It closes its port at
  once when the reset is asserted and opens it one cycle after the
  synchronous reset is released, or in the same cycle if the first stages
  resolve apart. It holds ``cmd_ready``, ``out_valid``, ``axi_arvalid``,
  ``axi_rready`` and ``apb_pready`` low.

Every register therefore sees its reset at a clock edge, all bits together,
and no port takes or offers a transfer from the moment the reset is asserted.
An asynchronously asserted reset on the flops that drive the block-table
macros could otherwise clear some address bits and not others at an edge and
write an unrelated entry.

The command intake drops beats after a core reset until one carries
``cmd_first``. A core reset alone ends every job without an end beat, and
resets the registers and descriptors. An APB reset alone returns the APB side
to idle and leaves the core running.

APB crossing
~~~~~~~~~~~~

``kvg_apb`` raises a request level with the address, write flag and write
data held stable. The core side synchronizes the level, performs the access,
holds the read data and raises an acknowledge level, which the APB side
synchronizes. The APB side then lowers the request and the core side lowers
the acknowledge. A new request is raised only after the acknowledge of the
previous one has been seen low. The core in reset also synchronizes to the APB
side.

* An access completes with PSLVERR and raises no request when ``core_rst_n``
  is low at the ``apb_clk`` edge that starts its setup phase, and is performed
  when ``core_rst_n`` stays high from that edge to its end. The APB side
  decides when it first samples the access phase, from ``core_rst_n`` through
  its two-flop synchronizer. An access in the first four ``apb_clk`` cycles
  after an APB reset follows ``core_rst_n`` as it stands at the end of them,
  since both synchronizers come out of that reset at 1 and the first request
  waits for the acknowledge synchronizer.
* An access whose acknowledge has not arrived when the APB side sees the core
  reset completes with PSLVERR.
* The core side ignores a request level that was already high when its reset
  ended, so it never performs a stale request.

``core_rst_n`` has a minimum width of four ``apb_clk`` periods so that the APB
side sees every core reset.

Clock gates
~~~~~~~~~~~

Clock gates cover the query buffers, the lane pipeline and the softmax when no
token is in flight. Each gate's enable is ORed with the synchronous reset, so
that gated flops take their reset. ``scan_en`` drives every gate's test enable.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. Shift runs both clocks at 100 MHz with
``test_mode`` and ``scan_en`` high. There are eight scan chains, balanced
within 5%, stitched by location after placement and ordered again by clock
leaf at the tree stage (see Scan order). Flops are swapped to scan flops by
the flow. The ``apb_clk`` flops are the tail of chain 7, behind a
lockup latch. ``test_mode`` bypasses the reset synchronizers, so the raw reset
ports control every flop's reset in test. The pass-through stages are
scanned. The reset synchronizers' first stages are not scanned.

The chains are built as follows.

* The core is cut into eight regions of equal flop count, four columns by two
  rows, and each region is one chain. The region nearest the ``apb_clk`` flops
  is chain 7. Inside a region the chain runs out and back over bands of rows,
  so that it ends near its ports.
* The scan flop ``SDFHx*`` has only an inverted output, so every stage inverts
  and a chain of n flops inverts n times. The flow writes each chain's order
  and inversion count to ``3_3_scan_chains.txt`` after the stitch and to
  ``4_1_scan_chains.txt`` after the tree stage's order, which is the final one.
* The lockup latch ``scan_lockup_7`` (``DLLx1``) is open while ``core_clk`` is
  low. It holds the last ``core_clk`` flop's bit for half a period ahead of the
  86 ``apb_clk`` flops.
* No chain ends on a flop whose D input comes from the other clock, because in
  functional mode its output could reach ``scan_out`` unsynchronized.

Each ``scan_in`` and ``scan_out`` has its own buffer like the other ports. The
scan shift simulation (``make check-scan``) pushes a pseudo-random pattern
through all eight chains of the stitched netlist and checks every bit at
``scan_out``, its delay in cycles and every flop's value.

The flow times a third SDC mode, ``flow``. It holds ``test_mode`` low and
leaves ``scan_en`` free with the whole period, so that placement buffers
``scan_en`` (16,000 loads) and hold repair covers the shift paths together
with the functional ones. Sign-off times ``func`` and ``shift`` only.

Floorplan and clocking
----------------------

The outline is 1.6:1, long side east-west, sized at 48% utilization of cells
and macros over the core area.

* The eight banks (16.72 by 84 um each) stand in one row across the middle, as
  four face-to-face pairs P0 to P3 from west to east. In each pair the west bank
  is mirrored so that both banks' pins face a channel between them.
* North strip: AXI input register, holding buffer, gather and AR issue.
  ``axi_rdata[255:0]`` lies over P0 and P1 and ``axi_rdata[511:256]`` over P2
  and P3.
* South strip: the K and V read buses under the bank row, the lanes and adder
  tree along it, the softmax and the south stream registers at the middle of
  the south edge.
* West column: the two block-table macros, APB, command intake and the first
  pass-through stage. East column: the second pass-through stage.
* The pass-through runs east-west on M6 over the bank row, so the crossbar keeps
  M2 to M5 in the channels and the south strip. Each bit's net between the two
  stages is driven by an ``INVx4`` beside the west flop and carries two
  repeaters (``BUFx6f``), one in each repeater bay. The gaps east of P0 and P2
  are widened by 4.32 um (80 sites) between the halos for these bays, and the
  bays are blocked for every other cell from global placement to fill. The
  placer and the repair never buffer these nets, because their buffers would
  go into the bank channels, where an earlier run overflowed global route
  1,417 times.

Repeater spacing
~~~~~~~~~~~~~~~~

Run r07 had no repeaters. Its east flops saw up to 995 ps of slew at SS at the
end of 276 um from an ``INVx4``, and 894 ps from an ``INVx13``, against the
320 ps limit. The wire's distributed RC grows with the square of the length
and the driver's share with the length, so we split the figure into about
850 ps of wire and 145 ps of driver. A segment of length L then has a slew of
about 850 (L/276)\ :sup:`2` + 145 (L/276) ps. We hold the pass-through pins to
80% of the limit (256 ps) after extraction, so that a later ECO keeps room,
which gives L of at most 130 um. Two repeaters are therefore needed, and one is
not enough (two segments of 138 um give about 285 ps). The model is an
envelope of r07's worst net: on nets of the same length r07's slews ranged
from 575 to 995 ps, so routing sets the slew as much as the length does, and
the extracted slew decides.

The bays east of P0 and P2 lie at about a third and three quarters of the
net. After global placement each west flop and its inverter are put beside
the bank row, and each east flop with the cells to its pin 4 um inside the
east edge, both at the pin's height. The segments are then 52 to 58 um,
107 um and 74 to 78 um long.

The middle segment crosses P1, and the banks block M1 to M4, so M6 is the only
horizontal layer that it can take over them. In r08 the global route reserved
15% of M6, as of every upper layer, and 94 of the 560 middle segments went
round on M2 to M4 for up to twice their length; the two longest read 345 ps at
SS. M6 carries no pins, so the global route now gives it its whole capacity:
on r08's tree, 8 middle segments then take more than 130 um instead of 262.

The clock tree is built from ``BUFx12`` with clock wires estimated on M5. The
SRAM clock pins are taken off the net before the tree is built and put one
level above the nearest register leaf afterwards, on the net that feeds that
leaf's buffer, because the tree builder would otherwise clock them on a short
tree of their own, well ahead of their registers. One level above the leaf,
the SRAMs' 50 ps of input hold takes fewer hold buffers (8,629 against 9,756
at the tree in r10 and r09) and costs no setup there; r10 met hold at FF on the
routed layout without an ECO (+0.4 ps). The SRAM clock pins load the nets that
they hang on, and the leaves under those nets arrive up to 12 ps later than
the others: the register spread on the tree rose from 87.1 to 98.2 ps at SS,
over the project's own limit of 94 ps, and 93.3 ps on r10's extracted final
layout. Nets of
the tree that drive only tree cells get a rule of double spacing at the default
width. Double width was tried and left out, because the router could not join
the wide wires to the buffer pins with plain rectangles (M2 to M5 rect-only
rule). The
tree builder balances the ten clock gates, and the flow reports the arrival of
each gate's registers against the ungated ones.

The tree builder puts each branch buffer at the centre of its region of the
H-tree, wherever the registers lie. Three steps after the tree correct that,
the same at both lane counts.

* A branch buffer that drives only leaf buffers, with or without a dummy load
  of the builder, moves to the centre of its leaves when that lies more than
  10 um away, and its dummy load moves with it. A chain of repeaters next to a
  moved branch is spread evenly between its ends. The upper levels keep the
  builder's places, which its H-tree balances.
* The tree is then legalized, before anything is measured on it. The builder
  puts branch points in the bank row's narrow channels, which hold no free
  sites, and legalization moves them 20 um or more.
* A branch buffer whose farthest child lies more than 40 um away and that has
  a leaf more than 20 ps after the mean register arrival at SS below it takes
  ``BUFx16f``. Early long branches keep ``BUFx12``, because the gated trees
  that the builder padded to the mean would otherwise arrive first.

In trials on the 32-lane stitched database, without the sizing, moving one,
two or three levels gave a spread of 120.3, 134.2 and 127.9 ps on the
repaired tree, since the centres of the upper levels fall on the bank row.
Moving every level, before legalization, raised the mean arrival by 24 ps.
Sizing every long branch regardless of its arrival gave 100.1 ps at 16 lanes. With the three steps the register spread on the tree at SS is
89.5 ps at 32 lanes (184.5 ps in x02) and 68.6 ps at 16 lanes (80.6 ps in
r14), ``make check-clock`` in run x04; the release runs r16 and x06 built the
same tree databases and read the same spreads. On their extracted layouts
(``make check-clock-final``) the spread is 65.8 ps at SS and 58.4 ps at FF at
16 lanes, 89.6 and 72.2 ps at 32 lanes, and the latest register arrives at
383.1 and 420.6 ps at SS, inside our 471 ps.

Pins are placed by script in bus order, on M4 and M6 on the west and east edges
and on M5 and M7 on the north and south edges. Signals route on M2 to M7 and
clocks on M4 to M7.

Port registers
~~~~~~~~~~~~~~

The input delays count from the mean register arrival of ``core_clk`` with a
min of 0. A register that captures an input port therefore needs, as data
delay, its arrival after the reference register plus the 5% early and late
derates of both clock paths, the 8 ps hold uncertainty and its hold time. At
FF that is about 38 ps for a register at the mean (25 ps of derates). In r12
the tree stage put 5,245 hold buffers, 3.9 on each D pin that took any, in
front of these registers. We clock them early instead.

The reference is one register: the one nearest the mean arrival at every
corner as the SDC finds it when it is read, kept as the ``-reference_pin`` of
every port delay. It therefore depends on the parasitics loaded at that
moment. The global route, the ECO, the final report and the writers of the
hand-off SDC and Liberty views read the SDC only after their parasitics (and
the SPEF again after it), as sign-off reads it on the extracted layout; the
SDC views load both corners for it. Sign-off loads one corner a session and so
takes the register nearest the mean at that corner alone. Read before the
parasitics, the reference stood about 17 ps later at FF than sign-off's on
x04's layout (record of x05).

* The port registers are the flops whose D input is reached from ``axi_*``,
  ``cmd_*``, ``out_ready`` or ``pass_in`` through combinational cells only,
  1,750 in all (598 AXI, 258 command, 334 south, 560 pass-through).
* After the tree is built, the port registers of each leaf form a group. A
  group that is the whole load of its leaf keeps its leaf buffer, and any
  other group gets a new leaf buffer at its centre.
* Each group joins the net of an ancestor at least two levels above its leaf
  through a new branch buffer, so it skips the levels in between less one. The
  groups that join one net are taken in the order of their arrival and share a
  branch buffer sixteen at a time.
* The level is chosen so that the group's latest register arrives at least
  ``CTS_PORT_LEAD`` (26 ps) ahead of the mean at SS, and its earliest no more
  than ``CTS_PORT_FLOOR`` (34 ps) ahead. The port skew limit is 5% of the
  period (47.15 ps) on either side of the mean. On r14's extracted layout the
  earliest port register stood 12.3 ps further ahead than the tree stage's
  estimate, so the floor keeps that and 1 ps inside the limit. r14 used a lead
  of 34 ps and a floor of 42 ps, which held only on the estimate.
* A branch that comes out late after the first choice rises one more level,
  and one past the floor falls one, for up to three rounds. A branch that is
  still later than the lead then takes ``BUFx16f`` for its branch and new leaf
  buffers, which gains a few ps within a level. A branch that is not earlier
  than before, or still past the floor, goes back to its leaves.
* The driver of every tree net that a branch joins takes ``BUFx16f`` too,
  because the extra load delays every register below that net. With
  ``BUFx12`` drivers, a trial's register spread at SS after the tree rose to
  95.2 ps, over the project's limit of 94 ps.
* The SDC is then read again in a session of its own, so that the reference
  register of the port budgets is the one nearest the new mean, and the tree's
  timing and hold repair follow.

Moving a port register earlier costs setup on its input path by the same
amount, which the input budgets cover (``make check-handoff`` states the least
input margin), and costs hold on the paths that it launches into. Those paths
had at least 12 ps and mostly over 35 ps of hold slack at FF in r12 (the
command and AXI registers the least), and the tree's hold repair covers the
rest.

In r14 the stage put 235 groups on 21 branch buffers (17 on nets two levels
above the leaf, 3 three levels above, one branch back on its leaves) and gave
14 joined drivers ``BUFx16f``. On the final layout (``make
port-arrival-report``) the port registers' median arrival is 17.6 to 32.1 ps
ahead of the mean at SS and 7.7 to 15.1 ps at FF, by interface, against 2.1 to
9.6 ps after it at SS in r12. The earliest pass-through register is 46.1 ps
ahead at SS on the extracted layout, where the stage's estimate had 33.8 ps,
so the port skew is 1.1 ps inside its limit and the floor holds only on the
estimate. The port D pins took 4,437 hold buffers in the final layout (5,497
in r12), still 3.3 on each buffered pin, because the gain at FF is about half
of that at SS.

In release 1.2 (runs r16 and x06, with the lead of 26 ps and the floor of
34 ps) the port registers' median arrival on the final layout is 12.6 to
20.2 ps ahead of the mean at SS by interface at 16 lanes, and 7.5 to 21.2 ps
at 32 lanes. The port skew at sign-off is 31.7 ps at 16 lanes (the earliest
pass-through register) and 46.6 ps at 32 lanes (a late AXI address register
at 46.6 ps after the mean, which the tree's balance places, not its port
branch). The final layouts hold 4,666 and 5,806 hold buffers: 3,778 and
4,440 on functional D pins, 389 and 420 on scan inputs, 381 and 842 on SRAM
inputs (``make hold-report-final``); the clock takes 17.4 and 18.5 mW of
117.5 and 123.3 mW at TT.

Scan order
~~~~~~~~~~

In shift mode a scan link from a flop on a later leaf to one on an earlier or
the same leaf needs no hold delay, because the clock-to-Q delay (about 28 ps at
FF) covers the hold time and the uncertainty. The reverse needs the leaves'
difference in arrival. The chains stitched by location joined flops of
different leaves in about 8,400 of 16,057 links, and 2,105 such links took
3,274 hold buffers in r12.

After the tree and the port branches, and before the hold repair, each chain is
ordered again by ``flow/scripts/scan_order.tcl``.

* A chain keeps its flops, its scan-in buffer and its end: the last
  ``core_clk`` flop, which is the chain's end or feeds the lockup latch ahead
  of the ``apb_clk`` tail. The stitch chose that flop so that no chain ends on
  a crossing receiver. The lockup latch and the tail are not moved.
* The other flops stay together by leaf, and each leaf goes into a band of
  8 ps by the mean arrival of its flops at FF. The bands are taken from the
  latest to the earliest, so every link between bands runs from a later leaf
  to an earlier one. Inside a band the chain takes the leaf whose flop lies
  nearest and walks that leaf from flop to nearest flop, so it crosses leaves
  only between leaves.
* The chains are traced back from ``scan_out`` afterwards and must match the
  new order exactly. The stage writes the order and inversion count to
  ``4_1_scan_chains.txt``, against which ``make check-scan-final`` shifts the
  final netlist, and reports the links that cross leaves and how many run
  late to early, before and after, in ``4_1_scan_order.txt``.

The chain lengths do not change, so the chains stay within 5% of each other.
Links inside a band can still run from an earlier leaf to a later one by up to
8 ps, and the chains take more wire than the serpentine, since each band sweeps
the chain's region again. In r14 the links across leaves fell from 8,689 to
1,841, the estimated scan wire rose from 28,387 to 39,683 um, and the scan
links took 400 hold buffers in the final layout (3,447 in r12).

Power
~~~~~

M1 and M2 rails follow the rows. M5 and M6 stripes cover the core and cross
the banks. M7 straps carry the supply pins. IR drop is judged at 3% of the
supply per rail with 4 mW in each ``fakeram_256x128`` and 1 mW in each
``fakeram7_256x32``. SLVT is held to 35% of cells.

Memories
--------

Both SRAM macros are single-port overwrite memories: a write replaces the whole
word. The kit's simulation models OR each write into the old word and drive X
on the read data after a cycle without ``ce_in``. Every simulation outside the
sign-off command uses the project's overwrite model of each macro. The read
buses are AND-OR structures gated by a registered read select, so no X from a
bank that was not read reaches a control output.

Derivative at 32 lanes
----------------------

The derivative ``omsk_kvg_x32`` is the same RTL built with 32 lanes, so a
token takes 4 cycles against 8. It is selected by the define ``KVG_LANES=32``.
``make LANES=32`` passes the define to Verilator and to synthesis, reads the
design file ``designs/omsk_kvg_x32.json`` (which carries it under
``defines``), builds in ``build/x32`` and judges the sign-off level
``omsk_kvg_x32``. The top module stays ``omsk_kvg`` in the RTL and in every
hand-off view, and the ``CONFIG`` register reads 32 lanes. A chip takes one of
the two macros. The latency and start-up checks read the design file named by
``DESIGN_FILE`` and pass its defines to Verilator and Icarus.

Everything below comes from RTL simulation. The bench figures are from
``make sim LANES=32``, and the cycle timings from a probe that instantiates the
testbench and watches ``kvg_reader``, ``kvg_staging``, ``kvg_gather`` and
``kvg_out`` in its ``workload`` and ``bound`` runs.

Skid depth
~~~~~~~~~~

The V reader takes credit for a token's four beats at its decision and gets one
beat back each time a beat moves into the output register. The table gives the
cycle of each step after the decision, from the probe, which found the same
timing for every one of the 4,096 tokens of the workload run at each lane
count.

================================================= =========== ===========
step                                              32 lanes    16 lanes
================================================= =========== ===========
V decision in phase T-2 (``v_go_token``)          0           0
q0 request (``v_rd_valid``), ``v_reserve`` of 4   1           1
pair enable and address, bank reads q0            2           2
q0 on the read bus (``v_data``, ``v_valid``)      3           3
q0 in the register ahead of the skid              4           4
p of the token enters the FIFO (``pc_valid``)     2           9
``head_ready``, q0 loaded into the output         5           10
q3 loaded into the output                         8           13
credit of q3 seen by the V reader (``v_credit``)  9           14
================================================= =========== ===========

The V reader runs a whole number of token periods behind the K reader, 5 at 32
lanes and 2 at 16. At 16 lanes the beats therefore reach the skid 5 cycles
before p and wait there, which stretches the credit return from 9 cycles to 14.

A decision needs four free beats. At 32 lanes the decision at cycle 8 finds
the token decided at cycle 4 holding all four of its beats and the token
decided at cycle 0 still holding q3, so the stream runs at 4 cycles a token
with 9 beats at least. At 16 lanes the token decided 8 cycles earlier holds
its four beats and the one before has returned all of them, so 8 beats are
needed. ``kvg_out`` sizes the skid for every token decided within the credit
return R, ``SKID_DEPTH = 4 * ceil(R / T)``, with R = 9 plus the 5-cycle wait
for p when T is 8. This gives 8 beats at 16 lanes, the release's skid, and 12
at 32.

We keep 12 beats at 32 lanes rather than the least 9 because of the restart
after back-pressure. With out_ready low the skid fills. When out_ready returns
the skid drains a beat a cycle, the next V decision needs four free beats and
then waits up to T - 1 cycles for its phase, and its first beat reaches the
output register 5 cycles after the decision. A full skid bridges that restart
for every phase only with 9 + 3 = 12 beats. Copies of ``kvg_out`` with other
depths (built outside the checkout, the rest of the RTL unchanged) passed all
eleven bench runs at 9 to 11 beats with the same stream figures, and differed
in the ``backpressure`` run (``out_ready`` low in about 30% of cycles):

=========== ==========================================================
skid beats  cycles with out_ready high, no beat sent, a token pending
=========== ==========================================================
8           605, and the stream runs fail the gap check
9           247
10          62
11          27
12          13
=========== ==========================================================

The 13 cycles left at 12 beats were not traced. ``skid_count`` and
``v_credit`` are 4 bits wide and the pointers are one-hot rings, so any depth
from 9 to 15 would build. A beat is 269 flops (256 data, 13 sideband), so 12
beats cost 807 flops more than 9.

Throughput and latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4,096-token context must finish within ``4096 * 4 + 1,800 = 18,184`` cycles
of its first AXI beat. With out_ready high there is no idle cycle between
tokens. The testbench holds the stream runs to that, and excuses a gap only
when the token's last AXI beat came at most 48 cycles earlier.

A page slot comes round every 8 blocks, that is every ``8 * 16 * 4 = 512``
cycles. The slot's K tile is the one that limits the ring, because its burst
goes ahead of the V burst on the one R channel. The chain below runs from the K
decision of token 0 of block j to that of block j + 8 in the same slot, with
cycles from the probe at L = 401.

========================================================== ============
step                                                       cycle
========================================================== ============
K decision of the block's last token                       60
K tile released after its last K read                      67
AR of the K tile of block j + 8                            69
first K beat taken                                         70 + L
V burst starts after the 32 K beats                        102 + L
token 0 of the V tile in the banks                         109 + L
K decision of token 0 of block j + 8                       111 + L
========================================================== ============

The V tile's AR is taken at cycle 89, and its burst waits behind the K burst.
The stream therefore has no stall past its start while ``111 + L <= 512``,
that is L of at most 401 cycles. The ``bound`` run confirms the edge
(``build/x32/sim/Vkvg_tb +test=bound +latency=L +period_ns=0.943``):

======= ============== ============= ===============================
L       stream cycles  gaps excused  result
======= ============== ============= ===============================
0       16,612         2             PASS
300     16,548         1             PASS
390     16,582         1             PASS
400     16,548         2             PASS
401     16,515         0             PASS
402     16,834         32            PASS
440     17,756         31            PASS
450     18,162         32            PASS
452     18,160         31            PASS
453     18,191                       FAIL, limit 18,184
500     19,648                       FAIL, limit 18,184
======= ============== ============= ===============================

At L = 400 the probe saw every K decision that waited for data within the
first 512 cycles of the stream. From L = 402 one token waits for data in every
one of the 32 turns of the ring, and the stream grows with L until it passes
the limit at L = 453. We state the bound at 32 lanes as 400 cycles, one cycle
inside the stall-free edge, and the derivative's ``bound`` run uses it. The
bound is not set by the limit as it is at 16 lanes, because past 401 the
stream figure rises steeply and unevenly (319 cycles from L = 401 to 402) and
the margin is gone within about 50 cycles of latency.

================ ======= ================================ ===========
run              L       stream cycles                    result
================ ======= ================================ ===========
``workload``     200     16,644                           PASS
``bound``        400     16,548                           PASS
``interleave``   200     17,024                           PASS
``skew``         200     17,168                           PASS
================ ======= ================================ ===========

The other seven bench runs pass at 32 lanes as well. The ``interleave`` row is
the bench's default order. Over that order and seeds 1 to 16 the run took at
most 17,024 cycles (overhead 640) and at least 16,644 (overhead 260), a
spread of 380 cycles, all within 18,184 (run b03, see Interleaved return).

Latency
~~~~~~~

``make check-latency LANES=32`` measured 20 cycles for every one of the 4,096
tokens of the workload run, which is the limit. At 32 lanes p enters the FIFO
2 cycles before q0 reaches the skid, so the V beats, not p, set the latency,
and it is 2 cycles longer than at 16 lanes.

Short jobs
~~~~~~~~~~

The bench's ``short`` run (200 back-to-back 16-token jobs, L = 200) measures
10.16 cycles a token at 32 lanes, about 163 cycles a job against 64 cycles of
work. A 16-token job is shorter than L / T = 50 tokens, so its memory latency
is only partly hidden behind the previous job (see Throughput).

Interleaved return
~~~~~~~~~~~~~~~~~~

The sustained figure holds for the memory of the router contract (integration
notes), which returns each burst whole. The ``interleave`` run interleaves the
beats of up to 8 bursts at random (L = 200), and ``+seed=N`` starts the testbench's
generator elsewhere, which gives another order. In its default order the run
took 17,024 cycles at 32 lanes, an overhead of 640 cycles against 260 for
whole bursts, and ``axi_rready`` was low for 400 offered beats. At 16 lanes it
took 32,873 cycles, an overhead of 105 against 65. With beats interleaved the
two holding queues fill unevenly, and at 32 lanes the bank schedule has no
spare write slot to catch up, so the rate depends on the memory's order and is
not guaranteed.

``make interleave-seeds`` runs the default order and seeds 1 to 16. In run b03
every one of these runs passed at both lane counts, with these overheads in
cycles (stream figure less ``4096 * 128 / LANES``):

====== =============== ========== ============== ======= ======= ========
lanes  stream limit    allowed    default order  worst   best    spread
====== =============== ========== ============== ======= ======= ========
16     34,568          1,800      105            241     105     136
32     18,184          1,800      640            640     260     380
====== =============== ========== ============== ======= ======= ========

At 32 lanes the default order is the worst of the 17, tied with seed 9. Seeds
1 to 256, also in run b03, reached 265 cycles at 16 lanes and 792 at 32, with
spreads of 176 and 540, so the default order is not the worst order at 32
lanes. The worst order seen leaves 1,008 of the 1,800 cycles at 32 lanes.

The sign-off goal ``interleave_overhead_cycles`` of ``omsk_kvg_x32`` records
the overhead of the bench's one ``interleave`` run, in the default order, in
every sign-off run. The 16-lane limits have no such goal. No set of seeds
proves the rate for every order, so the router condition stays.

Appendix: exp2 table
--------------------

.. include:: exp2_table.inc
