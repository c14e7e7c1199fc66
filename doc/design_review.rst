Omsk-KVG design review
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
shown by a failing case. The specification carries each fix, and no
requirement was eased. A second round of cases from reading the plan and the
requirements followed (C1 to C6), and our own work on the plan added the
findings marked P. The F rows come from a review of the repeater floorplan
of the pass-through.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - V was read a fixed distance after K with no stall, so ``out_ready`` low
       for one cycle let about five tokens overwrite one output register.
     - high
     - p, c and flags wait in an eight-entry FIFO. The V read waits for output
       credit and the K reader stops eight tokens ahead of the V reader.
     - bench run ``backpressure``
   * - R2
     - A slot was freed at its last V read while its burst was still arriving,
       so a reused slot took the old burst's late beats.
     - high
     - Tiles are fetched whole and released only after their 32nd beat is
       written and their last valid token read, K and V each with its own
       generation bit.
     - Murphi tile model, bench run ``contexts``
   * - R3
     - The kit's SRAM models OR each write into the old word, so a reused slot
       or a rewritten block-table entry reads old OR new.
     - high
     - Both macros are overwrite memories. Every simulation outside the
       sign-off command uses the project's overwrite models.
     - bench run ``contexts`` (slot reuse, block-table rewrite)
   * - R4
     - Eight page slots cover about 390 cycles of memory latency, not 450.
     - medium
     - The bound is derived from the RTL in the specification. K tiles are
       released at their last K read.
     - bench runs ``workload`` and ``bound``
   * - R5
     - Beats interleaved between IDs cut the write rate, and a plain FIFO
       holding buffer runs at half rate even with whole bursts.
     - medium
     - The holding buffer keeps a queue for each half and writes the queue
       that matches the write half.
     - bench run ``interleave``, Murphi staging model
   * - R6
     - With synchronous resets a port still took a transfer at the edge where
       reset was asserted, and the rest of a cut command was taken as a new
       header.
     - medium
     - Handshake outputs are gated by an asynchronously asserted copy of the
       reset. The intake drops beats until one carries ``cmd_first``.
     - bench run ``resets``
   * - R7
     - An APB access across a short core reset was performed late with OKAY,
       or answered PSLVERR after it had been performed.
     - medium
     - The core ignores a request already high when its reset ends, the APB
       side answers PSLVERR when it sees the core reset first, and
       ``core_rst_n`` has a minimum width of four ``apb_clk`` periods.
     - bench run ``resets``
   * - R8
     - Clock-gated flops missed their synchronous reset and produced an
       unrequested ``out_valid`` after power-up.
     - medium
     - Every clock gate's enable is ORed with the synchronous reset.
     - four-state start-up simulation (``make check-startup``); the sign-off
       gate simulation from random starts is not run yet
   * - R9
     - Back-to-back short jobs cannot reach the token rate with two query
       buffers.
     - low
     - Kept at two query buffers. The specification states the short-job
       rate.
     - bench run ``short``
   * - C1
     - With 4,096 scores each 0.001 above the last, c rounded to BF16 is
       always 1.0, so no rescale happens and l disagrees with the p values
       sent.
     - high
     - p and c are computed against an integer reference R, the ceiling of
       the running max, so c is an exact power of two. l is summed from the p
       values as sent.
     - bench run ``numerics``, model tests
   * - C2
     - A descriptor written while its job was queued or running changed the
       length seen by the reader, which then waited for a token never
       fetched.
     - high
     - A command copies the length, first entry and factor into its job
       record when it is accepted.
     - bench run ``contexts``
   * - C3
     - An asynchronously asserted reset on the flops driving the block-table
       macros could clear some address bits at an edge and not others, and
       write an unrelated entry.
     - medium
     - Every register is reset from a fully synchronous copy of the reset. The
       asynchronously asserted copy only gates the handshake outputs.
     - by construction in ``kvg_reset_sync`` and ``kvg_port_gate``; no RTL
       simulation can show a partial clear, and the sign-off crossings check
       is not run yet
   * - C4
     - K reads ran ahead of V data, so p left about 30 cycles after the last K
       read against a limit of 20.
     - medium
     - The K read of a token waits until its V beats are in the banks as well.
     - latency probe of the ``workload`` run (18 cycles), output-gap check
       of ``workload``
   * - C5
     - Legal beat interleaving between IDs missed the sustained target with a
       three-beat holding buffer.
     - medium
     - The holding buffer holds four beats for each half. The interleaved run
       reports its rate against the target.
     - bench run ``interleave``, bench run ``skew`` (runs of one bank half
       over 16 bursts, 33,489 cycles against 34,568 at 16 lanes)
   * - C6
     - An APB write just after a core reset was answered PSLVERR and still
       performed, and a back-to-back access could complete on the old
       acknowledge.
     - medium
     - While the APB side sees the core in reset, accesses complete with
       PSLVERR and raise no request. A request is raised only after the last
       acknowledge was seen low.
     - bench run ``resets``
   * - P1
     - The plan's two-beat output skid cannot meet a four-beat credit, so V
       would never be read. With five beats V runs at half rate.
     - high
     - The skid holds 8 beats. The cycle model needs at least 6.
     - Murphi staging model, bench run ``workload``
   * - P2
     - Counting one written-beat total per ID lets beat 2t+2 (half E) mark
       token t ready while its beat 2t+1 still waits in the O queue.
     - high
     - Written beats are counted per ID and per half.
     - Murphi tile and staging models, bench runs ``workload`` and
       ``interleave``
   * - P3
     - Releasing a tile when its RLAST beat is written frees it while beat 30
       may still wait in the E queue.
     - high
     - A tile is released only when all 32 beats are written.
     - Murphi tile model
   * - P4
     - A K reader that checks only that the slot's V tile is busy can read an
       earlier block's V data when the ring wraps onto a slow tail.
     - high
     - The reader compares both tiles' generations with its own expected bit.
     - Murphi tile model
   * - F1
     - The repeaters are marked do not touch before ``global_connect`` runs,
       and ``global_connect`` skips such instances (``ODB-0383``). Their
       2,240 supply pins stayed open, and the trial global placement stopped
       at its supply check (``supplies: 2240 unconnected supply pins``)
       without saving a database.
     - high
     - ``repeaters.tcl`` connects each repeater's VDD and VSS pins when it
       creates the repeater.
     - supply check of the global placement stage (CI)
   * - F2
     - Bay 0 holds 327 row pieces (y 61.56 to 149.85 um), but only the 310
       inside the bank outline (63.744 to 147.744 um) are filled, because the
       bank row lies 24 nm off the row grid and the halo band is left out.
       In a placement of the change (global placement without timing, then
       legalization, not saved) four cells stood in bay 0 and two in bay 1,
       in the row pieces that straddle the bank edges.
     - low
     - Open. Fill every row piece between the bay's edges over the bank
       height and both halos.
     - count of cells other than repeaters, taps and fill in the bays, not
       in a check yet
   * - F3
     - The split of r07's 995 ps into 850 ps of wire and 145 ps of driver
       fits the ``INVx13`` figure (894 ps), but so does a root-sum-square of
       the two with a 459 ps driver share, which gives 292 ps at 130 um. In
       r07 the east flops' slews ranged from 575 to 995 ps (mean 468 ps) on
       nets of 273 to 277 um, so the routing sets the slew as much as the
       length, and L of at most 130 um is not a bound.
     - low
     - Open. The specification should state the model as an envelope of
       r07's worst net and give the measured segment lengths (F4).
     - sign-off slew at SS on the extracted layout
   * - F4
     - Checked at the measured lengths of the placement in F2: the first
       segment (``INVx4``) is 31.9 to 93.4 um, the second 107.2 um for every
       bit, and the third 55.4 to 77.8 um. The bays lie at about a third and
       three quarters of the longest net (276.8 um), not two thirds. The
       specification's model gives at most 184 ps and the root-sum-square
       form 185 ps, against 256 ps. With placement parasitics the worst
       slews are 104.6 ps at a first repeater, 101.1 ps at a second and
       58.8 ps at an east flop. r07's worst extracted slew was 1.77 times
       its worst placement estimate (995 against 561 ps), which gives about
       185 ps.
     - none
     - None. The margin to 256 ps holds under either form.
     - this placement; sign-off slew at SS on the extracted layout
   * - F5
     - Each bay takes 1,120 pin connections from M6 down to M1 in row pieces
       4.27 um wide, about 3.6 pins in every 0.27 um row, against about 3 M2
       tracks a row keeps in global route after the 0.55 adjustment. The bays
       also hold the M5 stripes and M7 straps of both supplies. The global
       route of the change was started on the placement in F2 but did not
       finish in time, so no overflow figure exists for the bays yet.
     - medium
     - Open. The first global route must report the overflow in the bay
       columns before the detailed route is started.
     - global-route congestion report of the next full run
   * - F6
     - Checked for the west column, 24.5 um between the halos instead of
       33.1 um. The placement in F2 put 1,849 um2 of cells in x 17.4 to
       41.9 um (43.6%), against 1,869 um2 (44.1%) in the earlier placement,
       and legalized with no failure. All but one west flop stand within
       41.1 um of the west edge (earlier placement 49.7 um), and one at
       63.4 um gives the shortest first segment (31.9 um). The ``pass_in``
       paths were not timed.
     - low
     - None for room. The ``pass_in`` budget of 470 ps is judged at the
       next run.
     - placed setup at SS of the next run
   * - F7
     - Checked that the stage-to-stage path is still one cycle: from
       ``stage_west[157]`` through the ``INVx4`` and both repeaters to
       ``pass_out[157]`` the data arrives at 244.8 ps at SS (ideal clock,
       placement parasitics) against 915 ps. The repeaters are
       non-inverting and sit between the two flops, so the latency stays at
       two cycles. Hold at FF was not timed.
     - none
     - None.
     - placed setup of the next run, sign-off hold at FF
   * - F8
     - Checked that the rails in the bays reach the grid: in the power-grid
       database each bay has a VDD and a VSS M5 stripe (bay 0 at 95.424 and
       95.616 um, bay 1 at 201.312 and 201.120 um), two M7 straps and 155 or
       156 M2 rail pieces for each supply. The trial run legalized 86,271
       cells and passed ``check_placement`` before it stopped (F1), with end
       caps at both ends of every row piece (624 tap cells in each bay).
     - none
     - None.
     - power-grid check of the grid stage, placement check of the global
       placement stage
