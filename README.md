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

**Both levels are signed off.** `make signoff` ran in a fresh clone of
commit f4bb8ee with an empty build folder, rebuilt `lsu` and the ECO level
`lsu_eco` from the RTL to GDS, and ended with exit status 0: **`SIGNOFF
PASS lsu`** (27 checks passed) and **`SIGNOFF PASS lsu_eco`** (28 passed),
and the project's own checks (clock, scan shift, four-state reset,
floorplan and scan targets, SLVT share, planted faults) passed
([runs/010](runs/010_clean_rebuild.rst)). The lock check has nothing to
judge in such a clone and passed in the working checkout. Every stage
database is byte-identical to that of the earlier `make signoff` on commit
0cb2699 ([runs/008](runs/008_signed_off_layout.rst)), which the figures
below come from. The flow and RTL of the current commit are those of
f4bb8ee, and `signoff/pending` is empty.

CI (`.ci/run`) passed on clean clones of commits 91a452b and edc2170 (8 passed, 0
failed).

Open against the specification's targets, not its limits: the clock
insertion delay is 314.7 ps against the 300 ps target. An SLVT clock trunk
took it to 287.3 ps on a whole layout, but that layout failed sign-off on the
slew of one wide net, and so did the next routing with a fanout limit. The
flow was returned to the signed-off one. A development routing with the
trunk, the fanout limit and a second design-repair pass met both clock
targets (287.5 ps, skew 53.4 ps) and passed the sign-off checks that were
run on it (electrical, slack, clocks, routing), but it has not had a clean
`make signoff` ([runs/009](runs/009_clock_trunk.rst)).

The first whole `make signoff`, on commit fcbbdde, failed (slack,
electrical, the floorplan check, and the ECO's routing); the changes that
it called for are in [runs/007](runs/007_first_make_signoff.rst). The run
table is [runs/runs.rst](runs/runs.rst). The sign-off figures are recorded
in [runs/signoff.csv](runs/signoff.csv). Figures of paths that touch the
SRAMs rest on their typical-only timing views, and power and IR drop on
the macros' stated power, so those are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1111 ps at SS, 33 ps uncertainty, 5% derate | +14.4 ps setup at SS, +2.9 ps hold at FF (func); shift +5.3 ns setup, +4.6 ps hold; SRAM paths are estimates | sign-off run, runs/008, again in runs/010 |
| Register-port clock | 5000 ps, asynchronous | met, within the core clock figures above | sign-off run, runs/008 |
| Throughput | 2.0 operations per cycle | 2.000 | sign-off bench, runs/008 |
| Load latency | 6 cycles at most | 6 | sign-off bench, runs/008 |
| Clock insertion | 350 ps at SS, every sink (target 300) | 314.7 ps (extracted); 300 ps target missed by 14.7 ps. 287.3 ps with an SLVT trunk, on a layout that failed slew | clock check, runs/008; runs/009 |
| Clock skew | 80 ps at SS, every sink (target 60) | 49.3 ps (extracted) | clock check, runs/008 |
| Clock-pin slew at TT | 60 ps | 35.3 ps (clock check); 31.0 ps (sign-off) | runs/008 |
| Starting utilization | 53% | 52.9% (core 96.66 x 193.32 um) | trial placement, runs/002 |
| Final utilization | | 62.8% with the macros (6,864 um2 of cells, 4,762 um2 of macros) | sign-off run, runs/008 |
| Routing | M2 to M7 signals, no violation | 0 overflow, 0 router violations, 340,724 um | route stage and sign-off run, runs/008 |
| DRC | kit deck clean | 0 judged markers in 40 sampled windows | sign-off run, runs/008 |
| Static IR drop | 3% per rail | 0.69% (4.8 mV) at 95.19 mW (estimates, macro power as stated) | sign-off run, runs/008 |
| SLVT share | 28% of cells at most | 0.5% (220 of 43,042) | SLVT check, runs/008 |
| Placed cells | about 48,000 (estimate) | 43,042 placed cells | sign-off run, runs/008 |
| Scan | 16 chains, 15 on clk within 10% | 15 x 466 on clk, 76 on rp_clk; shift passes on the final netlist | scan and floorplan checks, runs/008 |
| Line and branch coverage | 90% | 100% lines, 98.6% branches | sign-off coverage, runs/008 |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 | sign-off mutants, runs/008 |
| ECO | under 1% of instances, pins, outline and macros kept | 0.093% (20 added, 14 rewired); frozen check passed | ECO sign-off run, runs/008 |

### ECO

`make eco` added 20 cells (14 parity terms, 6 size-bit buffers) in front of
the 14 changed result-parity registers, with every start cell locked in
place, and routed every net again along its guide: 0 router violations,
setup +10.0 ps at SS and hold +3.6 ps at FF after extraction, no Vt swap
needed. The ECO netlist equals the patched synthesized netlist register by
register, the patched testbench passes (11 runs) and `signoff run
signoff/lsu_eco.toml` gives `SIGNOFF PASS` (29 passed, frozen included:
ports, pins, pin order, outline, clock tree and placement kept), with
`eco_instance_change_pct` 0.093 against the 0.99 bar. See
[doc/eco.rst](doc/eco.rst).

Known weaknesses: two mutant survivors that no interface-legal stimulus
tells apart (listed in runs/008); the DRC deck judges 40 sampled windows of
200; the SRAM timing views are typical only; the kit has no LVS deck and no
antenna rules; the ECO reroutes every wire, because this detailed router
cannot resume a routed database read from disk; extracted slew on wide nets
of 60 to 120 loads can run well past the global-route estimate (runs/009),
and the net that failed there has 266 ps against the 320 ps limit on the
signed-off layout.

`DIR_WAYS` is 8. The RTL is frozen, with the outline that the first
full-size synthesis gave at 53% utilization: core 96.66 x 193.32 um, die
98.82 x 197.64 um. Later RTL changes need a reason from a report, a review or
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
signoff/lsu.toml --record`, and then the ECO level (`make eco eco-bench
eco-signoff`). It fails when any of them fails. Each stage is redone only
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
| scripts/ | the project's own checks (scan shift, four-state reset, clock, floorplan, constraints) and the hand-off note |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models |
| runs/ | run table and records |
