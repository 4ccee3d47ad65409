# Flow notes: constraints, synthesis, floorplan, power grid and placement

Runs on this machine, 8 threads (THREADS=8), Yosys 0.69, OpenROAD 26Q2. Timing at placement is with ideal clocks,
SS corner, 5% OCV on cells and nets, 10% on the typical-only macros, 28 ps setup uncertainty.

## Bank (bm_bank), first synthesis of the real RTL

Synthesis (`make synth-bm_bank`, build/bm_bank/synth_stat.txt):

    16422 8.25E+03 cells
     3587 1.05E+03   DFFHQNx1_ASAP7_75t_L
       32    8.398   ICGx1_ASAP7_75t_L
        4  5.5E+03   fakeram_256x128
   Chip area for module '\bm_bank': 8249.907260

The bank is smaller than the plan's 20,000 to 24,000 cells. Standard cells are 2,117 um2 and macros 6,133 um2.

Sizing. The height is fixed by the two stacks and the band: 37.26 + 2 x 84 = 205.26 um, rounded up to 768 rows
(207.36 um). At 52% of cells, taps and macros over the core the width is 78.30 um, so the central column is
78.30 - 2 x 16.72 = 44.86 um. Die with a 1.08 um margin: 80.46 x 209.52 um.

| Run | Core (um) | Utilization at floorplan | WNS / TNS at placement (ps) | Hold, ideal clock (ps) |
|---|---|---|---|---|
| stand-in netlist, 21,086 cells | 81.92 x 207.36 | 52.9% | +94.1 / 0 | -16.9 |
| real RTL, first cut 76.95 wide | 76.95 x 207.36 | 52.9% | +30.7 / 0 | -17.6 |
| real RTL, 78.30 wide | 78.30 x 207.36 | 51.9% | +30.4 / 0 | -11.0 |

Tool lines of the last run:

    floorplan: core 78.30 x 207.36 um, cells 2300 um2, macros 6133 um2, utilization 51.9%
    scan: 3587 flops swapped, 32 clock gates opened to scan_en, 0 plain flops left
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    worst slack max 30.4
    tns max 0.0
    worst slack min -11.0
    Design area 8715 um^2 54% utilization.
    threshold voltage cells: L 18042 R 89
    check_floorplan: PASS

The worst setup path starts at rst_n (566 ps input delay, the top's share), which fans out through three buffer
levels to the synchronous resets. No SLVT cell is used. The first cut was 0.9 points over the target because
taps and end caps (183 um2) had not been counted. The core was widened from 76.95 to 78.30 um.

Bank flow time through placement: synthesis about 1 minute, floorplan 0.5, scan swap 0.5, power grid 0.8,
placement 2.5 to 3, about 6 minutes in all on 8 threads.

## Top (burin_bm)

Synthesis with bm_bank as a black box (`make synth-burin_bm`):

    62921  9.9E+03 cells
    18997 5.54E+03   DFFHQNx1_ASAP7_75t_L
      232   60.886   ICGx1_ASAP7_75t_L
   Chip area for module '\burin_bm': 9899.683460

This is about twice the plan's 16,000 to 32,000 cells, and above 1.5 times the locked 32,000.

The first top floorplan used a 33.21 um spine and 20 um columns (die 394.04 x 245.97 um). Detailed placement
failed there on 397 cells after repair_design had added about 9,000 buffers:

    [INFO DPL-0034] Detailed placement failed on the following 397 instances:
    [ERROR DPL-0036] Detailed placement failed.

The spine was raised to 39.96 um and the columns widened to 26 um (die 406.03 x 252.72 um, 1.61:1). Global
placement then reported a minimum feasible density of 0.52, but legalization still failed on 192 cells
(access_word flops), with the legalizer held to 500 sites and 100 rows of displacement:

    [INFO GPL-1004] Minimum Feasible Density        0.5200 (cell_area / free_area)
    [INFO DPL-0034] Detailed placement failed on the following 192 instances:

With the displacement limit raised, every cell was legalized, but check_placement then failed on 4,680 end caps:

    Total Placement Failures:          0
    [WARNING DPL-0004] Placed in rows check failed (4680).
    [ERROR DPL-0033] detailed placement checks failed.

They stood in the row pieces left inside the plain channels between the banks, which the channel keep-outs cover.
floorplan.tcl now removes every row that lies inside a keep-out before the taps go in. On the top floorplan this
leaves no tap inside a keep-out (1,724 rows instead of 4,064). The top was not placed again after this fix. The
bank was run again with it and is unchanged (+30.4 ps, check_floorplan PASS).

| Top run | Die (um) | Cells after repair | Result |
|---|---|---|---|
| spine 33.21, columns 20 | 394.04 x 245.97 | about 71,000 | detailed placement failed, 397 cells |
| spine 39.96, columns 26 | 406.03 x 252.72 | 67,709 | detailed placement failed, 192 cells |
| same, legalizer unlimited | 406.03 x 252.72 | 67,709 | legalized, check_placement failed on end caps in channels |

The top flow takes about 25 minutes through placement on 8 threads, most of it in the timing-driven repair inside
global placement.

## Floorplan check

`make check-floorplan` passes on the placed bank. `make check-floorplan-negative` moves wr0_valid to the west edge
(tests/cases/check_floorplan_pin_west.tcl) and the check fails as it must:

    FAIL pin wr0_valid is on the west edge, expected south
    check_floorplan: FAIL (1)

## Not checked yet

- Hold is shown with ideal clocks only. No clock tree, routing or extraction was run.
- `signoff run --early` was not run, because signoff/bm_bank.toml and designs/ do not exist yet.
- No top timing after placement exists yet. The func SDC of the top was read on the synthesized netlist: the crossing
  and reset bounds match real paths (u_ahb_slave.u_acknowledge_sync.stage1, response_data, ahb_hrdata and the
  RESETN pins of the four reset synchronizers). The top shift SDC was not read.
- Scan chains are not stitched. Each scan flop has its scan input tied to its own output for now.
