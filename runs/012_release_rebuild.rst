Whole make signoff of the wire-keeping ECO
==========================================

Commit 0387edb adds ``make eco-checks``, which runs the project's own
checks on the ECO database (clock tree with its SPEF, scan shift through
the ECO netlist, SLVT share, four-state reset and floorplan), and ``make
signoff`` now calls it after the ECO level's sign-off run. ``make signoff``
ran at eight threads on eight pinned cores, in a fresh clone of that commit
with an empty build folder, and ended with exit status 0 after 10,602 s.

Every ``lsu`` stage database, from ``2_floorplan.odb`` to ``6_final.odb``,
and the synthesized netlist are byte-identical to those of the clean
rebuild of a75371a (runs/011), and the ECO level's DEF is byte-identical to
that of the ECO run of 5ef0fdc recorded there. The figures in
``runs/signoff.csv`` came out unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 54 s
   * - Floorplan
     - 21 s
   * - Placement
     - 498 s
   * - Clock tree
     - 402 s
   * - Routing
     - 2,179 s
   * - Finish and Vt swap
     - 253 s
   * - GDS
     - 15 s
   * - ``signoff run signoff/lsu.toml``
     - 1,433 s
   * - ECO, rerouting included
     - 1,212 s
   * - ``signoff run signoff/lsu_eco.toml``
     - 1,332 s

Report lines of the ``lsu`` level (``logs/5_route.log``,
``logs/6_final.log``, ``logs/check_clock.log``, ``logs/signoff.log``)::

   route:  326 s  after repair: ss setup slack 25.6 ps, TNS 0.0 ps, hold slack 27.0 ps
   route: 2140 s  detailed route: 0 violations
   vt_swap:   75 s  after 0 swaps: ss setup 16.2 ps, ss hold 22.1 ps, ff setup 256.1 ps, ff hold 4.5 ps
   check_clock: clk: insertion at SS 287.5 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 53.4 ps (limit 80), earliest 234.1 ps at u_pipe0.u_align.result_replay_reg/CLK
   signoff: check-clock passed
   signoff: check-scan passed
   signoff: check-vt passed
   signoff: check-reset passed
   signoff: check-floorplan passed
   signoff: faults passed
   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Report lines of the ECO level (``lsu_eco/logs/eco.log``,
``lsu_eco/logs/signoff.log`` and the new checks)::

   eco:  119 s  destroyed the wires of 24 touched and trunk nets
   eco: 1083 s  detailed route done, 0 violations
   eco: 20 instances added, 14 changed, 34 in all; 0.013% of 260603 instances, 0.078% of 43367 cells without fill and taps
   eco: 1203 s  after: ss worst setup slack 16.7 ps, TNS 0.0 ps, worst hold slack 20.2 ps
   eco: 1203 s  after: ff worst setup slack 254.4 ps, TNS 0.0 ps, worst hold slack 4.4 ps
   eco: the ECO netlist equals the patched netlist, register by register
   all runs passed
   SIGNOFF PASS lsu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_clock: clk: insertion at SS 294.5 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 52.1 ps (limit 80), earliest 242.5 ps at u_pipe0.u_align.result_replay_reg/CLK
   PASS: 16 chains, lengths 76 to 466, 7066 scan flops
   check_vt: PASS SLVT share 0.6% of 43351 cells, limit 28.0%
   RESET X PASS
   check_floorplan: all items passed
   signoff: eco-checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsu``
     - ``lsu_eco``
   * - Setup at SS, sign-off (ps)
     - +15.6
     - +15.0
   * - Hold at FF, sign-off (ps)
     - +4.5
     - +4.4
   * - Clock insertion at SS, clock check (ps)
     - 287.5
     - 294.5
   * - Clock skew at SS, clock check (ps)
     - 53.4
     - 52.1
   * - Cell area (um2)
     - 6,936
     - 6,939
   * - Wire length (um)
     - 343,088
     - 343,904
   * - Power at TT (mW, estimate)
     - 95.18
     - 95.20
   * - Rerouted nets, sign-off count
     - n/a
     - 53
   * - ``eco_instance_change_pct``
     - n/a
     - 0.092

The sign-off command's notes are those of runs/011. Its DRC judged 40 of
the die's 200 windows at both levels, and the two mutant survivors of
runs/008 survived again. The lock check had nothing to judge in a clone
outside the working checkout. ``make handoff eco-handoff`` then wrote the
views of both levels in the same clone, with exit status 0.

Further DRC draws
-----------------

The sign-off command's DRC runs the deck on 40 of the die's 200 windows of
about 10 um, and ``--seed`` draws another 40. On the databases of this
run, ``signoff run signoff/lsu.toml --only drc --seed N`` ran for seeds 1
to 6, and ``signoff run signoff/lsu_eco.toml --only drc --seed N`` for seeds
1 and 2, each at three or four threads in its own output folder. Every draw passed with 0
judged markers (``drc_violations=0``), and the GDS matched the database in
each. The sign-off command's own note on its sample is "the deck ran on 40 of
the die's 200 windows; --seed draws others". More seeded draws are in
runs/013.

.. list-table::
   :header-rows: 1

   * - Level and seed
     - Judged markers
     - Stock markers, not judged
   * - ``lsu``, sign-off run
     - 0
     - 36,464
   * - ``lsu``, seed 1
     - 0
     - 32,029
   * - ``lsu``, seed 2
     - 0
     - 31,359
   * - ``lsu``, seed 3
     - 0
     - 35,878
   * - ``lsu``, seed 4
     - 0
     - 32,901
   * - ``lsu``, seed 5
     - 0
     - 32,207
   * - ``lsu``, seed 6
     - 0
     - 32,482
   * - ``lsu_eco``, sign-off run
     - 0
     - 36,481
   * - ``lsu_eco``, seed 1
     - 0
     - 32,033
   * - ``lsu_eco``, seed 2
     - 0
     - 31,361

