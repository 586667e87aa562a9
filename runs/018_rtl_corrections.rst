Rebuild with the corrected queue and register-port handshake
============================================================

Three faults of the RTL were corrected, so every level was laid out and
signed off again from the new RTL:

- The error-report queue gave its one free entry to pipe 0 whenever both
  pipes reported. A queue held at three entries by a pop and a pipe 0 report
  in every cycle then dropped every pipe 1 report, and operations that
  waited on a pipe 1 miss replayed for ever. The entry now goes to the pipe
  that was dropped in the last such cycle (*Erromango-LSU interface*,
  section Queue full).
- The register-port bridge loaded the request fields on ``start &&
  !rp_reset`` and raised the request level on ``start``. A register-port
  reset asserting inside the setup window of an edge could raise the level
  over the previous transfer's fields. The fields now load on ``start``.
- The core reset cleared the register block's request synchronizer and
  acknowledge level. After a reset of minimum length just after an access,
  the same transfer was accessed a second time and ``read_data`` was loaded
  again while the ``rp_clk`` side could still be capturing it. Both are now
  kept through the core reset until the request level is seen low.

Tests that fail before the correction: the testbench run ``report_starve``
and the
formal checks ``reset_race`` and ``read_hold`` of ``make check-formal``,
whose planted faults (``tests/cases``) restore the earlier RTL patterns and
fail on their assertions. With the earlier queue, ``report_starve`` fails
at the first pipe 1 report that is dropped, since the reference model
expects it in the queue. In a copy of the testbench with the error-port
comparison switched off and a monitor of the queue added (neither is in the
repository), none of the nine operations completed in 3,000 cycles, and
pipe 1 was dropped 844 times from cycle 47 on without entering once. The
updated reference model also fails 9 of the 11 earlier runs on the earlier
queue.

The runs
--------

The layout runs were made in two fresh clones beside the working checkout,
each starting with an empty build folder, at eight threads; the development
copy of the byte stage ran in a third folder on a copy of clone A's
builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make gds``, clone A, cores 0 to 7
     - fc41505
     - every stage done, 2,827 s of stage time (route 1,262 s, finish
       with hold repair 995 s)
   * - ``make signoff``, clone A, same build folder
     - 57be660
     - stages found up to date, ``SIGNOFF PASS lsu`` (28 checks) and
       ``SIGNOFF PASS lsu_eco`` (29), own checks and planted faults passing;
       the byte sign ECO stage failed (below)
   * - ``make signoff``, clone B, empty build folder, cores 8 to 14
     - 57be660
     - stopped by hand after ``SIGNOFF PASS lsu`` and the ``lsu_eco``
       stage, to free its cores; its ``lsu`` and ``lsu_eco`` DEF files
       equal those of clone A
   * - ``make byte-eco byte-eco-signoff``, development copy of clone A's
       ``lsu_eco`` build, at 57be660 with the ``flow/byte_eco.tcl`` that
       b76e42f commits
     - 57be660 and that script
     - stage and register comparison passed; the sign-off run without
       ``--record`` passed 29 checks and failed only ``record``, whose
       figures were those of the earlier layout
   * - ``make signoff``, clone A, same build folder
     - b76e42f
     - 5,808 s from start to the log's last line, on cores 8 to 14, stages
       up to date, every target reported passed and none failed (the exit
       status itself was not captured):
       ``SIGNOFF PASS lsu`` (28 checks), ``SIGNOFF PASS lsu_eco`` (29) and
       ``SIGNOFF PASS lsu_byte_eco`` (29, lock, frozen and goals included),
       every own check and planted fault passing at every level, with
       ``--record``
   * - ``signoff run signoff/NAME.toml --release -j 4 --out DIR`` for each
       level, on the databases of the row above
     - b76e42f
     - ``SIGNOFF PASS lsu`` (29 checks), ``SIGNOFF PASS lsu_eco`` (30),
       ``SIGNOFF PASS lsu_byte_eco`` (30), nothing open; the ``record``
       check compared every figure with the rows that the run above wrote

Commits fc41505 to b76e42f change no input of a stage of ``lsu``: the
stages to GDS that the ``make signoff`` runs of clone A found up to date are
those that ``make gds`` of fc41505 built, and clone B's fresh run of 57be660
gave the same DEF files. The first 16 hex digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Clone A
     - Clone B
   * - ``build/lsu/6_final.def``
     - b64f74f2a0877f46
     - b64f74f2a0877f46
   * - ``build/lsu_eco/6_final.def``
     - 0bf98d798d5c0493
     - 0bf98d798d5c0493

Byte sign ECO stage on the new layout
-------------------------------------

The stage of 57be660 stopped at its search for the start cells::

    byte_eco:   48 s  FAIL _52017_ has 0 of the pins A B C on _07009_, 1 expected

The new layout's hold repair had put delay buffers (``HB4xp67``) between
the flip-flops of ``c4_signed`` and ``c4_size[0]`` and the NOR3 of the
extend flag, so the NOR3 pins no longer sat on the flip-flops' nets. The
stage now traces each pin back through BUF and HB cells, and takes the
inverter's input from the NOR3 pin itself so that the hold buffer stays in
the path. The first run with that change found 4 corner-spacing markers on
changed nets and stopped in the patch repair::

    def_nets: FAIL net {u_pipe0.u_align.data_next\[7\]} of a marker has no routing

The marker list was written as a Tcl list, which put braces around the one
net name with escaped brackets. Written as plain words, the repair
stretched the 4 patches in one round and the check found 0 markers on
changed nets. Commit b76e42f holds both changes.

Figures
-------

Release 1.1 figures are those of the run record *Release 1.1*. Those of
this run come from the sign-off reports and own checks of the ``make
signoff`` of b76e42f, except where a row names another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Setup at SS, ``lsu`` / ``lsu_eco`` / ``lsu_byte_eco`` (ps)
     - +14.4 / +14.5 / +15.1
     - +20.9 / +22.3 / +22.1
   * - Hold at FF, every mode (ps)
     - +15.1 / +15.1 / +15.1
     - +13.0 / +13.1 / +13.1
   * - Clock insertion and skew at SS, ``clk`` (own check)
     - 294.7 ps, 53.4 ps
     - 272.6 ps, 33.9 ps
   * - Clock-pin slew at TT (own check)
     - 32.3 ps
     - 35.4 ps
   * - Worst slew at SS
     - 269.6 ps
     - 313.1 ps (limit 320)
   * - Placed cells, SLVT share (own check)
     - 44,051, 0.6%
     - 43,889, 0.5% (214)
   * - Cell area, utilization with the macros
     - 7,009.6 um2, 63.6%
     - 7,006.3 um2, 63.5%
   * - Wire length
     - 343,841 um
     - 341,930 um
   * - Power at TT (``workload`` run), IR drop
     - 95.23 mW, 0.69%
     - 95.11 mW, 0.69% (4.83 mV)
   * - ``rp_clk`` setup at SS, hold at FF
     - +2,596 ps, +18.2 ps
     - +2,622 ps, +18.0 ps
   * - Bounded crossings (one ``clk`` period), worst
     - +386 ps
     - +441 ps
   * - Extension parity ECO
     - 20 added, 14 changed, 0.091%
     - 20 added, 14 changed, 0.091%; detailed route of the touched nets
       0 violations
   * - Byte sign ECO
     - 14 rewired, 22 nets, M1 to M7 and V1 to V6
     - 14 rewired (0.032%), 22 nets, M1 to M6 and V1 to V5
   * - Sign path, setup at SS, pipe 0 / pipe 1
     - +70.2 / +71.7 ps
     - +138.0 / +132.2 ps (from +247.9 / +266.5)
   * - Extend flag, setup at SS, pipe 0 / pipe 1
     - +801.7 / +776.3 ps
     - +704.9 / +793.7 ps
   * - Hold of the byte ECO's changed paths at FF
     - +70.1 ps at least
     - +58.0 ps at least

The ``rp_clk`` and crossing rows come from ``scripts/timing_paths.tcl`` on
the ``lsu`` sign-off run's database and parasitics, and agree with the
sign-off reports to 0.1 ps. The byte ECO's path figures come from the
stage's ``reports/byte_eco_paths.rpt``.

Worst paths of ``lsu`` in ``func``, from the same session. "SRAM on the
path" is "arc" for an SRAM output arc and "check" for an SRAM input pin as
endpoint; such a slack is an estimate, since the SRAM views are typical
only. The worst setup paths start at input ports of the south edge
(``fill_command`` into the fill data, ``err_ready`` into the queue's
entries) or at a TLB macro. The worst hold paths are scan hops from a
flip-flop's QN to the next one's SI (logic depth 0) and one write into a
directory macro.

.. list-table:: Five worst setup paths at SS, clk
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
   * - ``fill_command[2]``
     - ``u_fill.wr_tlb_data_word[15]_reg``
     - clk
     - +20.9
     - 8
     - 471.1
     - 102.6
     - no
     - +20.9
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][53]_reg``
     - clk
     - +25.9
     - 14
     - 482.6
     - 110.8
     - no
     - +25.9
   * - ``u_pipe0.u_tlb.g_way[1].u_tag_ram.u_macro``
     - ``u_pipe0.u_access.c3_flags[13]_reg``
     - clk
     - +28.1
     - 16
     - 970.4
     - 52.8
     - arc
     - +28.1
   * - ``err_ready``
     - ``u_replay_ctrl.entry[1][72]_reg``
     - clk
     - +28.4
     - 14
     - 511.7
     - 63.4
     - no
     - +28.4
   * - ``fill_command[2]``
     - ``u_fill.wr_tlb_data_word[13]_reg``
     - clk
     - +28.5
     - 8
     - 470.6
     - 96.6
     - no
     - +28.4


.. list-table:: Five worst hold paths at FF, clk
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
   * - ``u_pipe0.u_agen.c2_sum[31]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[12].row[10]_reg``
     - clk
     - +13.0
     - 0
     - 39.2
     - 0.3
     - no
     - +13.0
   * - ``u_pipe0.u_agen.c2_sum[46]_reg``
     - ``u_pipe0.u_agen.c2_sum[45]_reg``
     - clk
     - +15.7
     - 0
     - 40.1
     - 0.3
     - no
     - +15.7
   * - ``u_pipe0.u_align.result_id[5]_reg``
     - ``u_pipe1.u_align.result_data[16]_reg``
     - clk
     - +16.5
     - 0
     - 36.0
     - 1.1
     - no
     - +16.5
   * - ``u_fill.wr_dir_word[0]_reg``
     - ``u_pipe0.u_dir.g_file[0].u_ram.u_macro``
     - clk
     - +16.7
     - 2
     - 72.0
     - 18.9
     - check
     - +16.7
   * - ``u_pipe1.u_dir.u_state.g_row[39].row[21]_reg``
     - ``u_pipe1.u_agen.c2_sum[12]_reg``
     - clk
     - +16.8
     - 0
     - 32.1
     - 0.2
     - no
     - +16.8


Worst paths of ``rp_clk`` and of the bounded crossings, ``lsu``, func:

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
   * - ``u_rp_reset_sync.stage[1]_reg``
     - ``rp_rdata[1]``
     - rp_clk
     - +2622.0
     - 5
     - 328.8
     - 15.9
     - no
     - +2622.1
   * - ``u_rp_bridge.request_wdata[25]_reg``
     - ``u_rp_bridge.request_wdata[21]_reg``
     - rp_clk
     - +18.0
     - 0
     - 30.7
     - 0.2
     - no
     - +18.0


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
   * - ``u_rp_bridge.request_addr[0]_reg``
     - ``u_regs.inject_mask[6]_reg``
     - path delay
     - +441.0
     - 7
     - 595.8
     - 44.1
     - no
     - +441.0
   * - ``u_rp_bridge.request_addr[0]_reg``
     - ``u_regs.inject_mask[4]_reg``
     - path delay
     - +446.9
     - 7
     - 581.5
     - 52.4
     - no
     - +446.9
   * - ``u_rp_bridge.request_addr[0]_reg``
     - ``u_regs.inject_mask[5]_reg``
     - path delay
     - +448.4
     - 7
     - 580.0
     - 52.3
     - no
     - +448.4

Hand-off views
--------------

``make handoff eco-handoff`` and ``make byte-eco-handoff`` of b76e42f, in
the same clone after the ``make signoff`` above, wrote every view, and
``make check-handoff`` passed on each level. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - File
     - ``lsu``
     - ``lsu_eco``
     - ``lsu_byte_eco``
   * - ``NOTE.txt``
     - 624
     - 697
     - 833
   * - ``erromango_lsu.gds``
     - 73,534,962
     - 73,569,002
     - 73,619,708
   * - ``erromango_lsu.lef``
     - 191,883
     - 191,883
     - 191,883
   * - ``erromango_lsu.spef``
     - 75,899,062
     - 75,943,827
     - 76,041,715
   * - ``erromango_lsu.v``
     - 5,620,506
     - 5,624,178
     - 5,624,850
   * - ``erromango_lsu_ff.lib``
     - 947,022
     - 947,027
     - 947,029
   * - ``erromango_lsu_func.sdc``
     - 558,879
     - 563,539
     - 563,539
   * - ``erromango_lsu_shift.sdc``
     - 518,071
     - 518,071
     - 518,071
   * - ``erromango_lsu_ss.lib``
     - 949,483
     - 949,488
     - 949,488
   * - ``erromango_lsu_tt.lib``
     - 948,051
     - 948,055
     - 948,055

Not run or not checked
----------------------

- The worst slew moved to 313.1 ps at SS, on the enable of a directory
  write clock gate, 7 ps from its limit; its cause was not traced.
- Hold at FF is +13.0 ps, within the 10 ps goal but below the +15.1 ps of
  release 1.1.
- The database files were not compared between the clones, only the DEF
  files. The byte sign ECO's DEF of the run above equals that of its
  development copy (c4a2cb387e423599).
- CI passed on clean clones of 57be660, b76e42f and 608d5ab (10 passed, 0
  failed, ``make check-formal`` among them), with an empty HOME.
