First whole make signoff
========================

``make signoff`` ran at eight threads in a fresh clone of commit fcbbdde,
with an empty build folder, from synthesis to the end. It is the first run of
the whole target on a landed commit. Its verdict is **failed**: the project's
floorplan check failed on the routed layout, the sign-off command failed two
checks (slack and electrical), and the ECO level stopped in its detailed
routing. The causes and the changes that they called for follow; the layout
of this run is not the one of later commits.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 40 s
     - 34,041 cells, 7,072 flip-flops
   * - Floorplan
     - 22 s
     - outline as frozen
   * - Placement
     - 559 s
     - byte-identical to the working build of the same inputs
   * - Clock tree
     - 482 s
     - 13 clock gates moved to the roots of their leaf trees; after
       legalization -0.1 ps setup at SS, +7.2 ps hold at FF (placement
       parasitics)
   * - Routing
     - 2,366 s
     - global route 0 overflow, 420,768 um; after repair +4.6 ps setup at
       SS, +10.1 ps hold at FF; detailed route **0 violations**
   * - Finish and GDS
     - 151 s and 22 s
     - extracted: setup **-13.4 ps** at SS, hold +1.5 ps at FF; 63%
       utilization with the macros

Report lines (``logs/5_route.log``, ``reports/final.rpt``)::

   Total          2264608        587896           25.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 420768 um
   route:  196 s  after repair: ss setup slack 4.6 ps, TNS 0.0 ps, hold slack 19.1 ps
   route: 2318 s  detailed route: 0 violations
   ss: setup WNS -13.4 ps, TNS -13.5 ps, hold WNS 20.1 ps, TNS 0.0 ps
   ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps

The project's own checks on the routed layout
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock (``scripts/check_clock.tcl``, SPEF)
     - passed: insertion 315.1 ps (limit 350), skew 49.5 ps (limit 80),
       clock-pin slew 35.3 ps at TT. The skew outlier of the trial layout
       (81.0 ps) is gone.
   * - Scan shift, final netlist
     - passed: 16 chains, 15 of 466 flops and one of 76, 7,066 scan flops
   * - SLVT share
     - passed, but on ``3_place.odb``: the target listed the stages in a
       shell ``ls``, which sorts them, and so took the oldest
   * - Four-state reset
     - passed
   * - Floorplan and scan targets
     - **failed**: every chain was lost at the first hold buffer between a
       QN and the next SI, because the chain walk only passed single-load
       buffers
   * - Planted faults
     - passed (each planted fault was caught)

Sign-off run
------------

``signoff run signoff/lsu.toml -j 8 --record``, 1,211 s. 26 checks passed,
among them routing, drc (40 sampled windows), lvs, rtl, gatesim, equiv,
crossings, clocks, ir and power; not applicable: frozen, antenna, rebuilt,
levels, faults, record. Two failed::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 33 pins over; worst u_fill.u_data_gate.u_icg_clone_1/SE 0.3397 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.011197 ns (at least 0), err_ready to u_replay_ctrl.entry[0][46]_reg/D
   SIGNOFF FAIL lsu (not signed off): 26 passed; failed: slack, electrical

Figures of the run: power 95.17 mW at TT on the workload, IR drop 0.69%,
clock skew 49.5 ps, port skew 25.3 ps, clock slew 31.1 ps, utilization
62.7%, 42,951 placed cells, wire length 340,297 um, hold +1.5 ps at FF.

The slew misses are the scan-enable nets to the clock gates' SE pins. The
functional constraints hold ``scan_en`` by case analysis, and the resizer
leaves such nets alone, so after placement no stage repaired them, and the
routed wires took them 4 to 6% over the limit. The setup miss runs from the
``err_ready`` port through two long wires into the replay queue; it had
+4.6 ps at global route.

ECO level
---------

``make eco`` compared the netlists (14 registers differ, as expected), added
its 20 cells and began the detailed routing round on the routed database.
The router took the database's wires as foreign shapes, ended its first pass
with 1,490,672 violations and crashed in its connectivity check
(``checkConnectivity break``, segmentation fault), so ``eco-bench`` and
``eco-signoff`` did not run.

Changes that the run called for
-------------------------------

- The floorplan check follows BUF and HB cells on any branch between a QN
  and the next SI, and ``make faults`` plants an unstitched flop for it
  (ec3e639). On this layout it then passed, all 16 chains traced.
- ``check-vt`` takes the database it is given, or else the newest stage
  (ec3e639).
- The route stage repairs with margins of 15% slew, 25 ps setup and 15 ps
  hold, and releases ``scan_en`` and ``test_mode`` for its design repair
  (538a6ab, 168f72a).
- The finish stage ends with ``flow/vt_swap.tcl``: cells on paths that still
  fail setup at SS after extraction become their SLVT twins, which keeps
  every cell and wire in place (538a6ab). On this layout 14 swaps took setup
  from -13.4 to +18.6 ps, and ``signoff run --only
  slack,drc,lvs,structure,electrical`` on the swapped copy passed slack,
  drc, lvs and structure (electrical still failed on the slews above).
- The ECO destroys every signal and clock wire and routes all nets again
  along their guides (538a6ab).
