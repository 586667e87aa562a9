===================
Erromango-LSU plan
===================

Erromango-LSU is the two-pipe load-store address unit of a mainframe
processor core. The processor chip carries eight cores with one unit each.
Each pipe adds a base, an index and a displacement to form the effective
address (EA), translates it in its TLB, looks it up in its copy of
the L1 directory, and hands the data cache a set index, an absolute address
and a one-hot way select. It then aligns, extends and checks the returned
operand. The unit is implemented flat in ASAP7 at 900 MHz with 16 SRAM
macros and about 48,000 placed standard cells (estimate).

This plan is the specification of the implementation. The behaviour at the
ports and registers is specified in *Erromango-LSU interface*, and the
integration duties of the chip are in *Erromango-LSU integration notes*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top module
     - ``erromango_lsu``
   * - Sign-off levels
     - ``lsu`` (the frozen design), ``lsu_eco`` (the ECO database),
       ``lsu_byte_eco`` (the metal-only byte sign ECO on ``lsu_eco``)
   * - Clocks
     - ``clk`` (1111 ps), ``rp_clk`` (5000 ps, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core domain), ``rp_rst_n`` (register-port domain), both
       active low
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Corner for the limits
     - SS, 0.63 V, 100 C
   * - Directory ways
     - ``DIR_WAYS`` = 8. The RTL also elaborates at 6, with three register
       files per pipe and 14 macros in all. The value is fixed with the
       outline at RTL freeze.


Pipeline
========

Each pipe is a fixed-latency pipeline without stalls. An operation that
cannot complete is replayed, and the issue unit sends it again.

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - Cycle
     - Logic
     - Registers loaded at the end of the cycle
   * - C0
     - Operands at the west pins.
     - Operand registers.
   * - C1
     - Three-input adder (a carry-save stage, then a carry-propagate adder).
       ``EA[18:12]`` goes to the TLB SRAM address pins and ``EA[13:8]`` to
       the directory read address pins, and the SRAMs read at the end of
       C1. Operand parity check, residue prediction.
     - ``EA[13:4]`` for ``dcx``, the 64-bit sum, the predicted residue.
   * - C2
     - ``dcx`` driven from its register. SEC-DED syndromes of the 4 TLB
       words and the ``DIR_WAYS`` directory halves, TLB tag compares,
       2 x ``DIR_WAYS`` directory compares, way select. Residue check of
       the sum.
     - Absolute address and parity, one-hot way, the 14 condition flags,
       the way and syndrome of each error class.
   * - C3
     - Priority encode of the flags in the error-and-replay controller.
       ``dca`` driven, with valid suppressed for a replayed operation.
     - Report queue, counters.
   * - C4
     - Quadword return at the east pins.
     - Return register (144 bits).
   * - C5
     - Byte rotator, extension, parity prediction.
     - Result register.
   * - C6
     - Result register drives the north pins.
     -

The EA reaches the SRAM address pins in the cycle after the operands are
registered. The TLB and directory read, the compares and the way select fit
in the next cycle. Load data is in the result register at the end of C5,
within six cycles of operand arrival, and it is on the result bus in C6. Two
operations enter and two results leave per cycle.


Structures
==========

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Structure
     - Per pipe
     - Organization
   * - TLB
     - 4 x ``fakeram7_128x64`` (single port)
     - 2 ways of 128 sets, indexed by ``EA[18:12]``. Each way has a tag word
       and a data word, each with 57 payload bits and 7 check bits.
   * - Directory
     - 4 x ``fakeregfile_64x64`` (1R1W)
     - 8 ways of 64 sets (256-byte lines), indexed by ``EA[13:8]``. Word k
       holds ways 2k and 2k+1, written with the bit mask. Each half has 26
       payload bits and 6 check bits.
   * - Directory state
     - 64 x 8 x 4 = 2,048 flip-flops
     - Valid bit, absolute bits [13:12] and an odd parity bit per entry.

Pages are 4 KB and the absolute address is 40 bits. Absolute bits [13:12]
come from translation and can differ from the set index bits ``EA[13:12]``.
The directory compare therefore needs them, and the 32-bit half has no room
for them, so they are kept in the state flip-flops with the valid bit. The
codes, word layouts and lookup rules are given in *Erromango-LSU interface*,
section TLB and directory. An ECC error in an invalid entry is ignored, so
that a hard fault in an unused word cannot block its set. The LSU never
corrects a stored word in place.


Modules and shared units
========================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``lsu_pipe``
     - One pipe, instantiated twice (``PIPE`` = 0, 1).
   * - ``lsu_replay_ctrl``
     - Error-and-replay controller. It takes both pipes' C3 flags, returns
       the replay and cause to each pipe in the same cycle, queues reports
       (4 entries, two pushes and one pop per cycle), drives the error port
       and gives the counter events.
   * - ``lsu_fill``
     - Fill port, initialization sweep, SEC-DED encoders (one set for both
       pipes), error injection per pipe copy, and the write ports to both
       pipes.
   * - ``lsu_regs``
     - Core-side registers, counters, injection control, status, and the
       core side of the register-port handshake.
   * - ``lsu_rp_bridge``
     - ``rp_clk`` side of the register-port handshake.
   * - ``lsu_tlb_ram``, ``lsu_dir_ram``
     - Wrappers of the two macros. They hold the enables off while
       ``scan_en`` is high, and ``lsu_dir_ram`` gates its write clock with
       the write enable.
   * - ``lsu_clock_gate``
     - Wrapper of ``ICGx2_ASAP7_75t_L``.
   * - ``lsu_sync2``
     - Two-flop synchronizer.
   * - ``lsu_reset_sync``
     - Reset synchronizer, asynchronous assertion and synchronous release,
       bypassed when ``test_mode`` is 1.
   * - ``lsu_pkg``
     - Cause codes, fill commands, register addresses, SEC-DED columns and
       check functions.

Each file in ``rtl/`` holds one module and is named after it.


Clocks, resets and test
=======================

``clk`` runs at 900 MHz and ``rp_clk`` at 200 MHz, asynchronous to each
other. In shift mode both run at 100 MHz. Setup uncertainty is 33 ps and hold
uncertainty 8 ps.

Each domain has a two-flop ``lsu_reset_sync``. These synchronizers are the
only flip-flops with an asynchronous reset, and they are left out of the
scan chains. Flip-flops that hold state (valid bits, directory state,
counters, control) take a synchronous reset from the synchronized reset, and
data registers have no reset, because the ASAP7 scan flip-flop has no
asynchronous reset. In test mode the synchronizers are bypassed, so the tester
controls both resets from the pins.

Clock gates (``lsu_clock_gate``) sit on the operand, address, return and
result registers, the directory state rows, the counters, the fill registers
and the register files' write clocks. Their test enable is ``scan_en``, and
every gate whose registers take a synchronous reset is open while that reset
is asserted.

The register port crosses between the clocks through a request level and an
acknowledge level, each on a ``lsu_sync2``. The request fields load at the
``rp_clk`` edge at which the request level rises and are held until the next
request. The read data loads with each access and is held from the access
that raises the acknowledge level until the request level is seen low. The
core side's request synchronizer and acknowledge level take no reset, so a
raised acknowledge and its read data are kept through a core reset. They
follow the request level, which the register-port reset clears, so after
power-up that reset must have acted with ``rp_clk`` running before the core
leaves reset.

The held buses keep a bound of one ``clk`` period and each asynchronous
reset input a bound of one period of its own clock
(``set_max_delay -ignore_clock_latency``), with the hold check removed and a
written reason in the constraints. No path between the clocks is cut without
a bound.

Full scan uses 16 chains. The ``clk`` flip-flops form 15 chains whose lengths
are balanced within 10%, and the ``rp_clk`` flip-flops form a separate
chain, so no chain crosses a clock domain. At about 6,500 flip-flops
(estimate) a ``clk`` chain holds about 430 and the ``rp_clk`` chain about 80
(estimate). In shift mode the SRAM chip and write enables and the register
files' read and write enables are held off.


Floorplan
=========

Outline
-------

The outline is an upright rectangle twice as tall as it is wide, sized so
that cells and macros fill 53% of the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 8 x ``fakeram7_128x64``, 16.72 x 21.6 um each
     - 2,889 um2
   * - 8 x ``fakeregfile_64x64``, 8.36 x 28.0 um each
     - 1,873 um2
   * - Standard cells
     - 4,200 um2 (estimate)
   * - Cells and macros
     - 8,962 um2 (estimate)
   * - Core at 53%
     - 16,909 um2 (estimate)
   * - Core outline, width x height at 2:1
     - 92 x 184 um (estimate)
   * - Standard-cell area of the first full-size synthesis (33,803 cells)
     - 5,117 um2
   * - Cells and macros (LEF outlines)
     - 9,879 um2
   * - Core outline from that area, at 53% and 2:1
     - 96.66 x 193.32 um, 18,686 um2 (52.9%)
   * - Die outline, with 1.08 um margins in x and 2.16 um in y
     - 98.82 x 197.64 um, 19,531 um2

The outline was recomputed from the measured cell area of the first
full-size synthesis with the same utilization and aspect ratio. The core
width is a multiple of 0.27 um (five sites, one row), so both core edges lie
on the site and row grids. The outline is fixed at RTL freeze and never
grows. The 47% of the core that is left free takes
the scan, clock tree, repair and hold buffers that are added after
synthesis.

Placement
---------

Pipe 0 occupies the north half and pipe 1 the south half, mirrored about the
horizontal centre line. Each half holds its eight macros in a block at the
east edge.

- The four TLB SRAMs form a 2 x 2 group at the outer east corner (north-east
  for pipe 0, south-east for pipe 1). The macro pins are on the west side of
  the LEF, so the west column is flipped (MY) and the east column is
  unflipped (R0), and all pins face a 10 um channel between the columns. The
  TLB checks and tag compares are placed in that channel. The group is
  2 x 16.72 + 10 = 43.44 um wide and 2 x 21.6 + 0.96 = 44.16 um tall. Its
  two rows stand 0.96 um apart, and the directory row stands as far from it,
  because the lowest pin of each SRAM lies within 50 nm of its edge and
  breaks the M4 spacing rule against an abutting macro's obstruction (first
  routed layout, six such violations). The gaps lie inside the macro halo.
- The four directory register files form a row between the TLB group and the
  centre line, in two face-to-face pairs (MY then R0) with a 10 um channel in
  each pair for the directory checks, the compares and the register files'
  hold buffers. Each channel faces 416 macro pins. The pairs abut back to
  back, so the row is 2 x (8.36 + 10 + 8.36) = 53.44 um wide and 28.0 um
  tall. This width sets the macro block at about 54 um.
- The way-select and absolute-address registers are placed on the inner side
  of the block, next to the ``dca`` pins.
- The return registers and rotators of both pipes sit in the band along the
  centre line at the east, beside the ``dcq`` pins. The result registers lie
  on the way north, so that the wire to the north edge is shared between C5
  and C6.
- The operand registers, adders and residue checks of each pipe are placed
  west of its macro block, in a strip about 38 um wide (estimate).
- The fill, error and register-port logic sits along the south edge.

In pipe 1 the mirror turns R0 into MX and MY into R180. The macros take
73.1 um of height in each 92 um half (71.2 um of macros and two 0.96 um gaps), and with the spacing and halos the
macro block is about 80 um tall (estimate). That leaves about 12 um on each
side of the centre line for the registers and rotators of the band
(estimate).

The channels between macros get partial placement blockages, and each macro
has a halo for its hold buffers. Signals route on M1 to M7, and M8 and M9 are
kept for power.

Pins
----

Pins sit only on the edges below. A pin behind a macro is on M6 and routes
over the macro.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 14 14

   * - Edge
     - Interfaces
     - Pins
     - Edge length
     - Average pitch
   * - West
     - Issue, both pipes
     - 372
     - 184 um
     - 0.49 um
   * - East
     - ``dcx``, ``dca``, ``dcq``, both pipes
     - 420
     - 184 um
     - 0.44 um
   * - North
     - Result bus, both pipes
     - 168
     - 92 um
     - 0.55 um
   * - South
     - Fill, error, register port, scan
     - 286
     - 92 um
     - 0.32 um
   * - South-west corner
     - ``clk``, ``rst_n``
     - 2
     -
     -

All edge lengths rest on the estimated outline. The densest edge, the south,
still has about seven M5 tracks (48 nm pitch) per pin.


Clock plan
==========

The clock enters at the south-west corner, and the farthest sinks are the
north-east TLB SRAMs, about 92 + 184 = 276 um away along the edges
(estimate). The tree is built from a root at the corner with a buffered trunk
on M6 and M7 to the centre of each half, and local trees below. The SRAM
and register-file clock pins are on the same tree as the flip-flops. The
root, trunk and tap buffers are SLVT, because the clock of every sink passes
through them, and the rest of the tree is LVT. The
target at SS is 300 ps insertion delay and 60 ps skew, against the limits of
350 ps and 80 ps, which leaves 50 ps and 20 ps of margin.

Port budgets count from the mean clock arrival at the registers, so the
tree keeps the port registers close to that mean. The project's clock
check measures insertion delay and skew over every sink at SS, the macro
clock pins included.


Power plan
==========

M1 and M2 carry the rails, M5, M6 and M7 carry straps that signals share, and
M8 and M9 form the top mesh. The block's supply pins are on M9. Over the
macros, the M5 straps meet the macros' M4 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Source
     - Power
   * - 8 x ``fakeram7_128x64`` at 3 mW
     - 24 mW
   * - 8 x ``fakeregfile_64x64`` at 2.5 mW
     - 20 mW
   * - Liberty clock power of the 16 free-running macro clock pins (8 SRAM
       ``clk``, 8 register-file ``rclk``) at 2.4 mW each
     - 39 mW
   * - Register-file write clocks, gated by the write enable
     - near 0
   * - Macros
     - about 83 mW
   * - Standard cells
     - about 40 mW (estimate)
   * - Total
     - about 123 mW (estimate)
   * - Grid design point
     - 150 mW at 2% static drop

The macro figures are the stated IR-analysis powers. Sign-off adds the
macros' Liberty power, 1.345 pJ on each edge of each clock pin, which is
1.345 pJ x 2 x 900 MHz = 2.4 mW a pin at full rate. Ungated, the eight
write clocks would add another 19 mW, so the register files' write clocks are
gated by the write enable. At 150 mW and 0.7 V each rail carries about
215 mA. The grid is designed for 2% static drop at that point, against the 3%
limit. The block is flat, so the whole limit belongs to it. The strap pitch
is set in the power-grid script for the 2% target, and a drop estimate is
taken at the floorplan.


I/O budgets
===========

.. list-table::
   :header-rows: 1
   :widths: 22 9 17 30 22

   * - Interface
     - Edge
     - Outside delay
     - Path inside
     - Inside budget
   * - Issue operands
     - west
     - 445 ps in
     - pins to operand registers
     - 1111 - 445 - 33 = 633 ps
   * - ``dcx``
     - east
     - 390 ps out
     - index register to pins
     - 1111 - 390 - 33 = 688 ps
   * - ``dca``
     - east
     - 500 ps out
     - way and address registers, replay decision, to pins
     - 1111 - 500 - 33 = 578 ps
   * - ``dcq``
     - east
     - 555 ps in
     - pins to return register
     - 1111 - 555 - 33 = 523 ps
   * - Result bus
     - north
     - 555 ps out
     - result register to pins
     - 1111 - 555 - 33 = 523 ps
   * - Fill, error
     - south
     - 390 ps each way
     - pins to registers and back
     - 1111 - 390 - 33 = 688 ps
   * - Register port
     - south
     - 40% of 5000 ps each way
     - pins to ``rp_clk`` registers and back
     - 5000 - 2000 - 33 = 2967 ps
   * - Scan
     - south
     - shift mode only
     - chain ends at 10 ns
     -


Timing budgets
==============

All budgets are at SS with 33 ps setup uncertainty and a 5% derate on cells
and nets. The SRAM views are typical only, so they take a 10% derate, and
the figures derived from them are estimates. The ``fakeram7_128x64`` and
``fakeregfile_64x64`` views give 218 ps from clock to read data and 50 ps of
address setup, which become 240 ps and 55 ps with the derate.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Path
     - Budget
     - What it carries
   * - C1, operand register to SRAM address pins
     - 1111 - 33 - 55 = 1023 ps, less the 5% derate (estimate)
     - Clock to output, the carry-save stage, a 19-bit carry for the TLB
       (14-bit for the directory), about 70 um of wire (estimate) and the
       fan-out to eight macros per pipe.
   * - C1, operand register to the sum register
     - 1111 - 33 = 1078 ps less setup
     - 64-bit carry, residue prediction, operand parity.
   * - C2, index register to ``dcx`` pins
     - 688 ps
     - Clock to output and wire.
   * - C2, SRAM read to way-select register
     - 1111 - 33 - 240 = 838 ps (estimate)
     - About 700 ps of checks, compares and select after wire and setup
       (estimate).
   * - C3, flag registers to ``dca`` pins
     - 578 ps
     - The priority encode and ``dcaP_valid``. The encoder of each pipe must
       be placed beside that pipe's flag registers.
   * - C3, flag registers to report queue and counters
     - 1078 ps less setup
     - Up to about 150 um to the south edge for pipe 0 (estimate).
   * - C4, ``dcq`` pins to return register
     - 523 ps
     - 144 bits per pipe, short wire into the centre band.
   * - C5, return register to result register
     - 1078 ps less setup
     - Rotator, extension, parity prediction and part of the wire north.
   * - C6, result register to ``res`` pins
     - 523 ps
     - The rest of about 90 um of wire (estimate).
   * - Fill cycle A, pins to fill registers
     - 688 ps
     - SEC-DED encoding and injection.
   * - Fill cycle W, fill registers to macro data pins
     - 1023 ps less derate
     - Up to about 180 um to pipe 0's TLB group (estimate).

Vt rule
=======

LVT is the main flavour for cells, flip-flops and clock buffers. SLVT goes
only on paths that need it and stays at 28% of cells or fewer. The clock
trunk is such a path: its four buffers (root, trunk and the two taps) are
SLVT, which takes about 20 ps off the insertion delay of every sink. The SLVT share
is counted on the routed netlist.

SLVT comes in two ways: the resizer's own repair picks it on failing paths,
and after extraction the finish stage swaps the LVT logic cells of any path
that still fails setup at SS for their SLVT twins. A twin has the same
footprint and pins, so the swap moves no cell and no wire; flip-flops, clock
gates and the clock tree's cells are never swapped, and a swap pass that
would take hold below 10 ps in either mode is undone.

Hold margin
===========

Chip-level timing of a flat top reads hold inside a block 4 to 6 ps worse
than the block's own run, so the block keeps at least 10 ps of hold in
every mode and corner, a goal that the sign-off command judges. The route
stage repairs hold to 15 ps on its global-route estimate; after the finish
stage's extraction, a hold repair on the routed database buffers every
endpoint under 18 ps at SS and FF, in ``func`` and then in ``shift``, and
routes only the changed nets and the clock trunk again.


Cell estimate
=============

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Part
     - Estimate
   * - Two pipes' logic (adders, residue, checks, compares, rotators)
     - 18,000 cells
   * - Flip-flops (operands, pipeline, 4,096 directory state bits, counters)
     - 6,500 cells
   * - Directory state read and write logic
     - 7,500 cells
   * - Fill, error, register port, counters
     - 4,000 cells
   * - Synthesis total
     - about 36,000 cells
   * - Placed, with scan, clock tree, repair and hold buffers
     - 48,000 to 50,000 cells
   * - First full-size synthesis, ``DIR_WAYS`` = 8
     - 33,819 cells, 7,072 flip-flops
   * - Trial placement, with scan, taps and repair, before the clock tree
     - 36,825 cells

The sign-off cell ceiling is 96,000, twice the estimate, because synthesis
settings alone can move the count by half. The synthesized design is smaller
than the estimate, mainly because the directory state array shares its
write select with the reset and reads through a decoded AND-OR. At 6 ways
synthesis gives 30,060 cells, further from the estimate, so ``DIR_WAYS``
stays at 8.

RTL freeze
----------

The RTL is frozen from the commit that fixes this outline. The core is
96.66 x 193.32 um (18,686 um2) and the die 98.82 x 197.64 um (19,531 um2),
and both stay as they are.
A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded in the run table.


ECO
===

At freeze, the predicted parity of each extension byte of a sign-extended
2-byte or 4-byte load is the complement of the sign bit, as *Erromango-LSU
interface*, section Result data, specifies. After sign-off this rule is
changed. The predicted parity of every extension byte becomes 1, which is
the odd parity of both 0x00 and 0xFF, in both pipes. The change is taken as
an ECO on the signed-off routed database of ``lsu``. The outline, the pins and
the macro placement are kept, and fewer than 1% of the instances are added or
changed. The frozen design's RTL and scripts stay as they are. The RTL change
is a patch in ``eco/`` that make applies to a copy for the testbench, and the
netlist change is a script on the routed database. The ECO database has its
own sign-off level, ``lsu_eco``, with the same limits and the frozen outline,
pins and macro placement. The ECO's instance count and final timing go into
the hand-off note.

A second change, taken after release 1.0 on the ``lsu_eco`` database with
the spare gates alone and no change of the base layers, sign-extends signed
loads of one byte. Its level is ``lsu_byte_eco`` (*Byte sign-extension
ECO*).


Verification
============

A SystemVerilog reference model and a self-checking top-level testbench are
written from *Erromango-LSU interface*, independently of the RTL. The
testbench runs on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - workload
     - Sustained two-operation traffic with hits only in the measured
       window. Prints ``FIGURE ops_per_cycle`` (at least 2.0) and
       ``FIGURE load_latency_cycles`` (6, from C0 at the pins to C6 on the
       bus), and gives the activity for power. Its data-cache model pairs
       the index of cycle n with the access of cycle n+1.
   * - misses, fills and collisions
     - TLB and directory misses, refill by a core model that obeys the
       aliasing rule, fills against lookups in every relative cycle.
   * - sizes and crossings
     - All sizes and offsets, sign and zero extension, splitting of
       crossing operations with the returned EA.
   * - ECC and parity
     - Injected single and double errors in every word type, errors in
       invalid entries, state parity, operand parity, residue.
   * - core reset
     - Core reset in mid-traffic at its minimum length, an access in the
       first permitted cycle and in the first cycle after the sweep.
   * - register-port reset
     - Register-port reset in mid-traffic, in each cycle of a transfer.
   * - both resets
     - Both resets together at their minimum lengths, from a random start
       state.
   * - register port
     - All registers, counter reads and writes against events, injection
       control.
   * - random
     - Random operations, fills, errors and register accesses.
   * - error queue
     - Runs ``report_starve``, ``report_phases``, ``report_slow`` and
       ``report_handover``. While the miss logic holds both TLB ways of one
       set (and, in ``report_handover``, the directory ways of one set),
       reports meet a full or nearly full queue in every round of replays,
       with a consumer that takes a report in every cycle or in one cycle
       of every seven, and with an operation resent on the other pipe.
       Every operation must complete. ``report_handover``,
       ``report_phases`` and ``report_slow`` also run in a build with
       ``DIR_WAYS`` = 6.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Two Murphi models check the replay, fill and error-report protocol before
the RTL is written. The message model covers the issue unit, the replay and
report path with its queue, and the core's miss logic with its fills. It
treats a message that a state does not expect as an error and checks that
every operation completes and that no stale line is used. The pipeline
model follows a lookup and the fill writes cycle by cycle, with the collision
rules of *Erromango-LSU interface*, section Fill against lookup. Both run
with ``make model`` (rumur, C compiled with ``-O2 -mcx16``), outside CI.

Both models pass, and each of their broken variants fails with its own
error. No LSU rule had to change. The models found the duties of the core
and the data cache below, which the LSU relies on and which *Erromango-LSU
interface* and *Erromango-LSU integration notes* state.

- The data cache keeps the old line of a way until the access sent in W of
  a directory command has been served, and the core neither reuses the way
  nor copies the line into another set before then.
- The core allows for the access that a TLB command leaves behind when it
  retires a translation.
- A page is valid in at most one TLB way, and a TLB_MISS for a page that the
  core holds as mapped is served by rewriting that way in place.
- The core holds an entry that it filled until its operation completes or
  is split, and the parts of a split operation carry distinct tags.
- The core rewrites a state entry reported with STATE_PARITY even when the
  entry is unused, because its set replays until then.

The cases, the runs and the directed tests made from the counterexamples
are in *Erromango-LSU protocol models*.

The project's own checks cover what sign-off does not measure.

- A scan shift simulation passes a pattern through every chain.
- A short four-state simulation (Icarus) shows that no control output is
  unknown after reset.
- A clock check measures insertion delay and skew over every sink at SS,
  the macro clock pins included.
- A floorplan and scan check holds the placed design and the flow settings to
  this plan (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers).
- SymbiYosys proofs on the RTL cover the register port at a core reset
  (``reset_race``, ``read_hold``) and the error queue's dropped marks, kept
  entry and ranks (``queue_marks``).

Each check is seen to fail once on a bad input, and a check that cannot run
fails. The review of this plan before design work is recorded in
*Erromango-LSU design review*.
