# Burin-BM

Burin-BM is the shared packet buffer manager of a USB4 host router. It stores the packets of two DMA streams and two
link streams as chains of 64-byte buffers in 64 KB of SRAM, spread over four banks, and hands them out in order at one
256-bit beat per cycle on each port. It is built in ASAP7 at 1.06 GHz (943 ps) as one partition, `bm_bank`, placed
four times under the top level `burin_bm`, with 28 SRAM macros in all. An AHB-Lite slave on its own 533 MHz clock
gives access to per-ring quotas and counters.

![Routed bank, run r12](runs/bm_bank_final_r12.png)

The design is not signed off. The bank (`bm_bank`) is signed off: `make` rebuilt it with the flow of commit b27d254,
its views came out byte for byte those of run r12, and `signoff run signoff/bm_bank.toml` gave SIGNOFF PASS on the new
GDS (run r26). The top went through `make` from synthesis to global route (run r26). It placed at -8.2 ps and TNS
-49.5 ps, its clock-tree stage met hold at SS (+5.1 ps) and missed it at FF by 3.6 ps, and its global route after the
tree ended without overflow for the first time, once the clock nets lost their non-default rule and the router held
back 10% of the tracks above M2 instead of 25%. The top has no detailed route, GDS or sign-off run from `make` yet
(see run r26's record for the detailed route in a scratch folder). After the tree, the link transmit outputs miss
their budget by 152.9 ps at SS, because the tree builder clusters clock gates across the die (design review row
S12). See the table and `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate, every port | at least 0.9 beats per cycle | 0.998 (bench run workload, commit ef436f1) | r23 |
| Read latency, issue to port | at most 9 cycles | 8 cycles (RTL assertion, no contention) | r03 |
| Bench, all runs on the RTL | pass | 12 of 12 pass, about 6 s (commit ef436f1) | r23 |
| No unknown control output after reset (Icarus) | none | none in 562 cycles (`make xcheck`, commit ef436f1) | r23 |
| Coverage, lines and branches | 90% | passes at the top (commit d03ef27, in CI from now on) | r05 |
| Mutants, bank level | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | r03 |
| Mutants, top level | 26 of 30, 14 of 20 | 25 of 30, control 20 of 20 (open; the survivors are out of reach of the top's ports, design review S8) | sign-off function run on commit ef436f1 |
| Cells, all levels | about 112,000 | 130,429 at synthesis (16,422 a bank, 64,741 top, commit ef436f1), `QUEUE_DEPTH` 4 | r01, r23 |
| Bank utilization at floorplan | 52% | 52.5% | r12 |
| Bank placed setup slack at SS | about -47 ps or better | +45.5 ps | r12 |
| Top placed setup slack at SS | about -47 ps or better | -8.2 ps, TNS -49.5 ps (`make place-burin_bm`, flow of commit f452d4d); r23 read -257.3 ps, r22 -542.6 ps, r18 -2,524 ps | r26 |
| Top clock tree, hold after repair | 0 or better | +5.1 ps at SS and -3.6 ps at FF after 7,678 hold buffers, setup -144.1 ps and TNS -429.7 ps at SS (`make cts-burin_bm`, estimated wires) | r26 |
| Top scan chains (flush of the netlist after the tree) | every chain | 21 chains, 33,688 flops, PASS in 225 s of Verilator (the tree of `make cts-burin_bm`, chains cut again by clock leaf) | r26 |
| Top global route overflow | none | none after nine congestion iterations (the route in the global-route stage of `make`, clock nets at the default rule, 10% reserve above M2); five-iteration probes after the tree read 31,039 (r23), 113,622 (r20) and 321,818 (r18) | r26 |
| Bank after the clock tree, SS setup / FF hold | 0 or better | -1.4 / +8.7 ps (estimated wires) | r12 |
| Bank global route overflow | none | none (after two attempts, see the record) | r12 |
| Bank detailed route | no violation | 0 markers after 7 passes (about 40 minutes, eight threads) | r12 |
| Bank setup and hold after routing | 0 or better | setup +17.6 ps, hold +4.4 ps, in sign-off | r12 |
| SLVT share | at most 25% of cells | 1.6% in the routed bank, 0.8% in the placed top | r12, r22 |
| Bank sign-off run (`signoff run signoff/bm_bank.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, setup +17.6 ps, hold +4.4 ps (`make` rebuild, flow of commit b27d254) | r26 |
| Top routing, GDS and sign-off run | per the limits | global route without overflow (`make`); detailed route not clean: a scratch route of the same tree, without the repair after the global route, left 48,698 violations after its first pass and 16,248 after its second, and did not finish; no GDS or sign-off run (open) | r26 |

Each run is recorded in `runs/` (`runs/index.rst` has the table of runs).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the SRAM macros |
| `tb/` | the top-level bench (`burin_bm_tb`) and the bank's pin-level bench (`bm_bank_tb`) |
| `model/` | the Python reference model and the Murphi models of the buffer protocol and bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `doc/` | specification, interface, partition, models and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Project checks

`signoff` does not trace scan chains, time the two levels together or measure the floorplan targets. Three scripts of
our own cover these. Each prints one result line and exits non-zero on a miss or when it cannot run, and `make
own-checks` runs them on both levels together with `make xcheck`.

| Script | What it checks |
|---|---|
| `scripts/scan_flush.tcl LEVEL` | shifts a pseudo-random pattern through every chain of the final netlist (the top with the bank's netlist in each bank) with `scan_en` and `scan_mode` high, finds each chain's length and inversion from the bits that arrive, and fails on an open, stuck or unknown chain or on a scan flop outside every chain |
| `scripts/flat_timing.tcl` (in `sta`) | times the top with all four banks flat, from both levels' final netlists and SPEF under the top's `func` SDC, setup at SS and hold at SS and FF, one corner a session, and prints the clock arrival at every register and macro clock pin of both levels |
| `scripts/physical_targets.tcl` (in `openroad`, `LEVEL` set) | utilization, SLVT share (at most 25% of cells), outline aspect (1.6 at the top), channels between banks (at most 12 um) and pin sides, on a level's `final.odb` |

Each has a negative case in `tests/cases/` that it must refuse, for the reason that the case plants: an open scan
link, a flop taken out of its chain, 600 ps of setup uncertainty and a bank moved 8 um east. `make
own-checks-negative` runs all four. The two scan cases were seen to fail as planted on run r08's bank netlist ("1 of 4
chains" and "3586 flops, the netlist has 3587"). The other two need the top's final database, which does not exist
yet, so they have not been seen to fail for their own reasons. On run r12's bank the scan flush found four chains of
896 and 897 flops (26 s) and the physical targets passed (utilization 61.5%, at the floorplan 52.5%, SLVT 1.6%). On
run r14's stitched top (a database, not a final netlist) the scan flush passed in 24 minutes of Icarus, and on the
clock tree of r20's placement, with the chains cut again by clock leaf, in 191 s of Verilator, and on r26's tree in
225 s. Flat timing and the physical targets have not run on the top. The SDC limits no clock slew, so no clock-slew
script is needed.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD, KLayout, and the ASAP7 kit and platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function (lock, design, bench, coverage, mutants), bank flow through placement with the floorplan check, and `signoff run --early` on both levels |
| `make bench` | builds the bench with Verilator and runs all twelve runs |
| `make model` | runs the Murphi models (outside CI, about four minutes) |
| `make estimate` | the reference model's throughput estimate |
| `make synth`, `make floorplan`, `make place` | the flow of both levels up to the named stage, into `build/` |
| `make stitch-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the later stages of one level (`bm_bank` or `burin_bm`); `final` runs the ECO on the routed database and gives `final.odb`, `final.gds`, `final.v` and SPEF |
| `make views-bm_bank` | the routed bank's LEF and Liberty for the top, one corner a session |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make check-floorplan` | holds the placed bank to the floorplan and scan targets |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the final databases, and each on its planted bad input |
| `make xcheck` | the four-state reset check in Icarus; `make xcheck-negative` shows it failing on a copy with one reset removed |

`build/` may be a link to a folder elsewhere. Every flow stage keeps a hash of its inputs and runs again only when
their contents change. The flow's tools run at eight threads whatever `THREADS` says, because placement and routing
repeat exactly only at a fixed thread count.
