Seeded DRC draws
================

The sign-off command's DRC notes that "the deck ran on 40 of the die's 200
windows; --seed draws others".
This record extends the draws of runs/012 on the same databases: those of
the whole ``make signoff`` of 0387edb, built in a fresh clone with an empty
build folder. No database, GDS or script of the flow changed.

Commands, each in its own output folder, at four threads on four pinned
cores (three at a time, and a fourth series at three threads on three
cores)::

    signoff run signoff/lsu.toml -j 4 --only drc --seed N --out DIR
    signoff run signoff/lsu_eco.toml -j 4 --only drc --seed N --out DIR

Each draw took 622 to 1,136 s in the deck.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Seeds
     - Judged markers
     - Stock markers, not judged
     - GDS held to the database
   * - ``lsu``
     - 38
     - the sign-off run, 1 to 29 and 101 to 108
     - 0 in every draw
     - 30,907 to 36,464 a draw
     - ``gds/wires`` and ``gds/cells`` passed in every draw
   * - ``lsu_eco``
     - 25
     - the sign-off run, 1 to 24
     - 0 in every draw
     - 31,361 to 36,481 a draw
     - ``gds/wires`` and ``gds/cells`` passed in every draw

Every draw ended ``PASS drc`` with exit status 0 (``SIGNOFF PARTIAL``, as
``--only`` leaves the other checks out). The DRC check of each draw judged
its own sample, and this record counts no windows of its own. What was not
run: the deck on the whole die in one piece.
