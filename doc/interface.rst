Omsk-KVG interface
==================

Omsk-KVG has one top module, ``omsk_kvg``, with six port groups: clocks and
resets, scan, the APB4 register port, the command port, the AXI4 read master
and the south stream, plus the 560-bit pass-through. Everything except the APB
port is synchronous to ``core_clk``. The APB port is synchronous to
``apb_clk``, which is asynchronous to ``core_clk``.

Numbers are decimal unless written with ``0x``. Bit 0 is the least
significant bit. A field written ``[a:b]`` holds bits a down to b.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========= ===================================================
port           dir   width     function
============== ===== ========= ===================================================
``core_clk``   in    1         core clock, 943 ps in functional mode
``apb_clk``    in    1         APB clock, 10 ns, asynchronous to ``core_clk``
``core_rst_n`` in    1         core reset, active low, asserted asynchronously
``apb_rst_n``  in    1         APB reset, active low, asserted asynchronously
``test_mode``  in    1         1 in every scan mode; bypasses the reset synchronizers
``scan_en``    in    1         scan shift enable, drives every clock gate's test enable
``scan_in``    in    8         scan chain inputs
``scan_out``   out   8         scan chain outputs, tied low in the RTL
============== ===== ========= ===================================================

In functional mode ``test_mode`` and ``scan_en`` must be held low.

APB
~~~

================ ===== ===== ========================================================
port             dir   width function
================ ===== ===== ========================================================
``apb_psel``     in    1     select
``apb_penable``  in    1     access phase
``apb_pwrite``   in    1     1 for a write
``apb_paddr``    in    12    byte address, bits [1:0] ignored
``apb_pwdata``   in    32    write data
``apb_prdata``   out   32    read data, valid with ``apb_pready`` in a read
``apb_pready``   out   1     transfer complete
``apb_pslverr``  out   1     error, valid with ``apb_pready``
================ ===== ===== ========================================================

The port is APB4 without ``PPROT`` and ``PSTRB``. Every write writes a whole
32-bit register. An access takes at least six ``apb_clk`` cycles, because it
crosses into the core domain and back.

Command
~~~~~~~

============== ===== ===== ===========================================================
port           dir   width function
============== ===== ===== ===========================================================
``cmd_valid``  in    1     beat valid
``cmd_ready``  out   1     beat accepted when both are high at a ``core_clk`` edge
``cmd_first``  in    1     marks beat 0 of a command
``cmd_data``   in    256   beat data
============== ===== ===== ===========================================================

AXI4 read master
~~~~~~~~~~~~~~~~

================ ===== ===== ==============================================================
port             dir   width function
================ ===== ===== ==============================================================
``axi_arvalid``  out   1     read address valid
``axi_arready``  in    1     read address ready
``axi_arid``     out   5     read ID, ``{generation, kv, slot[2:0]}``
``axi_araddr``   out   40    byte address of the tile, 2,048-byte aligned
``axi_arlen``    out   8     always 31 (32 beats)
``axi_arsize``   out   3     always 6 (64 bytes a beat)
``axi_arburst``  out   2     always 1 (INCR)
``axi_rvalid``   in    1     read data valid
``axi_rready``   out   1     read data ready
``axi_rid``      in    5     read ID
``axi_rdata``    in    512   read data
``axi_rresp``    in    2     read response, 0 is OKAY
``axi_rlast``    in    1     last beat of a burst
================ ===== ===== ==============================================================

South stream
~~~~~~~~~~~~

=============== ===== ===== ================================================================
port            dir   width function
=============== ===== ===== ================================================================
``out_valid``   out   1     beat valid
``out_ready``   in    1     beat taken when both are high at a ``core_clk`` edge
``out_data``    out   256   one quarter of a V vector, or the end-of-job record
``out_prob``    out   16    BF16 probability p of the beat's token, 0 on the end beat
``out_scale``   out   16    BF16 rescale factor c of the beat's token, 0 on the end beat
``out_first``   out   1     the beat is quarter 0 of a token
``out_last``    out   1     the beat belongs to the job's last token
``out_end``     out   1     the beat is the end-of-job record
``out_error``   out   1     on the end beat, an AXI error response was seen for the job
``out_tag``     out   8     the command's tag, on every beat of the job
=============== ===== ===== ================================================================

While ``out_valid`` is high and ``out_ready`` low, every ``out_`` output holds
its value.

Pass-through
~~~~~~~~~~~~

============ ===== ===== =============================================================
port         dir   width function
============ ===== ===== =============================================================
``pass_in``  in    560   result bus of the PxV engine, west edge
``pass_out`` out   560   ``pass_in`` delayed by exactly two ``core_clk`` cycles, east edge
============ ===== ===== =============================================================

The pass-through has no reset and no enable. It runs in every mode and through
a core reset.

Command format
--------------

A command is five beats. Beat 0 carries ``cmd_first = 1`` and the header.
Beats 1 to 4 carry ``cmd_first = 0`` and the query.

============ ========== ==========================================================
beat         bits       field
============ ========== ==========================================================
0            [3:0]      sequence, the descriptor index 0 to 15
0            [7:4]      KV head, 0 to 15
0            [15:8]     tag, returned on ``out_tag``
0            [255:16]   ignored
1 to 4       [8j+7:8j]  query element 32(b-1)+j of beat b, FP8 E4M3
============ ========== ==========================================================

The command is accepted at the edge that takes beat 4. From then on, changes
to the sequence's descriptor do not affect it (see Descriptor sampling).

Framing rules:

* After a core reset, and whenever no command is open, a beat with
  ``cmd_first = 0`` is taken and dropped, and sets ``ERROR.FRAMING``.
* A beat with ``cmd_first = 1`` while beats 1 to 4 of another command are
  expected drops the open command, sets ``ERROR.FRAMING`` and starts a new
  command with this beat as its beat 0.
* ``cmd_ready`` is low while both query buffers are taken, and during a core
  reset. A buffer is taken from the acceptance of a command until its job's
  end record has passed the K reader (specification, Readers and output
  credit), also for a job with ``LEN = 0``. ``cmd_ready`` falls one cycle
  after the acceptance that takes the second buffer, so the edge after that
  acceptance can still take one beat, which the intake holds until a buffer
  is free.

AXI read format
---------------

Each fetch is one burst of 32 beats of 64 bytes, the whole 2,048-byte tile of
one block's K or V, for one KV head. Its address is

``araddr = BASE + (page << (11 + HEAD_SHIFT)) + (head << 11)``, modulo 2^40,

where BASE is ``K_BASE`` or ``V_BASE``, page is the block-table entry and head
is the command's KV head.

Token t (0 to 15) of the block occupies bytes 128t to 128t+127 of the tile.
Beat 2t holds its elements 0 to 63 and beat 2t+1 its elements 64 to 127.
Element e of a beat holding elements 64h to 64h+63 is at
``axi_rdata[8(e-64h)+7 : 8(e-64h)]``.

The ID is ``{generation, kv, slot[2:0]}`` with kv 0 for K and 1 for V. A
tile's generation bit toggles at each of its ARs, and the first AR of each
tile after a core reset carries generation 0. Beats of one ID must arrive in
order. Beats of different IDs may arrive in any order and may interleave. ``axi_rlast`` is compared with the beat count and a
mismatch sets ``ERROR.RLAST``; the 32nd beat of an ID ends its burst in any
case.

Outcomes at the AXI port:

* A beat whose ID has no burst outstanding is taken and dropped, and sets
  ``ERROR.UNEXPECTED_ID`` alone, whatever its ``axi_rresp`` and
  ``axi_rlast``. It changes no stored data.
* A beat with ``axi_rresp`` other than 0 is stored as delivered. Its job
  completes with the data as received, its end beat has ``out_error = 1`` and
  ``ERROR.AXI_RESP`` is set.
* Every tile is fetched whole, also for the last partial block of a context.
  Tokens beyond the context length are never read from the banks.

South stream format
-------------------

For each token of a job, in token order, four beats leave with quarters 0 to 3
of the token's V vector. Quarter q holds elements 32q to 32q+31, element e at
``out_data[8(e-32q)+7 : 8(e-32q)]``. All four beats carry the token's p and c.
After the last token, or alone for a job of context length 0, one end beat
leaves:

============= =========================================================================
bits          end-beat field
============= =========================================================================
[31:0]        final running sum l, FP32
[63:32]       final running max m, FP32 (0xFF800000, minus infinity, if no valid score)
[77:64]       context length used by the job
[80]          at least one score of the job was invalid (NaN or infinite)
[81]          an AXI error response was seen for the job, equal to ``out_error``
other         0
============= =========================================================================

The end beat leaves only after every beat of the job's bursts has been taken,
so ``out_error`` reports an error response on any of them.

Jobs leave in the order their commands were accepted.

Registers
---------

Every register is 32 bits. Bits not listed read 0 and ignore writes. Every
register resets to 0 on a core reset, except ``ID`` and ``CONFIG``, which are
constants, and the block table, which is not reset. No read has a side
effect.

================ ============== ======= ==========================================================
address          name           access  fields
================ ============== ======= ==========================================================
0x000            ``ID``         RO      0x4B564701
0x004            ``STATUS``     RO      [0] BUSY, set from the acceptance of a command until its end beat is taken; [1] FULL, both query buffers are taken
0x008            ``ERROR``      RW1C    [0] AXI_RESP, [1] UNEXPECTED_ID, [2] RLAST, [3] FRAMING
0x00C            ``JOBS``       RO      [15:0] end beats taken since reset, wraps
0x010            ``K_BASE_LO``  RW      [31:11] K base address bits 31 to 11
0x014            ``K_BASE_HI``  RW      [7:0] K base address bits 39 to 32
0x018            ``V_BASE_LO``  RW      [31:11] V base address bits 31 to 11
0x01C            ``V_BASE_HI``  RW      [7:0] V base address bits 39 to 32
0x020            ``LAYOUT``     RW      [2:0] HEAD_SHIFT, log2 of the KV heads stored in one page
0x024            ``CONFIG``     RO      [7:0] LANES, [15:8] page slots (8), [23:16] descriptors (16)
0x100 + 16s      ``LEN[s]``     RW      [13:0] context length of sequence s, in tokens
0x104 + 16s      ``BASE[s]``    RW      [8:0] block-table entry of block 0 of sequence s
0x108 + 16s      ``FACTOR[s]``  RW      [31:0] FP32 score factor of sequence s
0x10C + 16s      reserved       RO      reads 0
0x800 + 4i       ``BT[i]``      RW      [31:0] page number of block-table entry i, 0 to 511
================ ============== ======= ==========================================================

An event in the cycle of a clearing write to ``ERROR`` sets its bit. An access
to any other address completes with ``apb_pslverr = 1``, returns 0 and changes
nothing. A write to a read-only register is ignored and completes without
error.

Block b of sequence s uses block-table entry ``(BASE[s] + b) mod 512``, so a
context may wrap the end of the table. Entry i is stored in block-table macro
``i mod 2`` at address ``i / 2``.

Where requests meet
-------------------

Descriptor sampling
   A command copies ``LEN``, ``BASE`` and ``FACTOR`` of its sequence into its
   job record at the edge that accepts beat 4. A later write to the descriptor
   affects only later commands. ``K_BASE``, ``V_BASE`` and ``LAYOUT`` are read
   live when each AR is issued, so they must not change while ``STATUS.BUSY``
   is set.

APB write against lookup on the block table
   Lookups and APB accesses share each macro's single port and lookups win.
   An APB access waits for a free cycle of its macro. The order between an
   APB write to entry i and the lookup of entry i by a queued or running job
   is free. Software must change only entries that no queued or running job
   reaches.

AXI write against bank reads
   Never in conflict: the bank schedule gives each bank to exactly one of the
   writer, the K reader and the V reader in every cycle.

Core reset against an APB access
   An access completes with ``apb_pslverr = 1`` and sends no request when
   ``core_rst_n`` is low at the ``apb_clk`` edge that starts its setup phase,
   and is performed when ``core_rst_n`` stays high from that edge to its end.
   An access in the first four ``apb_clk`` cycles after an APB reset follows
   ``core_rst_n`` as it stands at the end of them. An access whose request was
   sent but not acknowledged when the APB side sees the core reset completes
   with ``apb_pslverr = 1``. Such a write may have landed before the reset.
   Registers are reset, so it has no lasting effect, except that a block-table
   write may have landed.

APB reset alone
   The APB side returns to idle. An access in flight on the core side finishes
   there without being repeated, so a write may land.

Core reset alone
   Every queued and running job ends without an end beat. No port takes or
   offers a transfer from the edge at which ``core_rst_n`` is asserted until
   the reset has been released through the synchronizer. Outstanding AXI
   bursts are abandoned, because the router shares ``core_rst_n`` as ARESETn.
   The block table keeps its contents, except an entry whose write overlapped
   the reset.

Zero and partial contexts
   A job with ``LEN = 0`` fetches nothing and sends only its end beat, with
   l = 0 and m = minus infinity. A context that is not a multiple of 16 fetches
   its last tile whole and reads only its valid tokens.

Minimum reset width
   ``core_rst_n`` must stay low for at least four ``apb_clk`` periods and at
   least four ``core_clk`` periods. ``apb_rst_n`` must stay low for at least
   four ``apb_clk`` periods.
