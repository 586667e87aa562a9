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

Three levels are signed off: the block `lsu`, its extension parity ECO
`lsu_eco`, and the metal-only byte sign-extension ECO `lsu_byte_eco` on top
of it. `make signoff` of commit 16e041b, in a fresh clone with an empty build
folder, gave **`SIGNOFF PASS lsu`** (28 checks) and **`SIGNOFF PASS
lsu_eco`** (29 checks), with the project's own checks and their planted
faults passing on both levels. In the same clone and build folder, the
byte ECO's targets of commit 0e0b6dd (`make byte-eco byte-eco-bench
byte-eco-bench-frozen byte-eco-signoff byte-eco-checks`) gave **`SIGNOFF
PASS lsu_byte_eco`** (29 checks) with its own checks passing. The commits
between the two change no input of the first two levels. Commit 6d0d292
hardens the byte ECO stage; rerun from the same database it wrote the same
DEF, and the own checks of both ECO levels passed again. The record
[Release 1.1](runs/017_release_1_1.rst) gives these runs, and every figure
below comes from them unless its row names another run.
Open: nothing in `signoff/pending`. Not met as the release plan asked: the
three levels were not built by one `make signoff` of one commit (see the
record). Estimates and limits of what was checked: SRAM paths, power and IR
drop rest on the macros' typical-only views and stated power; the kit has no
antenna rules and no LVS deck; DRC judges the sample that the sign-off
command draws; two mutants survive that no interface-legal stimulus tells
apart. CI (`.ci/run`) passed on clean clones of 0e0b6dd, 819de49 and
6d7b91e (9 passed, 0 failed), with an empty HOME; the commit after 6d7b91e
changes the README only.

## Releases

Release 1.1 is commit cb583ba. It adds `lsu_byte_eco`, in which signed
loads of one byte are sign-extended like those of 2 and 4 bytes
([Byte sign-extension ECO](doc/byte_eco.rst)). The change rewires five spare
gates and two start cells in each pipe (14 cells, 0.032%), adds, moves and
resizes no cell, and reroutes 22 nets with every other wire held. On the
databases of the runs above, `signoff run ... --release` gave **`SIGNOFF
PASS`** at all three levels (29 checks for `lsu`, 30 for `lsu_eco` and 30
for `lsu_byte_eco`), and `make handoff eco-handoff byte-eco-handoff` wrote
every view ([hand-off note](doc/handoff.rst)).

Release 1.0 is commit e0ca334 ([Release 1.0](runs/015_release.rst)). Only
the main branch lands, so releases are named by commit, not by tag.

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock `clk` | 1,111 ps at SS, 33 ps setup and 8 ps hold uncertainty, 5% derate | func: +14.4 ps setup at SS, +15.1 ps hold at FF; shift: +5.29 ns setup, +15.1 ps hold |
| Hold margin for chip-level timing | 10 ps in every mode and corner (sign-off goal) | +15.1 ps (`lsu`), +15.1 ps (`lsu_eco`), +15.1 ps (`lsu_byte_eco`) |
| Register-port clock `rp_clk` | 5,000 ps, asynchronous to `clk` | +2,596 ps setup at SS, +18.2 ps hold at FF; crossings bounded to 1,111 ps keep +386 ps (path tables of the c6f347f run in [Closure under the frozen outline](runs/014_closure.rst); this run's `lsu` DEF is the same) |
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
| Byte sign ECO (`lsu_byte_eco`) | metal only: no cell added, moved or resized, under 1% of instances changed, supply layers kept | 0 added, 14 rewired (0.032%), 22 rerouted nets, every other wire held; frozen check (base layers, V7 to M9) passed; sign path +70.2 ps (pipe 0) and +71.7 ps (pipe 1) at SS (path tables of the run, which the sign-off report does not list); hold +15.1 ps at FF before and after; clock insertion 288.4 ps, skew 50.2 ps |

## Running

You need the `signoff` sign-off command, Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform in `$FLOW_HOME`.
Rumur runs the protocol models (`make model`) and their planted faults,
which `make signoff` runs too, so `make signoff` needs it
(`apt-get install rumur`). CI does not.

The test command, which CI runs from `.ci/run`:

    signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants
    make ci

`make ci` runs synthesis, the floorplan with the power grid, scan and
placement, the constraint checks in both modes, the floorplan and scan target
check, `signoff run signoff/lsu.toml --early build/lsu/3_place.odb`, and the
testbench on a copy with both ECOs' patches (`make byte-eco-bench`).
`make bench` runs the testbench alone.

`make signoff` (outside CI, about three hours at eight threads from an
empty build folder: 2 h 17 min for `lsu` and `lsu_eco` in the run of 16e041b,
and 44 min for the byte sign ECO level) builds the design to GDS (synthesis, floorplan,
placement, clock tree, routing, finish with the hold repair on the routed
database and the Vt swap, GDS stream), runs the project's own checks on the
final layout and their planted faults, then `signoff run signoff/lsu.toml
--record`, then the ECO level (`make eco eco-bench eco-signoff`) and the
same own checks on the ECO database (`make eco-checks`), then the byte sign
ECO level (`make byte-eco byte-eco-bench byte-eco-bench-frozen
byte-eco-signoff`) and its checks (`make byte-eco-checks`). It fails when
any of them fails. Each stage is redone only when the content of its inputs
changes. The flow runs at eight threads (`THREADS` in the Makefile), at
which it repeats exactly.

`make handoff`, `make eco-handoff` and `make byte-eco-handoff` write the hand-off views of each level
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
| eco/ | the two ECOs: patches, register comparison, make targets |
| scripts/ | the project's own checks, the hand-off note and the path tables of run records |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models, ECO, hand-off note |
| runs/ | run table, run records and sign-off figures |
