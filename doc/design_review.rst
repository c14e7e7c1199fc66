Omsk-KVG design review
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
shown by a failing case. The specification carries each fix, and no
requirement was eased. A second round of cases from reading the plan and the
requirements followed (C1 to C6), and our own work on the plan added the
findings marked P. The F rows come from a review of the repeater floorplan
of the pass-through. The G rows come from a review of the port-register
branches and the scan order by tree arrival, worked on r12's tree figures.
The D and X rows come from two reviews of the plan for the 32-lane derivative
``omsk_kvg_x32``, listed in their own table below.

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
       credit, and the K reader stops while eight tokens and end records lie
       between it and the output register, one FIFO entry each.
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
     - An access that finds ``core_rst_n`` low at the ``apb_clk`` edge that
       starts its setup phase completes with PSLVERR and raises no request. A
       request is raised only after the last acknowledge was seen low.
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
       2,240 supply pins stayed open, and the first trial global placement
       stopped at its supply check (``supplies: 2240 unconnected supply
       pins``) without saving a database.
     - high
     - ``repeaters.tcl`` connects each repeater's VDD and VSS pins when it
       creates the repeater. The second trial passed the supply check.
     - supply check of the global placement stage (CI)
   * - F2
     - The pass-through flops are free in global placement, and the
       timing-driven placer pulls the east flops toward the second bay. In
       the second trial's ``3_2_global.odb``, 70 east flops stand west of
       the east column, ``pass_out[0]`` at (71.8, 113.8) um, west of the
       first bay. Its third segment is 178.8 um (the net 378.6 um), 13 third
       segments exceed 130 um, and the worst slew at an east flop is 232.4 ps
       with placement parasitics. The specification's model gives 451 ps for
       178.8 um, over the 320 ps limit.
     - high
     - After global placement each east flop, with the inverter and port
       buffer behind it, is put 4 um inside the east edge at its pin's
       height. In the next trial the third segments were 74.0 to 77.7 um.
     - segment lengths and slews of the global placement database, sign-off
       slew at SS on the extracted layout
   * - F3
     - Bay 0 holds 327 row pieces (y 61.56 to 149.85 um), but only the 310
       inside the bank outline (63.744 to 147.744 um) are filled, because the
       bank row lies 24 nm off the row grid and the halo band is left out.
       In the second trial two cells stand in each bay, in the row pieces
       that straddle the bank edges, among them the east flops
       ``pass_out[23]`` (bay 0) and ``pass_out[39]`` (bay 1).
     - low
     - ``repeaters.tcl`` fills every row piece of the bay over the bank
       height and both halos, 327 a bay in the next trial.
     - count of cells other than repeaters, taps and fill in the bays, not
       in a check yet
   * - F4
     - The split of r07's 995 ps into 850 ps of wire and 145 ps of driver
       fits the ``INVx13`` figure (894 ps), but so does a root-sum-square of
       the two with a 459 ps driver share, which gives 292 ps at 130 um. In
       r07 the east flops' slews ranged from 575 to 995 ps (mean 468 ps) on
       nets of 273 to 277 um, so the routing sets the slew as much as the
       length, and L of at most 130 um is not a bound.
     - low
     - The specification states the model as an envelope of r07's worst
       net and gives the measured segment lengths. The extracted slew of the
       next run decides.
     - sign-off slew at SS on the extracted layout
   * - F5
     - Checked the first two segments in the second trial. The first
       (``INVx4``) is 54.5 to 119.3 um and the second 107.2 um for every
       bit. The specification's model gives 222 ps and 184 ps, against
       256 ps. With placement parasitics the worst slews are 146.1 ps at a
       first repeater and 101.7 ps at a second. r07's worst extracted slew
       was 1.77 times its worst placement estimate (995 against 561 ps),
       which puts the first repeaters near 259 ps, at the 80% target.
     - low
     - Each west flop, with its inverter, is put beside the bank row at its
       pin's height after global placement. In the next trial the first
       segment was 52.3 to 58.2 um.
     - sign-off slew at SS on the extracted layout
   * - F6
     - Each bay takes 1,120 pin connections from M6 down to M1 in row pieces
       4.27 um wide, about 3.6 pins in every 0.27 um row, against about 3 M2
       tracks a row keeps in global route after the 0.55 adjustment. The bays
       also hold the M5 stripes and M7 straps of both supplies. A global
       route of an untimed placement of the change did not finish in time,
       so no overflow figure exists for the bays yet.
     - medium
     - Open. The first global route must report the overflow in the bay
       columns before the detailed route is started.
     - global-route congestion report of the next full run
   * - F7
     - Checked for the west column, 24.5 um between the halos instead of
       33.1 um. The second trial put 1,874 um2 of cells in x 17.4 to 41.9 um
       (44.2%), against 1,869 um2 (44.1%) in the earlier placement, and
       legalized with no failure. Every west flop stands within 42.4 um of
       the west edge. The ``pass_in`` paths were not timed.
     - none
     - None.
     - placed setup at SS of the next run
   * - F8
     - Checked that the stage-to-stage path stays within one cycle: from
       ``stage_west[157]`` through the ``INVx4`` and both repeaters to
       ``pass_out[157]`` the data arrives at 270.6 ps at SS (ideal clock,
       placement parasitics), with 602.8 ps of slack. The repeaters are
       non-inverting and sit between the two flops, so the latency stays at
       two cycles. Hold at FF was not timed.
     - none
     - None.
     - placed setup of the next run, sign-off hold at FF
   * - F9
     - Checked that the rails in the bays reach the grid: in the power-grid
       database each bay has a VDD and a VSS M5 stripe (bay 0 at 95.424 and
       95.616 um, bay 1 at 201.312 and 201.120 um), two M7 straps and 155 or
       156 M2 rail pieces for each supply. Both trials passed
       ``check_placement`` after legalization (86,271 cells in the first),
       with end caps at both ends of every row piece (624 tap cells in each
       bay).
     - none
     - None.
     - power-grid check of the grid stage, placement check of the global
       placement stage
   * - G1
     - A port branch moves in whole tree levels of 20 to 35 ps at SS, while the
       window between the lead (34 ps) and the floor (42 ps) is 8 ps wide. A
       group at the mean with 27 ps levels lands 27 or 54 ps early, and at
       54 ps breaks the 47.2 ps port skew limit at SS. The correction rounds
       could stop with a branch past the floor.
     - high
     - After the rounds, a branch still past the floor goes back to its
       leaves. The groups that
       share a branch buffer are taken in the order of their arrival. A late
       branch takes ``BUFx16f`` to gain within a level.
     - ``4_1_port_clocks.txt`` of the tree stage (earliest and latest port
       register per interface at SS and FF), ``make check-clock``, and the
       sign-off port skew check of the whole run
   * - G2
     - A port register moved 22 ps earlier at FF takes about 21 ps of hold
       slack from every register path that it launches, and the common clock
       path shortens by one or two levels. A direct path with r12's least
       slack of 12 ps goes to about -10 ps, so hold buffers move from the
       port D pins to those paths.
     - medium
     - None in the plan. The tree's hold repair covers those paths, and the
       hold report counts them by start class, so the saving is measured net.
     - ``make hold-report`` (start class "register output to functional D")
       on the tree stage and ``make hold-report-final`` on the final layout
   * - G3
     - A port register that drives an SRAM input directly needs 21 to 26 ps
       more data delay at FF once it is clocked early, against the pin's
       50 ps hold.
     - medium
     - None in the plan. The SRAM inputs are counted as their own class in the
       hold report, before and after.
     - ``make hold-report`` class "register output to SRAM input", r12 against
       the new run
   * - G4
     - Moving 1,750 registers about 38 ps earlier moves the mean about 4 ps
       earlier, so a late register on a port path that did not move (+39 ps)
       ends 4 ps nearer the port skew limit, and each branch buffer loads the
       net that it joins. Only the moved groups are measured against the mean.
     - medium
     - The drivers of the tree nets that branches join take ``BUFx16f``, and
       the stage reports the range of all registers around the mean before and
       after. A trial with ``BUFx12`` drivers showed the fault: the register
       spread at SS after the tree rose to 95.2 ps (limit 94 ps), and 80.6 ps
       with ``BUFx16f``.
     - sign-off port skew of the whole run, ``make check-clock`` and
       ``make check-clock-final``
   * - G5
     - The hold need at FF of a port register at the mean is 38 ps with both
       clock paths derated (25.2 ps of derate, 8 ps uncertainty, 5 ps hold),
       not the 25 ps that the plan gave, so a 22 ps lead still leaves about
       16 ps of input path delay to find.
     - low
     - The specification gives 38 ps and expects about one buffer on each port
       D pin at the lead, not none.
     - ``make hold-report`` buffers per port D endpoint, r12 against the new run
   * - G6
     - The 5% derates apply to the clock path that two linked flops do not
       share. A link between leaves that split high in the tree loses 0.1 ps
       for every ps of that path, so even a link from a later leaf to an
       earlier one can need hold delay, and the bands span a whole region.
     - low
     - A leaf's flops stay together in the band of their mean arrival, so a
       chain crosses leaves only between leaves and most links stay inside
       one leaf.
     - ``4_1_scan_order.txt`` (links across leaves before and after) and the
       scan SI class of ``make hold-report``
   * - G7
     - The first flop of a chain is now in the latest band, and the kept end
       flop may follow the earliest band, so the eight scan_in paths and the
       eight links into the chain ends can each need 28 to 63 ps of delay.
     - low
     - None. These 16 paths take their buffers in the tree's hold repair.
     - ``make hold-report`` start class "input port to scan SI" and the
       shift-mode hold of the sign-off run

Derivative at 32 lanes
----------------------

The plan of ``omsk_kvg_x32`` was reviewed twice before its RTL change, each
time from the requirements, the specification and the derivative's plan
alone. The first review (rows D1 to D4) also had the derivative's draft
limits. The second (rows X1 and X2) worked the credit loop, the bank schedule
with every bank busy, the softmax recurrence at a token in 4 cycles, the
latency, the memory-latency bound, the pass-through across the wider die and
the outline, with small cycle models of the holding buffer and the output
credit built from the documents. What it found sound is listed after the
table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Beats interleaved over 8 IDs fill the two holding queues unevenly, and
       at 32 lanes the bank schedule has no spare write slot, so the plan
       estimated about 0.8 beats a cycle, about 20,500 cycles for 4,096 tokens
       against 18,184. The draft limits bounded only the workload run.
     - high
     - As R5, the sustained figure is held for the memory of the router
       contract (integration notes), which returns each burst whole. The
       limits record the interleaved overhead of the bench's one
       ``interleave`` run, in its default order, in every run. That run at 32
       lanes took 17,024 cycles (overhead 640) against 18,184, so the queues
       were left as they are (X1). Over the default order and seeds 1 to 16
       the worst overhead was 640 cycles with a spread of 380, and over seeds
       1 to 256 it was 792 with a spread of 540 (run b03). At 16 lanes the
       same 17 orders took at most 33,009 cycles against 34,568 (overhead
       241, spread 136).
     - bench ``interleave`` of ``omsk_kvg_x32``, figure
       ``interleave_overhead_cycles`` of its sign-off runs,
       ``make interleave-seeds LANES=32`` (run b03)
   * - D2
     - The outline estimate left out the four further skid beats (4 x 269
       flops and their multiplexers, about 550 um2), so about 13,050 um2 of
       cells and 52,100 um2 of die rather than 51,500.
     - low
     - Estimate corrected. The outline is computed from the derivative's own
       synthesis: 12,736 um2 of cells at the first synthesis give a die of
       289.3 x 181.2 um (52,418 um2) at 48%.
     - run x01 (first synthesis of the derivative)
   * - D3
     - A macro renamed ``omsk_kvg_x32`` after sign-off would deliver a GDS,
       netlist and SPEF other than the ones that DRC, LVS and timing judged.
     - low
     - No rename. The derivative's views keep the name ``omsk_kvg`` in
       ``handoff/omsk_kvg_x32``, and the integration notes say that a chip
       takes one of the two macros.
     - ``rebuilt`` of the derivative's sign-off run, its drc and lvs on its
       own GDS
   * - D4
     - The base macro's integration notes give the top 1.92% of the 3% on VDD
       from a macro drop of 0.58%. At 32 lanes the logic power about doubles,
       so the published share would leave the path above 3%.
     - low
     - The derivative's integration notes derive the top's share of each
       rail from the derivative's own measured drop.
     - sign-off ``ir`` of runs x02, x04, x05 and x06, integration notes
   * - X1
     - With beats of 8 IDs interleaved at random, a run of one half's beats can
       be as long as the outstanding IDs. That half's queue fills while the
       other half's write slots pass empty. A model of the two 4-place queues
       gave 0.86 beats a cycle, about 19,300 cycles for 4,096 tokens, and the
       limit needs 0.914.
     - medium
     - Not taken. The review proposed one shared 8-place queue from which the
       writer takes the oldest beat of the write half, or split queues of 7
       places each (about 3,100 flops). The RTL does better than the model:
       the bench's ``interleave`` run, beats of up to 8 bursts at random,
       took 17,024 cycles at 32 lanes (about 0.98 beats a cycle after the
       start), and ``skew``, runs of one bank half over 16 outstanding bursts,
       17,168, both inside 18,184. The router condition of R5 stays, since no
       run proves the rate for every order.
     - bench ``interleave`` and ``skew`` of ``omsk_kvg_x32``, figure
       ``interleave_overhead_cycles`` of its sign-off runs
   * - X2
     - The documents gave two rules for the K-read limit: eight tokens between
       the K and V readers, and eight tokens between the K read and the
       output. Under the first, a long ``out_ready`` hold with a 12-beat skid
       needs 11 entries of the 8-entry p and c FIFO.
     - low
     - The RTL counts the K reader's tokens and end records against the
       entries that leave for the output register, one entry of the p and c
       FIFO each, so the FIFO never holds more than eight. The specification
       states that rule alone, and ``kvg_out`` asserts that the FIFO never
       overflows.
     - bench runs ``backpressure``, ``resets``, ``contexts``, ``interleave``
       and ``skew`` at 32 lanes, with the RTL's assertions

The second review found these cases sound:

* Credit loop. With the credit of a token's last beat back 9 cycles after the
  V decision at 32 lanes, the skid needs 9 beats with ``out_ready`` high and
  11 to restart without a gap after a long hold, so 12 beats serve with no
  cycle to spare on the restart. At 16 lanes the loop needs 8. With
  ``out_ready`` alternating the stream runs at 8 cycles a token and loses no
  beat.
* Bank schedule. Each phase has the V reader on one pair, the K reader on the
  other pair of the same half and the writer on the other half, so all eight
  banks are used once in every cycle, and whole bursts stream at one beat a
  cycle with 4 places a half.
* Softmax. The running-max loop is one compare and select, and the
  running-sum loop about one FP32 add, against 4 cycles.
* Latency. The stages sum to 18 cycles, 19 if the wider adder tree takes a
  further stage, against 20.
* Memory-latency bound. A tile is held for L + 117 cycles against 512 cycles
  of work in the slots, so the stream has no gap up to L of about 395 and
  meets 18,184 cycles up to about 455.
* Pass-through. The die is about 8 um wider. The middle segment, set by the
  pair pitch, stays 107 um, and the three segments give about 184, 68 and
  128 ps of slew at SS against the aim of 256 ps.
* Outline. About 13,080 um2 of cells and 52,120 um2 of die (288.8 x 180.5 um)
  by its estimate, against the plan's 52,100 um2.
