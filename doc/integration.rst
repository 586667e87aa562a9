==================================
Erromango-LSU integration notes
==================================

Erromango-LSU is the two-pipe load-store address unit of one core. It sits
between the issue unit (west), the data cache (east), the result bus (north)
and the core's miss and recovery logic, register host and test access
(south). It is delivered as a hardened flat block. These notes list what
you must provide and what the surrounding logic must do. The port-level
behaviour is specified in *Erromango-LSU interface*, and the implementation
in *Erromango-LSU plan*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Signal
     - Pin side
     - What to provide
   * - ``clk``
     - south-west corner
     - Core clock at 900 MHz from the core's clock spine. The block's
       tree adds up to 350 ps of insertion delay (300 ps target) at SS. In
       shift mode, 100 MHz.
   * - ``rp_clk``
     - south
     - Register-port clock at 200 MHz, asynchronous to ``clk``. In shift
       mode, 100 MHz.
   * - ``rst_n``
     - south-west corner
     - Core reset, active low, at least 4 ``clk`` cycles long with ``clk``
       running.
   * - ``rp_rst_n``
     - south
     - Register-port reset, active low, at least 4 ``rp_clk`` cycles long
       with both clocks running. After power-up, it must have met this
       length before ``rst_n`` rises.

Both resets may be asserted at any time, alone or together, and each is
synchronized inside the block. The port delays of the block count from the
mean clock arrival at its registers, so the block's insertion delay is not
part of the port budgets. The budgets are listed in *Erromango-LSU plan*,
section I/O budgets.

After ``rst_n`` rises, the first operation may be presented in the cycle
that ends at the 5th rising ``clk`` edge, so ``issP_valid`` must stay low
while ``rst_n`` is low and for the 4 cycles after it rises. The block then
clears its TLB and directory with a 128-cycle sweep. ``fill_ready`` rises
when the sweep is done, and until then every operation comes back replayed
with NOT_READY. After ``rp_rst_n`` rises, the register host may raise
``rp_req`` from the 3rd rising ``rp_clk`` edge on.


Issue unit
==========

The issue unit must do the following.

- Send an operation with ``issP_valid`` and its operands, byte parity and
  residues in any cycle. The issue port has no back-pressure.
- Wait for ``fill_ready`` after a core reset before it issues work that must
  complete. An operation issued earlier comes back with NOT_READY.
- Resend every operation that comes back with ``resP_replay`` = 1, whatever
  its cause. The LSU keeps no copy of a replayed operation.
- Split an operation that comes back with CROSSING, using the EA that
  ``resP_data`` returns. With n bytes at the EA and o = ``EA[3:0]``, the
  first part is 16 - o bytes at the EA and the second part is the remaining
  bytes at the next quadword. A convenient way is to send the EA as the base
  (with its parity and residue), an index of 0, and a displacement of 0 for
  the first part and 16 - o for the second, in the same mode.
- Give the two parts of a split operation different ``issP_id`` values, so
  that their results and reports, and the miss logic's hold on an entry, can
  be matched to each part.
- Resend an operation with its own ``issP_id``, on either pipe, and give no
  other operation that id until the operation completes or is split. The
  error queue keeps its dropped marks by id, so an operation whose id
  changes, or whose id another operation shares, has no bound on its
  dropped reports.
- Send the parts of a load with ``issP_signed`` = 0, join them with the
  first part as the more significant bytes, and extend the joined value
  itself. The LSU zero-extends parts of 3, 5, 6 and 7 bytes.
- Match results to operations by ``resP_id``, because a replayed operation
  returns in its C6 like any other.

An error report for an operation can reach the error port before, together
with or after its result, or not at all, so the issue unit acts on the
result bus alone.


Data cache
==========

The data cache receives the set index (``dcxP_*``) in C2 and the absolute
address and one-hot way (``dcaP_*``) one cycle later in C3. It must pair the
index of cycle n with the access of cycle n+1, and drop an index that is not
followed by a valid access. For a load it returns the quadword with byte
parity on ``dcqP_*`` in the next cycle, C4, with the byte at address offset
k in ``data[8k+7:8k]``. The LSU does not check the returned parity but
carries it to the result, where the consumer checks it. For a store the LSU
takes no quadword.

When a directory command changes an entry at the end of its cycle W, an
access that names the old contents can still arrive in W, and its quadword is
due in W + 1. Keep the old line in that way until you have served that
access.


Miss and recovery logic
=======================

The core's miss and recovery logic owns the contents of the TLB and the
directory. It writes them through the fill port, which updates both pipes'
copies together. Its duties are as follows.

- Refill on TLB_MISS and DIR_MISS reports with TLB_WRITE and DIR_WRITE.
  Each replay reports again, so one miss can arrive as several reports.
  Act on the tables as they will stand once your earlier commands have
  executed, and keep each page valid in at most one TLB way of its set
  (*Erromango-LSU interface*, section TLB copies). Writing a page for every
  TLB_MISS report gives TLB_MULTI.
- On a TLB_MISS for a page that you hold as mapped, rewrite that way in
  place. A double error that includes the valid bit makes a valid entry read
  as invalid, and it is not reported as an ECC error. A TLB_MISS for a page
  whose TLB_WRITE has not yet executed needs no further command.
- Hold an entry that you have filled for a missing operation until that
  operation completes or is split (*Erromango-LSU interface*, section Forward
  progress). Defer a miss that would take the entry. Without this, two
  operations that need one entry can take it from each other without end.
  A report can still be queued after its operation has completed and its id
  has been reused, so match a report by ``err_pipe``, ``err_id`` and
  ``err_address``.
- Obey the aliasing rule of *Erromango-LSU interface*, section Aliasing
  rule. Before a line is written into another set or way, the old entry must
  be invalidated with DIR_INVALIDATE, transferred ahead of the DIR_WRITE. The
  LSU does not detect a violation, which would let the data cache return
  stale data.
- After a directory command that changes an entry in cycle W, wait until the
  access of cycle W has been served before you load another line into that
  way or copy the line into another set. That access is the last one that can
  name the old contents.
- When you retire a translation with TLB_INVALIDATE or TLB_WRITE in cycle W,
  a lookup made one cycle earlier still uses it. It sends its access in
  W + 1 and its result in W + 4, so reuse the frame no earlier than W + 5.
- Remove duplicate entries reported as TLB_MULTI or DIR_MULTI.
- Rewrite a word reported with an ECC error (TLB_ECC_SINGLE, TLB_ECC_DOUBLE,
  DIR_ECC_SINGLE, DIR_ECC_DOUBLE) from its own record of the entry, using
  ``err_way`` and the set from ``err_address``. The LSU never corrects a
  stored word. If the error returns after the rewrite, invalidate the entry
  and stop allocating that word.
- Rewrite or invalidate the state entry named by ``err_way`` after a
  STATE_PARITY report. The entry can be one that holds no line, because
  parity is checked on every entry of the set. Lookups of the set replay
  until DIR_INVALIDATE or DIR_INVALIDATE_ALL rewrites it.
- Space out TLB commands. Each one replays every lookup of both pipes in its
  write cycle, and each directory command replays the lookups of its set in
  two cycles.

After a core reset the TLB and the directory are empty.


Error port
==========

The error port is a log and a request channel for the miss and recovery logic.
It is a valid/ready port with a four-entry queue behind it. You may hold
``err_ready`` low for as long as you need. When the queue is full, new reports
are dropped and counted in DROPPED_REPORTS, but the operation is still
replayed on the result bus. A dropped report therefore costs one more replay,
and the replayed operation reports again. While an operation with an older
dropped mark is waiting, the queue keeps its last free entry for such
operations. So while you take reports, at whatever rate, an operation that
keeps reporting gets a report into the queue within a bounded number of
replays. The bound grows with the gaps between your transfers, and it needs
the issue unit to keep each operation's id (see Issue unit). NOT_READY and
FILL_COLLISION need no action and are never reported. The fields and the queue
rules, with the marks, are in *Erromango-LSU interface*, section Error
reports.

Register port
=============

The register host uses a four-phase request and acknowledge handshake on
``rp_clk`` with an 8-bit word address and 32-bit data. Raise ``rp_req`` with
``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, wait for ``rp_ack``, take
``rp_rdata`` for a read, drop ``rp_req``, and wait for ``rp_ack`` to fall
before the next request. There is no fixed latency, because the handshake
crosses to ``clk`` and back through synchronizers, and a request made during
a core reset is acknowledged after the reset ends. The register map, error
injection and counters are in *Erromango-LSU interface*, section Register
port. Input and output delays on these pins are budgeted at 40% of the
``rp_clk`` period.


Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Port
     - Functional value
     - Use
   * - ``scan_en``
     - 0
     - 1 in shift mode. It enables shifting, opens the clock gates and holds
       the SRAM and register-file enables off.
   * - ``test_mode``
     - 0
     - 1 in test. It bypasses both reset synchronizers, so the reset pins act
       directly.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - any
     - 16 chains, 15 on ``clk`` balanced within 10% and 1 on ``rp_clk``.
       The chain order and the index of the ``rp_clk`` chain are those of
       the scan-inserted netlist.

The block has two timing modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 100 MHz.


Hand-off views
==============

``make handoff`` builds the hand-off views from the routed database of
``lsu`` into ``build/lsu/handoff/``, and ``make eco-handoff`` builds those of
the ECO database into ``build/lsu_eco/handoff/``; each fails when a view is
missing or empty. Each timing model is written in a session that holds only
its own corner. *Erromango-LSU hand-off note* gives the released block's
outline, clocks, final timing, ECO, power and what rests on estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``erromango_lsu.gds``
     - Layout of the block, streamed with the platform's layer map.
   * - ``erromango_lsu.lef``
     - Abstract with outline, pins and blockages; supply pins on M9.
   * - ``erromango_lsu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the block in ``func`` mode at each corner. The
       models carry no input driver, so that the chip's timing adds its
       own.
   * - ``erromango_lsu.v``
     - Verilog netlist after scan insertion, clock tree, routing and the
       hold repair on the routed database, without filler, decap and tap
       cells.
   * - ``erromango_lsu.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so
       the file serves every corner.
   * - ``erromango_lsu_func.sdc``, ``erromango_lsu_shift.sdc``
     - Constraints of each mode, with the port budgets' reference points
       written out, so that the files stand without the sign-off command.
   * - ``NOTE.txt``
     - Sign-off verdict, outline, cell count, power, IR drop and worst
       slack by mode and corner; for ``lsu_eco`` also the instance count
       of the ECO.

The ECO database, level ``lsu_eco``, keeps the outline, the pins and
the macro placement of ``lsu``, so its views replace those of ``lsu`` without a
change to the chip floorplan.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Side
     - Ports
   * - West
     - ``iss0_*``, ``iss1_*``
   * - East
     - ``dcx0_*``, ``dcx1_*``, ``dca0_*``, ``dca1_*``, ``dcq0_*``,
       ``dcq1_*``
   * - North
     - ``res0_*``, ``res1_*``
   * - South
     - ``fill_*``, ``err_*``, ``rp_*`` (``rp_clk`` and ``rp_rst_n``
       included), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - South-west corner
     - ``clk``, ``rst_n``

Signals use M1 to M7 only. M8 and M9 carry power, and the supply pins are on
M9.
