First routed layout and trial sign-off run
==========================================

``make gds`` ran at eight threads on the flow of commit a6a369c (the clock
trunk's wide rule kept to M6 and M7), from synthesis to the routed database:
floorplan 36 s, placement 551 s, clock tree 440 s, routing 3,300 s. The
finish stage and the GDS stream then ran on that routed database with the
finish script of commit ff9235c, which draws the picture off screen. The
database is kept outside the repository as a trial layout; it is not the
layout of the current commit, whose floorplan, placement, clock tree and
synthesis have changed since (see "Changes that the run called for").

Routing
-------

Report lines::

   Total          2267991        593867           26.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 423159 um
   route:   86 s  after global route: ss setup slack -23.0 ps, TNS -104.7 ps, hold slack -12.9 ps
   route:   87 s  after global route: ff setup slack 254.3 ps, TNS 0.0 ps, hold slack -7.5 ps
   route:  171 s  after repair: ss setup slack 5.2 ps, TNS 0.0 ps, hold slack 13.3 ps
   route:  171 s  after repair: ff setup slack 254.3 ps, TNS 0.0 ps, hold slack 10.1 ps
   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M4
   Metal Spacing        6
   route: 3257 s  detailed route: 6 violations

The rectangle-only violations of the earlier route (138 of 144) were gone.
The six that stayed through 64 passes are each between the lowest pin of an
SRAM and the M4 obstruction of the macro that abutted it, for example
``u_pipe0.u_tlb.g_way[0].tag_word[0]`` at (71.00, 173.86) um against
``u_pipe0.u_tlb.g_way[0].u_data_ram.u_macro``. The pin lies within 50 nm of
its macro's edge, so no route mends them.

Final timing on extracted parasitics (``reports/final.rpt``)::

   ss: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 19.4 ps, TNS 0.0 ps
   ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 3.0 ps, TNS 0.0 ps
   Design area 11640 um^2 62% utilization.

The GDS stream wrote 101 cells, with the two SRAM masters empty as allowed.

Clock check
-----------

``scripts/check_clock.tcl`` on the trial layout with its SPEF::

   check_clock: clk: insertion at SS 342.0 ps (limit 350), at u_pipe0.u_access.c3_address[32]_reg/CLK
   check_clock: clk: skew at SS 81.0 ps (limit 80), earliest 260.9 ps at u_pipe0.u_access.c3_abs_frame[22]_reg/CLK
   check_clock: clk: tt slew, highest at a clock pin 36.3 ps at u_pipe1.u_dir.g_file[2].u_ram.u_macro/rclk

The skew misses the project's limit by 1 ps. Of 7,017 sinks, 6,998 arrive
between 260 and 311 ps; the 11 latest (328 to 342 ps) are registers of
``u_pipe0.u_access`` behind the clock-gate copy
``u_pipe0.u_access.u_access_gate.u_icg_clone_5``, whose output drives
16.3 fF at 108 ps of slew at SS to the first buffer of its leaf tree. The
gate copy stands too far from its leaf tree; this is not fixed yet.

Trial sign-off run
------------------

``signoff run signoff/lsu.toml -D build=build/rehearsal --only
gatesim,logic,layout,decks,timing`` (the functional groups lock, design,
bench, coverage and mutants run in CI and were left out). Every check below
marked "passed" failed in the run only on its pending row, which says that
the check was not yet run; that is, its own items all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the trial layout
   * - gatesim, equiv, structure, crossings, size
     - passed
   * - rtl
     - 170 of 7,213 registers differ: the replay queue's words were joined in
       pairs by synthesis, so its flip-flops had names that the RTL lacks
   * - placement, macros, grid, antenna, lvs
     - passed (no antenna rules and no LVS deck in the kit; LVS traced the
       metal to the cells' pins)
   * - routing
     - 6 M4 spacing violations (above)
   * - drc
     - 4 M6.W.3 and 4 M7.W.3 markers in 40 of 200 sampled windows, on the
       trunk's double-width wires: the deck bars even multiples of the
       minimum width
   * - power, ir
     - passed: 94.55 mW at TT on the workload, drop 0.71% on VDD and 0.86%
       on VSS
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - passed: setup +13.3 ps at SS, hold +3.0 ps; port skew 37.9 ps at SS;
       clock-pin slew 28.6 ps at TT
   * - electrical
     - 323 ports meet logic with no buffer

Figures line of the run::

   figures: synth_cells=33803 die_area_um2=19531 core_area_um2=18686 cell_area_um2=6773.7
   wire_length_um=3.4366e+05 power_mw=94.55 period_ns=1.111 setup_slack_ns=0.013324
   hold_slack_ns=0.003035 timed_endpoints=32936 exceptions=20

Changes that the run called for
-------------------------------

- Commit ff9235c: the TLB rows and the directory row stand 0.96 um apart.
- Commit 0a40b87: placement buffers every port, the clock trunk's
  rule is three times the minimum width on M6 and M7, and synthesis maps
  memories word by word (34,041 cells in a trial synthesis, none widened).
- Not yet made: placing the clock-gate copies next to their leaf trees.

None of these is proved on a routed layout yet. The picture
``route_trial.png`` shows the trial layout.
