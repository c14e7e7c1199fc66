Omsk-KVG design review
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
shown by a failing case. The specification carries each fix, and no
requirement was eased. A second round of cases from reading the plan and the
requirements followed (C1 to C6), and our own work on the plan added the
findings marked P.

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
