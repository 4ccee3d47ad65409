# Burin-BM

Burin-BM is the shared packet buffer manager of a USB4 host router. It stores the packets of two DMA streams and two
link streams as chains of 64-byte buffers in 64 KB of SRAM, spread over four banks, and hands them out in order at one
256-bit beat per cycle on each port. It is built in ASAP7 at 1.06 GHz (943 ps) as one partition, `bm_bank`, placed
four times under the top level `burin_bm`, with 28 SRAM macros in all. An AHB-Lite slave on its own 533 MHz clock
gives access to per-ring quotas and counters.

![Routed bank, run r12](runs/bm_bank_final_r12.png)

The design is not signed off. The bank (`bm_bank`) is signed off: `make` rebuilt it with the flow of commit b27d254,
its views came out byte for byte those of run r12, and `signoff run signoff/bm_bank.toml` gave SIGNOFF PASS on the new
GDS (run r26). The top has its first detailed route, GDS and whole sign-off run (run r27), all dirty. Its detailed
route stopped after four passes with 2,781 violations in the spine, no ECO ran, and the layout misses setup by 356.2
ps and hold by 68.1 ps. Flat timing of both levels misses hold by 74.5 ps on paths from the banks' read data into the
spine, close to what the top reads through the bank's views (design review S13). Run r29 took the top again from its
floorplan to its global route with the placement fix for cells stranded over the banks and a global route that assigns
layers by wire resistance: the top's setup slack at global route went from -535.9 ps (r28) to -61.5 ps without repair
(design review S14, S16). Its detailed route left 8,809 violations after four passes (r27: 2,781). Run r30 tried the
top's first ECO round on that route. Extracted, the route reads setup -249.4 ps at SS and hold -29.4 ps at FF, with
1,330 nets over the slew limit. The round's detailed route redid its first pass over every tile, as a fresh route
does (25,342 violations at 30% of the pass), and stopped three times on pins without access, so the top skips the
routed ECO again and its repairs are to move ahead of its detailed route (design review S17). Run r31 is the top's
first recorded whole sign-off run, on r29's route without ECO: every miss is on the pending list, and setup misses by
249.4 ps, hold by 29.4 ps, with 8,417 router violations. Run r32 moved the slew, clock-leaf and hold repairs onto the
global routes, with the global-route estimate calibrated to r29's extraction (design review S18). The repaired
database met hold at SS and left 48 slew misses, but the detailed route's first pass then counted seven times the
violations of r29's, so both of its routes were stopped. A full global route of the repaired netlist showed that the
new cells overflow the spine, so the top takes no repairs on global routes until the spine has more routing room. Run
r33 placed the top at a lower density, so that its cells spread down the spine instead of filling the rows under the
banks (76% there after r29's tree, 62% now), and clocked the banks' pins 40 ps later, which flat timing had shown
to be ahead of the top's registers (design review S19). Its detailed route without repairs left 1,658 violations
after four passes, against r29's 8,809; extracted, it still misses setup by 250.7 ps and hold by 35.5 ps. The
repairs on global routes again made the router's first pass several times worse, but a full global route after them
brought it back near the unrepaired count: the incremental routes were the cause, so the top now routes every net
again after its repairs (design review S17). The bank was rebuilt from a clean checkout to the same layout and passed
its sign-off run again. See the table and `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Revision b0 (write-priority ECO on the a0 database) | SIGNOFF PASS at every level, as a0 | not built yet | none |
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
| Top placed setup slack at SS, r29 flow (cells over the banks moved into the spine) | about -47 ps or better | -46.7 ps, TNS -2.17 ns (r28 read -299.9 ps, TNS -328.1 ps) | r29 |
| Top clock tree, r29 | 0 or better | setup -56.6 ps (TNS -2.65 ns), hold +7.4 ps at SS and +4.7 ps at FF after 7,841 hold buffers; the lntx output gate's enable -74.6 ps (r28: -369.4 ps, gate -157.7 ps) | r29 |
| Top global route, r29 (layers by wire resistance, no repair) | no overflow | no overflow; setup -61.5 ps (TNS -12.1 ns), hold -16.4 ps at SS and -18.6 ps at FF, 944 slew and capacitance misses left to the ECO (r28's route read -535.9 ps before repair) | r29 |
| Top detailed route, r29 | no violation | 8,809 violations after four passes (capped at iteration 3), 2 h 17 min at eight threads, no ECO yet (open) | r29 |
| Top setup and hold on r29's extracted route (the ECO's first session) | 0 or better | setup -249.4 ps at SS (-136.9 ps after 5,088 swaps to SLVT), hold -10.9 ps at SS and -29.4 ps at FF; 1,330 nets over 320 ps of slew and 31 clock leaves over 60 ps, none repaired (open) | r30 |
| Top ECO round on r29's route | a routed database no worse than its input | not reached: the round's router pass covered every tile (25,342 violations at 30%, from 8,809) and stopped three times with DRT-1231; the top skips the ECO (open) | r30 |
| Top clock tree, hold after repair | 0 or better | +5.1 ps at SS and -3.6 ps at FF after 7,678 hold buffers, setup -144.1 ps and TNS -429.7 ps at SS (`make cts-burin_bm`, estimated wires) | r26 |
| Top scan chains (flush of the netlist after the tree) | every chain | 21 chains, 33,688 flops, PASS in 225 s of Verilator (the tree of `make cts-burin_bm`, chains cut again by clock leaf) | r26 |
| Top scan chains (flush of the final netlist) | every chain | 21 chains, 33,688 flops, PASS in 1,779 s of Icarus (`final.v` with the bank's netlist in each bank) | r27 |
| Top global route overflow | none | none after nine congestion iterations (the route in the global-route stage of `make`, clock nets at the default rule, 10% reserve above M2); five-iteration probes after the tree read 31,039 (r23), 113,622 (r20) and 321,818 (r18) | r26 |
| Bank after the clock tree, SS setup / FF hold | 0 or better | -1.4 / +8.7 ps (estimated wires) | r12 |
| Bank global route overflow | none | none (after two attempts, see the record) | r12 |
| Bank detailed route | no violation | 0 markers after 7 passes (about 40 minutes, eight threads) | r12 |
| Bank setup and hold after routing | 0 or better | setup +17.6 ps, hold +4.4 ps, in sign-off | r12 |
| SLVT share | at most 25% of cells | 1.6% in the routed bank, 2.8% in the routed top (2.1% with four banks) | r12, r27 |
| Top utilization, aspect, channels (`scripts/physical_targets.tcl`) | 1.6:1, channels at most 12 um | PASS: 61.6% of the core, aspect 1.61, channels 9.97 um | r27 |
| Bank sign-off run (`signoff run signoff/bm_bank.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, setup +17.6 ps, hold +4.4 ps (`make` rebuild, flow of commit b27d254) | r26 |
| Top detailed route | no violation | 2,781 violations after four passes (capped at iteration 3; 57,805, 23,073, 22,308, 2,781), all but 8 in the spine, 1 h 55 min at eight threads (`make`, flow of commit 0baa8bc) (open) | r27 |
| Top setup and hold after routing, through the bank's views | 0 or better | setup -356.2 ps at SS (TNS -267 ns), hold -58.0 ps at SS and -68.1 ps at FF, no ECO round (open) | r27 |
| Flat timing, both levels (`scripts/flat_timing.tcl`) | 0 or better | FAIL: setup -356.2 ps at SS, hold -68.4 ps at SS and -74.5 ps at FF, clock spread 279.3 ps at SS, every driver with a load annotated (design review S13) | r27 |
| Flat timing, both levels, on r29's route to GDS without ECO (`scripts/flat_timing.tcl`) | 0 or better | FAIL: setup -249.4 ps at SS (TNS -189.7 ns), hold -26.1 ps at SS and -35.6 ps at FF, clock spread 169.7 ps at SS, every driver with a load annotated | r30 |
| Flat timing, both levels, on r33's route to GDS without repairs (`scripts/flat_timing.tcl`) | 0 or better | FAIL: setup -250.7 ps at SS (TNS -197.2 ns), hold -17.0 ps at SS and -41.5 ps at FF (TNS -5.2 ns), the banks' registers 3.2 ps behind the top's on average at SS, every driver with a load annotated | r33 |
| Top utilization, aspect, channels, on r29's route to GDS (`scripts/physical_targets.tcl`) | 1.6:1, channels at most 12 um, SLVT at most 25% | PASS: 60.9% of the core, aspect 1.61, channels 9.97 um, SLVT 2.2% (1.8% with four banks) | r30 |
| Top sign-off timing checks on r29's route to GDS without ECO (`signoff run ... --only timing`) | SIGNOFF PASS | slack open: setup -249.4 ps at SS (1,884 endpoints, 133.7 ns), hold -10.9, -11.4 and -29.4 ps at SS, TT and FF, both modes; electrical open: 1,497 pins over the slew limit at SS (worst 1.456 ns, the reset stages' `scan_mode` pins); corners and parasitics pass; clocks, sdc, constrained and exceptions had not finished after 41 minutes and were stopped at the session's end (open) | r30 |
| Top sign-off run on r29's route without ECO (`signoff run signoff/burin_bm.toml --record`) | SIGNOFF PASS | SIGNOFF FAIL, both modes, 19 checks pass; macros and record failed only on their stale pending rows, since removed; open: routing (8,417 violations, 1,856 shorts), drc (14 of 17 rules in 288 windows), lvs (439 shorts), slack (setup -249.4 ps, hold -29.4 ps at FF), clocks (clock-pin slew 142.8 ps at TT; port skew 31.3 ps passes), electrical (1,497 pins over at SS), ir (2.68%), mutants, size | r31 |
| Top repairs on global routes (`flow/grt_repair.tcl`, calibrated estimate) | a route no worse than without them | on r29's global route: setup -221.2 to -167.4 ps, hold +13.2 ps at SS and -33.2 ps at FF, 48 slew misses, 4,682 cells; the detailed route's first pass counted 135,739 violations at 30% of its tiles against 18,264 for r29 (135,988 without the hold cells), both routes stopped; a full global route of the repaired netlist needed 23 extra iterations against 9 and detoured to -785.6 ps; the top leaves the stage off (open) | r32 |
| Top detailed route, r33 (placement density 0.40, banks clocked 40 ps later, no repairs) | no violation | 1,658 violations after four passes (1 h 49 min at eight threads), all but 14 in the spine's band under the banks; extracted by the final stage: setup -250.7 ps at SS, hold -17.0 ps at SS and -35.5 ps at FF; no sign-off run yet (open) | r33 |
| Top repairs on global routes, then a full global route (probes on r33) | a route no worse than without them | incremental routes: the router's first pass counted 108,123 violations at 30% of its tiles (stopped); after a full global route of the repaired netlist (no overflow, nine extra iterations, setup -173.8 ps calibrated): 20,782 at 30% against 15,653 without repairs (stopped); the flow now takes the full route, whose stage run read setup -352.7 ps calibrated against the probe's -173.8 ps, with 379 slew misses, for a reason not yet found (open) | r33 |
| Bank from a clean checkout (`make final-bm_bank views-bm_bank`, then `signoff run signoff/bm_bank.toml`) | the same layout, SIGNOFF PASS | final DEF, netlist, SPEF, LEF and Liberty views byte for byte those of `build/`, the GDS differing only in its date stamps; SIGNOFF PASS, 28 checks, setup +17.6 ps, hold +4.4 ps; the top from the same checkout through its global route (`make grt-burin_bm`) byte for byte as `build/`'s, the rest still to come (open) | r33 |
| Top sign-off run (`signoff run signoff/burin_bm.toml`) | SIGNOFF PASS | SIGNOFF FAIL, both modes, 16 checks pass: routing (2,631 violations), drc, lvs (255 shorts), slack, clocks, electrical, macros, ir (5.24%) and record fail, size and mutants stay open; structure, crossings and gatesim failed and are mended since (open) | r27 |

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
| `scripts/flat_timing.tcl` (in `sta`) | times the top with all four banks flat, from both levels' final netlists and SPEF under the top's `func` SDC, setup at SS and hold at SS and FF, one corner a session, and prints the clock arrival at every register and macro clock pin of both levels; fails if a driver with a load lacks parasitics |
| `scripts/physical_targets.tcl` (in `openroad`, `LEVEL` set) | utilization, SLVT share (at most 25% of cells), outline aspect (1.6 at the top), channels between banks (at most 12 um) and pin sides, on a level's `final.odb` |

Each has a negative case in `tests/cases/` that it must refuse, for the reason that the case plants: an open scan
link, a flop taken out of its chain, 600 ps of setup uncertainty, a bank output opened at its pin in the bank's SPEF
and a bank moved 8 um east. `make own-checks-negative` runs all five. The open pin case failed as planted on run r27's
files ("FAIL parasitics at SS: 0 drivers unannotated, 4 partially annotated"). The two scan cases were seen to fail as planted on run r08's bank netlist ("1 of 4
chains" and "3586 flops, the netlist has 3587"), and the bank-moved case on run r27's top ("channel between u_bank2
and u_bank3 is 17.97 um"). The uncertainty case failed on r27 too, at -928.2 ps of setup against -356.2 ps without
it, but since r27 already misses setup, that shows only that the figure follows the planted fault. On run r27 the
scan flush of the top's final netlist passed (21 chains, 33,688 flops, 1,779 s of Icarus), the physical targets passed
at the top and flat timing failed (see the table). On run r12's bank the scan flush found four chains of 896 and 897
flops (26 s) and the physical targets passed (utilization 61.5%, at the floorplan 52.5%, SLVT 1.6%). The SDC limits
no clock slew, so no clock-slew script is needed.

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
| `make stitch-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the later stages of one level (`bm_bank` or `burin_bm`); `route` first makes the top's slew, clock-leaf and hold repairs on its global routes (`flow/burin_bm.grt.cfg.tcl`); `final` runs the ECO on the routed database (two rounds on the bank; the top skips it, see `flow/burin_bm.eco.cfg.tcl` and run r30) and gives `final.odb`, `final.gds`, `final.v` and SPEF |
| `make views-bm_bank` | the routed bank's LEF and Liberty for the top, one corner a session |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make check-floorplan` | holds the placed bank to the floorplan and scan targets |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the final databases, and each on its planted bad input |
| `make xcheck` | the four-state reset check in Icarus; `make xcheck-negative` shows it failing on a copy with one reset removed |
| `make ahb-reset-race` | the AHB slave at gate level with metastable flops, against core resets at many offsets from an `hclk` edge and AHB resets in an address phase and at power-up; `make ahb-reset-race-negative` shows it failing on copies that put back each cause |

`build/` may be a link to a folder elsewhere. Every flow stage keeps a hash of its inputs and runs again only when
their contents change. The flow's tools run at eight threads whatever `THREADS` says, because placement and routing
repeat exactly only at a fixed thread count.
