Run r37: the top laid out again with FREE_COUNT counting indices on their way to the allocator
=================================================================================================

The RTL change
--------------

After a core reset with no packet sent, a read of ``FREE_COUNT[b]`` served in the first cycles of the core's ready
read 255 instead of 256. The bank registers its free count and its push of an index to the top at one edge, and the
spine slice registers both again, so in the cycle in which the push is at the allocator's input the bank's count
has already dropped by one. The allocator counted the index among the top's held indices only from the next cycle,
through its bank slots. For that cycle the index was counted nowhere. After the initialization the allocator takes
four indices from each bank, and every push during traffic did the same.

``rtl/bm_allocator.sv`` now adds the push input (``push_valid``) of each bank to ``held_count``, so the index is
counted in the cycle in which it reaches the allocator. The four banks share that code, and the bank's own count and
the spine slice are unchanged. An index on its way cannot yet be handed to a writer, so a writer may wait in the
cycle in which ``FREE_COUNT`` first counts it; ``doc/interface.rst`` says so.

The bench test ``free_after_reset`` resets the core for the minimum length 48 times and places four reads of
``FREE_COUNT``, one a bank, one ``clk`` cycle later after each reset (address phases 40 to 87 cycles after
``rst_n`` rises, the input readies rising at 71). Each read must end OKAY with 256. Built with the allocator of the
previous commit it failed at its first miss: "FREE_COUNT bank 3 read 63 clk cycles after rst_n rose: error 0, 255,
7 wait states". With the change it passes, and so do all twelve bench runs (``make bench``), the four-state reset
check (``make xcheck``, 562 cycles) and sign-off's bench, coverage and mutant checks on the top (16 bench items; the
same four survivors in the bank as run r34).

The layout
----------

``make final-burin_bm`` took the top from synthesis to GDS with the flow of the previous commit (bedba1d, the tree
stage of run r36), at eight threads. The bank's RTL did not change. Its tree stage ran again, because
``flow/cts.tcl`` changed after run r34, and wrote the same database as before, so the stages after it kept r34's
bank: its ``final.def``, ``final.v``, ``final.gds`` and views have the same checksums as r34's.

Synthesis gave the top 65,062 cells against r34's 63,035. The allocator gained four adder inputs; the rest of the
difference is ABC mapping the changed netlist differently (for example 2,955 AO32 cells against 1,871 and 1,104 AO221
against 1,409). The cause inside ABC was not traced.

.. list-table::
   :header-rows: 1

   * - Stage
     - r36 (r34's placement)
     - r37
   * - placement: setup at SS (TNS)
     - -43.7 (-458.5 ps), r34's placement
     - +0.1 (0.0 ps); hold -15.6; 80,307 um2, 59%
   * - tree: wire buffers; setup repair at 0.225 fF/um, endpoints left (TNS)
     - 7,068; 935 (-24.0 ns)
     - 7,567; 594 (-28.1 ns)
   * - tree, platform estimate: setup; hold SS / FF; hold buffers
     - -88.4; +6.4 / +4.9; 6,161
     - -85.4; +7.5 / +4.8; 8,503
   * - tree: lntx output gate's enable slack
     - -38.1 ps
     - -89.0 ps
   * - global route, platform estimate: overflow; setup; hold SS / FF; slew misses
     - 0; -39.2; -10.8 / -10.6; 396
     - 0; -38.0; -19.7 / -19.8; 566
   * - global route, calibrated (``runs/r35-calibrated-route.tcl``): setup (TNS); failing endpoints
     - -159.1 (-80.5 ns); 1,607
     - -146.1 (-66.7 ns); 1,601
   * - global route, calibrated: hold SS / FF (TNS); slew misses
     - +1.9 / -18.5 (-1.9 ns); 979
     - -14.6 / -28.9 (-2.6 ns); 1,264
   * - detailed route, violations after each pass
     - 49,467, 18,578, 18,786, 1,877
     - 52,362, 19,794, 20,008, 2,073
   * - detailed route, time and peak memory
     - 1 h 27 min, 28.7 GB
     - 1 h 37 min, 29.0 GB
   * - extracted (final stage): setup at SS (TNS)
     - -181.5 ps (-71.0 ns)
     - -182.8 ps (-61.7 ns)
   * - extracted: hold SS / FF (hold TNS at SS)
     - -19.9 / -23.4 ps (-1.9 ns)
     - -54.4 / -42.4 ps (-3.4 ns)

Times are in ps where no unit is given. On the calibrated estimate at global route the worst setup endpoint is
``u_output_dmar.entry[141]``, the worst hold endpoint at SS ``u_input_lnrx.pin_beat[260]`` and at FF
``g_spine[1].u_slice.link_return_tag[3]``.

The routed ECO is skipped at the top, as in r34 and r36. Setup on the extracted route is close to r36's with less
TNS. Hold is worse. The worst hold path at SS and at FF runs inside the RX write engine, from ``first_buffers`` into
``c_descriptor`` and ``c_word``. Its launch registers sit behind a clock gate (``_102902_``) whose clock comes from
``clkbuf_leaf_20_clk``, a leaf of the tree on ``clk`` itself (not on ``clk_regs``), at about (274, 79) um, while the
gate stands at (427, 178) um: the tree stage split that clock net with three wire buffers (``wire28127``,
``max_length28126``, ``wire28125``, none of them in ``3_stitch.odb``). At SS the gated registers are clocked at 416
ps and the capture registers at 572 ps. The tree stage's own hold estimate read +7.5 ps, so the routed clock wire of
that branch is much faster, relative to the register tree, than the stage estimated; why was not traced here.

Timed flat with both levels' final netlists and SPEF, and held to the physical targets:

::

    FLAT TIMING FAIL: SS misses; FF misses; SS setup WNS -182.8 TNS -83601.5, hold WNS -54.4 TNS -2432.2, clk spread 239.6, hclk spread 7.9; FF hold WNS -42.4 TNS -2675.1, clk spread 147.6, hclk spread 3.2
    PHYSICAL TARGETS PASS: burin_bm, utilization 61.3%, SLVT 2.5%, design SLVT 1.9%, aspect 1.61, channels 9.97 9.97 9.97 um, 1210 pins

Flat, the banks' registers are clocked 2.2, 43.7, 42.4 and 18.5 ps behind the top's (means at SS, ``u_bank0`` to
``u_bank3``). The layout picture is ``runs/burin_bm_final_r37.png``.

Sign-off
--------

``signoff run signoff/burin_bm.toml -j 12 --record`` on r37 took 1 h 45 min and gave SIGNOFF OPEN. Open:

- size: 61,100 cells with buffers and ties aside, against 48,000;
- routing: 1,898 router markers in 29 rules, and no opens;
- drc: 10 of 13 rules, 316 markers in the 288 windows drawn, most of them M4 spacing and bends in the spine's band,
  and one V6 spacing marker;
- lvs: 189 shorts, from the router's markers;
- slack: setup -182.8 ps at SS (1,213 endpoints, TNS -61.7 ns), a return FIFO's pop register into
  ``u_output_dmar``; hold -54.4, -45.3 and -42.4 ps at SS, TT and FF (84, 115 and 347 endpoints), inside the RX write
  engine as above, in both modes; ``u_bank3/scan_out[3]`` to ``scan_out[15]`` 2.3 ps over its functional output
  budget;
- clocks: clock-pin slew up to 84.2 ps at TT (274 pins), and port skew 83.8 ps at SS (269 of 1,091 port registers
  over), the worst ``lntx_ring[3]`` behind the lntx output gate;
- electrical: 1,209, 406 and 250 slew pins at SS, TT and FF, the worst at wire buffers of long nets, and one return
  FIFO register's output at 48.5 fF against 46.08 fF;
- ir: 2.68% on VSS and 1.58% on VDD at ``u_bank1``.

The shift mode's setup passes (+510.7 ps at SS, +756.1 ps on ``scan_en``'s paths). ``runs/signoff.csv`` holds the
run's recorded figures. The scan flush of the top's final netlist passed: 21 chains, 33,692 flops, 1,492 s of Icarus.
