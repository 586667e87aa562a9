# Erromango-LSU

Erromango-LSU is the two-pipe load-store address unit of a mainframe core.
Each pipe adds a base, an index and a displacement in 24-, 31- or 64-bit
mode, checks the operands' byte parity and the sum's mod-15 residue,
translates the address in its own two-way TLB and looks it up in its own copy
of the eight-way L1 directory, both protected by SEC-DED. It sends the data
cache a set index, the absolute address and a one-hot way select, then
aligns and extends the returned quadword and predicts its parity. Anything
that cannot complete is replayed with a cause. The block is implemented flat
in ASAP7 at 900 MHz with 16 SRAM macros (8 x fakeram7_128x64 for the TLBs,
8 x fakeregfile_64x64 for the directories).

<img src="runs/final_layout.png" width="200" alt="Signed-off routed layout, pipe 0 north, pipe 1 south, macros at the east edge">

## Status

**Both levels are signed off, and every target is met.** `make signoff`
ran in a fresh clone of commit 0387edb with an empty build folder, rebuilt
`lsu` and the ECO level `lsu_eco` from the RTL to GDS, and passed with exit
status 0: **`SIGNOFF PASS lsu`** (27 checks passed) and **`SIGNOFF PASS
lsu_eco`** (28 passed), and the project's own checks (clock, scan shift,
four-state reset, floorplan and scan targets, SLVT share) passed on both
levels, as did the planted faults
([runs/012](runs/012_release_rebuild.rst)). Its `lsu` databases are
byte-identical to those of the clean rebuild of a75371a, whose SLVT clock
trunk takes the clock insertion delay to 287.5 ps, within the 300 ps target
([runs/011](runs/011_clock_target.rst)). The ECO reroutes the touched nets
and the 4 clock-trunk nets and keeps every other wire. The figures below
come from the 0387edb run. The lock check has nothing to judge in a clone
outside the working checkout, and `signoff/pending` is empty.

CI (`.ci/run`) passed on clean clones of commits 0387edb, ff659a6,
7e6867e, 2ac6003, 34fb08e and 07fcc50 (8 passed, 0 failed), with an empty
HOME.
Commits after 0387edb change records, documents and the DRC window count
(`scripts/drc_windows.py`), not the design or the flow.

The first whole `make signoff`, on commit fcbbdde, failed (slack,
electrical, the floorplan check, and the ECO's routing); the changes that
it called for are in [runs/007](runs/007_first_make_signoff.rst). The run
table is [runs/runs.rst](runs/runs.rst). The sign-off figures are recorded
in [runs/signoff.csv](runs/signoff.csv). Figures of paths that touch the
SRAMs rest on their typical-only timing views, and power and IR drop on
the macros' stated power, so those are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1111 ps at SS, 33 ps uncertainty, 5% derate | +15.6 ps setup at SS, +4.5 ps hold at FF (func); shift +5.29 ns setup, +8.2 ps hold; SRAM paths are estimates | sign-off run, runs/012 |
| Register-port clock | 5000 ps, asynchronous | met, within the core clock figures above | sign-off run, runs/012 |
| Throughput | 2.0 operations per cycle | 2.000 | sign-off bench, runs/012 |
| Load latency | 6 cycles at most | 6 | sign-off bench, runs/012 |
| Clock insertion | 350 ps at SS, every sink (target 300) | 287.5 ps (extracted) | clock check, runs/012 |
| Clock skew | 80 ps at SS, every sink (target 60) | 53.4 ps (extracted) | clock check, runs/012 |
| Clock-pin slew at TT | 60 ps | 35.3 ps (clock check); 32.2 ps (sign-off) | runs/012 |
| Starting utilization | 53% | 52.9% (core 96.66 x 193.32 um) | trial placement, runs/002 |
| Final utilization | | 63.2% with the macros (6,936 um2 of cells, 4,762 um2 of macros) | sign-off run, runs/012 |
| Routing | M2 to M7 signals, no violation | 0 overflow, 0 router violations, 343,088 um | route stage and sign-off run, runs/012 |
| DRC | kit deck clean | 0 judged markers in 40 sampled windows; 0 in 175 of the 200 windows over 38 draws (`lsu`), 0 in 168 over 25 draws (`lsu_eco`) | sign-off run (runs/012) and seeded draws (runs/013) |
| Static IR drop | 3% per rail | 0.69% (4.83 mV) at 95.18 mW (estimates, macro power as stated) | sign-off run, runs/012 |
| SLVT share | 28% of cells at most | 0.6% (243 of 43,331) | SLVT check, runs/012 |
| Placed cells | about 48,000 (estimate) | 43,331 placed cells | sign-off run, runs/012 |
| Scan | 16 chains, 15 on clk within 10% | 15 x 466 on clk, 76 on rp_clk; shift passes on the final netlist | scan and floorplan checks, runs/012 |
| Line and branch coverage | 90% | 100% lines, 98.6% branches | sign-off coverage, runs/012 |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 | sign-off mutants, runs/012 |
| ECO | under 1% of instances, pins, outline and macros kept | 0.092% (20 added, 14 rewired); frozen check passed; clock insertion 294.5 ps, skew 52.1 ps | ECO sign-off run, runs/012 |

### ECO

`make eco` added 20 cells (14 parity terms, 6 size-bit buffers) in front of
the 14 changed result-parity registers, with every start cell locked in
place, and rerouted the 40 touched nets and the 4 clock-trunk nets: 0
router violations, setup +16.7 ps at SS and hold +4.4 ps at FF after
extraction, no Vt swap needed. The router also moved the wires of 9
neighbouring nets, so 33 existing nets have new wires (53 rerouted nets by
the sign-off command's count, against 20,291 when the ECO rerouted every
wire). The ECO netlist equals the patched synthesized netlist register by
register, the patched testbench passes (11 runs) and `signoff run
signoff/lsu_eco.toml` gives `SIGNOFF PASS` (frozen included: ports, pins,
pin order, outline, clock tree and placement kept) with setup +15.0 ps at
SS and hold +4.4 ps at FF, and `eco_instance_change_pct` 0.092 against the
0.99 bar. See [doc/eco.rst](doc/eco.rst).

Known weaknesses: two mutant survivors that no interface-legal stimulus
tells apart (listed in runs/008 and again in runs/011 and runs/012); each sign-off run's DRC
judges 40 sampled windows of 200; 38 draws on `lsu` (the sign-off run and
37 seeds) judged 175 distinct windows with 0 markers, and the 25 never
judged lie mostly over the SRAM macros, 22 of them with at most one logic
cell, while 25 draws on `lsu_eco` judged 168 (runs/013); the SRAM timing views are typical only; the kit
has no LVS deck and no antenna rules; extracted slew on wide nets can run
well past the global-route estimate (runs/009), so the route stage splits
nets of over 64 loads, and the worst slew at sign-off is 269.8 ps against
the 320 ps limit.

`DIR_WAYS` is 8. The RTL is frozen, with the outline that the first
full-size synthesis gave at 53% utilization: core 96.66 x 193.32 um
(18,686 um2), die 98.82 x 197.64 um (19,531 um2). Later RTL changes need a reason from a report, a review or
a failing test.

## Running

You need the `signoff` sign-off command, Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform in `$FLOW_HOME`.
Rumur runs the protocol models (`make model`, outside CI).

The test command, which CI runs from `.ci/run`:

    signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants
    make ci

`make ci` runs synthesis, the floorplan with the power grid, scan and
placement, the constraint checks in both modes, the floorplan and scan target
check and `signoff run signoff/lsu.toml --early build/lsu/3_place.odb`.
`make bench` runs the testbench alone.

`make signoff` (outside CI, about three hours at eight threads from an empty
build folder)
builds the design to GDS (`make gds`: synthesis, floorplan, placement, clock
tree, routing, finish with the Vt swap, GDS stream), runs the project's own
checks on the final layout and their planted faults, then `signoff run
signoff/lsu.toml --record`, then the ECO level (`make eco eco-bench
eco-signoff`) and the same own checks on the ECO database (`make
eco-checks`). It fails when any of them fails. Each stage is redone only
when the content of its inputs changes. The flow runs at eight threads
(`THREADS` in the Makefile), at which it repeats exactly.

`make handoff` writes the hand-off views of the signed-off layout to
`build/lsu/handoff/`: GDS, LEF, a Liberty timing model for each corner, the
netlist, SPEF, the constraints of both modes and a note with the sign-off
verdict, outline, power and worst slack. `make eco-handoff` does the same
for the ECO database, and its note gives the ECO's instance count. The
views are described in the integration notes, section Hand-off views.

Only `SIGNOFF PASS` from the `signoff` command counts as signed off. The
project does not check what `signoff` checks; its own scripts cover what the
specification asks beyond it (scan shift through every chain, four-state
reset, clock insertion and skew over every sink, floorplan and scan targets,
SLVT share).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `erromango_lsu` |
| models/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts |
| scripts/ | the project's own checks (scan shift, four-state reset, clock, floorplan, constraints), the hand-off note and the count of DRC windows judged |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models |
| runs/ | run table and records |
