Run r17: the top's free area and a routability-driven placement
===============================================================

Run r14's placement log shows why its spine overflowed. The banks, the column macros, their halos and the channel
keep-outs leave 25,241 um2 of the 101,193 um2 core to the top's 13,001 um2 of standard cells::

    [INFO GPL-1003] Available Free Area         25240.6336
    [INFO GPL-1004] Minimum Feasible Density        0.5200 (cell_area / free_area)

So the cells already took 52% of the free area before the clock tree, and r14's tree stage brought them to about 63%
(15,861 um2 after 23,960 new buffers). The placer ran at a target density of 0.70 and without its routability mode,
so it packed the spine further. The plan sized the spine for a top of 16,000 to 32,000 cells, and synthesis gave
62,426 (run r01).

We ran ``runs/r16-spine-probe.tcl`` (wirelength-driven global placement, repair, legalization and five congestion
iterations of global routing, at four threads) on run r16's floorplan with an 80 um spine and 58 um columns (467.86
by 290.52 um of core, 1.61:1), with ``PROBE_DENSITY=0.55`` and ``PROBE_PLACE_OPTIONS=-routability_driven``. The free
area there is 59,910 um2::

    [INFO GPL-1004] Minimum Feasible Density        0.2200 (cell_area / free_area)
    [INFO GPL-1012] Total routability artificial inflation: 488.71 (+3.76%)
    [INFO RSZ-0038] Inserted 13014 buffers in 4681 nets.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1480987        495438           33.45%             6 /  1 / 5631
    M3             2477957        943733           38.09%             1 /  8 / 20415
    M4             1898460        652610           34.38%            10 /  2 / 16396
    M5             1825185        570444           31.25%             1 /  7 / 7760
    M6             1658376        469565           28.31%            12 /  1 / 23624
    M7             2379866        438968           18.45%             2 /  6 / 9056
    Total         11720831       3570758           30.47%            32 / 25 / 82882
    [INFO GRT-0018] Total wirelength: 2294987 um

The probe took 36 minutes. Its overflow is not comparable with r14's figures one for one, since it has no clock tree
and no stitched chains: each return-FIFO entry's gated clock (256 flops) and ``scan_en`` (19,383 pins) are routed as
single nets, and they are the nets named most often in the overflowing bins (``scan_en`` in 2,024 of the 20,000
listed, each gated clock in about 280). The overflow that the report lists sits in the spine's upper half, under the
banks' pins, and in a band 31 to 37 um up over the banks, where only M6 runs across.

What follows: the flow's top takes the 80 um spine and 58 um columns, a target density of 0.55 and the placer's
routability mode (run r18). The probe's figure is only a guide; the decision rests on r18's global route.
