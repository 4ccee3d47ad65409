# Burin-BM

Burin-BM is the shared packet buffer manager of a USB4 host router. It stores the packets of two DMA streams and two
link streams as chains of 64-byte buffers in 64 KB of SRAM, spread over four banks, and hands them out in order at one
256-bit beat per cycle on each port. It is built in ASAP7 at 1.06 GHz (943 ps) as one partition, `bm_bank`, placed
four times under the top level `burin_bm`, with 28 SRAM macros in all. An AHB-Lite slave on its own 533 MHz clock
gives access to per-ring quotas and counters.

![Routed top, run r36](runs/burin_bm_final_r36.png)

The design is not signed off. Run r34 is the layout of the RTL and constraints at commit fc7e54d, which mend the
AHB slave in reset, bring each reset into the other clock domain through plain flops, let the two writers share the
last free buffers and take turns for returned ones, and time scan enable in the shift mode.

- The bank's RTL did not change. Rebuilt from an empty build folder with the flow of the same commit, it passes
  `signoff run signoff/bm_bank.toml` (SIGNOFF PASS, 27 checks, run r34).
- The top was taken from synthesis to GDS in run r34. Its detailed route left 1,666 violations in the spine, and
  extracted it misses setup by 221.5 ps and hold by 24.7 ps at FF, with no repair after the clock tree.
- `signoff run signoff/burin_bm.toml` on r34 gives SIGNOFF OPEN: 21 checks pass, and size, routing, DRC, LVS, slack,
  clocks, electrical and IR drop stay open. Scan enable is timed at the top in the shift mode and meets setup.
- Run r36 laid out the top again from r34's placement with the current tree stage, which estimates clock wires and
  the wires of its setup repair as the extracted route reads them. Extracted, it misses setup by 181.5 ps (TNS
  -71.0 ns, against -147.8 ns) and hold by 23.4 ps at FF, with 1,877 router violations. Sign-off's slack and
  electrical checks on r36 read the same setup and hold, a scan output 8.4 ps over its functional budget, and 947
  slew pins at SS against r34's 1,120. No whole sign-off run was made on r36.
- Revision `b0`, the write-priority ECO, is not built yet.

See the table and `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate, every port (bench run workload) | at least 0.9 beats per cycle | 0.9984 | r34 |
| Rate for any fixed or mixed lengths (bench test one_beat: TX 1-beat packets against RX 15 to 21 beats, and the mirror) | at least 0.9 beats per cycle | 1.0000 on every port | r34 |
| RX after TX has held the pool (bench test rx_share) | at least 0.9 beats per cycle | 0.9977 | r34 |
| Outputs ready one cycle in 2, 3 or 4 (bench test half_rate) | each direction at least 0.9 of its turn-taking share | every port at or over its bound | r34 |
| A writer with no packet holds no buffer that the other needs (bench test starve) | the packet leaves, FREE_COUNT consistent | passes | r34 |
| Read latency, issue to port | at most 9 cycles | 8 cycles (RTL assertion, no contention) | r03, r34 |
| Bench, all runs on the RTL | pass | 13 of 13 pass, about 15 s | r34 |
| No unknown control output after reset (Icarus, `make xcheck`) | none | none in 562 cycles | r34 |
| AHB slave against resets at any moment (`make ahb-reset-race`, gate level, metastable flops) | pass | PASS, 363 reads cut by `rst_n` at 121 offsets, 36 `hresetn` cases; fails on each cause put back | r34 |
| Coverage, lines and branches | 90% | passes | r34 |
| Mutants, bank level | 26 of 30, 14 of 20 | passes (bank sign-off run) | r34 |
| Mutants, top level | 26 of 30, 14 of 20 | 26 of 30, control passes (the four survivors in the bank's forwarding, free queue and read queue paths, design review S8) | r34 |
| Cells, all levels | about 112,000 | 128,699 at synthesis (16,416 a bank, 63,035 top), `QUEUE_DEPTH` 4 | r34 |
| Bank sign-off run (`signoff run signoff/bm_bank.toml`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup +17.6 ps, hold +4.4 ps | r34 |
| Bank utilization at floorplan | 52% | 52.5% | r12 |
| Top placed setup slack at SS | about -47 ps or better | -43.7 ps, TNS -458.5 ps (the RX write engine's stage register through the allocator to `lnrx_ready`, design review S20) | r34 |
| Top clock tree | 0 or better | setup -88.4 ps on the platform's wires, hold +6.4 ps at SS and +4.9 ps at FF after 6,161 hold buffers; setup repaired on 0.225 fF/um wires to 935 endpoints (TNS -24.0 ns); the lntx output gate's enable -38.1 ps | r36 |
| Top global route (no repair) | no overflow | no overflow; setup -39.2 ps, hold -10.8 ps at SS and -10.6 ps at FF on the platform's values; on the calibrated values setup -159.1 ps (TNS -80.5 ns), hold +1.9 ps at SS and -18.5 ps at FF, 979 slew and capacitance misses | r36 |
| Top detailed route | no violation | 1,877 violations after four passes (49,467, 18,578, 18,786, 1,877), 1 h 27 min at eight threads, peak 28.7 GB, no routed ECO (open) | r36 |
| Top setup and hold on the extracted route (final stage, through the bank's views) | 0 or better | setup -181.5 ps at SS (TNS -71.0 ns), hold -19.9 ps at SS and -23.4 ps at FF (open) | r36 |
| Flat timing, both levels (`scripts/flat_timing.tcl`) | 0 or better | FAIL: setup -181.5 ps at SS (TNS -76.7 ns), hold -19.9 ps at SS and -24.3 ps at FF (TNS -4.1 ns), the banks' registers 28.6 ps behind the top's on average at SS (18.1 to 37.7 ps bank by bank), every driver with a load annotated | r36 |
| Top utilization, SLVT share, aspect, channels (`scripts/physical_targets.tcl`) | SLVT at most 25%, 1.6:1, channels at most 12 um | PASS: 61.0% of the core, SLVT 2.4%, aspect 1.61, channels 9.97 um | r36 |
| Top clock-domain crossings (sign-off's crossings check) | every crossing listed and of its scheme's structure | PASS, 11 of 11 items | r34 |
| Scan enable in the shift mode | timed at 10 ns and met | bank: met (sign-off run); top: shift setup +801.8 ps at SS; shift hold misses only on the functional bank read paths (sign-off run) | r34 |
| Top scan chains (flush of the final netlist) | every chain | PASS, 21 chains, 33,692 flops, 1,385 s of Icarus | r34 |
| Top sign-off run (`signoff run signoff/burin_bm.toml`) | SIGNOFF PASS | SIGNOFF OPEN, 21 checks pass; open: size (59,223 cells), routing (1,507 markers), DRC (12 rules, 307 markers in 288 windows), LVS (159 shorts), slack (as the final stage), clocks (clock-pin slew 191.2 ps at TT, port skew 53.1 ps), electrical (1,120 slew pins at SS) and IR drop (2.68%) | r34 |
| Revision b0 (write-priority ECO on the a0 database) | SIGNOFF PASS at every level, as a0 | not built yet | none |

Each run is recorded in `runs/` (`runs/index.rst` has the table of runs). Probe scripts and patches kept there run
at the commit that their run record names, outside the build and CI.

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
it, but since r27 already misses setup, that shows only that the figure follows the planted fault. On run r34 the
scan flush of the top's final netlist passed (21 chains, 33,692 flops, 1,385 s of Icarus), the physical targets passed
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
| `make bench` | builds the bench with Verilator and runs all thirteen runs |
| `make model` | runs the Murphi models (outside CI, about four minutes) |
| `make estimate` | the reference model's throughput estimate |
| `make synth`, `make floorplan`, `make place` | the flow of both levels up to the named stage, into `build/` |
| `make stitch-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | the later stages of one level (`bm_bank` or `burin_bm`); `route` can first make slew, clock-leaf and hold repairs on the global routes, which the top leaves off (`flow/burin_bm.grt.cfg.tcl`); `final` runs the ECO on the routed database (two rounds on the bank; the top skips it, see `flow/burin_bm.eco.cfg.tcl` and run r30) and gives `final.odb`, `final.gds`, `final.v` and SPEF |
| `make views-bm_bank` | the routed bank's LEF and Liberty for the top, one corner a session |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make check-floorplan` | holds the placed bank to the floorplan and scan targets |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the final databases, and each on its planted bad input |
| `make xcheck` | the four-state reset check in Icarus; `make xcheck-negative` shows it failing on a copy with one reset removed |
| `make ahb-reset-race` | the AHB slave at gate level with metastable flops, against core resets at many offsets from an `hclk` edge and AHB resets in an address phase and at power-up; `make ahb-reset-race-negative` shows it failing on copies that put back each cause |

`build/` may be a link to a folder elsewhere. Every flow stage keeps a hash of its inputs and runs again only when
their contents change. The flow's tools run at eight threads whatever `THREADS` says, because placement and routing
repeat exactly only at a fixed thread count.
