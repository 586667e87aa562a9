Clock targets met, and an ECO that keeps the wires
==================================================

Clean rebuild with the SLVT trunk
---------------------------------

Commit a75371a takes the SLVT root, trunk and tap buffers of bfe7544, the
fanout limit of 64 at the route stage's design repair (db7ef59) and a
second ``repair_design`` pass right after the first, which repairs the
fanout buffers that the first pass inserts (runs/009). ``make signoff`` ran
at eight threads in a fresh clone of that commit with an empty build
folder. Every stage database, from ``1_synth.v`` to ``6_final.odb``, is
byte-identical to that of the development run in runs/009.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 51 s
   * - Floorplan
     - 22 s
   * - Placement
     - 476 s
   * - Clock tree
     - 384 s
   * - Routing
     - 2,367 s
   * - Finish and Vt swap
     - 275 s
   * - GDS
     - 20 s

Report lines (``logs/5_route.log``, ``logs/6_final.log``)::

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0035] Found 76 fanout violations.
   [INFO RSZ-0038] Inserted 347 buffers in 85 nets.
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0038] Inserted 44 buffers in 26 nets.
   route:  311 s  after repair: ss setup slack 25.6 ps, TNS 0.0 ps, hold slack 27.0 ps
   route:  311 s  after repair: ff setup slack 246.8 ps, TNS 0.0 ps, hold slack 13.7 ps
   route: 2330 s  detailed route: 0 violations
   vt_swap:   91 s  after 0 swaps: ss setup 16.2 ps, ss hold 22.1 ps, ff setup 256.1 ps, ff hold 4.5 ps

The project's own checks passed, and every planted fault was caught::

   check_clock: clk: insertion at SS 287.5 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 53.4 ps (limit 80), earliest 234.1 ps at u_pipe0.u_align.result_replay_reg/CLK
   check_clock: clk: tt slew, highest at a clock pin 35.3 ps at u_pipe1.u_tlb.g_way[0].u_data_ram.u_macro/clk
   check_clock: rp_clk: insertion at SS 59.3 ps (limit 350), at u_rp_bridge.request_wdata[10]_reg/CLK
   PASS: 16 chains, lengths 76 to 466, 7066 scan flops
   check_vt: PASS SLVT share 0.6% of 43331 cells, limit 28.0%
   RESET X PASS
   check_floorplan: PASS chains: 15 chains on clk of 466 to 466 flops, chain 15 on rp_clk with 76, 7066 of 7066 scan flops in chains

The sign-off run of ``lsu`` (``logs/signoff.log``)::

   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        42 of 42 items passed, 381 s
   PASS  clocks       16 of 16 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1324 s
   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/008
     - a75371a
   * - Insertion at SS, every sink (ps)
     - 314.7
     - **287.5**
   * - Skew at SS, every sink (ps)
     - 49.3
     - 53.4
   * - Setup at SS, func (ps)
     - +14.4
     - +15.6
   * - Hold at FF, func (ps)
     - +2.9
     - +4.5
   * - Hold at FF, shift (ps)
     - +4.6
     - +8.2
   * - Worst slew, sign-off (ps, limit 320)
     - not recorded
     - 269.8
   * - Placed cells
     - 43,042
     - 43,331
   * - Cell area (um2)
     - 6,864
     - 6,936
   * - Utilization with the macros
     - 62.8%
     - 63.2%
   * - SLVT share
     - 0.5%
     - 0.6% (243 cells)
   * - Wire length (um)
     - 340,724
     - 343,088
   * - Power at TT (mW, estimate)
     - 95.19
     - 95.18
   * - Static IR drop (estimate)
     - 0.69%
     - 0.69% (4.83 mV)
   * - DRC, judged markers in 40 sampled windows
     - 0
     - 0

The layout picture ``runs/final_layout.png`` is ``reports/final.png`` of
this run, drawn by the finish stage and scaled to 400 pixels wide with
ImageMagick's ``convert``.

The ECO level of the same run rerouted every wire, as the ECO script of that
commit did (1,869 s of detailed routing, 0 violations), and passed::

   eco: 2142 s  after: ss worst setup slack 8.7 ps, TNS 0.0 ps, worst hold slack 23.2 ps
   eco: 2142 s  after: ff worst setup slack 259.1 ps, TNS 0.0 ps, worst hold slack 5.3 ps
   SIGNOFF PASS lsu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff`` ended with every step passed, and ``make handoff`` then
wrote the views of ``lsu`` in the same clone without an error.

ECO routing round
-----------------

The ECO destroyed every signal and clock wire before its detailed routing,
because the router had found 1,490,672 violations in the kept wires on the
first routed layout (runs/007). Five sessions at four threads on the routed
database above found the cause:

.. list-table::
   :header-rows: 1

   * - Before ``detailed_route``
     - First-pass violations
   * - nothing (database as read)
     - 0, 343,087 um of wire as before
   * - ``remove_fillers``
     - 0 at 50% of the pass, then stopped
   * - ``global_route -start_incremental`` and ``-end_incremental``
     - 0 at 40% of the pass, then stopped
   * - ``extract_parasitics``
     - 588,216 at 30% of the pass, then stopped
   * - the ECO script of a75371a with only the touched nets' wires destroyed
     - 1,502,688 at the end of the pass, then stopped

The extractor drops the router's patches from the database, and the ECO
script extracted for its slack report ahead of the routing round. Commit
32a5d74 reads the start database's SPEF for that report instead, and
destroys the wires of the 20 touched nets that had any. In a development
copy of the ECO level on the same database, its routing round took 893 s
and left 0 violations (968 s in the ``make signoff`` run below, with the
same figures)::

   eco:   87 s  destroyed the wires of 20 touched nets
   [INFO DRT-0199]   Number of violations = 469.
   [INFO DRT-0199]   Number of violations = 0.
   eco:  980 s  detailed route done, 0 violations
   eco: 1122 s  after: ss worst setup slack 15.9 ps, TNS 0.0 ps, worst hold slack 22.2 ps
   eco: 1122 s  after: ff worst setup slack 256.2 ps, TNS 0.0 ps, worst hold slack 4.5 ps

Against the signed-off ``lsu`` DEF, the wires of 28 existing nets differ. 20
are the touched nets, 4 are neighbours that the router moved
(``net4250``, ``net2780``, ``_20790_``, ``_21336_``), and 4 are the clock
root, trunk and tap nets, whose M1 and M2 pin segments lost their TAPER
mark with the same shapes (the trunk rule's width on those layers is the
default one).

``make signoff`` then ran in a fresh clone of 32a5d74, with the ``lsu``
stage databases of the clean rebuild copied into its empty build folder.
Make found every ``lsu`` stage up to date by content, since no ``lsu`` input
changed, and the project's checks and ``SIGNOFF PASS lsu`` (27 passed)
followed. The ECO level failed sign-off on routing::

   fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clock_north_1 and net2678 at 50.028 118.688 um, clock_north_1 and net2736 at 45.828 114.048 um
   fail rules/Metal_Spacing/M7: 3 in .../routing/violations.txt: clock_north_1 and net2678 at 49.792 167.995 um, ...
   SIGNOFF FAIL lsu_eco (not signed off): 27 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

``net2678`` and ``net2736`` are touched nets, and ``clock_north_1`` is a tap
net of the trunk, whose non-default rule is three times the width on M6 and
M7. The router had reported 0 violations, which shows that it took the
kept trunk wires at the default width and put the new wires within the
wide-wire spacing of them. Commit 5ef0fdc therefore destroys the wires of the 4 nets with the
trunk rule as well, and the router routes them along their guides with the
rule.

The ECO level of ``make signoff`` (``make eco eco-bench eco-signoff``,
with ``--record``) then ran on commit 5ef0fdc in the same clone, on the same
``lsu`` database::

   eco:   92 s  destroyed the wires of 24 touched and trunk nets
   [INFO DRT-0199]   Number of violations = 515.
   [INFO DRT-0199]   Number of violations = 0.
   eco:  799 s  detailed route done, 0 violations
   eco:  897 s  after: ss worst setup slack 16.7 ps, TNS 0.0 ps, worst hold slack 20.2 ps
   eco:  897 s  after: ff worst setup slack 254.4 ps, TNS 0.0 ps, worst hold slack 4.4 ps
   eco: the ECO netlist equals the patched netlist, register by register
   SIGNOFF PASS lsu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Against the signed-off ``lsu`` DEF, the wires of 33 existing nets differ:
the 20 touched nets, the 4 trunk nets and 9 neighbours, 2 of them clock
nets of the gate groups (``clock_north_gates_2``, ``clock_south_gates_0``).
The sign-off command counts 53 rerouted nets. ``make signoff`` runs the
project's own checks on ``lsu`` alone. The clock check, run by hand on the
ECO database and its SPEF, passed::

   check_clock: clk: insertion at SS 294.5 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 52.1 ps (limit 80), earliest 242.5 ps at u_pipe0.u_align.result_replay_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Every wire rerouted (a75371a)
     - Touched and trunk nets rerouted (5ef0fdc)
   * - Detailed routing at eight threads
     - 1,869 s
     - 707 s
   * - Rerouted nets, sign-off count
     - 20,291
     - 53
   * - Setup at SS, sign-off (ps)
     - +8.4
     - +15.0
   * - Hold at FF, sign-off (ps)
     - +5.3
     - +4.4
   * - Clock insertion at SS, clock check (ps)
     - not run
     - 294.5
   * - Wire length (um)
     - 343,857
     - 343,904
   * - ``eco_instance_change_pct``
     - 0.092
     - 0.092

``make eco-handoff`` then wrote the ECO level's views in the same clone.
The ``lsu`` views are those that ``make handoff`` wrote from the clean
rebuild, whose ``lsu`` database is the same.

Not run: a whole ``make signoff`` of 5ef0fdc from an empty build folder.
Its ``lsu`` stages are those of the clean rebuild of a75371a, whose ``lsu``
inputs are the same, and its ECO level ran as ``make signoff`` runs it.
