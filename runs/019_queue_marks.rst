Rebuild with dropped marks in the error queue
=============================================

With one free entry in the error queue and a report from each pipe, the
winner followed one flag that flipped at every such contest. Replays recur
at a fixed period, so with an even number of contests in a period every
phase had the same winner in every round. In the case of nine loads of one
TLB set (C on pipe 1 at phase 0 against L5, B on pipe 0 at phase 1 against
X), C and B lost every contest, never got their DIR_WRITE, and the other
seven waited for the TLB ways held for them, so no operation completed.

Each pipe now keeps a dropped mark for each id, in two generations. A
report with an older mark beats one with a newer mark, which beats none,
and only equal ranks are settled by the favored pipe (*Erromango-LSU
interface*, section Queue full). The RTL adds 256 flip-flops in
``lsu_replay_ctrl`` (7,329 in all, from 7,073).

Tests that fail before the change:

- Testbench run ``report_phases`` (the case above). On the queue of
  82dd324 it ended::

      [3141] cycle 3000: 0 of 9 complete, 2956 reports taken, 2954 deferred, 842 contests
      [3141] reports taken of each operation: L0 423 L1 423 L2 423 L3 422 L4 421 L5 421 B 1 C 1 X 421
      BENCH FAIL operations not complete 3000 cycles after cycle 0: L0 L1 L2 L3 L4 L5 B C X (cycle 3182, 3537958)

  With the RTL of 69152e3 all nine complete by cycle 151. The same case with the phases
  of B and C exchanged (``+swap=1``) completes on both queues.
- Formal check ``queue_marks`` (k-induction on ``lsu_replay_ctrl``). Its
  planted faults restore the choice by pipe alone, promote marks in every
  cycle, or keep a mark on completion, and each fails on its assertion.
- Pipeline model, broken variant 6 (the choice by pipe alone) fails the
  periodic check (``operation dropped in two successive rounds``) and the
  late-report check.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make gds``, fresh clone, empty build folder, cores 0 to 7
     - 69152e3
     - every stage done, 3,366 s of stage time (place 369 s, clock tree
       330 s, route 1,521 s, finish with hold repair 1,080 s)
   * - ``make signoff``, same clone and build folder
     - f9513fa
     - stopped by hand in the ``lsu_eco`` register comparison, after an
       hour (below); before that ``SIGNOFF PASS lsu`` (28 checks) and
       every own check and planted fault passed except ``check-floorplan``
       (below)
   * - ``make signoff``, same clone and build folder, cores 0 to 7
     - 9150133
     - 82 min, stages up to date, exit status 2: ``SIGNOFF PASS lsu`` (28
       checks) and ``SIGNOFF PASS lsu_eco`` (29), every own check and
       planted fault passing at both levels, with ``--record``; the byte
       sign ECO stage failed (below), and with it the byte level's checks
   * - The byte level's targets of ``make signoff`` (``make byte-eco
       byte-eco-bench byte-eco-bench-frozen byte-eco-signoff`` with
       ``--record``, then ``make byte-eco-checks``), same clone and build
       folder, cores 0 to 7
     - 0403932
     - 3,043 s: the stage passed in its second round of rule checks (0
       markers on changed nets), the ECO netlist equals the patched
       netlist register by register, ``make byte-eco-bench`` 15 of 15 runs
       pass, 11 of 15 fail on the RTL of ``lsu_eco`` (``byte_sign`` among
       them), ``SIGNOFF PASS lsu_byte_eco`` (29 checks, lock, frozen and
       goals included) with ``--record``, and every own check and planted
       fault of the level passed
   * - ``signoff run signoff/NAME.toml --release --out DIR`` for each
       level, on the databases of the rows above, in the same clone with
       the figures that those runs recorded
     - 9150133 (``lsu``, ``lsu_eco``), 0403932 (``lsu_byte_eco``)
     - ``SIGNOFF PASS lsu`` (29 checks), ``SIGNOFF PASS lsu_eco`` (30),
       ``SIGNOFF PASS lsu_byte_eco`` (30), nothing open; the ``record``
       check compared every figure with the recorded rows
   * - ``make eco-bench-frozen``, same clone
     - 0403932
     - 10 of 14 runs fail on the frozen RTL, each on ``resP_parity`` of a
       sign-extended negative load, as they must
   * - ``make model`` and ``make -C model faults`` in the working checkout
     - eed999e
     - every model part passes, and all 21 broken variants fail with
       their own message
   * - CI (``.ci/run``), clean clones, empty HOME
     - eed999e, 0403932
     - 10 passed, 0 failed each

The ``make signoff`` runs check the protocol models with the model of
f9513fa and 9150133, from before the pipeline model's new queue check.
That check ran apart, in the row for eed999e, which changes no other input
of the layout or of its checks.

Floorplan check on the new layout
---------------------------------

The first ``make signoff`` failed its own floorplan check::

    check_floorplan: chain 4, 88 flops on clk, does not reach scan_out
    check_floorplan: FAIL chains: chain 4 is broken or mixes clocks

while the scan shift simulation passed every chain. Setup repair at global
route had strung 39 ``rebuffer`` cells (BUFx2) on the scan branch from
``u_pipe0.u_access.c3_id[2]_reg`` to the SI of
``u_pipe1.u_dir.u_state.g_row[47].row[12]_reg``, and the check followed
buffers only 16 deep. The register's functional loads hang on one other
buffer, and 57 ``rebuffer`` cells are in the layout (6 in release 1.2). The
check now follows up to 64 buffers (a9863d9) and finds 15 chains of 483 to
484 flops on ``clk`` and 7,323 of 7,323 scan flops in chains. The chain of
39 buffers is left in the layout.

ECO register comparison
-----------------------

The ``lsu_eco`` stage compares the frozen netlist with the synthesized
patched RTL to list the registers that the ECO changes. Synthesis mapped
the cone of the three-operand address adder differently in the two
netlists, and Yosys's ``equiv_simple`` spent 25 minutes on one input behind
it and then stalled on another, with 89 of 1,389 open inputs tried after an
hour. The run was stopped. ABC's SAT sweep (``&fraig -x``) on the
equivalence module before ``equiv_simple`` merges the nodes that it proves
equal and leaves 427 inputs, and the comparison then took under 6 minutes
and listed the same 14 ``result_parity`` registers as release 1.2
(9150133). The same script then compared each ECO database's netlist with
its synthesized patched RTL and found both equal. For ``lsu_byte_eco`` this
took about 16 minutes, nearly all of it in the sweep.

Byte sign ECO stage on the new layout
-------------------------------------

The stage's first rule check found 8 corner spacing markers on changed
nets. Seven sat at router patches, which the stage stretches, but one sat
at the M3 landing of a ``VIA34`` of ``u_pipe1.u_align.data_next[7]``, where
the net has no patch, and the stage stopped::

    def_nets: FAIL 0 patches of u_pipe1.u_align.data_next\[7\] on M3 touch the marker at 86994 94061 87012 94063, 1 expected

The stage now writes each via's metal shapes from the technology, and where
no patch meets a marker but exactly one via landing of the net does, it
adds a patch over the landing and stretches it like the others. On that
round's files it adds ``( 86985 94044 ) RECT ( -9 -17 9 22 )``. Commit
0403932 holds the change, which no stage of ``lsu`` or ``lsu_eco`` reads.

Figures
-------

Release 1.2 figures are those of the run record *Rebuild with the
corrected queue and register-port handshake*. Those of this run come from
the sign-off reports and own checks of the ``make signoff`` of 9150133 for
``lsu`` and ``lsu_eco``, and of the byte level's run at 0403932 for
``lsu_byte_eco``, except where a row or paragraph names another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - Setup at SS, ``lsu`` / ``lsu_eco`` / ``lsu_byte_eco`` (ps)
     - +20.9 / +22.3 / +22.1
     - +19.8 / +17.9 / +17.1
   * - Hold at FF, every mode (ps)
     - +13.0 / +13.1 / +13.1
     - +12.7 / +12.7 / +12.7
   * - Clock insertion and skew at SS, ``clk`` (own check)
     - 272.6 ps, 33.9 ps
     - 300.3 ps, 58.5 ps
   * - Clock-pin slew at TT (own check)
     - 35.4 ps
     - 42.5 ps
   * - Worst slew at SS
     - 313.1 ps
     - 300.1 ps (limit 320)
   * - Flip-flops, placed cells, SLVT share (own check)
     - 7,073, 43,889, 0.5%
     - 7,329, 45,916, 0.7% (343)
   * - Starting utilization (own check)
     - 52.9%
     - 53.9% (target 53 +- 1)
   * - Cell area, utilization with the macros
     - 7,006.3 um2, 63.5%
     - 7,255.6 um2, 64.9%
   * - Wire length
     - 341,930 um
     - 346,513 um
   * - Power at TT (``workload`` run), IR drop
     - 95.11 mW, 0.69%
     - 95.62 mW, 0.69% (4.83 mV)
   * - ``rp_clk`` setup at SS, hold at FF
     - +2,622 ps, +18.0 ps
     - +2,619 ps, +18.2 ps
   * - Bounded crossings (one ``clk`` period), worst
     - +441 ps
     - +432 ps
   * - Line and branch coverage, mutants (all, control)
     - 100%, 98.6%, 29 of 30, 19 of 20
     - 100%, 98.7%, 29 of 30, 19 of 20
   * - Extension parity ECO
     - 20 added, 14 changed, 0.091%
     - 20 added, 14 changed, 0.087%; 43 rerouted nets, detailed route
       0 violations
   * - Byte sign ECO
     - 14 rewired (0.032%), 22 nets, M1 to M6 and V1 to V5
     - 14 rewired (0.030%), 22 nets, M1 to M7 and V1 to V6; sign path
       +65.9 / +109.4 ps at SS (from +176.6 / +233.0), hold of the changed
       paths at FF +73.2 ps at least

The ``rp_clk`` and crossing rows come from ``scripts/timing_paths.tcl`` on
the ``lsu`` sign-off run's database and parasitics, one corner a session.
The worst ``rp_clk`` setup paths run from ``u_rp_reset_sync.stage[1]_reg``
to ``rp_rdata``, the worst hold paths are scan hops inside
``u_rp_bridge``, and the worst bounded crossing runs from
``u_rp_bridge.request_addr[2]_reg`` to the clock gate of DROPPED_REPORTS.

The clock's latest sink is now ``u_replay_ctrl.entry[2][65]_reg`` and its
earliest ``u_fill.wr_tlb_tag_word[10]_reg`` (241.9 ps). Insertion is 0.3 ps
over the plan's target of 300 ps, and both figures are within the limits
(350 ps, 80 ps). The tree was not examined further.

Hand-off views
--------------

``make handoff``, ``make eco-handoff`` and ``make byte-eco-handoff``, in the
same clone after the runs above (0403932), wrote every view, and ``make
check-handoff`` passed on each level. Each Liberty view was written in a
session that held only its corner. As a spot check, the rise delay of
``res0_data[0]`` at the smallest load reads 721.6 ps in the SS view,
553.9 ps in TT and 459.3 ps in FF (``lsu``). Sizes in bytes:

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
     - 76,070,802
     - 76,162,990
     - 76,215,514
   * - ``erromango_lsu.lef``
     - 191,883
     - 191,883
     - 191,883
   * - ``erromango_lsu.spef``
     - 80,179,576
     - 80,354,055
     - 80,451,239
   * - ``erromango_lsu.v``
     - 5,858,884
     - 5,862,556
     - 5,863,228
   * - ``erromango_lsu_ss.lib``
     - 949,445
     - 949,445
     - 949,445
   * - ``erromango_lsu_tt.lib``
     - 947,972
     - 947,973
     - 947,972
   * - ``erromango_lsu_ff.lib``
     - 946,965
     - 946,966
     - 946,966
   * - ``erromango_lsu_func.sdc``
     - 562,923
     - 560,593
     - 560,593
   * - ``erromango_lsu_shift.sdc``
     - 533,765
     - 533,765
     - 533,765

Not run or not checked
----------------------

- The chain of 39 ``rebuffer`` cells was not removed, and the cause of the
  rise in clock skew was not traced.
- ``lsu_byte_eco`` signs off its twelve bench runs, which do not include
  ``report_phases`` (twelve is the command's limit); its copy of the
  testbench runs it in ``make byte-eco-bench``.
- No second clone was built, so no DEF was compared between clones.
- The byte level was not signed off in the same ``make signoff`` run as the
  other two: its targets ran again after the stage was mended. Commit
  0403932 changes only the byte stage's scripts.
- The record of 9150133's ``make signoff`` exit status comes from its
  wrapper's ``exit 2`` line; the byte level's rerun printed each target's
  result but no overall status.
