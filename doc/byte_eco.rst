=========================
Byte sign-extension ECO
=========================

Release 1.0 sign-extends only loads of 2 and 4 bytes. This ECO makes
``issP_signed`` apply to loads of 1 byte as well, in both pipes, as a
metal-only change of the released ECO database ``lsu_eco``. Only the spare
gates beside each pipe's rotator are used, and no cell is added, removed,
moved or resized. The new level is ``lsu_byte_eco``, with the same limits as
``lsu_eco``.


Function
========

The operation, the rotator and the parity of a loaded byte are as
*Erromango-LSU interface*, section Result data, describes, with the
extension parity ECO applied (*Extension parity ECO*). Let n = size + 1 and s
be bit 7 of result byte n - 1, which is the byte at the lowest address.
Extension bytes are bytes b = n to 7, and they are filled as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Load, not replayed
     - Extension byte
     - Its parity bit
   * - ``issP_signed`` = 1 and n = 1, 2 or 4
     - ``{8{s}}``
     - 1
   * - All others
     - 0x00
     - 1

Loads of 3, 5, 6, 7 and 8 bytes, unsigned loads, stores and replayed
operations do not change. A store or a replayed operation returns its EA and
the EA's parity in every byte, whatever ``issP_signed`` is. A split load can
have 1-byte parts (a 2-byte load at ``EA[3:0]`` = 15 is sent as two), and
they stay zero-extended because the issue unit sends every part with
``issP_signed`` = 0 (*Erromango-LSU integration notes*, section Issue unit).

This replaces the ``issP_signed`` row of *Erromango-LSU interface*, section
Issue port (per pipe), which says that the input is ignored for byte loads. From this
level on, the issue unit must drive ``issP_signed`` low for an unsigned byte
load. Byte 1 is now an extension byte of a signed byte load, and its parity
bit is 1 as for every extension byte.

For example, a signed 1-byte load at ``EA[3:0]`` = 5 with dcq byte 5 = 0x80
returns ``resP_data`` = 0xFFFF_FFFF_FFFF_FF80, ``resP_parity[0]`` =
``dcqP_parity[5]`` and ``resP_parity[7:1]`` = 0x7F. With dcq byte 5 = 0x7F it
returns 0x7F and the same parity bits. Before the ECO both return the
loaded byte zero-extended.


Logic change
============

Two signals of ``lsu_align`` change in each pipe. The flip-flops drive QN, so
the gates see inverted register outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Signal
     - Release 1.0
     - After the ECO
   * - ``extend_next`` (C4)
     - ``~return_ea & signed & size[0] & ~size[2]``
     - ``~return_ea & signed & ~size[2] & (size[0] | ~size[1])``
   * - ``sign`` (C5)
     - ``c5_extend & (c5_size[1] ? b3 : b1)``
     - ``c5_extend & (c5_size[1] ? b3 : (c5_size[0] ? b1 : b0))``

Here bk is ``rotate_by_1[k][7]``, bit 7 of result byte k before extension.
Against the netlist of ``lsu_eco``, the next state of ``c5_extend`` and of
``result_data[63:8]`` changes in each pipe, 114 registers in all, and no
other register.
The RTL patch writes the sign with ``c5_size[1]`` first and ``c5_size[0]``
second, as the gates select it. The equivalence check compares next states
from any register state, and a form that tests ``c5_size == 0`` would differ
from the gates when ``c5_size`` is 4 and ``c5_extend`` is 1, a state that no
operation reaches.

In the released netlist, ``extend_next`` is a NOR3 of ``~size[0]``,
``~signed`` and NAND2(``~return_ea``, ``~size[2]``). Its ``~size[0]`` input
becomes ``~size[0] & size[1]``, which is NOR2(INV(``~size[0]``),
``~size[1]``). The sign is OA21(``~c5_size[1]``, b3, AOI21(``~c5_size[1]``,
low, ``~c5_extend``)), where low is the inverted b1. Its low input becomes
``c5_size[0] ? low : ~b0``, which is OAI21(``c5_size[0]``, b0,
NAND2(``c5_size[0]``, low)) with ``c5_size[0]`` from INV(``~c5_size[0]``).
The hold repair can put delay buffers between a flip-flop and these gates,
so the stage traces each pin back through buffers. The first inverter takes
the net on the NOR3 pin, behind its hold buffer where there is one, so that
the buffer's delay stays in the path. The second takes the QN net of
``c5_size[0]``, and b0 is the net ``data_next[7]`` ahead of the buffers that
drive ``result_data[7]``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Spare
     - Inputs
     - Output
   * - INVx1
     - ``~c4_size[0]``
     - ``c4_size[0]``
   * - NOR2x1
     - ``c4_size[0]``, ``~c4_size[1]``
     - ``~c4_size[0] & c4_size[1]``, to the NOR3 of ``extend_next``
   * - INVx1
     - ``~c5_size[0]``
     - ``c5_size[0]``
   * - NAND2x1
     - ``c5_size[0]``, low
     - ``~(c5_size[0] & low)``
   * - OAI21x1
     - ``c5_size[0]`` and b0 (A1, A2), the NAND2 output (B)
     - ``c5_size[0] ? low : ~b0``, to the AOI21 of ``sign``

An AO21 with a NOR2 gives the same low input, and each pipe has one AO21.
In pipe 1 of the earlier layout, though, the AO21's B pin and the pins of the first NAND2 lie under
M2 wires of the TLB data words that the ECO keeps, and the router found no
way in. Kept M2 wires over a spare can block it, so each kind's spares are
taken in order of the fewest M2 wire segments and via landings over the cell.
Each pipe keeps one NOR2, one NAND2, two XOR2 and one AO21 spare, and its
TIEHI. The ECO rewires the five spares and two start cells of each pipe (the
NOR3 and the AOI21), 14 cells in all.


Layout change
=============

``flow/byte_eco.tcl`` finds the cells and nets of each pipe by query from the
registers, and fails if the structure above is not there. It moves the spare
inputs off their tie-low net, connects the inputs and outputs, and moves one
input of each start cell. The changed nets are the new ones, those that gain
or lose a pin, and each pipe's tie-low net, whose wires reached the moved
spare inputs. Only these lose their wires.

The router moves neighbouring wires and the clock trunk to clear its own
violations, which in the extension parity ECO moved clock insertion by 6 ps
and changed M6 and M7. To hold every other wire, a second OpenROAD session
(``flow/byte_eco_route.tcl``) reads the patched layout from the DEF, turns
every other net into a special net whose wires and vias are special shapes,
and routes the changed nets alone. ``flow/def_nets.py`` reads the router's
patches from the DEF, which the wire path iterator leaves out. The main
session then copies the routing of the changed nets into the database and
checks the rules around them with the router's checker, every net regular.
The router places min-area patches beside its vias without holding the
corner spacing of M2 and M3 (20 nm) to the special shapes, so the check
finds patches that meet a kept wire corner to corner. The stage stretches
each such patch across the short side of its marker, so that the patch
faces the neighbour at the line spacing of 18 nm, and checks again, for at
most ten rounds. Where a marker meets a via's landing and no patch, a patch
over the landing is added first and stretched the same way. A marker that
a stretch does not clear (it meets a marker that was stretched in the round
before), or a marker of another type, is routed round instead: the routing
session runs again, for at most three routings in all, with a routing
obstruction on the marker's layer over the marker's box grown by one M3
pitch (36 nm) on every side. That margin is wider than the corner spacing
(20 nm), the end-of-line keepout (25 nm) and the end-to-end spacing
(31 nm) of M2 and M3, so the changed net's new shapes stay clear of the kept
corner. The obstructions exist only in the routing session, and the rounds
go on with the new routing. It then checks that every changed net carries the wires
that were copied in and every other net its start wires, and that no cell
changed master, place or orientation, and writes ``6_final.odb``, ``.v``,
``.def`` and ``.spef``.
There is no Vt swap, resizing or buffering in this level, because each would
change a master or add a cell.

The ``[frozen]`` table of ``signoff/lsu_byte_eco.toml`` compares the result
with ``build/lsu_eco/6_final.odb``: ports, pin shapes and order, outline,
clock tree, the base layers (cells, masters and places, fill included) and
the wires and vias of V7, M8, V8 and M9. Goals hold ``cells_added`` at 0 and
the hold slack at 10 ps. The frozen check counts no rewired cell, so
``scripts/check_rewired.py`` counts the cells whose pin-to-net map differs
from the start netlist and fails at 1% of the cells without fill, taps and
decaps. ``make byte-eco-checks`` runs it, and also runs it on a netlist whose
two-input cells have their A and B pins swapped, which it must fail.


Files
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``eco/byte_sign.patch``
     - RTL change in ``lsu_align``, applied after the extension parity
       patches.
   * - ``eco/byte_sign_tb.patch``
     - Reference model change and the ``byte_sign`` run.
   * - ``eco/byte_sign.inc``
     - The ``byte-eco`` targets, included from the top Makefile.
   * - ``flow/byte_eco.tcl``
     - The rewiring, the copy of the new wires, the rule check and the
       patch repair, the comparisons and the reports (OpenROAD).
   * - ``flow/byte_eco_route.tcl``
     - The routing session that holds every other net, with the
       obstructions that earlier rounds wrote.
   * - ``flow/byte_eco_check.tcl``
     - The rule check of one round.
   * - ``flow/def_nets.py``
     - DEF reading for the stage: patches, routing, M2 count over the
       spares, patch stretching and the net comparison.
   * - ``scripts/check_rewired.py``
     - Share of rewired cells against the start netlist.
   * - ``signoff/lsu_byte_eco.toml``, ``designs/lsu_byte_eco.json``
     - The ``lsu_byte_eco`` sign-off level, on the patched sources.


Running the ECO
===============

Build ``lsu_eco`` first (``make eco``). Everything that this ECO writes goes
to ``build/lsu_byte_eco``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Action
   * - ``byte-eco-src``
     - Copies the sources and applies both ECOs' patches.
   * - ``byte-eco-bench``
     - Runs the testbench of the copy on the patched RTL. The ``byte_sign``
       run issues signed and unsigned byte loads at every offset, with bit 7
       at 0 and 1, in both pipes, between other operations and in the first
       permitted cycle after each reset. It checks each result against the
       reference model and against its own expected value, and fails if any
       combination was not checked. CI runs this target.
   * - ``byte-eco-bench-frozen``
     - Runs the patched testbench on the RTL of ``lsu_eco``. The
       ``byte_sign`` run must fail.
   * - ``byte-eco-synth``
     - Synthesizes the patched copy with the unchanged ``flow/synth.tcl``.
   * - ``byte-eco``
     - Rewires and routes the database, streams the GDS and compares the
       netlist with the patched synthesized one, register by register.
   * - ``byte-eco-signoff``
     - Runs ``signoff`` on ``signoff/lsu_byte_eco.toml``.
   * - ``byte-eco-checks``
     - Runs the instance-change check, and its planted fault on a netlist in
       which pins A and B are renamed. Runs the clock, scan, SLVT and
       floorplan checks on the new database and the four-state reset check
       on the synthesized patched netlist.
   * - ``byte-eco-handoff``
     - Writes the hand-off views.


Results
=======

On the layout of the current RTL, the ``make signoff`` run of the run
record *Byte sign ECO routed round a kept corner* gave ``SIGNOFF PASS
lsu_byte_eco`` and passed the level's own checks. Its stage routed the
changed nets twice: one corner spacing marker at a via landing of
``_21124_`` was not cleared by a stretch, and the second routing kept the
changed nets out of an obstruction around it. The figures below come from
that run; the stage's report (``reports/byte_eco.rpt``) gives the changed
paths. On earlier layouts the same change is in the run records *Release
1.1*, *Rebuild with the corrected queue and register-port handshake* and
*Rebuild with dropped marks in the error queue*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Cells rewired
     - 14 (0.031%), 0 added, removed, moved or resized
   * - Nets routed again
     - 22, every other net's routing unchanged
   * - Layers changed
     - M1 to M6, V1 to V5
   * - Sign path, setup at SS
     - +89.9 ps (pipe 0), +129.0 ps (pipe 1), from +177.7 and +219.2 ps
   * - Extend flag, setup at SS
     - +779.6 ps (pipe 0), +664.2 ps (pipe 1)
   * - Hold of the changed paths at FF
     - +67.2 ps at least
   * - Worst slack of the design
     - setup at SS +11.2 ps, hold at FF +15.6 ps (sign-off)
   * - Register comparison
     - equal to the synthesized patched netlist
   * - Testbench
     - 18 runs of the 8-way build and 3 of the 6-way build pass on the
       patched RTL; 11 of the 18 fail on the RTL of ``lsu_eco``,
       ``byte_sign`` among them (``ecc``, ``report_starve``, both
       ``report_phases`` runs, both ``report_slow`` runs and
       ``report_handover`` pass, as do the 3 runs of the 6-way build)
