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

<img src="runs/route_trial.png" width="200" alt="Trial routed layout, pipe 0 north, pipe 1 south, macros at the east edge">

## Status

The design is **not signed off**, and `make signoff` has not yet run to the
end. A trial layout, built by `make gds` on the flow of commit a6a369c, was
routed (6 router violations left), finished, streamed to GDS and judged by
`signoff run` on every group but the functional ones, which CI runs
([runs/006](runs/006_first_routed_layout.rst)). Its results called for five
changes, four of them made since: the macro rows stand apart (ff9235c), and
placement buffers every port, the clock trunk is three tracks wide and
synthesis maps memories word by word (0a40b87). The layout of the current
commit is not routed yet, and the clock-gate copy that made the trial
layout's skew 81 ps is not fixed. The ECO has not run on a routed database.
Figures below name their run; the run records are in
[runs/](runs/runs.rst), and every open sign-off item is listed with its
reason in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1111 ps at SS, 33 ps uncertainty, 5% derate | +13.3 ps setup at SS, +3.0 ps hold (extracted) | trial sign-off run, trial layout |
| Register-port clock | 5000 ps, asynchronous | met with the core clock figures above | trial sign-off run, trial layout |
| Throughput | 2.0 operations per cycle | 2.000 | testbench workload |
| Load latency | 6 cycles at most | 6 | testbench workload |
| Clock insertion | 350 ps at SS, every sink | 342.0 ps (extracted) | clock check, trial layout |
| Clock skew | 80 ps at SS, every sink | **81.0 ps, missed** (extracted; 11 sinks behind one gate copy) | clock check, trial layout |
| Clock-pin slew at TT | 60 ps | 36.3 ps (extracted) | clock check, trial layout |
| Starting utilization | 53% | 52.9% (core 96.66 x 193.32 um) | trial placement |
| Final utilization | | 62% with the macros (11,640 um2 of cells and macros) | finish stage, trial layout |
| Routing | M2 to M7 signals, no violation | 0 overflow; **6 M4 spacing violations** at abutting macros | route stage, trial layout |
| DRC | kit deck clean | **8 width markers** on the trunk in 40 sampled windows | trial sign-off run, trial layout |
| Static IR drop | 3% per rail | 0.71% VDD, 0.86% VSS at 94.55 mW | trial sign-off run, trial layout |
| SLVT share | 28% of cells at most | 0.5% | clock tree |
| Placed cells | about 48,000 (estimate) | 41,737 and 3,581 taps | finish stage, trial layout |
| Scan | 16 chains, 15 on clk within 10% | 15 x 466 on clk, 76 on rp_clk, all shift | trial placement |
| Line and branch coverage | 90% | passes | sign-off coverage check |
| Mutants | 26 of 30 and 14 of 20 control | 29 of 30 and 19 of 20 | sign-off mutants check |
| ECO | under 1% of instances, pins, outline and macros kept | not run on a routed database | |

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

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `erromango_lsu` |
| models/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD stage scripts |
| scripts/ | the project's own checks (scan shift, four-state reset, clock, floorplan, constraints) |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan, interface, integration notes, review table, protocol models |
| runs/ | run table and records |
