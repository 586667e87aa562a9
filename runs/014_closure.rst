Closure under the frozen outline
================================

This record is the whole ``make signoff`` of commit c6f347f, in a fresh
clone beside the working checkout, with an empty build folder, at eight
threads on eight pinned cores. It gave ``SIGNOFF PASS lsu`` (28 checks) and
``SIGNOFF PASS lsu_eco`` (29 checks), with the ``die_area_um2`` goal of
the locked limits and the new ``hold_slack_ns`` goal judged at both levels,
and the project's own checks and their planted faults passed on both
levels. ``make signoff`` ended with exit status 0 after 9,129 s.

What changed since the 0387edb run
----------------------------------

- The locked limits of both levels carry the outline fixed at RTL freeze,
  a goal of at most 19,531 um2 on ``die_area_um2`` (commit cf3152d).
- Hold repair on the routed database (``flow/hold_eco.tcl``, commit
  be1bee4). The finish stage now runs it between the finish script and the
  Vt swap. It reads the finish stage's extracted SPEF, repairs hold to
  18 ps at SS and FF, first in ``func`` and then in ``shift``, legalizes
  only the new cells and routes the changed nets and the clock trunk again.
  The route stage's repair of 15 ps on its global-route estimate had left
  +4.5 ps at FF after extraction. On the 0387edb layout, the extracted hold
  read up to 19 ps below a global-route estimate at the same endpoint (12 ps
  at the 1st percentile); that estimate was made again on the database
  saved before detailed routing, and read 15.2 ps at the worst endpoint
  where the route stage's own last estimate had read 13.7 ps. A margin in
  the route stage that covered the difference, about 30 ps, would have
  buffered up to the 7,094 endpoints that read under 30 ps after
  extraction; the new stage found 759 under its 18 ps. The comment at the
  head of ``flow/hold_eco.tcl`` says that the difference is largest
  "mostly where launch and capture are clocked through different clock
  gates or at an SRAM clock pin": that was read on the worst endpoints
  (SRAM write enables, and ``c1_*`` to ``c2_*`` registers of the address
  generator, clocked through two gates), not counted over all of them. Its
  other remark, that the shift repair adds delay only to paths that are
  short in both modes, is reasoning (the data path is the same in both
  modes, only the clock arrival through the gates differs); in this run the
  shift repair found no endpoint under its margin after the functional one.
- Stages that time the shift mode read a run-time copy of the kit's
  sequential libraries without the condition ``(ENA) + (!ENA * SE)`` on the
  ICG clock arc. With it, OpenSTA passed no clock edge through the gates
  with ``test_mode`` at 1, and the flow saw a worst shift hold of 14.0 ps at
  FF on the 0387edb layout where the sign-off run saw 8.2 ps, with both ends
  of each of its five worst paths behind clock gates; with the copy the flow
  read 8.2 ps too. In ``func`` the copy
  times the same (4.458 ps and 16.30 ps, either way).
- The Vt swap now undoes a pass that takes hold below 10 ps, or below its
  value before the swap where that is lower, in either mode.
- ``signoff/lsu.toml`` and ``signoff/lsu_eco.toml`` add a goal
  ``hold_slack_ns`` of at least 0.010 ns, so that the sign-off command
  judges the hold margin over every mode and corner.
- Records (commit c6f347f): the project's own count of the DRC windows
  that the sign-off command sampled is gone (see DRC below); ``make
  handoff`` fails on a missing view; ``scripts/timing_paths.tcl`` and
  ``scripts/timing_paths.py`` write the path tables below.

Before this run, the hold repair was tried on a copy of the 0387edb
``6_final.odb``: 720 cells added, 0 router violations, and ``signoff run
signoff/lsu.toml --only slack,clocks,electrical`` on it gave hold +15.1 ps
at FF in both modes and setup +14.4 ps at SS. The parity ECO ran on that
database too, with +15.1 ps of hold and +14.8 ps of setup in its own
report. This run's ``lsu`` databases up to ``5_route.odb`` are
byte-identical to those of the 0387edb run, and its ``6_final.def`` to that
of the trial.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 46 s
   * - Floorplan
     - 20 s
   * - Placement
     - 511 s
   * - Clock tree
     - 391 s
   * - Routing
     - 1,701 s
   * - Finish, hold repair on the routed database, Vt swap
     - 1,340 s (hold repair 1,090 s of it)
   * - GDS
     - 13 s
   * - ``signoff run signoff/lsu.toml``
     - 1,033 s
   * - ECO, rerouting included
     - 895 s
   * - ``signoff run signoff/lsu_eco.toml``
     - 952 s

Hold and setup before and after
-------------------------------

Worst slack in ps from the sign-off runs (extracted parasitics); "before" is
the 0387edb run (the run record *Whole make signoff of the wire-keeping
ECO*).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
     - Hold at SS, after
   * - ``lsu``, func
     - +15.6
     - +14.4
     - +4.5
     - +15.1
     - +20.3
   * - ``lsu``, shift
     - +5,294.6
     - +5,293.4
     - +8.2
     - +15.1
     - +20.3
   * - ``lsu_eco``, func
     - +15.0
     - +14.5
     - +4.4
     - +15.1
     - +21.7
   * - ``lsu_eco``, shift
     - +5,294.0
     - +5,293.5
     - +9.2
     - +15.1
     - +21.7

At TT, ``lsu`` has +187.6 ps of setup and +24.4 ps of hold in ``func``.

Other figures of ``lsu`` that moved: 44,051 placed cells (43,331 before),
7,009.6 um2 of cells (6,936.2), 63.6% utilization (63.2%), 343,841 um of
wire (343,088), 95.23 mW (95.18), clock insertion 294.7 ps at SS by the
clock check (287.5), since the hold repair routes the clock trunk again,
with skew unchanged at 53.4 ps. IR drop (0.69%), the SLVT share (243
cells, 0.6% of 44,051), coverage (100% of lines, 98.6% of branches) and
the mutants (29 of 30, 19 of 20) are unchanged. The worst slew is 269.6 ps
at SS against the 320 ps limit.

Report lines
------------

``lsu`` (``logs/5_route.log``, ``logs/6_final.log``, ``logs/check_clock.log``,
``logs/signoff.log``)::

   route:  238 s  after repair: ff setup slack 246.8 ps, TNS 0.0 ps, hold slack 13.7 ps
   route: 1667 s  detailed route: 0 violations
   finish:   73 s  ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps
   hold_eco:   90 s  before: func ss setup 16.3 ps, ss hold 22.2 ps, ff setup 255.1 ps, ff hold 4.5 ps
   hold_eco:  197 s  720 cells added, 0 resized, 1437 nets touched
   hold_eco:  200 s  destroyed the wires of 4 trunk and touched nets; 1444 nets are to be routed
   hold_eco: 1006 s  after: shift ss setup 5294.3 ps, ss hold 21.3 ps, ff setup 5557.0 ps, ff hold 15.1 ps
   hold_eco: 1034 s  after: func ss setup 15.3 ps, ss hold 21.3 ps, ff setup 254.8 ps, ff hold 15.1 ps
   vt_swap:  106 s  after 0 swaps: ss setup 15.3 ps, ss hold 21.3 ps, ff setup 254.8 ps, ff hold 15.1 ps
   check_clock: clk: insertion at SS 294.7 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 53.4 ps (limit 80), earliest 241.3 ps at u_pipe0.u_align.result_replay_reg/CLK
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold repair placed 720 HB4xp67 delay cells and resized none. In the
final netlist none of the 720 drives another, so each stands on a net of
its own; the resizer's own message reads "Inserted 171 hold buffers", a
count that this record does not explain (the commit message of be1bee4
calls them "720 HB4 delay cells at 171 places", which the netlist does not
bear out). The router had 743
violations after its first pass and 0 after the fourth. The hold goal read
``0.015115 (at least 0.01)``.

The ECO level (``lsu_eco/logs/eco.log``, ``lsu_eco/logs/vt_swap.log``,
``lsu_eco/logs/check_clock.log``, ``lsu_eco/logs/signoff.log``)::

   eco: 20 instances added, 14 changed, 34 in all; 0.013% of 258881 instances, 0.077% of 44087 cells without fill and taps
   eco:  796 s  detailed route done, 0 violations
   eco:  890 s  after: ff worst setup slack 255.6 ps, TNS 0.0 ps, worst hold slack 15.1 ps
   vt_swap:  115 s  after 0 swaps: ss setup 14.5 ps, ss hold 21.7 ps, ff setup 255.0 ps, ff hold 15.1 ps
   eco: the ECO netlist equals the patched netlist, register by register
   check_clock: clk: insertion at SS 288.4 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 50.2 ps (limit 80), earliest 238.1 ps at u_pipe0.u_align.result_replay_reg/CLK
   PASS  frozen       6 of 6 items passed, 275 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco-checks passed

The ECO added 20 cells and changed 14, 0.091% of the instances by the
sign-off command's ``eco_instance_change_pct`` (at most 0.99), and the
command counted 51 rerouted nets. The ``frozen`` check found 0 changes of
ports, pins, pin order, outline, clock tree and placement against ``lsu``.
``lsu_eco`` has 44,071 placed cells, 7,012.2 um2 of cells, 95.24 mW and
0.69% of IR drop.

Worst paths of ``lsu``
----------------------

From the sign-off run's database (``layout/final.odb``) and extracted
parasitics (``parasitics/SS.spef`` and ``FF.spef``), with the committed
constraints of each mode: ``scripts/timing_paths.tcl`` wrote each report
with its input pins, and ``scripts/timing_paths.py`` printed the rows.
Cell delay is the sum over the cells of the data path, the launch
register's clock to output included; wire delay the sum over its nets.
Logic depth counts the cells after the launch register or port. "Slack
here" comes from that session, which loads both corners; the last column
is the sign-off run's own report for the same path, and is the figure that
counts. "SRAM on the path" is "arc" for an SRAM output arc, "check" for an
SRAM input pin as endpoint, "no" otherwise; an SRAM on the path makes the
slack an estimate, since its views are typical only. No SRAM is on any of
these paths.

.. list-table:: Five worst setup paths at SS, func
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][83]_reg``
     - clk
     - +15.3
     - 13
     - 531.5
     - 65.2
     - no
     - +14.4
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][78]_reg``
     - clk
     - +19.5
     - 13
     - 522.0
     - 81.3
     - no
     - +18.6
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][25]_reg``
     - clk
     - +25.0
     - 13
     - 520.4
     - 67.4
     - no
     - +24.0
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][38]_reg``
     - clk
     - +28.6
     - 14
     - 503.5
     - 86.6
     - no
     - +27.6
   * - ``fill_command[2]``
     - ``u_fill.wr_tlb_tag_word[59]_reg``
     - clk
     - +29.3
     - 12
     - 563.0
     - 40.3
     - no
     - +28.3


.. list-table:: Worst setup path at SS, shift
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][83]_reg``
     - clk
     - +5294.3
     - 13
     - 531.5
     - 65.2
     - no
     - +5293.4


.. list-table:: Five worst hold paths at FF, func
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_pipe0.u_agen.c1_index_parity[3]_reg``
     - ``u_pipe0.u_agen.c1_index_parity[5]_reg``
     - clk
     - +15.1
     - 0
     - 35.5
     - 0.3
     - no
     - +15.1
   * - ``iss1_index_parity[3]``
     - ``u_pipe1.u_agen.c1_index_parity[3]_reg``
     - clk
     - +16.4
     - 2
     - 51.1
     - 2.0
     - no
     - +16.1
   * - ``iss1_index_parity[0]``
     - ``u_pipe1.u_agen.c1_index_parity[0]_reg``
     - clk
     - +16.4
     - 2
     - 50.5
     - 2.1
     - no
     - +16.2
   * - ``u_pipe0.u_dir.u_state.g_row[11].row[24]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[28].row[26]_reg``
     - clk
     - +16.7
     - 0
     - 32.0
     - 0.2
     - no
     - +16.7
   * - ``u_pipe0.u_agen.c2_signed_reg``
     - ``u_pipe0.u_access.c3_signed_reg``
     - clk
     - +16.8
     - 1
     - 48.6
     - 2.5
     - no
     - not listed


.. list-table:: Five worst hold paths at FF, shift
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_pipe0.u_agen.c1_index_parity[3]_reg``
     - ``u_pipe0.u_agen.c1_index_parity[5]_reg``
     - clk
     - +15.1
     - 0
     - 35.5
     - 0.3
     - no
     - +15.1
   * - ``iss1_index_parity[3]``
     - ``u_pipe1.u_agen.c1_index_parity[3]_reg``
     - clk
     - +16.4
     - 2
     - 51.1
     - 2.0
     - no
     - +16.1
   * - ``iss1_index_parity[0]``
     - ``u_pipe1.u_agen.c1_index_parity[0]_reg``
     - clk
     - +16.4
     - 2
     - 50.5
     - 2.1
     - no
     - +16.2
   * - ``u_pipe0.u_dir.u_state.g_row[11].row[24]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[28].row[26]_reg``
     - clk
     - +16.7
     - 0
     - 32.0
     - 0.2
     - no
     - +16.7
   * - ``u_pipe0.u_agen.c2_signed_reg``
     - ``u_pipe0.u_access.c3_signed_reg``
     - clk
     - +16.8
     - 1
     - 48.6
     - 2.5
     - no
     - not listed


.. list-table:: Worst setup path at SS and worst hold path at FF of rp_clk, func
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``rp_req``
     - ``u_rp_bridge.request_wdata[26]_reg``
     - rp_clk
     - +2596.0
     - 6
     - 315.6
     - 21.8
     - no
     - +2596.0
   * - ``u_rp_bridge.read_held[8]_reg``
     - ``u_rp_bridge.read_held[17]_reg``
     - rp_clk
     - +18.2
     - 0
     - 33.6
     - 0.1
     - no
     - +18.2


.. list-table:: Three worst bounded crossing paths at SS, func (set_max_delay of one core period)
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_rp_bridge.request_addr[2]_reg``
     - ``u_regs.dropped_reports[31]_reg``
     - path delay
     - +386.1
     - 10
     - 637.9
     - 61.4
     - no
     - +386.1
   * - ``u_rp_bridge.request_addr[0]_reg``
     - ``u_regs.g_counter[7].count[31]_reg``
     - path delay
     - +387.5
     - 7
     - 589.7
     - 108.7
     - no
     - +387.5
   * - ``u_rp_bridge.request_addr[2]_reg``
     - ``u_regs.dropped_reports[18]_reg``
     - path delay
     - +392.3
     - 9
     - 626.1
     - 66.9
     - no
     - +392.3


"Not listed" means that the sign-off report, which lists five paths a
group, lists another path there.

What limits each, and what would give margin next:

- Setup at SS: every one of the five paths starts at an input port of the
  south edge, ``err_ready`` into the replay queue's entry 0, or
  ``fill_command`` into the fill data, with a 390 ps budget from the mean
  clock arrival and 12 to 14 levels of logic, 89% of the worst path's delay
  in cells. On the worst path ``err_ready`` fans out through five buffers
  (``input*``, ``place*``, ``fanout*`` and two ``load_slew*``), and an
  AO21x1 near the end drives 16 fF at 178 ps of slew, for 78 ps of its own
  delay. Next: keep the replay queue's entry 0 close to the south edge with
  a placement region, and let the Vt swap work to a positive setup margin
  (it acts only below 0 today) on such cells. With the RTL frozen,
  registering ``err_ready`` is not open.
- Shift setup has over 5 ns to spare at the 10 ns shift clock.
- Hold at FF: the worst paths are two scan hops from a flip-flop's QN
  straight to the next one's SI (depth 0, under 0.3 ps of wire), two issue
  inputs with a minimum delay of 0 into the first stage, and a pipeline
  register into the next stage; the register-port clock's worst is a scan
  hop too. Each sits between 15 and 17 ps,
  from the 18 ps that the hold repair aimed at, less what routing the
  clock trunk and the new nets again took. Next: a margin of 21 ps in
  ``flow/hold_eco.tcl`` would put the block at about 18 ps at the cost of
  more delay cells (759 endpoints were under 18 ps before the repair).
- The register-port clock has 2.6 ns of setup to spare at SS and 18.2 ps of
  hold at FF, and the crossings' bounded paths (one core period, 1,111 ps,
  without clock latency) keep 386 ps.

The same tables for ``lsu_eco`` were not written; its worst slack by mode
and corner is in the table above.

DRC
---

The sign-off command's DRC check passed at both levels, 3 of 3 items, with
0 judged markers (``drc_violations`` 0). Its notes, as printed: "the deck ran
on 40 of the die's 200 windows; --seed draws others", "36513 markers lie in
15 rules that stock blocks break too, and are not judged" (``lsu``), and
that the SRAM macros are black boxes taken as their LEF pins. No seeded
draw ran on these databases. The seeded draws of the command on the 0387edb
databases are in the run record *Seeded DRC draws*.

What failed or went unchecked
-----------------------------

- Nothing failed in this run.
- The Vt swap reads the constraints before the SPEF, so its first line
  (``before``) times the port budgets from the mean clock arrival of the
  unannotated tree and reads 1 ps more setup than its later lines. It did
  not act, since setup was met; the order is left for a later flow change.
- The path tables come from a session of the project's own that loads both
  corners; their slack reads up to 0.9 ps above the sign-off run's on the
  input-port paths, which is why the sign-off figure is given beside it.
  Loading both corners may be the cause; that was not checked.
- Two remarks in the flow rest on inference, not on a check: the hold
  repair's comment that the repair takes the wires off the nets it changes
  (read from its destroying the wires of only 4 nets, the trunk, while
  1,444 nets were left to route), and the comment in the session setup that
  the functional timing is the same with either sequential library (checked
  only on the worst setup and hold slack of the 0387edb layout, 4.458 ps
  and 16.30 ps both ways).
- SRAM paths rest on typical-only views; the kit has no antenna rules and
  no LVS deck; the DRC deck ran on the command's sample of 40 windows a
  level; the two mutant survivors of the run record *Mutants* survived
  again.
