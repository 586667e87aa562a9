Rebuild with dropped marks by operation id
==========================================

The dropped marks of release 1.3 were kept for each pipe and id, and they
only settled a contest of two reports for exactly one free entry. Two cases
still dropped one operation's reports in every replay, and the core, with
its miss logic holding TLB and directory entries as the integration notes
ask, deadlocked:

- An operation resent on the other pipe left an older mark behind on its
  first pipe. That mark never cleared, so no later mark became older, and
  between equal ranks the pipes took turns, which dropped the same
  operation in every round of eight cycles.
- With a consumer that took one report in every seven cycles and replays
  at a period of seven, the entry freed by each transfer was free again at
  the same phase of every round, and a lone report at that phase took it
  whatever the marks. At five of the seven phases no report of the two
  operations that the others waited for ever entered.

Marks are now kept for each ``issP_id`` on both pipes, and while an older
mark is left, reports without one can take every free entry but one, so the
last entry waits for a report with an older mark (*Erromango-LSU
interface*, section Queue full). The interface and the integration notes now
state that an operation keeps its id until it completes or is split, and
that no two operations in flight share one. The RTL holds 128 mark
flip-flops in ``lsu_replay_ctrl`` instead of 256 (7,201 flip-flops in all,
from 7,329).

Tests that fail before the change (the runs on the old queue used the
RTL and reference model of c71a537 with the testbench of f92e70a, in a copy
of the tree outside the checkout):

- Testbench run ``report_handover`` (the first case, O moving from pipe 1 to
  pipe 0). On the queue of c71a537 it ends with ``BENCH FAIL 0 of 10
  complete 3000 cycles after cycle 0``; O had 376 attempts, and only its
  report from the setup entered; DROPPED_REPORTS read 752. On the new queue
  all ten complete by cycle 77, O after 4 attempts.
- Testbench run ``report_slow`` (``report_phases`` with a consumer that takes
  a report in cycles 46, 53, 60 and so on; ``+slow_phase`` moves the
  transfers). On the queue of c71a537 phases 0 to 4 end with ``operations
  not complete 3000 cycles after cycle 0``; phases 5 and 6 complete. On the
  new queue all seven phases complete (phase 0 by cycle 371, phase 4 by
  cycle 319). ``tb/run.sh`` runs phases 0 and 4.
- A second testbench build with ``DIR_WAYS`` = 6 runs ``report_handover``
  (with X1 and X2 in place of G7 and G8), ``report_phases`` and
  ``report_slow +slow_phase=0``. On the queue of c71a537 the first and last
  fail, and all three pass on the new queue.
- The formal check ``queue_marks`` now checks the kept entry, marks by id
  (a clear wins over a set of the same id on the other pipe), that a
  dropped report had no room, and that the queue never overflows. Four
  planted faults (choice by pipe alone, promotion in every cycle, a mark
  kept on completion, no kept entry) each fail on their assertion.
- Pipeline model: operations now move between pipes and the consumer can
  take a report once every 2 to 4 cycles. The earlier rule (FAULT 6), marks
  per pipe with the kept entry (FAULT 7) and one mark per id without the
  kept entry (FAULT 8) each fail the bound on successive dropped rounds of
  periodic traffic (*Erromango-LSU protocol models*).

Unknown queue count after reset
-------------------------------

The first ``make signoff`` of the new RTL (commit c320c85, on the layout
that ``make gds`` of 7fa3716 built in a clone) failed its
own four-state reset check::

    23.352 ns: err_valid is x
    RESET X FAIL: 726 unknown control output samples

The choice between the pipes read the marks at ``c3_id``, which holds no
reset value, in the empty C3 after reset, and the unknown choice selected
between two zeros and reached the queue count. The rank is now zero unless
its pipe pushes a report, and each pipe's entry is gated by its own push
(bb9f0d4); the choice is the same for every report. ``RESET X PASS`` on the
new netlist. That run was stopped there. A CI run of c320c85 then showed
that the sign-off command's design check allows the bench no override of
the design's parameters, and its mutant builds could not bind one; the 6-way
testbench build now takes a copy of the top level with another default
(db75c47). The layout was therefore built by ``make gds`` of bb9f0d4, and
``make signoff`` ran afterwards in the same folder at a later commit whose
changes touch no stage input.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make gds``, then ``make signoff``, fresh clone, empty build
       folder, cores 0 to 7
     - 7fa3716 (to GDS), c320c85
     - every stage done (setup at SS +26.4 ps, hold at FF +15.9 ps by the
       flow's own report); ``make signoff`` stopped after its own
       four-state reset check failed (above)
   * - ``make gds``, fresh clone, empty build folder, cores 0 to 7
     - bb9f0d4
     - every stage done, 3,380 s of stage time (place 387 s, clock tree
       302 s, route 1,548 s, finish with hold repair 1,075 s)
   * - ``make signoff``, same clone and build folder, cores 0 to 7
     - fabffa3
     - 96 min, stages up to date, exit status 2: ``SIGNOFF PASS lsu`` (28
       checks) and ``SIGNOFF PASS lsu_eco`` (29), every own check and
       planted fault passing at both levels, with ``--record``; the byte
       sign ECO stage failed (below), and with it the byte level's checks
   * - ``signoff run signoff/NAME.toml --release --out DIR`` for ``lsu``
       and ``lsu_eco``, on the databases of the row above, in the same
       clone with the figures that run recorded, cores 8 to 11
     - fabffa3
     - ``SIGNOFF PASS lsu`` (29 checks) and ``SIGNOFF PASS lsu_eco`` (30),
       nothing open; the ``record``
       check compared every figure with the recorded rows
   * - ``make handoff``, same clone
     - fabffa3
     - every view of ``lsu`` written, ``check-handoff`` passed; no release
       is named, so the hand-off note is still that of release 1.3
   * - ``make byte-eco-bench``, same clone
     - fabffa3
     - 18 runs of the 8-way build (``byte_sign`` among them) and 3 of the
       6-way build pass on the patched copy
   * - ``make model`` in the working checkout, cores 9 to 11
     - 23083bf
     - every part passes (messages 1,928,126 states, lookups 1,807,328,
       free queue traffic 60,864, periodic 1,025,493, jittered 685,581);
       ``make -C model faults`` ran inside ``make signoff`` above
   * - ``bash tb/run.sh`` in the working checkout
     - db75c47, and again with the 6-way file list built by a plain loop
       (049a3d6)
     - 17 runs of the 8-way build and 3 of the 6-way build pass, each time
   * - CI (``.ci/run``), clean clones, empty HOME
     - db75c47, fabffa3, 2bb915a, 0c5573a
     - 10 passed, 0 failed each

Figures
-------

Release 1.3 figures are those of the run record *Rebuild with dropped marks
in the error queue*. Those of this run come from the sign-off reports and
own checks of the ``make signoff`` of fabffa3, except where a row names
another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - This run
   * - Setup at SS, ``lsu`` / ``lsu_eco`` / ``lsu_byte_eco`` (ps)
     - +19.8 / +17.9 / +17.1
     - +10.8 / +11.2 / open
   * - Hold at FF, every mode (ps)
     - +12.7 / +12.7 / +12.7
     - +15.8 / +15.6 / open
   * - Clock insertion and skew at SS, ``clk`` (own check)
     - 300.3 ps, 58.5 ps
     - 292.4 ps, 57.8 ps
   * - Clock-pin slew at SS / TT (own check)
     - 42.5 ps at TT
     - 60.3 ps / 57.4 ps, both at ``u_pipe0.u_access.c3_address[31]_reg``
   * - Worst slew at SS
     - 300.1 ps
     - 313.9 ps (limit 320)
   * - Flip-flops, placed cells, SLVT share (own check)
     - 7,329, 45,916, 0.7%
     - 7,201, 45,148, 0.6%
   * - Starting utilization (own check)
     - 53.9%
     - 53.6% (target 53 +- 1)
   * - Cell area, utilization with the macros
     - 7,255.6 um2, 64.9%
     - 7,159.8 um2, 64.4%
   * - Wire length
     - 346,513 um
     - 348,293 um
   * - Power at TT (``workload`` run), IR drop
     - 95.62 mW, 0.69%
     - 95.51 mW, 0.69% (4.83 mV)
   * - ``rp_clk`` setup at SS, hold at FF (path tables)
     - +2,619 ps, +18.2 ps
     - +2,594.5 ps, +18.4 ps
   * - Line and branch coverage, mutants (all, control)
     - 100%, 98.7%, 29 of 30, 19 of 20
     - 100%, 98.7%, 29 of 30, 19 of 20
   * - ``rebuffer`` cells in the layout
     - 57, one run of 39 on a scan link
     - 13
   * - Extension parity ECO
     - 20 added, 14 changed, 0.087%, 43 rerouted nets
     - 20 added, 14 changed, 0.089%, 51 rerouted nets, detailed route 0
       violations; clock insertion 292.7 ps, skew 58.2 ps
   * - Byte sign ECO
     - 14 rewired (0.030%), 22 nets, M1 to M7 and V1 to V6; sign path
       +65.9 / +109.4 ps
     - open: 14 rewired, 22 nets; one marker left (below)

The ``rp_clk`` rows come from ``scripts/timing_paths.tcl`` on the ``lsu``
sign-off run's database and parasitics, one corner a session: the worst
setup paths start at the ``rp_req`` input, and the worst hold paths are
scan hops inside ``u_rp_bridge``. The bounded crossings (one ``clk``
period) pass the sign-off run's slack check; this time no path table was
written for them. Setup at SS is 9 ps below release 1.3's and still
positive; its worst path runs from ``u_pipe1.u_agen.c2_sum[13]_reg``
through 18 cells, and it was not examined further.

Byte sign ECO stage on the new layout
-------------------------------------

The stage rewired its 14 cells and routed its 22 nets, and its first rule
check found 6 corner spacing markers on changed nets. Stretching the
patches cleared five; one stayed through all four rounds::

    byte_eco:  321 s  round 4: 1 rule markers on changed nets (38 in the box)
    violation type: Corner Spacing
        srcs: net:_21124_ net:_21618_
        bbox = (65.8260, 111.6410) - (65.8440, 111.6430) on Layer M3

The router brought the rewired net ``_21124_`` (the B input of pipe 0's
spare NAND2) down to a VIA34 at (65.853, 111.660) um, whose M3 landing ends
2 nm above the top of the M3 landing of a VIA23 of the kept net
``_21618_`` and 18 nm to its right, against a corner spacing of 20 nm. The
stage added a patch over the landing and stretched it 3 nm past the marker,
and the marker stayed in place. In a scratch copy of the checkout (not
committed), a stretch of 20 nm past the marker gave the same routing and
left the same marker, so a patch on that landing does not clear it. The
stage therefore wrote no database, and ``lsu_byte_eco`` is open at this
RTL; its patches and scripts are unchanged. A mend would have to route the
net away from that via position, and none was tried.

``runs/final_layout.png`` is the ``lsu`` layout of this run, the picture
that the finish stage drew, scaled to 400 pixels wide.

Not run or not checked
----------------------

- The pipeline model checks the queue's bound for up to 5 operations in a
  round of 4 cycles and consumer periods of 1 to 4 only, not for the
  design's period of 7 and its 64 ids. The bound in general rests on the
  argument in *Erromango-LSU interface*, section Queue full.
- The testbench's random traffic gives an operation a new id at each
  resend, which the integration notes no longer allow; those runs check the
  queue cycle by cycle against the reference model, not the bound.
- The sign-off bench of each level keeps its twelve runs (the command's
  limit), which do not include ``report_slow`` or ``report_handover``;
  ``make bench``, ``make eco-bench``, ``make byte-eco-bench`` and CI run
  them.
- ``lsu_byte_eco`` is not signed off at this RTL (above). Its figures in
  ``runs/signoff.csv`` are still those of release 1.3.
- No second clone was built, so no DEF was compared between clones. The
  ``lsu`` DEF's SHA-256 begins 201d2a7c1b19f763.
