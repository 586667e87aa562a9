Byte sign ECO routed round a kept corner
========================================

The byte sign ECO stage (``flow/byte_eco.tcl``) stretches the router's
patches where its rule check finds a corner spacing marker between a
changed net and a kept wire. A marker that a stretch does not clear, or one
of another type, now gets a routing obstruction on its layer over its box
grown by one M3 pitch, and the changed nets are routed again
(*Byte sign-extension ECO*, section Layout change). Commit 9ef72a3 holds the
change to ``flow/byte_eco.tcl`` and ``flow/byte_eco_route.tcl``; no RTL,
constraint or other flow script changed. The ``lsu`` layout is that of the
run record *Rebuild with dropped marks by operation id* (its DEF has the
same SHA-256, beginning 201d2a7c1b19f763). That record gave no fingerprint
of the ``lsu_eco`` DEF; its sign-off figures here equal that record's, and
the ``lsu_eco`` DEF came out the same in the working checkout and the clone
below (SHA-256 beginning 2aa5818f723c8298).

The stage on the current layout
-------------------------------

From the stage's log in the ``make signoff`` run below::

    byte_eco:  218 s  round 2: 1 rule markers on changed nets (38 in the box)
    byte_eco:  218 s  round 2: Corner Spacing on M3 at 65826 111641 65844 111643, net:_21124_ net:_21618_, not cleared by a stretch
    byte_eco:  218 s  round 2: obstruction on M3 65790 111605 65880 111679 for the next routing
    byte_eco:  296 s  routing 2: def_nets: routing of 22 nets, log logs/byte_eco_route_2.log
    byte_eco:  312 s  round 3: 5 rule markers on changed nets (42 in the box)
    byte_eco:  326 s  round 4: 0 rule markers on changed nets (37 in the box)
    byte_eco:  331 s  def_nets: 22 nets changed, 46405 nets kept their routing, layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

Round 1 found six corner spacing markers and stretched six patches. In
round 2 the marker between the VIA34 landing of ``_21124_`` (the B input
of pipe 0's spare NAND2) and the VIA23 landing of the kept net
``_21618_`` was still there, so the second routing kept the changed nets
out of a 90 x 74 nm box on M3 around it. The other five markers came back
at their places in round 3 with the new routing, and one round of
stretches cleared them. Coordinates are in database units (1 nm).

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make gds`` in the working checkout, empty build folder, cores 0
       to 7
     - f777d80
     - every stage done in 36 min; ``6_final.def`` equal to that of the
       run record *Rebuild with dropped marks by operation id*
   * - ``make eco``, ``make byte-eco``, ``make byte-eco-signoff`` and
       ``make byte-eco-checks`` in the working checkout, cores 0 to 7
     - 9ef72a3 (the stage scripts, before the commit)
     - the stage wrote its database as below; ``byte-eco-signoff``
       without ``--record`` passed every check but ``record``, whose rows
       were then release 1.3's (``excepted_endpoints`` 15,056 against
       15,308); ``byte-eco-checks`` passed
   * - ``make signoff``, clone of f777d80 with the stage scripts of
       9ef72a3 (the commit changes only those and
       ``doc/byte_eco.rst``), the ``lsu`` build folder copied from the row
       above, cores 8 to 14
     - 9ef72a3 (scripts)
     - 97 min, exit status 0: every own check and planted fault passing at
       the three levels, ``SIGNOFF PASS lsu`` (28 checks),
       ``SIGNOFF PASS lsu_eco`` (29) and ``SIGNOFF PASS lsu_byte_eco``
       (29), with ``--record``; the ``lsu`` and ``lsu_eco`` rows of
       ``runs/signoff.csv`` came out unchanged
   * - ``signoff run signoff/NAME.toml --release --out DIR`` for the three
       levels, on the databases of the row above, same clone
     - 9ef72a3 (scripts)
     - ``SIGNOFF PASS lsu`` (29 checks), ``SIGNOFF PASS lsu_eco`` (30) and
       ``SIGNOFF PASS lsu_byte_eco`` (30), nothing open
   * - CI (``.ci/run``), clean clones, empty HOME, cores 0 to 7
     - 9ef72a3, 1246a99
     - 10 passed, 0 failed each

Figures
-------

From the sign-off reports and own checks of the ``make signoff`` row, and
the stage's own report (``reports/byte_eco.rpt``) for the changed paths.
Those of ``lsu`` and ``lsu_eco`` equal the run record *Rebuild with
dropped marks by operation id*.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsu_byte_eco``
   * - Cells rewired
     - 14 of 45,184 without fill and taps (0.031%), 0 added, removed,
       moved or resized (``frozen``: 0 changes of ports, pins, pin order,
       outline, clock tree, base layers, V7, M8, V8 and M9)
   * - Nets routed again
     - 22, every other net's routing unchanged; layers M1 to M6 and V1 to
       V5
   * - Sign path, setup at SS (stage report)
     - +89.9 ps (pipe 0), +129.0 ps (pipe 1), from +177.7 and +219.2 ps
   * - Extend flag, setup at SS (stage report)
     - +779.6 ps (pipe 0), +664.2 ps (pipe 1), from +894.3 and +817.2 ps
   * - Hold of the changed paths at FF (stage report)
     - +67.2 ps at least
   * - Worst slack (sign-off)
     - setup at SS +11.2 ps, hold at FF +15.6 ps, as ``lsu_eco``
   * - Clock insertion and skew at SS (own check)
     - 292.7 ps, 58.2 ps
   * - Power at TT, wire length
     - 95.54 mW, 349,599 um
   * - Testbench (``make byte-eco-bench``)
     - 18 runs of the 8-way build and 3 of the 6-way build pass on the
       patched RTL
   * - Testbench on the RTL of ``lsu_eco`` (``make byte-eco-bench-frozen``)
     - 11 of the 18 runs of the 8-way build fail, ``byte_sign`` among
       them; ``ecc``, ``report_starve``, both ``report_phases`` runs, both
       ``report_slow`` runs and ``report_handover`` pass, as do the 3 runs
       of the 6-way build

Not run or not checked
----------------------

- The hand-off views were not written again, and no release is named by
  this change; the hand-off note is still that of release 1.3.
- The obstruction's margin (one M3 pitch) was chosen from the rules that it
  must clear; no other margin was tried. The limit of three routings was
  met at two.
- The carried estimates and limits of the README stand: typical-only
  SRAM views, no antenna rules or LVS deck, DRC on the sign-off command's
  sample of windows, two mutant survivors, and the queue's bound checked
  by the protocol model for small sizes only.
