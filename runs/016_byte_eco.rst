Byte sign-extension ECO on the spares
=====================================

The change of *Byte sign-extension ECO* was developed on the released ECO
database, ``build/lsu_eco/6_final.odb`` of the ``make signoff`` of c6f347f
(runs/014), copied into a development build. The figures here come from those
development runs of ``flow/byte_eco.tcl`` at four and at six threads, which gave the same result. The signed-off
figures are in the run record *Release 1.1*.

First form: AO21 and NOR2
-------------------------

The first form built the new low input of the sign gate as AO21(``c5_size[0]``,
low, NOR2(``c5_size[0]``, b0)), as the plan had it. The routing session held
every other net and routed the 22 changed nets. Pipe 0 routed, and pipe 1
kept one short through every later iteration of the detailed router::

    violation type: Short
        srcs: net:eco_pipe1_not_byte_0_sign net:u_pipe0.u_tlb.g_way\[1\].data_word\[24\]
        bbox = (72.9670, 120.5280) - (73.0670, 120.5460) on Layer M2

The net is the NOR2 output, and the short lies on the AO21's B pin (M1, x
72.972 to 72.990 um, y 120.490 to 120.584 um). Pipe 1's spares sit under the
M2 wires that carry the TLB data words of pipe 0 east to west. Two of the
three M2 tracks over that pin carry kept data-word wires and the third the
tie-low net, so once the wires are held, the pin has no way in. Each pipe has
one AO21, so no other AO21 could take its place.

Second form: OAI21 and NAND2
----------------------------

OAI21(``c5_size[0]``, b0, NAND2(``c5_size[0]``, low)) gives the same function
without the AO21, and it puts one gate fewer on the b0 path. With the spares
taken in name order, the first NAND2 of pipe 1, in the same row as the AO21,
was blocked the same way::

    violation type: Short
        srcs: net:eco_pipe1_not_low_selected net:u_pipe0.u_tlb.g_way\[1\].data_word\[24\]
        bbox = (73.3900, 120.5280) - (73.4630, 120.5460) on Layer M2

The stage now counts the M2 wire segments and via landings of regular nets
over each spare in the start DEF (``flow/def_nets.py cover``) and takes each
kind's spares in order of the fewest, then by name. The count is a coarse
guide, since it covers the cell rather than its pins. With it, pipe 1 takes
the second NAND2 and the NOR2 in the row above, and the detailed router
reached 0 violations in its fourth iteration, 118 s for the routing session.
The stage fails on any violation left, and stops the router at 20 iterations.

.. list-table::
   :header-rows: 1

   * - Form and spare choice
     - Router violations
     - Result
   * - AO21 and NOR2, name order
     - 1 short, pipe 1 AO21 pin B, every iteration
     - stopped by hand
   * - OAI21 and NAND2, name order
     - 1 short, pipe 1 first NAND2 output, from the fifth iteration on
     - stopped by hand
   * - OAI21 and NAND2, fewest kept M2 shapes first
     - 80, 2, 1, 0
     - routed

Corner spacing beside the router's patches
------------------------------------------

A sign-off run of that development database passed every check but two::

    FAIL  routing      5 of 7 items passed
      fail rules/Corner_Spacing/M2: 1 ... _00047_ and u_pipe0.u_dir.g_file[1].u_ram.rdata[21] at 66.337 114.309 um
      fail rules/Corner_Spacing/M3: 7 ... _00040_ and _06502_ at 60.507 109.919 um, ...
    FAIL  drc          3 of 5 items passed
      fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Each of the 8 markers lies between a min-area patch that the router put
beside one of its vias on a changed net (``RECT ( -9 17 9 34 )`` over a
VIA34, for example) and the corner of a kept wire, 18 nm apart on one axis
and 0 to 3 nm on the other. The router's own count stayed at 0 because it
does not hold the corner spacing rule (20 nm) against special shapes. These
repairs were tried on the development copy:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - Routing blockage over each marker, 30 nm around, next round
     - the router could no longer reach a pin of ``_00047_`` (2 violations)
   * - Routing blockage over each marker itself, next round
     - not known: the check ran in the routing stage's own session, and
       the checker kept the layout that it read first
   * - The kept net of each marker routed again with the changed nets
     - not known, for the same reason
   * - Each patch stretched across the short side of its marker, so that it
       faces the kept wire at the line spacing of 18 nm, and the check run
       in a session of its own
     - 0 markers on changed nets in the next check

The stage now checks the surroundings of the changed nets after it copies
their wires in, with ``drt::check_drc`` in a session of its own, and
stretches the patches until no marker is left on a changed net, for at most
four rounds. One round was needed. The markers of the check that involve no
changed net (15 in the box) lie at the box's edge, where wires are cut, and
are the same in both rounds.

Result of the development run
-----------------------------

The stage rewired 14 cells (5 spares and 2 start cells a pipe) and routed 22
nets: the 10 new ones, the 10 that gained or lost a pin, and the two tie-low
nets. Its own comparison of the DEFs found every other net's routing
unchanged (45,303 nets) and no cell changed in master, place or
orientation. ``scripts/check_rewired.py`` counted 14 changed, 0 added and 0
removed of 44,087 cells without fill, taps and decaps, 0.032%. Through the
extracted SPEF, the worst slack of the design did not move.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - Worst setup at SS, func
     - +14.5 ps
     - +14.5 ps
   * - Worst hold at FF, func and shift
     - +15.1 ps
     - +15.1 ps
   * - Sign path at SS, pipe 0 and pipe 1 (through the AOI21 input)
     - +191.1 ps, +177.0 ps
     - +70.2 ps, +71.7 ps
   * - Extend flag at SS, pipe 0 and pipe 1 (through the NOR3 input)
     - +921.2 ps, +903.4 ps
     - +801.7 ps, +776.3 ps
   * - Hold of those paths at FF
     - +22.9 ps at least
     - +70.1 ps at least
   * - Clock insertion and skew at SS
     - 288.4 ps, 50.2 ps
     - 288.4 ps, 50.2 ps

The sign path loses about 120 ps, because the spares sit 32 to 39 um from
the size flip-flops and the sign gate, so each new input crosses that
distance and back. The register comparison found the ECO netlist equal to
the synthesized patched netlist. The sign-off run of the development database
before the patch repair passed every check but routing and DRC (and the
record, which has no row for a development copy), the frozen check among
them (10 of 10 items).

Layers
------

The changed nets' wires, old and new, cover M1 to M7 and V1 to V6. Their old
wires used M1 to M5 at most. The router took the new wires of four long nets
(``_06502_``, both ``data_next[7]`` and ``_17457_``) up to M6 or M7, so M6,
M7, V5 and V6 change too. Routing the ECO on M2 to M5 alone might keep those
four masks, but it was not tried, because the whole ``make signoff`` had
already started with this stage. Base layers, V7, M8, V8 and M9 are
unchanged.
