Signed-off layout
=================

``make signoff`` ran at eight threads on commit 0cb2699 in the working
checkout. The stages up to GDS were up to date by content digest when it
started: synthesis to the clock tree are byte-identical to those of the
fresh-clone run of commit fcbbdde (runs/007), and routing, finish and GDS
were built by ``make gds`` from the same stage inputs on commit 168f72a.
The verdict of ``signoff run signoff/lsu.toml`` is **SIGNOFF PASS**.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree
     - 482 s
     - as in runs/007
   * - Routing
     - 2,171 s
     - global route 0 overflow, 420,768 um; design repair (with
       ``scan_en`` and ``test_mode`` released) inserted 11 buffers in 7
       nets; after repair +25.3 ps setup at SS, +13.1 ps hold at FF;
       detailed route **0 violations**
   * - Finish, Vt swap and GDS
     - about 3 min and 20 s
     - extracted: setup +12.6 ps at SS, hold +2.9 ps at FF, no slew,
       capacitance or fanout violation; the Vt swap had nothing to do
       (0 swaps)

Report lines (``logs/5_route.log``, ``logs/6_final.log``)::

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 7 nets.
   route:  221 s  after repair: ss setup slack 25.3 ps, TNS 0.0 ps, hold slack 34.5 ps
   route:  221 s  after repair: ff setup slack 242.6 ps, TNS 0.0 ps, hold slack 13.1 ps
   route: 2135 s  detailed route: 0 violations
   finish:  106 s  ss: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 33.7 ps, TNS 0.0 ps
   finish:  106 s  ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
   vt_swap:   94 s  after 0 swaps: ss setup 12.6 ps, ss hold 33.7 ps, ff setup 234.9 ps, ff hold 2.9 ps

The project's own checks
------------------------

All passed on ``6_final.odb`` and its SPEF::

   check_clock: clk: insertion at SS 314.7 ps (limit 350), at u_pipe1.u_align.c5_cause[1]_reg/CLK
   check_clock: clk: skew at SS 49.3 ps (limit 80), earliest 265.4 ps at u_pipe0.u_align.result_replay_reg/CLK
   check_clock: clk: tt slew, highest at a clock pin 35.3 ps at u_pipe1.u_tlb.g_way[0].u_data_ram.u_macro/clk
   check_clock: rp_clk: insertion at SS 59.2 ps (limit 350), at u_rp_bridge.request_wdata[1]_reg/CLK
   PASS: 16 chains, lengths 76 to 466, 7066 scan flops
   check_vt: PASS SLVT share 0.5% of 43042 cells, limit 28.0%
   RESET X PASS
   check_floorplan: PASS chains: 15 chains on clk of 466 to 466 flops, chain 15 on rp_clk with 76, 7066 of 7066 scan flops in chains
   faults: every planted fault was caught

The clock tree meets the project's limits (350 ps, 80 ps) but not the
specification's targets in full: insertion is 314.7 ps against the 300 ps
target; skew, 49.3 ps, meets the 60 ps target.

Sign-off run
------------

``signoff run signoff/lsu.toml -j 8 --record``, 1,248 s::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   ...
   SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``build/signoff/lsu/report.json``, recorded in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +14.4 ps / +163.6 ps / +238.4 ps
   * - Hold slack, func at FF; shift at FF
     - +2.9 ps; +4.6 ps
   * - Setup slack, shift, SS
     - +5.30 ns
   * - Clock latency, skew, slew (sign-off)
     - 291.8 ps mean arrival, 49.3 ps skew, 31.0 ps slew
   * - Port skew
     - 26.4 ps
   * - Power at TT on the workload
     - 95.19 mW (leakage 2.14 mW; the two SRAM models' figure is 85.8 mW of it)
   * - Static IR drop
     - 0.69%, 4.8 mV
   * - Placed cells, cell area, utilization
     - 43,042; 6,864 um2; 62.8% with the macros
   * - Wire length, vias
     - 340,724 um; 458,927
   * - DRC
     - 0 judged markers in 40 of 200 windows; 36,523 markers in 15 rules
       that stock blocks break too are not judged
   * - Coverage, mutants
     - 100% lines, 98.6% branches; 29 of 30, 19 of 20 control

Notes of the run that limit what it shows: the SRAM timing views are
typical only, so paths through the macros are estimates; the DRC deck ran on
40 sampled windows; LVS traced metal and vias to the pins, since the kit has
no LVS deck; the power of the SRAM models is what their Liberty states; two
of 23,779 RTL compare points rest on 20,000 random cycles.

The two mutant survivors are the ones listed before (register-port reset
synchronizer released one edge early; a stale C2 valid bit masked by the
reset); no interface-legal stimulus has been found that tells them apart.

ECO level
---------

``make eco eco-bench eco-signoff`` on the signed-off database, in the same
run. The whole ``make signoff`` ended with exit status 0.

Report lines (``build/lsu_eco/logs/eco.log``, ``signoff.log``)::

   eco:  122 s  destroyed the wires of 44284 nets
   eco: 2111 s  detailed route done, 0 violations
   eco: 20 instances added, 14 changed, 34 in all; 0.013% of 262753 instances, 0.079% of 43078 cells without fill and taps
   eco: 2224 s  after: ss worst setup slack 10.0 ps, TNS 0.0 ps, worst hold slack 31.0 ps
   eco: 2224 s  after: ff worst setup slack 234.4 ps, TNS 0.0 ps, worst hold slack 3.6 ps
   eco: vt_swap:   73 s  after 0 swaps: ss setup 10.0 ps, ss hold 31.0 ps, ff setup 234.4 ps, ff hold 3.6 ps
   eco: the ECO netlist equals the patched netlist, register by register
   all runs passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +10.0 ps, hold +3.6 ps, power 95.20 mW, cell area
6,866.9 um2, wire length 341,490 um, ``eco_instance_change_pct`` 0.093
(bar 0.99). Every wire was routed again, since the detailed router does not
take up the wires of a database read from disk (runs/007); cells, macros,
pins and the clock tree stayed as the frozen check requires.
