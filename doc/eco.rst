=====================
Extension parity ECO
=====================

At freeze, the rotator of each pipe predicts the parity of an extension byte
of a sign-extended 2-byte or 4-byte load as the complement of the sign bit,
as *Erromango-LSU interface*, section Result data, specifies. For a negative
value the extension byte is 0xFF, whose odd parity bit is 1, so the predicted
bit is wrong. The ECO makes the parity bit of every extension byte 1 in both
pipes, which is right for 0x00 and 0xFF alike. Loaded bytes keep their dcq
parity bit, and the data bits do not change.

In the example of that section (a signed 2-byte load at ``EA[3:0]`` = 5 with
dcq byte 5 = 0x80), ``resP_parity[7:2]`` is 0x00 before the ECO and 0x3F
after it.

The frozen design stays as it is, and ``make`` still rebuilds its database
from its own RTL and scripts. The ECO is a script that changes the signed-off
database, and its RTL and testbench changes are patches that make applies to
a copy of the sources. The ECO database is signed off at its own level,
``lsu_eco``, with the same limits as ``lsu``.


Files
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``eco/extension_parity.patch``
     - RTL change in ``lsu_align``: the parity of an extension byte is 1.
   * - ``eco/extension_parity_tb.patch``
     - Reference model change: ``SIGN_PARITY_IS_ONE`` is set.
   * - ``eco/Makefile.inc``
     - The ``eco`` and ``eco-*`` targets, included from the top Makefile.
   * - ``eco/compare_registers.tcl``, ``eco/compare_cells.v``
     - Register comparison of two netlists (Yosys).
   * - ``flow/eco.tcl``
     - The change of the database (OpenROAD).
   * - ``signoff/lsu_eco.toml``, ``designs/lsu_eco.json``
     - The ``lsu_eco`` sign-off level, on the patched sources.


Running the ECO
===============

Build the frozen design first. The ECO reads ``build/lsu/6_final.odb``. While
that database does not exist, it takes the newest of ``5_route.odb``,
``4_cts.odb`` and ``3_place.odb`` in ``build/lsu`` and says so in its log.
Such a result is only for development. Everything that the ECO writes goes to
``build/lsu_eco``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Action
   * - ``eco-src``
     - Copies ``rtl/``, ``tb/``, ``models/`` and ``design.json`` to
       ``build/lsu_eco/src`` and applies both patches.
   * - ``eco-bench``
     - Runs the testbench (``tb/run.sh`` of the copy) on the patched RTL.
       Logs go to ``build/lsu_eco/tb``.
   * - ``eco-bench-frozen``
     - Runs the patched testbench on the frozen RTL, which must fail it.
       The target fails if the testbench passes or does not build.
   * - ``eco-synth``
     - Synthesizes the patched copy with ``flow/synth.tcl``, unchanged, to
       ``build/lsu_eco/1_synth.v``.
   * - ``eco-compare``
     - Compares the frozen and the patched synthesized netlists and writes
       the registers whose next state differs to
       ``build/lsu_eco/reports/changed_registers.tsv``.
   * - ``eco``
     - Runs ``flow/eco.tcl`` on the frozen database, then compares the ECO
       netlist with the patched synthesized netlist. It fails unless they
       are equal register by register.
   * - ``eco-signoff``
     - Runs ``signoff`` on ``signoff/lsu_eco.toml`` for the database that
       ``make eco`` built.

``make eco`` takes about 25 minutes on a placed database. Each of the two
register comparisons takes about 10 minutes. On the signed-off routed
database the routing round added about 35 minutes at eight threads.


Register comparison
===================

Both netlists are read with the logic cells' Liberty functions. Flip-flops
and macros are black boxes that are paired by instance name, so every
register is compared on its own, from equal register values, and its D, clock
and macro inputs must be the same functions of the other registers and the
ports. Scan enable and test mode are held at 0, a scan flip-flop counts as
its plain twin on pin D, and the scan outputs are left out, because the
chains exist only in the layout. Clock gates are taken as the AND of clock
and enable, so that the clone of a gate that the clock tree adds matches its
original.

For the frozen and the patched synthesized netlists, the comparison lists
``result_parity[1]`` to ``result_parity[7]`` of ``u_pipe0.u_align`` and
``u_pipe1.u_align``, 14 registers and nothing else. Byte 1 is never an
extension byte of a sign-extended load, but its next-state function differs
when ``c5_extend`` and ``c5_size`` take values that no operation gives, so it
is changed too. The netlist then stays equal to the patched one, register by
register, which is how the sign-off command compares them.


Netlist change
==============

Byte b is an extension byte when b is greater than ``c5_size``. The new D
input of ``result_parity[b]`` is the old one ORed with that condition, which
gives 1 for every extension byte and the old value for every loaded byte.
The size flip-flops drive QN, so the condition is built from
q\ :sub:`k` = ``~c5_size[k]``. One cell is added in front of each changed
register.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - Extension condition
     - Cell
   * - 1
     - q2 & q1 & q0
     - AO31x2
   * - 2
     - q2 & q1
     - AO21x1
   * - 3
     - q2 & (q1 | q0)
     - AO221x1
   * - 4
     - q2
     - OR2x2
   * - 5
     - q2 | q1 & q0
     - AO211x2
   * - 6
     - q2 | q1
     - OR3x1
   * - 7
     - q2 | q1 | q0
     - OR4x1

The result registers sit near the north edge, about 120 um from the size
flip-flops. Driven straight from an SDFHx1 output, up to seven more loads at
that distance gave slews of 350 to 510 ps against the 320 ps limit on the
placed database, so each size bit gets a BUFx4 beside its flip-flop that
drives the new cells. The ECO adds 20 cells in
all (14 logic cells and 6 buffers) and rewires 14 registers.

The spare cells beside each rotator are not used. Each OR term needs the old
D input in true polarity, and the spares of a pipe (two NAND2, two NOR2, two
INV, two XOR2, one AO21, one OAI21) cannot build seven such terms. They also
sit about 90 um from the result registers.

``flow/eco.tcl`` takes out the fillers, locks every other cell, legalizes the
new cells beside the registers that they feed and puts the fillers back with
the same masters. It then checks that no start cell moved. On a database with
detailed routing it runs a routing round: the touched nets lose their wires,
incremental global routing gives them new guides, and detailed routing routes
them and keeps every other wire, apart from the few neighbours that it moves
to clear its own violations. The 4 nets of the clock trunk, which carry a
non-default rule, are routed again along their own guides as well, because
the router takes their kept wires at the default width and would put new
wires within the wide-wire spacing of them on M6 and M7. Cells and macros stay in place, so only the
metal changes, and the script fails on any router violation left. On a
database with global routing alone it runs the incremental global routing
only, and on a placed database it routes nothing. It writes
``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``6_final.gds``. The
slack at the changed registers before and after goes to
``reports/eco_slack.rpt``, read through a SPEF for each corner. Before the
routing round that is the SPEF of the start database. The extractor must not
run ahead of the routing round, because it drops the router's patches from
the database, and the router then finds about 1.5 million violations in the
wires that it keeps. ``make eco`` then runs ``flow/vt_swap.tcl`` on the result,
as the finish stage does, and streams the GDS again if it swapped a cell.


What is kept
============

The ``[frozen]`` table of ``signoff/lsu_eco.toml`` compares the ECO database
with ``build/lsu/6_final.odb`` and keeps the ports, the pin shapes, the pin
order along each edge, the die and core outline, the clock tree and the
placement. The placement covers every start cell, the 16 macros among them,
so it also keeps the macro placement. Added cells are allowed there.

The goal ``eco_instance_change_pct`` must stay under 1%. The frozen check
counts added, resized, removed and moved cells but no rewired ones, and each
added cell rewires at most one start cell, so the goal counts the added cells
twice.


Results
=======

The figures of the placed and globally routed copies come from development
copies. The last row is the ECO level of the ``make signoff`` of commit
fabffa3, on the layout of the current RTL (the run record *Rebuild with
dropped marks by operation id*); the rows above it are the same level on
earlier layouts (``make signoff`` of c6f347f and of 9150133). The ``make
eco-bench`` row is of commit fabffa3 and the ``make eco-bench-frozen`` row
of commit 0403932, whose testbench had the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make eco-bench``
     - 20 of 20 runs pass on the patched RTL (17 of the 8-way build, 3 of
       the 6-way build).
   * - ``make eco-bench-frozen``
     - 10 of 14 runs fail on the frozen RTL, each on ``resP_parity`` of a
       sign-extended negative load. The ``ecc``, ``report_starve`` and both
       ``report_phases`` runs pass.
   * - ``signoff`` lock, design, bench
     - Pass.
   * - Changed registers
     - 14 (``result_parity[7:1]`` of both pipes).
   * - Placed copy (``3_place.odb``)
     - 20 added, 14 changed, 0.10% of 33,264 cells (without fill and taps).
       Worst setup slack at SS +45.6 ps before and after, placement
       parasitics and ideal clocks. Slack at the changed registers is at
       least +276 ps, and no slew, capacitance or fanout limit is broken.
   * - Copy after the clock tree and global routing
     - 20 added, 14 changed, 0.08% of 41,620 cells. Worst setup slack at SS
       +11.6 ps and worst hold slack +10.0 ps at FF, both unchanged, with
       global-routing parasitics. Slack at the changed registers is at least
       +211 ps (setup) and +80 ps (hold).
   * - ECO netlist against patched netlist
     - Equal, register by register, on both copies. The placed netlist
       before the ECO differs in the 14 changed registers.

   * - Signed-off routed database (``6_final.odb``), the ``make signoff``
       of c6f347f
     - 20 added, 14 changed, 0.077% of 44,087 cells without fill and
       taps (0.013% of 258,881 instances). Detailed routing of the touched
       nets, the new nets and the trunk nets took 710 s at eight threads
       and left 0 violations; the sign-off command counts 51 rerouted
       nets. Extracted, through a SPEF per corner: worst setup slack at SS
       +16.3 ps before and +14.8 ps after, worst hold slack at FF +15.1 ps
       before and after. Slack at the changed registers is at least
       +177.0 ps (setup) and +72.9 ps (hold). The Vt swap had nothing to
       do.
   * - Signed-off routed database, the ``make signoff`` of 9150133
     - 20 added, 14 changed, 0.074% of 45,952 cells without fill and
       taps (0.013% of 252,461 instances). Detailed routing of the touched
       and trunk nets left 0 violations; the sign-off command counts 43
       rerouted nets. Extracted, through a SPEF per corner: worst setup
       slack at SS +14.2 ps before and +13.8 ps after, worst hold slack at
       FF +12.7 ps before and after; the sign-off run reads +17.9 ps and
       +12.7 ps. The Vt swap had nothing to do.
   * - Signed-off routed database, the ``make signoff`` of fabffa3
     - 20 added, 14 changed, 0.075% of 45,184 cells without fill and
       taps (0.013% of 254,830 instances). Detailed routing of the touched
       and trunk nets left 0 violations; the sign-off command counts 51
       rerouted nets. Extracted, through a SPEF per corner: worst setup
       slack at SS +10.8 ps before and +11.2 ps after, worst hold slack at
       FF +15.8 ps before and +15.6 ps after, as the sign-off run reads.
       Slack at the changed registers is at least +177.7 ps (setup) and
       +64.8 ps (hold). The Vt swap had nothing to do.

The sign-off verdict of ``lsu_eco`` and the figures of its own checks are
in the run records *Clock targets met, and an ECO that keeps the wires*,
*Whole make signoff of the wire-keeping ECO*, *Closure under the frozen
outline*, *Rebuild with dropped marks in the error queue* and, for the
current layout, *Rebuild with dropped marks by operation id*.
