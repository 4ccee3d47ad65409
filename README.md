# Burin-BM

Burin-BM is the shared packet buffer manager of a USB4 host router. It stores the packets of two DMA streams and two
link streams as chains of 64-byte buffers in 64 KB of SRAM, spread over four banks, and hands them out in order at one
256-bit beat per cycle on each port. It is built in ASAP7 at 1.06 GHz (943 ps) as one partition, `bm_bank`, placed
four times under the top level `burin_bm`, with 28 SRAM macros in all. An AHB-Lite slave on its own 533 MHz clock
gives access to per-ring quotas and counters.

![Routed top, run r40](runs/burin_bm_final_r40.png)

The design is not signed off. The top's hand-off layout is the one that `make eco-burin_bm` builds: run r34's placed
and clocked top, rebuilt by `make` at commit fc7e54d, with the `FREE_COUNT` repair of commit e79e672 made on it by
an ECO (`eco/free_count.tcl`), then routed and finished by the flow's own stages. Every figure of the layouts below
comes from run r40, `make signoff` from a clean checkout of commit 5f053f0, unless the table names another run.

- The bank passes its sign-off run (SIGNOFF PASS). The top uses that bank.
- The ECO adds each bank's push to its registered free count, with the held count's 4-bit wrap, in 185 cells, and
  delays the clock of the one port register that r34 clocked too early. Sign-off's equivalence check proves the
  edited netlist equal to the current RTL's synthesis.
- The top's sign-off run reads SIGNOFF OPEN (20 checks pass; size, routing, IR drop, DRC, LVS, slack, clocks and
  electrical open). Setup misses by 230.0 ps at SS and hold by 3.5, 9.2 and 16.9 ps at SS, TT and FF. The detailed
  route left 46 violations, LVS finds 8 shorts and DRC 3 markers. Clock-pin slew reaches 232.5 ps at TT.
- Revision `b0`, the write-priority ECO, is not built yet.

See the table and `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate, every port (bench run workload) | at least 0.9 beats per cycle | 0.9984 | r37 |
| Rate for any fixed or mixed lengths (bench test one_beat: TX 1-beat packets against RX 15 to 21 beats, and the mirror) | at least 0.9 beats per cycle | 1.0000 on every port | r37 |
| RX after TX has held the pool (bench test rx_share) | at least 0.9 beats per cycle | 0.9977 | r37 |
| Outputs ready one cycle in 2, 3 or 4 (bench test half_rate) | each direction at least 0.9 of its turn-taking share | every port at or over its bound | r37 |
| A writer with no packet holds no buffer that the other needs (bench test starve) | the packet leaves, FREE_COUNT consistent | passes | r37 |
| An idle bank's FREE_COUNT after a core reset (bench test free_after_reset, reads served over the first cycles of the core's ready) | 256 at every read | passes; fails on the allocator before commit e79e672 (255 after 7 wait states) | r37 |
| Read latency, issue to port | at most 9 cycles | 8 cycles (RTL assertion, no contention) | r03, r34 |
| Bench, all runs on the RTL | pass | 12 of 12 runs (19 tests) pass, about 21 s | r37 |
| No unknown control output after reset (Icarus, `make xcheck`) | none | none in 562 cycles | r37 |
| AHB slave against resets at any moment (`make ahb-reset-race`, gate level, metastable flops) | pass | PASS, 363 reads cut by `rst_n` at 121 offsets, 36 `hresetn` cases; fails on each cause put back | r37 |
| Coverage, lines and branches | 90% | 99.5% and 99.5% | r37 |
| Mutants, bank level | 26 of 30, 14 of 20 | passes (bank sign-off run) | r34 |
| Mutants, top level | 26 of 30, 14 of 20 | 26 of 30, control 20 of 20 (the four survivors in the bank's forwarding, free queue and read queue paths, design review S8) | r37 |
| Cells, all levels | about 112,000 | 130,726 at synthesis of the current RTL (16,416 a bank, run r34; 65,062 top, run r37), `QUEUE_DEPTH` 4; the top's layout is r34's netlist of 63,035 cells with 186 ECO cells | r37, r40 |
| Bank sign-off run (`signoff run signoff/bm_bank.toml`) | SIGNOFF PASS | SIGNOFF PASS, setup +17.6 ps, hold +4.4 ps, 15 min at `-j 8` | r40 |
| Bank utilization at floorplan | 52% | 52.5% | r12 |
| Top placed setup slack at SS | about -47 ps or better | -43.7 ps (TNS -458.5 ps), the layout's placement | r34 |
| Top clock tree | 0 or better | setup -68.1 ps, hold +6.5 ps at SS and +4.4 ps at FF after 5,773 hold buffers, the layout's tree | r34 |
| Top global route (no repair) | no overflow | no overflow after the ECO; setup -70.4 ps, hold -1.9 ps at SS and -11.9 ps at FF, 561 slew and capacitance misses | r40 |
| Top detailed route | no violation | 46 violations after six passes (38,603, 16,582, 16,743, 1,311, 278, 46), 1 h 50 min at fourteen threads, peak 30.3 GB, no routed ECO (open) | r40 |
| Top setup and hold on the extracted route (final stage, through the bank's views) | 0 or better | setup -230.0 ps at SS (TNS -161.5 ns), hold -3.5 ps at SS and -16.9 ps at FF (open) | r40 |
| Flat timing, both levels (`scripts/flat_timing.tcl`) | 0 or better | FAIL: setup -230.0 ps at SS (TNS -166.5 ns), hold -16.9 ps at SS and -23.0 ps at FF (TNS -4.2 ns at FF) | r40 |
| Top utilization, SLVT share, aspect, channels (`scripts/physical_targets.tcl`) | SLVT at most 25%, 1.6:1, channels at most 12 um | PASS: 60.8% of the core, SLVT 1.5%, aspect 1.61, channels 9.97 um | r40 |
| Top clock-domain crossings (sign-off's crossings check) | every crossing listed and of its scheme's structure | PASS, 11 of 11 items | r40 |
| Scan enable in the shift mode | timed at 10 ns and met | bank: met (sign-off run, r34); top: shift setup +510.7 ps at SS, +756.1 ps on scan_en's paths; shift hold misses on the same paths as the functional mode (sign-off run) | r37 |
| Top scan chains (flush of the final netlist) | every chain | PASS, 21 chains, 33,692 flops, 2,029 s of Icarus | r40 |
| Top sign-off run (`signoff run signoff/burin_bm.toml`) | SIGNOFF PASS | SIGNOFF OPEN, 20 passed; open: size, routing (46 markers), IR drop (2.68%), DRC (3 markers), LVS (8 shorts), slack (setup -230.0 ps, hold -3.5, -9.2 and -16.9 ps at SS, TT and FF; every output within its budget), clocks (clock-pin slew 232.5 ps at TT; port skew passes), electrical (1,160 slew pins at SS); 2 h 15 min at `-j 8` | r40 |
| Revision b0 (write-priority ECO on the a0 database) | SIGNOFF PASS at every level, as a0 | not built yet | none |

Each run is recorded in `runs/` (`runs/index.rst` has the table of runs). Probe scripts and patches kept there run
at the commit that their run record names, outside the build and CI. `make final-burin_bm` still takes the top from
synthesis with the current flow, as in run r37, but its layout is not the hand-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the SRAM macros |
| `tb/` | the top-level bench (`burin_bm_tb`) and the bank's pin-level bench (`bm_bank_tb`) |
| `model/` | the Python reference model and the Murphi models of the buffer protocol and bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `eco/` | the top's `FREE_COUNT` ECO on run r34's clocked database and its make rules |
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
it, but since r27 already misses setup, that shows only that the figure follows the planted fault. On run r40 the
physical targets passed at the top and flat timing failed (see the table); the scan flush of the top's final netlist passed (21 chains, 33,692 flops). On run r12's bank the scan flush found four chains of 896 and 897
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
| `make stitch-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the later stages of one level (`bm_bank` or `burin_bm`); `route` can first make slew, clock-leaf and hold repairs on the global routes, which the top leaves off (`flow/burin_bm.grt.cfg.tcl`); `final` runs the ECO on the routed database (two rounds on the bank; the top skips it, see `flow/burin_bm.eco.cfg.tcl` and run r30) and gives `final.odb`, `final.gds`, `final.v` and SPEF |
| `make eco-burin_bm` | the top's hand-off layout: rebuilds run r34's clocked top at commit fc7e54d in `build/eco_base` with that commit's own make (unpacked again only when `ECO_BASE_COMMIT` names another commit, so a stopped build resumes), or takes `ECO_BASE=FILE`, makes the `FREE_COUNT` ECO on it (`eco/free_count.tcl`) and runs the flow's global route, detailed route and final stages on the result into `build/burin_bm_eco` |
| `make views-bm_bank` | the routed bank's LEF and Liberty for the top, one corner a session |
| `make signoff` | rebuilds the bank to GDS and its views and runs `signoff run` on it beside the top's build, synthesizes the top and builds its layout by `make eco-burin_bm`, then runs `signoff run` on it beside the project's own checks, each into a log in `build/signoff/logs`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; the target fails if any step failed (hours, outside CI: in run r40, with the bank and the ECO base kept, about 5 h 30 min from the ECO stage; from an empty build folder the bank and the ECO base's tree took about 4 h 20 min more, run r39) |
| `make check-floorplan` | holds the placed bank to the floorplan and scan targets |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the final databases, and each on its planted bad input |
| `make xcheck` | the four-state reset check in Icarus; `make xcheck-negative` shows it failing on a copy with one reset removed |
| `make ahb-reset-race` | the AHB slave at gate level with metastable flops, against core resets at many offsets from an `hclk` edge and AHB resets in an address phase and at power-up; `make ahb-reset-race-negative` shows it failing on copies that put back each cause |

`build/` may be a link to a folder elsewhere. Every flow stage keeps a hash of its inputs and runs again only when
their contents change. The flow's tools run at eight threads whatever `THREADS` says, because placement and routing
repeat exactly only at a fixed thread count.
