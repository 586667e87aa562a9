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

All three levels are signed off at the current RTL: the block `lsu`, its
extension parity ECO `lsu_eco`, and the metal-only byte sign-extension ECO
`lsu_byte_eco` on top of them. `make gds` of commit f777d80 filled an
empty build folder, and `make signoff` with the byte sign ECO stage
scripts of commit 9ef72a3 (that commit changes only those scripts and the
ECO's document) ran in a clone with that `lsu` build. It exited 0 with
**`SIGNOFF PASS lsu`** (28 checks), **`SIGNOFF PASS lsu_eco`** (29) and
**`SIGNOFF PASS lsu_byte_eco`** (29), and the project's own checks and
their planted faults passing at all three levels. `signoff run ...
--release` then gave **`SIGNOFF PASS`** at all three (29, 30 and 30
checks). The `lsu` layout equals that of the run record
[Rebuild with dropped marks by operation id](runs/020_queue_by_id.rst)
(same DEF SHA-256), and the `lsu_eco` sign-off figures equal that
record's (its DEF was not fingerprinted then). The record [Byte sign ECO routed round a kept corner](runs/021_byte_eco_reroute.rst)
gives these runs. Every figure below comes from them unless its row names
another run.
Open: nothing in `signoff/pending`. Estimates and limits of what was
checked: SRAM paths, power and IR drop rest on the macros' typical-only
views and stated power; the kit has no antenna rules and no LVS deck; DRC
judges the sample that the sign-off command draws; two mutants survive that
no interface-legal stimulus tells apart; the queue's bound on dropped
reports is checked by the protocol model for small sizes only (see the
run record *Rebuild with dropped marks by operation id*). CI (`.ci/run`)
passed on clean clones of 9ef72a3 and 1246a99 (10 passed, 0 failed each),
with an empty HOME; the commits after 1246a99 change this file and the run
record only.

## Releases

No release is named at the current RTL. Its three levels pass the release
bars (see Status), but the hand-off views were not written again and the
[hand-off note](doc/handoff.rst) is still release 1.3's. Both ECOs' scripts
and patches are needed on the current layout, and none is left unused.

Release 1.3 is commit 15e2e5b
([Rebuild with dropped marks in the error queue](runs/019_queue_marks.rst)),
release 1.2 is commit f72a6e2
([Rebuild with the corrected queue and register-port handshake](runs/018_rtl_corrections.rst)),
release 1.1 is commit cb583ba ([Release 1.1](runs/017_release_1_1.rst)),
and release 1.0 is commit e0ca334 ([Release 1.0](runs/015_release.rst)).
Release 1.3 carries the two queue faults that the current RTL corrects,
release 1.2 the one that release 1.3 corrects, and releases 1.0 and 1.1 the three
faults that release 1.2 corrects. Only the main branch lands, so releases
are named by commit, not by tag.

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock `clk` | 1,111 ps at SS, 33 ps setup and 8 ps hold uncertainty, 5% derate | func: +10.8 ps setup at SS, +15.8 ps hold at FF; shift: +5.30 ns setup, +15.8 ps hold (`lsu`) |
| Hold margin for chip-level timing | 10 ps in every mode and corner (sign-off goal) | +15.8 ps (`lsu`), +15.6 ps (`lsu_eco` and `lsu_byte_eco`) |
| Register-port clock `rp_clk` | 5,000 ps, asynchronous to `clk` | +2,594.5 ps setup at SS, +18.4 ps hold at FF (path tables of the `lsu` sign-off database, run record *Rebuild with dropped marks by operation id*); crossings bounded to 1,111 ps pass the sign-off slack check |
| Throughput | 2.0 operations per cycle | 2.000 |
| Load latency | 6 cycles at most | 6 |
| Clock insertion | 350 ps at SS, every sink (target 300) | 292.4 ps (extracted) |
| Clock skew | 80 ps at SS, every sink (target 60) | 57.8 ps (extracted) |
| Clock-pin slew at TT | 60 ps | 57.4 ps |
| Outline | die at most 19,531 um2 (goal) | 98.82 x 197.64 um, 19,531 um2; core 96.66 x 193.32 um |
| Starting utilization | 53% | 53.6% (floorplan check, target 53 +- 1) |
| Final utilization | | 64.4% with the macros (7,160 um2 of cells, 4,762 um2 of macros) |
| Routing | M2 to M7 signals, no violation | 0 overflow, 0 router violations, 348,293 um |
| DRC | kit deck clean | 0 judged markers; the command's deck ran on its sample of 40 of 200 windows |
| Static IR drop | 3% per rail | 0.69% (4.83 mV) at 95.51 mW (estimates: macro power as stated) |
| SLVT share | 28% of cells at most | 0.6% of 45,148 cells |
| Placed cells | about 48,000 (estimate) | 45,148 |
| Worst slew | 320 ps | 313.9 ps at SS, 307.8 ps at FF |
| Scan | 16 chains, 15 on clk within 10% | 15 x 474 to 475 on clk, 76 on rp_clk; shift passes on the final netlist |
| Line and branch coverage | 90% | 100% lines, 98.7% branches |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 |
| ECO | under 1% of instances; pins, outline and macros kept | 0.089% (20 added, 14 rewired), 51 rerouted nets; frozen check passed; clock insertion 292.7 ps, skew 58.2 ps |
| Byte sign ECO (`lsu_byte_eco`) | metal only: no cell added, moved or resized, under 1% of instances changed, supply layers kept | 14 cells rewired (0.031%), 0 added, moved or resized, 22 nets routed again on M1 to M6; frozen check passed (base layers, V7 to M9, clock tree); sign path +89.9 / +129.0 ps setup at SS |

## Running

You need the `signoff` sign-off command, Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and the ASAP7
platform in `$FLOW_HOME`.
Rumur runs the protocol models (`make model`) and their planted faults,
which `make signoff` runs too, so `make signoff` needs it
(`apt-get install rumur`). CI does not.

The test command, which CI runs from `.ci/run`:

    signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants
    make ci

`make ci` runs synthesis, the floorplan with the power grid, scan and
placement, the constraint checks in both modes, the floorplan and scan target
check, the formal checks of the register-port crossing and the error queue's
marks (`make check-formal`),
`signoff run signoff/lsu.toml --early build/lsu/3_place.odb`, and the
testbench on a copy with both ECOs' patches (`make byte-eco-bench`).
`make bench` runs the testbench alone.

`make signoff` (outside CI, about two and a half hours at eight threads:
`make gds` of f777d80 took 36 min from an empty build folder on eight
cores, and the rest of `make signoff` with the scripts of 9ef72a3 97 min on
seven) builds the design to GDS (synthesis, floorplan,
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
SLVT share, and the formal checks of the register-port reset race, the read
data hold and the error queue's marks and kept entry).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `erromango_lsu` |
| models/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench and reference model |
| formal/ | SymbiYosys checks of the register-port crossing at a reset and of the error queue |
| tests/cases/ | planted faults of the formal checks, as RTL patches |
| model/ | Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts |
| eco/ | the two ECOs: patches, register comparison, make targets |
| scripts/ | the project's own checks, the hand-off note and the path tables of run records |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models, ECO, hand-off note |
| runs/ | run table, run records and sign-off figures |
