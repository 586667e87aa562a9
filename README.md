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

<img src="runs/final_layout.png" width="160" alt="Signed-off routed layout, pipe 0 north, pipe 1 south, macros at the east edge">

## Status

Both levels are signed off at commit c6f347f: `make signoff` in a fresh clone
with an empty build folder gave **`SIGNOFF PASS lsu`** (28 checks) and
**`SIGNOFF PASS lsu_eco`** (29 checks), with the project's own checks
and their planted faults passing on both levels. Every figure below comes
from that run ([Closure under the frozen outline](runs/014_closure.rst))
unless its row names another.
Open: nothing in `signoff/pending`. Estimates and limits of what was
checked: SRAM paths, power and IR drop rest on the macros' typical-only
views and stated power; the kit has no antenna rules and no LVS deck; DRC
judges the sample that the sign-off command draws; two mutants survive that
no interface-legal stimulus tells apart. CI (`.ci/run`) passed on clean
clones of c6f347f and 059d271 (8 passed, 0 failed), with an empty HOME;
the commits after c6f347f change records, documents and the path-table
scripts only.

## Release 1.0

Release 1.0 is commit e0ca334. It hands over the signed-off
block `lsu` and its ECO database `lsu_eco` from the `make signoff` of
c6f347f; the commits after c6f347f change records, documents and the
path-table scripts only. On that run's
databases, `signoff run signoff/lsu.toml --release` and `signoff run
signoff/lsu_eco.toml --release` gave **`SIGNOFF PASS lsu`** (29 checks) and **`SIGNOFF PASS lsu_eco`** (30), with nothing open, and
`make handoff eco-handoff` wrote every view of both levels
([Release 1.0](runs/015_release.rst), [hand-off note](doc/handoff.rst)).
Estimates and unchecked items are those listed under Status.

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock `clk` | 1,111 ps at SS, 33 ps setup and 8 ps hold uncertainty, 5% derate | func: +14.4 ps setup at SS, +15.1 ps hold at FF; shift: +5.29 ns setup, +15.1 ps hold |
| Hold margin for chip-level timing | 10 ps in every mode and corner (sign-off goal) | +15.1 ps (`lsu`), +15.1 ps (`lsu_eco`) |
| Register-port clock `rp_clk` | 5,000 ps, asynchronous to `clk` | +2,596 ps setup at SS, +18.2 ps hold at FF; crossings bounded to 1,111 ps keep +386 ps |
| Throughput | 2.0 operations per cycle | 2.000 |
| Load latency | 6 cycles at most | 6 |
| Clock insertion | 350 ps at SS, every sink (target 300) | 294.7 ps (extracted) |
| Clock skew | 80 ps at SS, every sink (target 60) | 53.4 ps (extracted) |
| Clock-pin slew at TT | 60 ps | 32.3 ps |
| Outline | die at most 19,531 um2 (goal) | 98.82 x 197.64 um, 19,531 um2; core 96.66 x 193.32 um |
| Starting utilization | 53% | 52.9% (the run record *Trial placement*) |
| Final utilization | | 63.6% with the macros (7,010 um2 of cells, 4,762 um2 of macros) |
| Routing | M2 to M7 signals, no violation | 0 overflow, 0 router violations, 343,841 um |
| DRC | kit deck clean | 0 judged markers; the command's deck ran on its sample of 40 of 200 windows |
| Static IR drop | 3% per rail | 0.69% (4.83 mV) at 95.23 mW (estimates: macro power as stated) |
| SLVT share | 28% of cells at most | 0.6% (243 of 44,051) |
| Placed cells | about 48,000 (estimate) | 44,051 |
| Worst slew | 320 ps | 269.6 ps at SS |
| Scan | 16 chains, 15 on clk within 10% | 15 x 466 on clk, 76 on rp_clk; shift passes on the final netlist |
| Line and branch coverage | 90% | 100% lines, 98.6% branches |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 |
| ECO | under 1% of instances; pins, outline and macros kept | 0.091% (20 added, 14 rewired), 51 rerouted nets; frozen check passed; clock insertion 288.4 ps, skew 50.2 ps |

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

`make signoff` (outside CI, about three and a half hours at eight threads
from an empty build folder) builds the design to GDS (synthesis, floorplan,
placement, clock tree, routing, finish with the hold repair on the routed
database and the Vt swap, GDS stream), runs the project's own checks on the
final layout and their planted faults, then `signoff run signoff/lsu.toml
--record`, then the ECO level (`make eco eco-bench eco-signoff`) and the
same own checks on the ECO database (`make eco-checks`). It fails when any
of them fails. Each stage is redone only when the content of its inputs
changes. The flow runs at eight threads (`THREADS` in the Makefile), at
which it repeats exactly.

`make handoff` and `make eco-handoff` write the hand-off views of each level
(GDS, LEF, a Liberty model per corner, netlist, SPEF, SDC of both modes and
a note) and fail when one is missing. See the
[hand-off note](doc/handoff.rst).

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
| eco/ | the extension parity ECO: patches, register comparison, make targets |
| scripts/ | the project's own checks, the hand-off note and the path tables of run records |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models, ECO, hand-off note |
| runs/ | run table, run records and sign-off figures |
