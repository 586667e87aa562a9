Runs
====

Each row is one flow run that decided something. Slack is at the SS corner
with 5% derate and 33 ps setup uncertainty (8 ps for hold), with ideal clocks
before the clock tree. Area is standard-cell area without the 16 macros
(4,762 um2 by their LEF outlines). Hold before the tree is read at FF without
hold repair and is not a target at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - First full-size synthesis
     - before 37808aa
     - synthesis
     - -262
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,578
     - n/a
   * - First full-size synthesis (fixed script)
     - a0e5152
     - synthesis
     - +185
     - 0
     - -14
     - n/a
     - n/a
     - 33,819
     - 5,121
   * - Trial placement
     - 6b3d9a0
     - global and detailed placement, scan stitched
     - +44
     - 0
     - -10
     - 0.195 (placer), routing not run
     - not run
     - 36,829
     - 5,833
   * - Mutant draw and the testbench steps it called for
     - 9d14c20
     - testbench only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Clock tree and repair
     - working tree, scripts committed with this record
     - clock tree, setup and hold repair
     - 0
     - 0
     - 0
     - n/a
     - n/a
     - 41,487 and 3,581 taps
     - n/a
   * - Global and detailed routing
     - 8e7105e
     - global route, detailed route in progress
     - +8.6
     - 0
     - -2.8
     - 0
     - 144 after the ninth pass
     - 41,487 and 3,581 taps
     - n/a
   * - First routed layout (trial, with a trial sign-off run)
     - a6a369c
     - detailed route, finish and GDS
     - +13.3 (extracted)
     - 0
     - +3.0 at FF (extracted)
     - 0
     - 6 M4 spacing (router); 8 width markers (deck, sampled)
     - 41,737 and 3,581 taps
     - 6,774
   * - First whole make signoff (fresh clone, empty build folder)
     - fcbbdde
     - synthesis to GDS, own checks, sign-off run; ECO routing crashed
     - -11.2 (sign-off)
     - -11.2
     - +1.5 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 42,951
     - 6,854
   * - Signed-off layout (make signoff)
     - 0cb2699
     - GDS, own checks, SIGNOFF PASS for lsu and for lsu_eco
     - +14.4 (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,042
     - 6,864
   * - SLVT clock trunk, whole make signoff (fresh clone, empty build folder)
     - bfe7544
     - GDS, own checks, sign-off run: FAIL on slew (40 pins of one net)
     - +15.9 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 42,960
     - 6,857
   * - SLVT clock trunk with a fanout limit of 64 at the route stage's repair
     - db7ef59
     - finish; 753 pins over the slew limit, stopped before sign-off
     - +17.0 (flow, extracted)
     - 0
     - +6.1 at FF (flow, extracted)
     - 0
     - 0 router, deck not run
     - 43,285 (flow count, with macros, without taps)
     - 7,027 (flow count, with taps)
   * - Clean rebuild of the signed-off layout (make signoff, fresh clone, empty build folder)
     - f4bb8ee
     - GDS, own checks, SIGNOFF PASS for lsu and for lsu_eco
     - +14.4 (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,042
     - 6,864
   * - Clean rebuild with the SLVT trunk, the fanout limit and a second repair pass (make signoff, fresh clone, empty build folder)
     - a75371a
     - GDS, own checks, SIGNOFF PASS for lsu and for lsu_eco
     - +15.6 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,331
     - 6,936
   * - ECO level of that run, every wire rerouted
     - a75371a
     - ECO GDS, SIGNOFF PASS for lsu_eco
     - +8.4 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,351
     - 6,939
   * - ECO that reroutes the touched nets alone (make signoff, fresh clone, lsu stages copied in)
     - 32a5d74
     - ECO GDS, SIGNOFF PASS for lsu, SIGNOFF FAIL for lsu_eco on 5 spacing violations beside the clock trunk
     - +15.7 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - 5 at sign-off (0 router), 0 judged (deck, sampled)
     - 43,351
     - 6,939
   * - ECO that reroutes the touched nets and the trunk nets (ECO level of make signoff, same clone)
     - 5ef0fdc
     - ECO GDS, SIGNOFF PASS for lsu_eco
     - +15.0 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,351
     - 6,939
   * - Whole make signoff of the wire-keeping ECO with the own checks at both levels (fresh clone, empty build folder)
     - 0387edb
     - GDS, own checks at both levels, SIGNOFF PASS for lsu and for lsu_eco
     - +15.6 lsu, +15.0 lsu_eco (sign-off)
     - 0
     - +4.5 lsu, +4.4 lsu_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,331 lsu, 43,351 lsu_eco
     - 6,936 lsu, 6,939 lsu_eco
   * - Seeded DRC draws on the databases of the row above (runs/013)
     - 0387edb
     - DRC only: 37 seeds on lsu and 24 on lsu_eco
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged in every draw (the command samples 40 of 200 windows a draw)
     - 43,331 lsu, 43,351 lsu_eco
     - 6,936 lsu, 6,939 lsu_eco
   * - Whole make signoff with hold repair on the routed database, both modes (fresh clone beside the checkout, empty build folder; runs/014)
     - c6f347f
     - GDS, own checks at both levels, SIGNOFF PASS for lsu (28 checks) and lsu_eco (29), hold goal judged
     - +14.4 lsu, +14.5 lsu_eco (sign-off)
     - 0
     - +15.1 lsu, +15.1 lsu_eco at FF, both modes (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 44,051 lsu, 44,071 lsu_eco
     - 7,010 lsu, 7,012 lsu_eco
   * - Release 1.0 bars on the databases of the row above: signoff run --release at both levels, make handoff eco-handoff (runs/015)
     - c6f347f
     - SIGNOFF PASS for lsu (29 checks) and lsu_eco (30) with --release; every hand-off view of both levels
     - +14.4 lsu, +14.5 lsu_eco (sign-off)
     - 0
     - +15.1 lsu, +15.1 lsu_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 44,051 lsu, 44,071 lsu_eco
     - 7,010 lsu, 7,012 lsu_eco
   * - Byte sign ECO, development copy on the lsu_eco database of the c6f347f run (runs/016)
     - e2ae437 to 0e0b6dd (development copies of the stage)
     - ECO stage and sign-off run: 8 corner spacing markers beside the router's patches, then 0 after the patch repair
     - +14.5 (stage's timing)
     - 0
     - +15.1 at FF (stage's timing)
     - 0
     - 0 router; 8 at sign-off before the repair
     - 44,071
     - 7,012
   * - make signoff of lsu and lsu_eco (fresh clone beside the checkout, empty build folder), then the byte sign ECO's targets in the same clone (runs/017)
     - 16e041b, 0e0b6dd
     - GDS, own checks at all three levels, SIGNOFF PASS for lsu (28 checks), lsu_eco (29) and lsu_byte_eco (29), goals judged
     - +14.4 lsu, +14.5 lsu_eco, +15.1 lsu_byte_eco (sign-off)
     - 0
     - +15.1 at FF, both modes, every level (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 44,051 lsu, 44,071 lsu_eco and lsu_byte_eco
     - 7,010 lsu, 7,012 lsu_eco and lsu_byte_eco
   * - Release 1.1 bars on the databases of the row above: signoff run --release at three levels, make handoff eco-handoff byte-eco-handoff (runs/017)
     - 16e041b, 0e0b6dd
     - SIGNOFF PASS for lsu (29 checks), lsu_eco (30) and lsu_byte_eco (30) with --release; every hand-off view of the three levels
     - +14.4 lsu, +14.5 lsu_eco, +15.1 lsu_byte_eco (sign-off)
     - 0
     - +15.1 at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 44,051 lsu, 44,071 lsu_eco and lsu_byte_eco
     - 7,010 lsu, 7,012 lsu_eco and lsu_byte_eco
   * - Corrected RTL (queue turns, register-port field load, handshake through a core reset): make gds in a fresh clone, then make signoff of the commit named, all three levels; a second fresh clone gave the same lsu and lsu_eco DEF files (runs/018)
     - fc41505 (to GDS), b76e42f
     - GDS, own checks at all three levels, SIGNOFF PASS for lsu (28 checks), lsu_eco (29) and lsu_byte_eco (29), goals judged
     - +20.9 lsu, +22.3 lsu_eco, +22.1 lsu_byte_eco (sign-off)
     - 0
     - +13.0 lsu, +13.1 lsu_eco and lsu_byte_eco at FF, both modes (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,889 lsu, 43,909 lsu_eco and lsu_byte_eco
     - 7,006 lsu, 7,009 lsu_eco and lsu_byte_eco
   * - Release 1.2 bars on the databases of the row above: signoff run --release at three levels, make handoff eco-handoff byte-eco-handoff (runs/018)
     - b76e42f
     - SIGNOFF PASS for lsu (29 checks), lsu_eco (30) and lsu_byte_eco (30) with --release; every hand-off view of the three levels
     - +20.9 lsu, +22.3 lsu_eco, +22.1 lsu_byte_eco (sign-off)
     - 0
     - +13.0 lsu, +13.1 lsu_eco and lsu_byte_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 43,889 lsu, 43,909 lsu_eco and lsu_byte_eco
     - 7,006 lsu, 7,009 lsu_eco and lsu_byte_eco
   * - Dropped marks in the error queue: make gds in a fresh clone, then make signoff of the commit named, all three levels (runs/019)
     - 69152e3 (to GDS), 9150133
     - GDS, own checks at all three levels, SIGNOFF PASS for lsu (28 checks), lsu_eco (29) and lsu_byte_eco (29; its targets run again after the stage was mended at 0403932), goals judged
     - +19.8 lsu, +17.9 lsu_eco, +17.1 lsu_byte_eco (sign-off)
     - 0
     - +12.7 lsu, +12.7 lsu_eco, +12.7 lsu_byte_eco at FF, both modes (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,916 lsu, 45,936 lsu_eco and lsu_byte_eco
     - 7,256 lsu, 7,258 lsu_eco and lsu_byte_eco
   * - Release 1.3 bars on the databases of the row above: signoff run --release at three levels, make handoff eco-handoff byte-eco-handoff (runs/019)
     - 9150133 (lsu, lsu_eco), 0403932 (lsu_byte_eco)
     - SIGNOFF PASS for lsu (29 checks), lsu_eco (30) and lsu_byte_eco (30) with --release; every hand-off view of the three levels
     - +19.8 lsu, +17.9 lsu_eco, +17.1 lsu_byte_eco (sign-off)
     - 0
     - +12.7 lsu, +12.7 lsu_eco and lsu_byte_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,916 lsu, 45,936 lsu_eco and lsu_byte_eco
     - 7,256 lsu, 7,258 lsu_eco and lsu_byte_eco
   * - Dropped marks by operation id: make gds in a fresh clone, then make signoff of the commit named (runs/020)
     - bb9f0d4 (to GDS), fabffa3
     - GDS, own checks at lsu and lsu_eco, SIGNOFF PASS for lsu (28 checks) and lsu_eco (29), goals judged; the byte sign ECO stage failed on one M3 corner spacing marker, so lsu_byte_eco is open
     - +10.8 lsu, +11.2 lsu_eco (sign-off)
     - 0
     - +15.8 lsu, +15.6 lsu_eco at FF, both modes (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,148 lsu, 45,168 lsu_eco
     - 7,160 lsu, 7,162 lsu_eco
   * - signoff run --release on the databases of the row above (runs/020)
     - fabffa3
     - SIGNOFF PASS for lsu (29 checks) and lsu_eco (30) with --release, nothing open
     - +10.8 lsu, +11.2 lsu_eco (sign-off)
     - 0
     - +15.8 lsu, +15.6 lsu_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,148 lsu, 45,168 lsu_eco
     - 7,160 lsu, 7,162 lsu_eco
   * - Byte sign ECO routed round a kept corner: make signoff with the stage scripts of the commit named, lsu build from make gds of f777d80 (runs/021)
     - 9ef72a3
     - GDS of the three levels, own checks at each, SIGNOFF PASS for lsu (28 checks), lsu_eco (29) and lsu_byte_eco (29), goals judged
     - +10.8 lsu, +11.2 lsu_eco and lsu_byte_eco (sign-off)
     - 0
     - +15.8 lsu, +15.6 lsu_eco and lsu_byte_eco at FF, both modes (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,148 lsu, 45,168 lsu_eco and lsu_byte_eco
     - 7,160 lsu, 7,162 lsu_eco and lsu_byte_eco
   * - signoff run --release on the databases of the row above (runs/021)
     - 9ef72a3
     - SIGNOFF PASS for lsu (29 checks), lsu_eco (30) and lsu_byte_eco (30) with --release, nothing open
     - +10.8 lsu, +11.2 lsu_eco and lsu_byte_eco (sign-off)
     - 0
     - +15.8 lsu, +15.6 lsu_eco and lsu_byte_eco at FF (sign-off)
     - 0
     - 0 router, 0 judged (deck, sampled)
     - 45,148 lsu, 45,168 lsu_eco and lsu_byte_eco
     - 7,160 lsu, 7,162 lsu_eco and lsu_byte_eco
