Release 1.0
===========

Release 1.0 is the signed-off block ``lsu`` and its ECO database ``lsu_eco``
from the ``make signoff`` of commit c6f347f (the run record *Closure under
the frozen outline*). No design, constraint or flow file changed after that
run; the commits after it change records, documents and the scripts that
print the path tables. The release commit is e0ca334, and the README names
it. The repository carries no tag ``v1.0``, because only the main branch
lands, so a release is named by its commit alone.

Release bars
------------

In the clone of that run, beside the working checkout (so that the lock
check compared the locked files), on that run's databases, each in its own
output folder at four threads on four pinned cores, side by side::

    signoff run signoff/lsu.toml --release -j 4 --out DIR_LSU
    signoff run signoff/lsu_eco.toml --release -j 4 --out DIR_LSU_ECO

``signoff/pending`` is empty and there is no ``tb/pending``.

Both ended with exit status 0. Verdict lines of ``lsu``, as printed
(notes left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    6 of 6 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  electrical   13 of 13 items passed, 744 s
   PASS  parasitics   3 of 3 items passed, 746 s
   PASS  slack        42 of 42 items passed, 747 s
   PASS  corners      11 of 11 items passed, 747 s
   PASS  power        4 of 4 items passed, 942 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1131 s
   PASS  macros       11 of 11 items passed, 1151 s
   PASS  bench        15 of 15 items passed, 1151 s
   PASS  coverage     3 of 3 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  gatesim      22 of 22 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  constrained  19 of 19 items passed, 1747 s
   PASS  clocks       16 of 16 items passed, 1747 s
   PASS  exceptions   3 of 3 items passed, 1748 s
   PASS  sdc          21 of 21 items passed, 1749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Verdict lines of ``lsu_eco``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  frozen       6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  crossings    6 of 6 items passed, 486 s
   PASS  electrical   13 of 13 items passed, 586 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  corners      11 of 11 items passed, 588 s
   PASS  slack        42 of 42 items passed, 588 s
   PASS  bench        15 of 15 items passed, 766 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  macros       11 of 11 items passed, 902 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  rtl          6 of 6 items passed, 1172 s
   PASS  exceptions   3 of 3 items passed, 1449 s
   PASS  clocks       16 of 16 items passed, 1450 s
   PASS  constrained  19 of 19 items passed, 1450 s
   PASS  sdc          21 of 21 items passed, 1453 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  gatesim      22 of 22 items passed, 1684 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  mutants      2 of 2 items passed, 1764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` found 0 of the 2 locked files missing or changed at each level,
and ``record`` found every figure within its tolerance of the value that
the ``make signoff`` run wrote to ``runs/signoff.csv``. ``faults`` is not
applicable, as the configurations list no fault for the sign-off command;
the project's own planted faults passed in the ``make signoff`` run.
The last check of each release run ended 1,749 s (``lsu``) and 1,764 s
(``lsu_eco``) after its start.

Hand-off views
--------------

``make handoff eco-handoff`` in the same clone, from the same build, at
eight threads, ended with exit status 0; ``make check-handoff`` at the end
of each found every view written and not empty. Each Liberty model was
written in an OpenROAD session that loaded only its own corner, from the
functional constraints without their input driver: the first arc of the
models reads 225.6 ps at SS, 180.4 ps at TT and 153.5 ps at FF (``lsu``).
None of these files is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``lsu`` (bytes)
     - ``lsu_eco`` (bytes)
   * - ``erromango_lsu.gds``
     - 74,022,020
     - 74,114,500
   * - ``erromango_lsu.lef``
     - 191,883
     - 191,883
   * - ``erromango_lsu.v``
     - 5,651,746
     - 5,655,418
   * - ``erromango_lsu.spef``
     - 76,637,060
     - 76,801,882
   * - ``erromango_lsu_func.sdc``
     - 560,747
     - 563,077
   * - ``erromango_lsu_shift.sdc``
     - 533,919
     - 533,919
   * - ``erromango_lsu_ss.lib``
     - 949,658
     - 949,501
   * - ``erromango_lsu_tt.lib``
     - 948,295
     - 948,128
   * - ``erromango_lsu_ff.lib``
     - 947,204
     - 947,099
   * - ``NOTE.txt``
     - 624
     - 697

The GDS and SPEF are the build's own ``6_final.gds`` and ``6_final.spef``
of each level, copied; the LEF, netlist, SDC and models were written from
``6_final.odb``.

``NOTE.txt`` of ``lsu``, as written::

   Hand-off note, level lsu

   Written at commit c6f347f. Sign-off verdict of this build: PASS.
   Die 98.82 x 197.64 um, 44051 placed cells, 63.6% utilization.
   Power 95.23 mW on the sign-off workload, static IR drop 0.69%.

   Worst slack (ps)      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
   func                      14.4      20.3     187.6      24.4     255.0      15.1
   shift                   5293.4      20.3    5466.6      24.4    5556.9      15.1

   Slack on paths that touch the SRAMs rests on their typical-only timing views, and power and
   IR drop on the macros' stated power, so those figures are estimates.

``NOTE.txt`` of ``lsu_eco``, as written::

   Hand-off note, level lsu_eco

   Written at commit c6f347f. Sign-off verdict of this build: PASS.
   Die 98.82 x 197.64 um, 44071 placed cells, 63.6% utilization.
   Power 95.24 mW on the sign-off workload, static IR drop 0.69%.

   Worst slack (ps)      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
   func                      14.5      21.7     188.0      23.8     255.0      15.1
   shift                   5293.5      21.7    5467.0      23.8    5557.6      15.1

   Slack on paths that touch the SRAMs rests on their typical-only timing views, and power and
   IR drop on the macros' stated power, so those figures are estimates.

   ECO: 20 cells added, 0 removed, 0 resized, 0.091% of the instances.

The hand-off note for the chip team is *Erromango-LSU hand-off note*.

What stays open or rests on estimates
-------------------------------------

- Slack on SRAM paths, power and IR drop rest on the macros' typical-only
  views and stated power.
- The kit has no antenna rules (the antenna check is not applicable) and no
  LVS deck (the sign-off LVS check traces the GDS's metal and vias to the
  cells' pins, and extracts no device).
- The DRC deck ran on the sign-off command's sample of 40 of the die's 200
  windows in each run.
- Two mutants survive that no interface-legal stimulus tells apart.
