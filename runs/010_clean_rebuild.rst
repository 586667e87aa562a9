Clean rebuild of the signed-off layout
======================================

``make signoff`` ran at eight threads in a fresh clone of commit f4bb8ee,
whose flow and RTL are those of the signed-off layout of runs/008, with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
project's own checks and both sign-off runs, and ended with exit status 0:
**SIGNOFF PASS** for ``lsu`` and for ``lsu_eco``. The whole run took 3 h
12 min, while other runs shared the machine.

Every stage database is byte-identical to that of runs/008, from
``1_synth.v`` to ``6_final.odb``. The GDS files are the same size and
differ in 744 bytes, which are the date stamps that the stream writes into
each structure. The figures are therefore those of runs/008.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 62 s
   * - Floorplan
     - 22 s
   * - Placement
     - 566 s
   * - Clock tree
     - 521 s
   * - Routing
     - 2,440 s
   * - Finish and Vt swap
     - 252 s
   * - GDS
     - 15 s

Verdict lines (``logs/signoff.log``, ``lsu_eco/logs/signoff.log``)::

   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check compares the project's copy of the locked limits with the
locked originals, which lie outside the repository, so it has nothing to
judge in a clone elsewhere on the machine. It passed in the working
checkout (runs/008). The planted faults of the project's checks were all
caught, and the check-clock, scan shift, SLVT, four-state reset and floorplan
checks passed with the figures of runs/008.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` ran on the same layout in the
working checkout at commit c053efb, with the hand-off script as committed
after it. Each wrote the GDS, the LEF (1,250 pins, identical for both
levels), the netlist, the SPEF, both modes' constraints, a timing model for
each of SS, TT and FF and the note, and no session reported an error. The
notes repeat the sign-off figures above; the ECO note gives 20 cells added,
0 removed and 0 resized, 0.093% of the instances.
