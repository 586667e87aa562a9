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
of it. They were laid out anew after three corrections of the RTL (the
error queue's turns between the pipes, the register-port field load, and
the register handshake through a core reset). `make signoff` of commit
b76e42f, in a clone beside the checkout whose build folder `make gds` of
fc41505 had filled from empty (the commits between change no stage input),
gave **`SIGNOFF PASS lsu`** (28 checks), **`SIGNOFF PASS lsu_eco`** (29) and
**`SIGNOFF PASS lsu_byte_eco`** (29), with the project's own checks and their planted
faults passing at every level. A second clone, from an empty build folder,
gave the same `lsu` and `lsu_eco` DEF files (`make signoff` of 57be660,
stopped after the `lsu_eco` stage). The record
[Rebuild with the corrected queue and register-port handshake](runs/018_rtl_corrections.rst)
gives these runs, and every figure below comes from them unless its row
names another run.
Open: nothing in `signoff/pending`. Estimates and limits of what was
checked: SRAM paths, power and IR drop rest on the macros' typical-only
views and stated power; the kit has no antenna rules and no LVS deck; DRC
judges the sample that the sign-off command draws; two mutants survive that
no interface-legal stimulus tells apart. CI (`.ci/run`) passed on clean
clones of 57be660, b76e42f and 608d5ab (10 passed, 0 failed), with an empty
HOME; the commits after 608d5ab change records and documents only.

## Releases

Release 1.2 is commit f72a6e2, which adds the record
[Rebuild with the corrected queue and register-port handshake](runs/018_rtl_corrections.rst)
to the runs of commit b76e42f. It corrects three faults of the RTL: with
one free entry in the error queue and a report from each pipe, the pipes
now take turns instead of pipe 0 always entering, so neither pipe's reports
can be shut out (*Erromango-LSU interface*, section Queue full); the
register-port bridge loads the request fields whenever it raises the
request level, also at an edge that a register-port reset races; and a core
reset keeps a raised register acknowledge and its read data until the
request level is seen low. The layout was built anew from the corrected
RTL. Both ECOs' scripts and patches run on it, the byte sign ECO stage now
finding its start cells behind the hold repair's buffers, so no ECO script
or patch is left unused. On the databases of the `make signoff` of b76e42f,
`signoff run ... --release` gave **`SIGNOFF PASS`** at all three levels (29
checks for `lsu`, 30 for `lsu_eco` and 30 for `lsu_byte_eco`), and `make
handoff eco-handoff byte-eco-handoff` wrote every view
([hand-off note](doc/handoff.rst)).

Release 1.1 is commit cb583ba ([Release 1.1](runs/017_release_1_1.rst)),
and release 1.0 is commit e0ca334 ([Release 1.0](runs/015_release.rst)).
Both carry the three RTL faults that release 1.2 corrects. Only the main
branch lands, so releases are named by commit, not by tag.

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock `clk` | 1,111 ps at SS, 33 ps setup and 8 ps hold uncertainty, 5% derate | func: +20.9 ps setup at SS, +13.0 ps hold at FF; shift: +5.30 ns setup, +13.0 ps hold (`lsu`) |
| Hold margin for chip-level timing | 10 ps in every mode and corner (sign-off goal) | +13.0 ps (`lsu`), +13.1 ps (`lsu_eco`), +13.1 ps (`lsu_byte_eco`) |
| Register-port clock `rp_clk` | 5,000 ps, asynchronous to `clk` | +2,622 ps setup at SS, +18.0 ps hold at FF; crossings bounded to 1,111 ps keep +441 ps (path tables of the `lsu` sign-off database in the record) |
| Throughput | 2.0 operations per cycle | 2.000 |
| Load latency | 6 cycles at most | 6 |
| Clock insertion | 350 ps at SS, every sink (target 300) | 272.6 ps (extracted) |
| Clock skew | 80 ps at SS, every sink (target 60) | 33.9 ps (extracted) |
| Clock-pin slew at TT | 60 ps | 35.4 ps |
| Outline | die at most 19,531 um2 (goal) | 98.82 x 197.64 um, 19,531 um2; core 96.66 x 193.32 um |
| Starting utilization | 53% | 52.9% (floorplan check of the b76e42f run) |
| Final utilization | | 63.5% with the macros (7,006 um2 of cells, 4,762 um2 of macros) |
| Routing | M2 to M7 signals, no violation | 0 overflow, 0 router violations, 341,930 um |
| DRC | kit deck clean | 0 judged markers; the command's deck ran on its sample of 40 of 200 windows |
| Static IR drop | 3% per rail | 0.69% (4.83 mV) at 95.11 mW (estimates: macro power as stated) |
| SLVT share | 28% of cells at most | 0.5% (214 of 43,889) |
| Placed cells | about 48,000 (estimate) | 43,889 |
| Worst slew | 320 ps | 313.1 ps at SS |
| Scan | 16 chains, 15 on clk within 10% | 15 x 466 to 467 on clk, 76 on rp_clk; shift passes on the final netlist |
| Line and branch coverage | 90% | 100% lines, 98.6% branches |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 |
| ECO | under 1% of instances; pins, outline and macros kept | 0.091% (20 added, 14 rewired), 46 rerouted nets; frozen check passed; clock insertion 274.3 ps, skew 34.3 ps |
| Byte sign ECO (`lsu_byte_eco`) | metal only: no cell added, moved or resized, under 1% of instances changed, supply layers kept | 0 added, 14 rewired (0.032%), 22 rerouted nets, every other wire held; frozen check (base layers, V7 to M9) passed; sign path +138.0 ps (pipe 0) and +132.2 ps (pipe 1) at SS (the stage's path report, which the sign-off report does not list); hold +13.1 ps at FF before and after; clock insertion 274.5 ps, skew 34.5 ps |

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
check, the formal checks of the register-port crossing (`make check-formal`),
`signoff run signoff/lsu.toml --early build/lsu/3_place.odb`, and the
testbench on a copy with both ECOs' patches (`make byte-eco-bench`).
`make bench` runs the testbench alone.

`make signoff` (outside CI, about two and a half hours at eight threads:
`make gds` of fc41505 took 47 min from an empty build folder, and the rest
of `make signoff` of b76e42f 1 h 37 min on seven cores) builds the design to GDS (synthesis, floorplan,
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
SLVT share, and the formal checks of the register-port reset race and read
data hold).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `erromango_lsu` |
| models/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench and reference model |
| formal/ | SymbiYosys checks of the register-port crossing at a reset |
| tests/cases/ | planted faults of the formal checks, as RTL patches |
| model/ | Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts |
| eco/ | the two ECOs: patches, register comparison, make targets |
| scripts/ | the project's own checks, the hand-off note and the path tables of run records |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models, ECO, hand-off note |
| runs/ | run table, run records and sign-off figures |
