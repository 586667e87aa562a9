Release 1.1
===========

Release 1.1 adds the level ``lsu_byte_eco`` to ``lsu`` and ``lsu_eco``:
signed loads of one byte are sign-extended, as a metal-only change of the
released ``lsu_eco`` database (*Byte sign-extension ECO*; its development
is the run record *Byte sign-extension ECO on the spares*).

The runs
--------

All runs were made in one clone beside the working checkout, with its build
folder empty at the start, at eight threads on eight pinned cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff``
     - 16e041b
     - exit status 0 after 8,239 s: ``SIGNOFF PASS lsu`` (28 checks, lock
       included) and ``SIGNOFF PASS lsu_eco`` (29), the own checks and their
       planted faults passing on both levels
   * - ``make byte-eco byte-eco-bench byte-eco-bench-frozen
       byte-eco-signoff`` with ``ECO_RECORD=--record``, then ``make
       byte-eco-checks``
     - 0e0b6dd
     - both exit status 0, 2,622 s in all: ``SIGNOFF PASS lsu_byte_eco``
       (29 checks, lock and goals included), every own check passing
   * - ``signoff run signoff/NAME.toml --release -j 4 --out DIR`` for each
       level, each in its own folder
     - 16e041b (``lsu``, ``lsu_eco``), 0e0b6dd (``lsu_byte_eco``)
     - ``SIGNOFF PASS lsu`` (29 checks), ``SIGNOFF PASS lsu_eco`` (30),
       ``SIGNOFF PASS lsu_byte_eco`` (30 checks), nothing open
   * - ``make handoff eco-handoff byte-eco-handoff``
     - 0e0b6dd
     - exit status 0: every view of the three levels written, and ``make check-handoff`` passed on each

The commits from 16e041b to 0e0b6dd add the byte ECO's files and change the
Makefile's ``ci`` and ``signoff`` targets, records, documents and the
hand-off note script. No input of a stage of ``lsu`` or of the ``eco``
targets changed, so the byte ECO's targets ran on the databases that the
``make signoff`` of 16e041b had built. Not met as planned: the three levels
were not built by one ``make signoff`` of one commit. The byte ECO stage
needed the patch repair of its own record after the sign-off run of its
development copy, when the ``make signoff`` of 16e041b was two hours in,
and a whole run of 0e0b6dd (about three hours) would not have ended in
time. The ``signoff`` target of 0e0b6dd runs all three levels.

After 0e0b6dd, ``scripts/timing_paths.tcl`` gained the ``THROUGH`` option
that the path tables below use. Commit 6d0d292, after these runs, makes the
stage cross-check the rule check's marker count against its report, lets
the patch repair stretch only the patch on the path that touches the marker
(failing when none or more than one does), changes a comment of the routing
session, and gives ``eco-checks`` and ``byte-eco-checks`` one recipe for the
shared checks. Run again in a separate folder from the same ``lsu_eco``
database, the stage of 6d0d292 wrote a DEF identical to the signed-off one
(5f92d9c78d252276), with the same 8 markers and one repair round, and
``make eco-checks byte-eco-checks`` of 6d0d292 passed on the builds of
this clone. The sign-off and release runs were not repeated on it. The release commit is the one that lands this record,
and the README names it.

Rebuild of release 1.0
----------------------

The run rebuilt ``lsu`` and ``lsu_eco`` as released. The first 16 hex
digits of the SHA-256 of the files:

.. list-table::
   :header-rows: 1

   * - File
     - This run (16e041b)
     - Release 1.0 build
   * - ``build/lsu_eco/6_final.def``
     - 6eb043e3e5c2f052
     - 6eb043e3e5c2f052
   * - ``build/lsu_eco/6_final.odb``
     - f6537512e317c0c1
     - 3503c79d4769dcd6
   * - ``build/lsu/6_final.def``
     - 3b1ffa62999f55a2
     - 3b1ffa62999f55a2 (the c6f347f run)

The DEF is the same. The database files have the same size (118,685,672
bytes) but differ in 57,260 bytes in one region, as the c6f347f run's copy
(d462e7372d009c04) differs from both. Reading one of them and writing it
again gives the same bytes, and the routing guides of every net are the
same in the c6f347f run and this one, so the difference lies in something
that the DEF does not carry. What those bytes hold was not decoded. The
sign-off figures of both levels equal those of the c6f347f run, since
``--record`` left their rows of ``runs/signoff.csv`` unchanged.

The byte sign ECO
-----------------

From ``reports/byte_eco.rpt`` and the stage's log:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Spares used, pipe 0
     - ``spare_pipe0_5_invx1``, ``_4_nor2x1``, ``_6_invx1``,
       ``_1_nand2x1``, ``_10_oai21x1``
   * - Spares left, pipe 0
     - ``_2_nand2x1``, ``_3_nor2x1``, ``_7_xor2x1``, ``_8_xor2x1``,
       ``_9_ao21x1``, ``_11_tiehix1``
   * - Spares used, pipe 1
     - ``spare_pipe1_6_invx1``, ``_4_nor2x1``, ``_5_invx1``,
       ``_2_nand2x1``, ``_10_oai21x1``
   * - Spares left, pipe 1
     - ``_1_nand2x1``, ``_3_nor2x1``, ``_7_xor2x1``, ``_8_xor2x1``,
       ``_9_ao21x1``, ``_11_tiehix1``
   * - Start cells rewired
     - ``_52343_`` and ``_53783_`` (NOR3 of the extend flag, pin A),
       ``_36473_`` and ``_32645_`` (AOI21 of the sign, pin A2)
   * - Cells rewired
     - 14 of 44,087 without fill, taps and decaps, 0.032%
       (``scripts/check_rewired.py``, limit 1%); its planted fault read
       78.8% and failed
   * - Cells added, removed, moved, resized
     - 0 (the stage's own comparison and the sign-off ``frozen`` check)
   * - Nets routed again
     - 22 (sign-off ``nets_rerouted`` 22); 45,303 nets kept their routing
   * - Rule repair
     - 8 corner spacing markers after routing, 8 patches stretched, 0 left
   * - Layers whose wires or vias changed
     - M1 to M7 and V1 to V6 (13 masks); base layers, V7, M8, V8 and M9
       unchanged (``frozen``, 10 of 10 items)
   * - Register comparison with the patched netlist
     - equal, register by register
   * - Testbench
     - 12 of 12 runs pass on the patched RTL; 11 of 12 fail on the RTL of
       ``lsu_eco``, ``byte_sign`` among them (``make byte-eco-bench-frozen``)

Slack in ps of the paths through each changed input, from the stage's
report, before and after (extracted, through a SPEF per corner):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Sign, pipe 0
     - +191.1 to +70.2
     - +264.6 to +315.5
     - +602.2 to +535.0
     - +131.3 to +157.6
   * - Sign, pipe 1
     - +177.0 to +71.7
     - +234.8 to +298.0
     - +575.5 to +511.9
     - +118.8 to +155.2
   * - Extend flag, pipe 0
     - +921.2 to +801.7
     - +61.2 to +151.8
     - +999.2 to +935.8
     - +22.9 to +70.1
   * - Extend flag, pipe 1
     - +903.4 to +776.3
     - +56.4 to +154.4
     - +984.3 to +916.7
     - +24.7 to +76.7

The worst hold of the design at FF stayed at +15.1 ps in both modes, and
the worst setup at SS at +14.5 ps, in the stage's own timing. The clock
check of ``make byte-eco-checks`` read 288.4 ps of insertion and 50.2 ps of
skew, as on ``lsu_eco``.

Sign-off figures
----------------

Worst slack in ps from the sign-off runs (parasitics extracted by the
sign-off command):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``lsu``, func
     - +14.4
     - +20.3
     - +255.0
     - +15.1
   * - ``lsu_eco``, func
     - +14.5
     - +21.7
     - +255.0
     - +15.1
   * - ``lsu_byte_eco``, func
     - +15.1
     - +22.3
     - +255.0
     - +15.1
   * - ``lsu_byte_eco``, shift
     - +5,294.1
     - +22.3
     - +5,557.3
     - +15.1

``lsu_byte_eco``: 44,071 placed cells, 7,012.2 um2, 345,124 um of wire,
95.26 mW, IR drop 0.69%. Its worst setup path at SS is the same as that of
``lsu_eco`` (``err_ready`` to ``u_replay_ctrl.entry[0][83]``) and reads
0.6 ps better; why was not traced.

Worst paths of lsu_byte_eco
---------------------------

From the sign-off run's database and parasitics, with
``scripts/timing_paths.tcl`` and ``.py`` as in the run record *Closure under
the frozen outline*. "Slack here" comes from that session, the last column
from the sign-off run's own report, which lists only the worst paths. The
gap between the two on the worst path is 0.6 ps, with the session's figure
below the sign-off's here, where it was above on ``lsu``.

.. list-table:: Five worst setup paths at SS, func
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][83]_reg``
     - clk
     - +14.5
     - 13
     - 531.5
     - 65.3
     - no
     - +15.1
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][78]_reg``
     - clk
     - +18.6
     - 13
     - 522.1
     - 81.4
     - no
     - +19.3
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][25]_reg``
     - clk
     - +24.2
     - 13
     - 520.5
     - 67.4
     - no
     - +24.8
   * - ``err_ready``
     - ``u_replay_ctrl.entry[0][38]_reg``
     - clk
     - +27.8
     - 14
     - 503.5
     - 86.6
     - no
     - +28.4
   * - ``fill_command[2]``
     - ``u_fill.wr_tlb_tag_word[59]_reg``
     - clk
     - +28.0
     - 12
     - 563.0
     - 40.3
     - no
     - +28.6

.. list-table:: Five worst hold paths at FF, func
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_pipe0.u_agen.c1_index_parity[3]_reg``
     - ``u_pipe0.u_agen.c1_index_parity[5]_reg``
     - clk
     - +15.1
     - 0
     - 35.5
     - 0.3
     - no
     - +15.1
   * - ``u_pipe0.u_dir.u_state.g_row[11].row[24]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[28].row[26]_reg``
     - clk
     - +16.1
     - 0
     - 32.0
     - 0.2
     - no
     - +16.1
   * - ``u_pipe0.u_agen.c2_signed_reg``
     - ``u_pipe0.u_access.c3_signed_reg``
     - clk
     - +16.1
     - 1
     - 48.6
     - 2.5
     - no
     - +16.1
   * - ``u_pipe0.u_dir.u_state.g_row[11].row[5]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[15].row[5]_reg``
     - clk
     - +16.2
     - 0
     - 32.2
     - 0.1
     - no
     - +16.2
   * - ``u_pipe0.u_dir.u_state.g_row[11].row[18]_reg``
     - ``u_pipe0.u_dir.u_state.g_row[15].row[12]_reg``
     - clk
     - +16.6
     - 0
     - 31.7
     - 0.3
     - no
     - +16.6

.. list-table:: Worst hold path at FF, shift
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_pipe0.u_agen.c1_index_parity[3]_reg``
     - ``u_pipe0.u_agen.c1_index_parity[5]_reg``
     - clk
     - +15.1
     - 0
     - 35.5
     - 0.3
     - no
     - +15.1

.. list-table:: Worst setup paths at SS through the changed inputs of the sign gate (AOI21) and the extend flag (NOR3), pipe 0 then pipe 1
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack here (ps)
     - Logic depth
     - Cell delay (ps)
     - Wire delay (ps)
     - SRAM on the path
     - Sign-off slack (ps)
   * - ``u_pipe0.u_align.c5_shift[2]_reg``
     - ``u_pipe0.u_align.result_data[8]_reg``
     - clk
     - +70.2
     - 17
     - 846.7
     - 76.0
     - no
     - not listed
   * - ``u_pipe1.u_align.c5_shift[3]_reg``
     - ``u_pipe1.u_align.result_data[8]_reg``
     - clk
     - +71.7
     - 18
     - 817.6
     - 90.7
     - no
     - not listed
   * - ``u_pipe0.u_access.c4_size[0]_reg``
     - ``u_pipe0.u_align.c5_extend_reg``
     - clk
     - +801.7
     - 3
     - 220.8
     - 14.0
     - no
     - not listed
   * - ``u_pipe1.u_access.c4_size[0]_reg``
     - ``u_pipe1.u_align.c5_extend_reg``
     - clk
     - +776.3
     - 3
     - 229.4
     - 17.6
     - no
     - not listed

Release bars and views
----------------------

The three release runs passed with nothing open. ``make handoff
eco-handoff byte-eco-handoff`` wrote these views of ``lsu_byte_eco`` to
``build/lsu_byte_eco/handoff/`` (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``erromango_lsu.gds``
     - 74,162,256
   * - ``erromango_lsu.lef``
     - 191,883
   * - ``erromango_lsu.v``
     - 5,656,090
   * - ``erromango_lsu.spef``
     - 76,892,775
   * - ``erromango_lsu_func.sdc``
     - 558,417
   * - ``erromango_lsu_shift.sdc``
     - 533,919
   * - ``erromango_lsu_ss.lib``
     - 949,501
   * - ``erromango_lsu_tt.lib``
     - 948,128
   * - ``erromango_lsu_ff.lib``
     - 947,099
   * - ``NOTE.txt``
     - 833

The views of ``lsu`` and ``lsu_eco`` have the sizes that the run record
*Release 1.0* gives, apart from the SPEF copies, each 2 bytes longer
(76,637,062 and 76,801,884), because the date in their header names a
Saturday where the earlier one named a Friday.
``NOTE.txt`` of ``lsu_byte_eco`` adds the rewired cells, since its ECO line,
from the frozen check, reads 0.000%.

Not checked
-----------

- The M2 count that orders the spares covers each cell's outline, not its
  pins, so it is a guide only. The router and the rule check decide.
- The stretched patches were checked by the router's rule checker and the
  sign-off ``routing`` and ``drc`` checks. DRC judged the command's sample
  of 40 of the die's 200 windows, as in every run.
- The ECO's routing was not tried on M2 to M5 alone, which might keep M6,
  M7, V5 and V6.
