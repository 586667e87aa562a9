Clock trunk in SLVT
===================

The signed-off layout of runs/008 met the insertion limit (350 ps) but not
the 300 ps target of the clock plan: 314.7 ps over every sink at SS after
extraction. The clock path of the latest sink shows where the time goes.
The root buffer at the pin, two trunk buffers and the tap of the half, all
LVT, take 126 ps before any branch starts::

   1    2.6   16.4    4.7    4.7 ^ clk (in)
   1    8.6   14.2   23.3   28.0 ^ clock_root_buffer/Y (BUFx16f_ASAP7_75t_L)
   1    9.3   14.9   29.4   57.4 ^ clock_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_L)
   2   12.7   18.5   31.9   89.3 ^ clock_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_L)
  11   41.8   38.4   36.5  125.9 ^ clock_south_buffer_1/Y (BUFx24_ASAP7_75t_L)

Below the taps, every branch is delayed to the latest one, so the latest
branch alone sets the insertion delay. Those are the clones of the widely
spread clock gates (``u_agen.u_address_gate``, ``u_fill.u_data_gate``,
``u_align.u_return_gate``), with a three-level leaf tree.

Trials
------

Each trial ran the clock-tree stage from the same ``3_place.odb`` (commit
f4bb8ee). The balancing figures are the tree script's mean branch arrivals
(late, derated, placement estimate). The insertion and skew are those of the
project's clock check on ``4_cts.odb`` with the placement estimate, which
read 330.1 ps for the tree that gave 314.7 ps after extraction. Trials B and
C were stopped after balancing, since their tree did not change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest branch after balancing (ps)
     - Insertion, clock check (ps)
     - Skew (ps)
     - Setup at SS after repair (ps)
   * - Base (f4bb8ee)
     - none
     - 353.3
     - 330.1
     - 39.3
     - -0.1
   * - A
     - one trunk buffer over the 123 um run in place of two
     - 344.8
     - 322.3
     - 39.3
     - +1.4
   * - B
     - A, with leaf clusters of 24 sinks within 40 um in place of 12 within
       20 um
     - 344.8 (1,035 leaf buffers in place of 1,053)
     - not run
     - not run
     - not run
   * - C
     - A, with a delay cell taken out of each branch more than 10 ps past
       the target
     - 343.0
     - not run
     - not run
     - not run
   * - D
     - A, with the root, trunk and tap buffers in SLVT
     - 328.3
     - 305.4
     - 39.6
     - +4.7
   * - E
     - D, with the gate-group and SRAM clock buffers in SLVT as well
     - 312.4
     - 296.5
     - 37.4
     - +2.3

Trial B shows that the tree builder's levels do not follow the cluster
size, and trial C that the overshoot of the balancing comes from the
delay cells' load on the taps and group buffers, not from single chains.
Trial D takes 25 ps off the latest branch with four SLVT cells, which all
sinks share, and keeps the skew and the hold slack. Trial E gains another
9 ps but puts SLVT on 31 more clock cells, which the plan's Vt rule does
not call for. Trials B to E ran at four threads, and the flow runs at
eight. The clock-tree stage of commit bfe7544 (trial D) at eight threads
gave the same figures.

Whole layouts
-------------

``make signoff`` of commit bfe7544 ran in a fresh clone with an empty build
folder. The clock check on the extracted layout met both targets, and
sign-off failed on slew alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout (runs/008)
     - bfe7544
   * - Insertion at SS, every sink (ps)
     - 314.7
     - **287.3**
   * - Skew at SS, every sink (ps)
     - 49.3
     - 52.6
   * - Setup at SS, sign-off (ps)
     - +14.4
     - +15.9
   * - Hold at FF, sign-off (ps)
     - +2.9
     - +5.5
   * - Slew (sign-off electrical)
     - passed
     - **40 pins over**
   * - SLVT share
     - 0.5%
     - 0.6% (241 of 42,960)

::

   check_clock: clk: insertion at SS 287.3 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 52.6 ps (limit 80), earliest 234.6 ps at u_pipe0.u_align.result_replay_reg/CLK
   fail slew/func/SS: 40 pins over; worst _50224_/A2 0.4 ns (at most 0.32), _50218_/A2 0.3997 ns (at most 0.32)
   SIGNOFF FAIL lsu (not signed off): 26 passed; failed: electrical

The 40 pins are loads of one 84-load net (``net2753``, a BUFx10 from the
placement repair in front of the replay queue's entry logic), spread over
30 x 20 um. The same net, with the same 31 fF of wire, had 266 ps on the
signed-off layout and 164 ps at global route here. The slew of such a net
follows the order in which the detailed router chains its loads on M2 and
M3, which the global-route estimate cannot see.

Commit db7ef59 therefore limited fanout to 64 for the route stage's design
repair. Its routing (2,730 s, 0 violations) ended at +17.0 ps setup at SS and
+6.1 ps hold at FF, but with 753 pins over the slew limit, up to 510 ps::

   [INFO RSZ-0035] Found 76 fanout violations.
   [INFO RSZ-0038] Inserted 347 buffers in 85 nets.
   _43180_/A2                            320.00  510.12 -190.12 (VIOLATED)

The fanout repair put a BUFx2 in front of each part of a split net (64
loads, 64 fF) and checked no slew after it. The run was stopped before the
sign-off command.

A further routing, a clean rebuild and the ECO level did not fit in the
time left, so commit c053efb returned the flow to that of the signed-off
layout, which a clean rebuild signed off again (runs/010).

Development run
---------------

One more routing ran outside the committed flow, from the clock tree of
bfe7544, with the route stage of db7ef59 and a second
``repair_design -slew_margin 15`` right after the first, which sizes the
new fanout buffers. The second pass found 28 slew violations at global
route and inserted 44 buffers in 26 nets. Detailed routing ended with 0
violations, and the finish stage with no slew, capacitance or fanout
violation after extraction and no Vt swap. The clock check and a sign-off
run of some checks (``--only parasitics,electrical,slack,clocks,routing``)
on that layout::

   check_clock: clk: insertion at SS 287.5 ps (limit 350), at u_fill.wr_dir_word[68]_reg/CLK
   check_clock: clk: skew at SS 53.4 ps (limit 80), earliest 234.1 ps at u_pipe0.u_align.result_replay_reg/CLK
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  slack        42 of 42 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 879 s
   figures: wire_length_um=3.4309e+05 period_ns=1.111 setup_slack_ns=0.015641 hold_slack_ns=0.004458

This layout meets both clock targets with +15.6 ps setup at SS and +4.5 ps
hold at FF. The other checks, the project's own checks, the ECO level and a
clean ``make signoff`` were not run on it, so it is not signed off. Taking
it means the SLVT trunk of bfe7544, the fanout limit of db7ef59 and the
second repair pass, followed by a clean ``make signoff``. Until then the
insertion target stays open at 314.7 ps.
