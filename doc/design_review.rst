============================
Erromango-LSU design review
============================

This table records the review of the plan before design work, four further
cases that the specification settles (rows 1 to 4), and the cases that the
protocol models found (rows P1 to P7).
Each row gives a failing case, its severity, the fix now in *Erromango-LSU
plan* and *Erromango-LSU interface* or the reason for having none, and the
run that covers it. The testbench runs are listed in *Erromango-LSU plan*,
section Verification, and the model runs and their broken variants (FAULT)
in *Erromango-LSU protocol models*. Where a row has no fix, the duty that
replaces it is stated in *Erromango-LSU interface* and *Erromango-LSU
integration notes*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The set index left on ``dcx`` straight from the adder in C1, while the
       way select left on ``dca`` in C3. For loads A then B to different
       sets, the data cache paired B's index with A's way and returned the
       wrong quadword to A.
     - high
     - ``dcx`` is driven from a register loaded at the end of C1, so the
       index is seen in C2, the access in C3 and the quadword in C4. The
       latency stays at six cycles.
     - Workload run, whose data-cache model pairs the index of cycle n with
       the access of cycle n+1, with back-to-back loads to different sets,
       and a bench assertion on the one-cycle spacing.
   * - R2
     - The result bus carried no replay cause. An 8-byte load at
       ``EA[3:0]`` = 0xC crosses a quadword, is replayed and is sent again
       unchanged for ever, and with the error queue full its report is
       dropped, so nothing says why.
     - high
     - ``resP_cause`` is added. The issue unit resends every replayed
       operation and splits a crossing one. Reports carry the operation tag
       and serve as a log and a request channel, so a dropped report costs
       one more replay. Each ``issP_id`` has one dropped mark, shared by
       both pipes, in two generations, and while an older mark is left the
       last free queue entry is kept for a report with an older mark. An
       operation keeps its id until it completes or is split, and no two
       operations in flight share one.
     - Sizes and crossings run with ``err_ready`` held low, in which every
       operation completes after its resends. Runs ``report_starve``,
       ``report_phases``, ``report_slow`` (a consumer that takes one report
       in every 7 cycles) and ``report_handover`` (an operation resent on
       the other pipe) hold TLB and directory entries for operations whose
       reports meet a full or nearly full queue, and every operation
       completes; the last three also run with ``DIR_WAYS`` = 6. The formal
       check ``queue_marks`` proves the marks, ranks and kept entry on the
       RTL. The message model checks that no operation is replayed for
       ever, with one pending report. The pipeline model checks, for 3
       operations on free traffic, that an operation with an older mark is
       dropped in at most 2 intervals between transfers, and for up to 5
       operations in a round of 4 cycles, resent on either pipe, with a
       consumer that takes a report once every 1 to 4 cycles, that no
       operation is dropped in more than max(1, 2 (n - 1)) successive rounds
       for n operations. No bound is checked for the design's period of 7
       and its 64 ids.
   * - R3
     - The directory state flip-flops (valid, absolute bits 13:12) had no
       check. An upset in abs12 of a valid way gives a clean match for
       another line and returns its data silently.
     - high
     - One odd parity bit per state entry, checked on every entry of the
       set beside the compare. A parity error replays and is reported, and
       injection can flip the bit.
     - ECC and parity run, with injected state parity errors, checking the
       replay, cause, report and counter.
   * - R4
     - Each word that the compare read was checked, so one stuck bit in a
       TLB word or directory half replayed every lookup of its set, and the
       page or line could never complete.
     - high
     - An error in an invalid entry is ignored. The state valid bit decides
       for a directory half, and the corrected valid bit for a TLB word. The
       core invalidates a word whose error returns after a rewrite.
     - ECC and parity run, with a persistent error in an invalid way while
       the other ways still hit, and a valid word with a persistent error
       whose replays stop once it is invalidated.
   * - R5
     - Reset left the SRAM contents undefined. About half of random words
       decode as double errors, so each power-on gave false uncorrectable
       reports and the first access had no defined outcome.
     - high
     - A 128-cycle sweep writes zero, a codeword, to all TLB and directory
       word after the core reset. ``fill_ready`` stays low and operations
       replay with NOT_READY until it ends. Clock gates are open while their
       registers' reset is asserted.
     - Core reset run, with an access in the first permitted cycle and in
       the first cycle after the sweep, on the RTL and the netlists from a
       random start. The four-state reset simulation.
   * - R6
     - The 6 um directory channels faced 416 pins and had to hold four ways'
       checks and compares and about 1,400 hold buffers, 172 um2 of cells in
       168 um2.
     - medium
     - The channels are 10 um wide and the macro block about 54 um, with
       hold buffers counted in each channel's budget.
     - Channel density and hold-buffer count after the clock tree, in the
       placement run record. The floorplan check holds the channel widths.
   * - R7
     - The IR budget took only the stated macro powers (44 mW). Sign-off
       also adds the macros' Liberty clock power, 2.4 mW per clock pin at
       full rate, and about 104 mW of macro power gave about 3.4% drop on a
       grid sized for 2% at 120 mA.
     - medium
     - The register files' write clocks are gated by the write enable, and
       the grid is designed for 2% drop at 150 mW.
     - Sign-off IR-drop check on the routed database, and a drop estimate at
       the floorplan.
   * - R8
     - The sign-off limits hold no figure for insertion delay (350 ps) or
       skew (80 ps), and sign-off's clock latency and skew count only
       registers, leaving out the SRAM clock pins, which are the far sinks.
     - medium
     - None in the limits. The project's clock check measures both over
       every sink at SS.
     - The clock check, seen to fail once on a bad input.
   * - R9
     - The cell limit is 96,000, twice the 48,000 estimate, so the size
       check passes up to 144,000 synthesized cells.
     - low
     - None. The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned size is corrected
       from the first full-size synthesis, and the placed count is reported
       against 48,000.
     - Cell count of the first synthesis, in its run record.
   * - 1
     - A flipped valid bit in an invalid TLB entry gave a false hit on a
       matching raw tag.
     - high
     - The hit is qualified by the valid bit after single-bit correction,
       and the errors of an invalid way are ignored.
     - Directed step in the ECC and parity run.
   * - 2
     - The 2-bit power-of-two size left the issue unit unable to split a
       quadword-crossing operation into parts of other byte counts, and it
       had no EA to split at.
     - high
     - ``issP_size`` is a 3-bit byte count minus one, and a replayed
       operation returns its EA in ``resP_data``.
     - Directed step in the sizes and crossings run.
   * - 3
     - One absolute line valid in two directory sets (two values of
       ``EA[13:12]``) returns stale data.
     - high
     - A rule binding on the core, stated in *Erromango-LSU interface*,
       section Aliasing rule. The LSU does not detect a violation, and this
       stays a stated limitation.
     - The testbench's core model obeys the rule and checks its own fill
       stream in the misses, fills and collisions run and the random run.
   * - 4
     - An operation issued just after ``rst_n`` rose was lost, because the
       reset synchronizer still held the pipe in reset.
     - medium
     - The first permitted issue cycle is specified, at the 5th rising
       ``clk`` edge after ``rst_n`` rises.
     - Directed step in the core reset run, and a bench assertion that
       ``issP_valid`` is low before that cycle.
   * - P1
     - Without the replay of C1 = W - 1 of a directory command, a lookup of
       set s with C1 = W - 1 of a DIR_INVALIDATE hits the old entry and sends
       its access in W + 1, after the entry changed at the end of W, so the
       data cache may have reused the way.
     - high
     - None in the LSU, which has the replay. The last access that names the
       old entry is sent in W and its quadword returns in W + 1. The data
       cache keeps the old line until then, and the core does not reuse the
       way before the access of cycle W has been served.
     - Pipeline model, FAULT 2, and its cover of a hit with C1 = W - 2 that
       sends its access in W. Misses, fills and collisions run, with fills
       against lookups in every relative cycle.
   * - P2
     - A TLB command replays only C1 = W. A lookup with C1 = W - 1 of a
       TLB_INVALIDATE still uses the old translation, sends its access in
       W + 1 and its result in W + 4. A core that reuses the frame at once
       lets that access reach the frame's new contents.
     - medium
     - None. The stale access is correct inside the LSU. The core allows for
       it when it retires a translation, for example by reusing the frame
       no earlier than 5 cycles after W.
     - Pipeline model, cover of a hit whose TLB entry changes before its
       access (no broken variant). Misses, fills and collisions run, with
       fills against lookups in every relative cycle.
   * - P3
     - A double error that includes the valid bit of a valid TLB entry reads
       as invalid and gives TLB_MISS with no ECC report, or a hit in the
       other way. In an invalid entry it reads as valid and gives
       TLB_ECC_DOUBLE. A core that ignores a TLB_MISS for a page it has
       mapped leaves the operation replaying for ever.
     - medium
     - None. The corrected valid bit decides "invalid", as specified. On a
       TLB_MISS for a page that it holds as mapped, the core rewrites that
       way in place and installs no second copy.
     - Pipeline model, valid-bit check and its cover. Message model,
       FAULT 3. ECC and parity run, with a double error that includes the
       valid bit in a valid and in an invalid entry.
   * - P4
     - Each replay pushes its own report, so one miss is reported several
       times. A core that installs a page for every TLB_MISS report puts a
       second copy into the other way, and the next lookup gets TLB_MULTI.
     - medium
     - None in the LSU. A page may be valid in at most one TLB way of its
       set, a rule binding on the core and stated in *Erromango-LSU
       interface*, section TLB copies.
     - Message model, FAULT 4. No testbench run, because the duty lies in the
       core.
   * - P5
     - A core that serves each miss at once can take an entry that it has
       just filled for one operation before that operation uses it. Two
       operations that need one entry (two lines of one set, or two synonyms
       of one line) then take it from each other without progress.
     - high
     - None in the LSU. The core holds an entry that it filled for a missing
       operation until that operation completes or is split. The parts of a
       split operation carry distinct tags, so that the core can tell them
       apart.
     - Message model, FAULT 5, and its liveness check. No testbench run,
       because the duty lies in the core.
   * - P6
     - The aliasing rule's invalidation is not enough alone. If the core
       copies the line into another set before the accesses that hit the old
       entry have been served, a store lands in the old copy, or a hit reads
       a way that holds another line, and a later load returns old data.
     - high
     - None in the LSU. The core fills the line into another set only after
       the access of cycle W of the DIR_INVALIDATE has been served.
     - Message model, FAULT 2 (and FAULT 1 for the missing invalidation). No
       testbench run, because the duty lies in the core.
   * - P7
     - STATE_PARITY is checked on every entry of the set, so an upset in the
       state bits of an unused entry replays every lookup of the set until
       the entry is rewritten.
     - low
     - None. The state flip-flops have no hard faults to avoid, unlike the
       SRAM words, and the parity bit covers the valid bit. The core rewrites
       the reported entry with DIR_INVALIDATE or DIR_INVALIDATE_ALL.
     - Pipeline model, state parity check on an invalid entry, and the
       message model's liveness check with the core's rewrite (no broken
       variant). ECC and parity run, with state parity in an invalid way.


Byte sign-extension ECO
=======================

The change and its plan (*Byte sign-extension ECO*) were reviewed by working
the rewire through the netlist of release 1.0 (rows E1 to E4), and the
specification text, with the *Extension parity ECO* that it builds on, by a
reviewer who had no part in it (rows B1 to B5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The frozen check counts no rewired cell, so a goal built from its
       figures reads 0% for 14 rewired cells.
     - medium
     - ``scripts/check_rewired.py`` counts the cells whose pin-to-net map
       differs from the start netlist and fails at 1%. The ECO stage counts
       them too.
     - ``make byte-eco-checks``, with its planted fault (a netlist with pins
       A and B renamed, which the check must fail).
   * - E2
     - An RTL patch that selects byte 0's sign on ``size == 0`` differs from
       gates that select on ``c5_size[1]`` and then ``c5_size[0]`` when
       ``c5_size`` is 4 and ``c5_extend`` is 1, a state that no operation
       reaches, and the equivalence check compares from any register state.
     - high
     - The patch selects on ``c5_size[1]`` and then ``c5_size[0]``.
     - Register comparison of ``make byte-eco`` and the sign-off ``equiv``
       check.
   * - E3
     - A Vt swap, resizing or buffering changes a master or adds a cell, which
       a metal-only change forbids.
     - high
     - The level has none of them.
     - Sign-off ``frozen`` check (``base_layers``) and the goal on
       ``cells_added``.
   * - E4
     - In the extension parity ECO the router also rerouted the clock trunk,
       which moved insertion by 6 ps and changed M6 and M7.
     - medium
     - A scratch routing session holds every other net as special wiring and
       routes the changed nets alone. The stage fails if any other net's
       routing differs from the start.
     - ``make byte-eco`` (net comparison), the clock check of ``make
       byte-eco-checks`` and hold at FF before and after in the run record.
   * - B1
     - In pipe 1 the AO21 spare sits under M2 wires of the TLB data words
       that the ECO keeps. Its B pin is crossed by three M2 tracks, two of
       them kept wires, and its other pins leave one free track between
       them, so the router cannot reach it (it left one short on that pin).
     - high
     - The low input of the sign gate is built as OAI21(``c5_size[0]``, b0,
       NAND2(``c5_size[0]``, low)), which needs no AO21, and each kind's
       spares are taken in order of the fewest kept M2 shapes over the cell.
       The stage fails on any router violation.
     - ``make byte-eco`` (0 router violations, net comparison) and the
       sign-off ``routing`` check.
   * - B2
     - The interface text says ``issP_signed`` is ignored for byte loads. An
       issue unit that sends an unsigned byte load with ``issP_signed`` = 1
       gets 0xFFFF_FFFF_FFFF_FF80 for 0x80 after the ECO.
     - medium
     - *Byte sign-extension ECO*, section Function, states the new rule for
       ``issP_signed`` and that the core must drive it low for an unsigned
       byte load.
     - ``byte_sign`` run (unsigned byte loads with bit 7 set).
   * - B3
     - The text gave the wrong reason why split parts do not change. A 2-byte
       load at ``EA[3:0]`` = 15 is sent as two 1-byte parts.
     - low
     - The parts stay zero-extended because the issue unit sends them with
       ``issP_signed`` = 0, which the text now says.
     - Sizes run (split loads, joined and extended by the core model).
   * - B4
     - The text gave no expected register comparison, no timing of the sign
       path, and did not say which nets feed the spares.
     - low
     - Added: the registers that differ, the nets that the spares take, and
       the slack of the changed paths.
     - Register comparison and the run record.
   * - B5
     - The target table said the reset check runs on the new database and
       described the planted fault wrongly.
     - low
     - Corrected.
     - Reading of ``eco/byte_sign.inc``.
