Seeded DRC draws over the die's windows
=======================================

The sign-off command's DRC runs the deck on 40 of the die's 200 windows of
about 10 um (a 10 x 20 grid of 9.882 um), and ``--seed N`` draws another 40.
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
``--only`` leaves the other checks out). A seed draws the same windows at
both levels: for seeds 1, 7 and 24 the script below named the same 40
windows at both levels, and the stock marker counts of every seed differ by
a few markers between the levels.

Windows judged
--------------

``scripts/drc_windows.py`` names the window of each ``drc/windowN.gds``
that a draw wrote. A window file holds whole shapes that overlap the
window, so on the routing layers the window reaches at least from the
smallest right edge to the largest left edge of the shapes, and likewise in
y; the centre of that span names the grid window. Every span of the 63
draws fitted one window (at most 12 um); inside the die the spans are
about 11.1 um, the 9.882 um window with a margin of about 0.6 um. With ``--def`` it gives, for each window not
judged, the share of its area under the SRAM macros and its logic cells
(fillers, tap and decap cells not counted), from the final DEF.

The script failed as it should on four bad inputs: a folder without window
files (``has no window*.gds``), a window file with one added M2 shape 50 um
away (``more than one window``), and ``FLOW_HOME`` pointing at no platform
(``no LEF for macro``), and ``/dev/null`` as the DEF (``has no placed
components``).

runs/012 counted the windows by the centre of each window file's median
layer box, and gave 127 windows for the first seven ``lsu`` draws. This
script gives 128 for the same draws, and 91 for the first three
``lsu_eco`` draws, as before.

``lsu``, 38 draws: **175 of the 200 windows judged**, 0 markers in any. Map
(north at the top, column 0 at the west edge; ``#`` judged)::

     19 ######.##.
     18 ##..##.###
     17 ######.#..
     16 ######.###
     15 ##########
     14 ######.##.
     13 #######.##
     12 ##########
     11 ##########
     10 ##########
      9 ##########
      8 ##########
      7 ##########
      6 #########.
      5 #########.
      4 ######.###
      3 ######.##.
      2 ######.#.#
      1 ######.#..
      0 ######.#..

Of the 25 windows never judged, 22 lie 62% to 100% under the SRAM macros
and hold at most one logic cell (windows named column,row): 18 over the
TLB macros, (6,0) to (6,4), (6,16) to (6,19), (8,0) to (8,2), (8,17),
(9,0), (9,1), (9,3), (9,17) and (9,19), and 4 over the directory macros,
(9,5), (9,6), (7,13) and (9,14). The other
three are (6,14), 66% under macros with 16 logic cells, and (2,18) and
(3,18) at the north edge, with 5 and 4 logic cells. The draws came back to
windows full of logic far more often than to windows over the macros:
column 6 was never drawn in rows 0 to 4 and 16 to 19, where it lies 78% to
100% under the TLB macros, in 38 draws. The macros themselves are black boxes with
no layout (the sign-off command's note), so in those windows only the wires
and the power grid over the macros and the cells in their channels would
be judged.

``lsu_eco``, 25 draws: **168 of the 200 windows judged**, 0 markers in any.
The 32 windows never judged are the 25 above and (1,17), (2,19), (4,13),
(6,13), (7,14), (9,15) and (9,18), which the ``lsu`` draws judged with 0
markers. The ECO added 20 cells and rerouted 53 nets (runs/012).

What was not run: the deck on the whole die in one piece, and on the 25
``lsu`` and 32 ``lsu_eco`` windows listed above. The sign-off command's
own DRC remains the 40-window draw of runs/012.
