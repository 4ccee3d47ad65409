Burin-BM design review
======================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through
it step by step: area and pin counts against the floorplan, budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Rows R1 to R12 come from the first reading and S1 to S6 from a second one. Every
failing case held for the plan as written, and the fix is the one that *Burin-BM specification* and *Burin-BM
interface* now give.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``lntx_ready`` falls while four beats are already past the bank. With one return register per port, a later
       beat overwrote an earlier one, and out-of-order returns from two banks did the same.
     - high
     - Bank read queues hold requests only. Beats go to a return FIFO of ``QUEUE_DEPTH`` beats per reader under each
       bank, whose slots are the read credits, drained in issue order.
     - bench run stalls, RTL assertion (return FIFO overflow)
   * - R2
     - A 4096-byte packet dropped for quota at its end left buffers 4 to 59 reachable only through link entries, so
       they were never freed. Nineteen such drops empty the pool and every port stalls.
     - high
     - Admission on the first beat. A dropped packet allocates nothing, and an admitted packet always completes.
     - bench run quota (all 1024 buffers free at the end)
   * - R3
     - With 1-beat packets each ring-state table needed two reads a cycle, holding a port to 0.5 beats a cycle.
       Back-to-back updates of one ring lost a count, and buffers of 1-beat packets were never freed.
     - high
     - Buffers in use and packets queued move to registers with separate increment and decrement. Each table is
       read and written only by its write engine, with forwarding. A buffer is freed after its last valid beat.
     - bench runs short, ahb and quota (these check the counters in place of a counter model, and quota takes every
       ring past 64 packets queued)
   * - R4
     - The stage table put the macro's address sample and data capture in one stage, which hid a cycle and left no
       room for spine stages.
     - medium
     - The table gives register edges. A read is at its port 8 cycles after issue, and one spine stage may be added
       within the 9 allowed.
     - RTL assertion (read latency at most 9 cycles)
   * - R5
     - A forwarded read returns, its buffer is freed and handed to the other writer, and the new write is granted
       ahead of the old write still waiting in the other write queue.
     - high
     - Free hold. A freed index enters the free FIFO only when no write-queue entry has its row.
     - ``model/murphi/bank_pipeline.m``, bank bench (the top's ports cannot reach a forward, see S8)
   * - R6
     - After ``hresetn`` alone the core side saw a request toggle and repeated the last access. After ``rst_n`` alone
       an access in flight ended OKAY without being done.
     - high
     - Each reset is also brought into the other domain, through a reset synchronizer and two plain flops, and clears
       that side of the handshake. An access in flight when the core enters reset ends with ERROR. The minimum reset
       length covers the toggles in flight.
     - bench runs reset_ahb, reset_min and reset_core, in place of the handshake model that the review asked for;
       ``make ahb-reset-race`` (gate level, metastable flops, ``rst_n`` at 121 offsets from an ``hclk`` edge)
   * - R7
     - The ring-state tables were never reset. At power-up the quota check read X, and after a core reset in
       mid-traffic the old counts stayed.
     - high
     - After a core reset the top writes both tables (quota 1024, counts zero) while the banks refill their free
       FIFOs, before any port is ready. Software reloads the quotas.
     - four-state reset simulation, bench run reset_core
   * - R8
     - ``dmaw_ready``, registered before the reset edge, still took a beat while the logic behind it was in reset.
       Control flops behind a closed clock gate kept X or a scan pattern.
     - medium
     - Every stream ``ready`` and ``valid`` output is forced low as soon as its reset is asserted. The clock-gate
       wrapper opens during reset.
     - bench runs reset_core and reset_min, four-state reset simulation
   * - R9
     - About 24,000 cells need about 4,000 um2, so a 64 by 184 um bank was near 72%, and its 12 um band could not
       hold the queues.
     - high
     - Utilization is counted as the tools count it. The bank grows to about 80 by 207 um with the queue data in the
       column, and is sized again from the first synthesis.
     - utilization script on the first floorplan
   * - R10
     - About 1,300 nets leave the band for the column, against about 1,475 tracks in a 30 um column half blocked by
       the register files.
     - high
     - Column of about 46 um, register files under the stacks, M5 over the macros between straps, about 2,400
       tracks.
     - bank global route, run r12 (no overflow once M4 kept 90% of its tracks)
   * - R11
     - The 33.6 um register files do not fit a 30 um spine and block M1 to M4 where the bus runs. M6 alone carries
       about 400 of the 1,300 bits.
     - high
     - The ring-state tables and descriptor queues move into the edge columns. The spine holds no macro, and the
       bus uses M2, M4 and M6.
     - top global route, run r14 (overflow, see S9), run r26 (no overflow)
   * - R12
     - Pin and bus counts were low by about 20%, 1,100 instead of about 1,300.
     - medium
     - Both are planned at about 1,300. The bank's port list has 1,209 pins, 62% of the sites on its 80 um edge at
       every other M3 and M5 track.
     - bank global route, run r12 (no overflow); top global route, run r26 (no overflow)
   * - S1
     - Frees had no flow control. Under saturating reads the free hold could overflow a free queue and lose
       indices.
     - high
     - Free credits per reader and bank (``FREE_CREDITS`` = 2), returned when the index enters the free FIFO. A
       reader without a credit stops draining that bank's return FIFO.
     - ``model/murphi/bank_pipeline.m``, bank bench (the free hold is not reached from the top's ports, see S8)
   * - S2
     - The top's IR analysis left out the current of the four banks (80 mW of bank macros plus their cells), so both
       levels could pass while their sum exceeds 3%.
     - high
     - The top's analysis loads each bank with the power of that bank's own run.
     - top IR check in the sign-off run (not run yet)
   * - S3
     - Forwarding only the last ring-table update lost a quota write and packet counts for an A, B, A sequence of
       rings, and the buffer was allocated before the quota was known.
     - high
     - Every table update in flight is forwarded, matched by ring, and the buffer is allocated after admission.
     - bench run ahb (quota write to ring A, packet on B, packet on A)
   * - S4
     - An AHB access in the first cycle after ``hresetn`` rises was lost but answered OKAY. Forcing every ready low in
       reset broke the AHB-Lite rule that HREADYOUT is high in reset.
     - high
     - ``ahb_hreadyout`` is high while ``hresetn`` is low. The register that marks a transfer as taken is cleared by
       ``hresetn`` itself rather than by the synchronized reset, and the access is served with wait states.
     - bench run reset_ahb; ``make ahb-reset-race`` (power-up, and ``hresetn`` during an address phase)
   * - S5
     - After a core reset in mid-packet, the tail of the packet could be stored as a whole packet.
     - high
     - Between packets, and so after a core reset, a write engine discards beats until one has ``sop``, allocating
       nothing and counting no drop.
     - bench run reset_core
   * - S6
     - A quota written during the initialization after a core reset could be overwritten by it.
     - medium
     - An access during initialization waits until both tables and all banks are initialized.
     - bench run reset_core (quota write to ring 31 in the first possible cycle)
   * - S7
     - The buffer-life model found that a read engine which frees a buffer before that buffer's own link entry has
       been read lets a writer reuse the buffer and rewrite the entry first. The read engine issues the link read
       when the buffer's ID is known, which in practice is several cycles before its last beat drains, but no rule
       ties the two together.
     - medium
     - Fixed. The read engine issues the beat that frees a buffer only after it has issued the read of that
       buffer's own link entry. The read then reaches the bank's two-entry link queue at least the bank's read
       latency ahead of the free, and the queue is served within four cycles, while a reuse needs the free FIFO, the
       allocator and a new packet's next buffer. Holding the beat until the link read had returned, as the model
       does, cost the workload 8% (port_rate_min 0.9218), so the rule rests on this cycle count and not on the model.
     - Murphi run buffer_life_free_before_link (fails as expected without a rule), bench runs models and workload
       (the hold never binds there, the cycle counts are unchanged)
   * - S8
     - A probe of the top-level bench found that no read met a queued write and no free was held by the free hold
       over all twelve runs. A write waits only while reads take its half, and a read of its data reaches the bank
       at least 8 cycles after the write was queued, so a forward needs a write held 9 cycles. The allocator gives
       each writer its buffers from the banks in turn, with at most four indices of one bank at the top, so no half
       sees enough accesses in a row. In exploratory runs with a probe, traffic shaped at the ports (one-beat
       packets on every port, every other packet dropped for quota, ready stalls, one direction holding the pool)
       held a write at most 8 cycles. The free hold needs a forwarded read, so it is not reached either. The fourth
       entry of a bank read queue is never filled: a reader has at most ``QUEUE_DEPTH`` reads at a bank, and the
       read at the head loses the round robin at most once, so it has left before the fourth arrives.
     - low
     - The bank level's own bench drives the pins directly and checks forwarding, the free hold and contention
       cycle by cycle. At the top, bench run raw drops packets between admitted ones, so a long packet starts with
       two buffers of one bank and its link reads wait two deep behind the other reader's.
     - bank bench (mutants 27 of 30 at the bank level), run r03, bench run raw; at the top 26 of 30, the four
       survivors in these paths (run r34)
   * - S9
     - The top's first global route overflowed along the whole spine and over the banks' lower edge (596,664 in a
       five-iteration probe). The spine was sized for the plan's top and a 1,300-bit bus. The top synthesized at
       twice the plan's size (62,000 cells), and repair after the clock tree added about 24,000 buffers.
     - high
     - The cells had 25,241 um2 of free core, 52% full before the tree. The spine is now 79.92 um and the columns
       58 um (1.61:1, about 59,900 um2 free), and the placer runs in its routability mode. Before the tree a
       five-iteration global route then left 5,147 of overflow against 271,559, but after it 321,818 against
       596,664. The tree stage now cuts the top's chains again by clock leaf and places the buffers that split long
       wires by detailed improvement, and on run r20's placement the same probe after the tree read 113,622
       (8,566 hold buffers instead of 11,712). With splits every 80 um it read 31,039 on run r23's placement. The
       wider die makes the die crossings slower (run r18, row S10). About 3,000 nets cross the spine under the
       middle banks. The top's global route now holds back 10% of the tracks above M2 instead of 25%, and routes
       its clock nets at the default rule, because the router otherwise drops one clock net's rule at a time and
       starts its iterations again. The flow's route of run r26's tree then ended without overflow after nine
       congestion iterations.
     - top global route, runs r14, r16, r17, r18, r20, r23, r24 and r26 (no overflow in r26's global route;
       detailed route not yet clean)
   * - S10
     - Paths that cross the die twice or more in one cycle (runs r18 to r20). A unit that talks to both edge columns
       was split by the placer whenever one piece of logic served both sides: the ring counters' shared adders, the
       AHB core's select between the two engines' words, the decode of the one status ring number that synthesis
       shared between both directions' counters, and the one core-reset synchronizer that gated the ports at both
       edges. Synthesis also merges equal registers of the flattened design, so a register copied for each side
       comes out as one.
     - high
     - The RTL keeps each such piece on one side and registers every crossing: each ring counter steps on its own and
       takes the reader's decrements through two registers and the writer's increments through one, with the
       lookahead corrected for the pending increment; each direction has its own status ring register, loaded only
       for its region; an engine's field is selected beside the engine and the two words are merged by an OR; each
       unit has its own core-reset register, mapped to a kit cell in synthesis; the read engine keeps its head entry
       in a register. A status read now waits four more cycles and an engine access two. At placement the worst
       slack went from -2,524 ps (r18) to -581.7 ps (r19) and TNS from -1,450 ns to -120 ns (r20).
     - bench runs ahb, quota, workload, reset_core, reset_min (cycle counts of the admission and read paths unchanged
       by the counter and head changes), RTL assertions on the head register and the engine words, runs r19 to r22
   * - S11
     - Weaknesses of the top bench found while adding tests for two surviving mutants. No run takes a ring's packets
       queued count to 128, so a fault in its bit 7 is not seen. The quota run's deep rings pass 32 queued packets
       only because ten lead packets absorb what the read engine takes while its output is stalled; nothing warns if
       a change lets the engine take more. ``check_registers`` allows for a packet's last beats waiting in the input
       stage but not for a first beat waiting there while the buffer pool is empty, so it could report a legal state
       as a mismatch (a local mutant copy failed the stalls run this way). A bank write queue never held more than
       three entries in any run, so an overrun of a bank's queue cannot be shown from the ports, and a wrong write
       credit is caught only as lost cycles (run workload).
     - low
     - Listed, not fixed.
     - bench runs quota, stalls, workload
   * - S12
     - The link transmit outputs miss their budget after the top's clock tree (-152.9 ps for ``lntx_valid`` at SS
       alone, run r26). The tree builder clusters clock gates on one tree, up to four within 419 um, so the output
       gate was clocked from a leaf buffer 306 um away through two wire buffers, and its registers about 190 ps
       after the register that sets the port budget. One gate edge also sets the ``lntx_ready`` enable check, and
       the enable logic stands about 180 um from ``lntx_ready``.
     - high
     - Partly fixed in the clock tree stage. Each port output gate is moved beside the root of its own tree with
       the cell that drives its enable, gets a clock buffer of its own, and is aimed between its enable and output
       slacks while its registers stay within 30 ps of the mean arrival. Late capture leaves of the link receive
       and DMA write inputs are fed again from a net nearer the mean. On r26's stitched top the stage then ended at
       -29.2 ps of setup at SS instead of -144.1, and every port budget met but ``lntx_ready`` into the gate's
       enable (-27.6 ps). Not yet routed, and with the platform's clock-wire estimate 188 lntx registers still lie
       outside the window. The enable needs its logic placed nearer the pins. On r28's placement the enable
       missed by 157.7 ps after the tree: the pin order puts ``lntx_ready`` at the top of the east edge
       (467.9, 283.5 um), about 110 um above the gate, and the path passes four buffers. Placing the port's control
       pins beside its logic is the next fix.
     - tree stage on r26's stitched top, one corner a session (timing with estimated wires); r28 tree stage
   * - S13
     - Flat timing of run r27 missed hold by 135.3 ps at SS and 128.8 ps at FF, where the top timed through the
       bank's views read -58.0 and -68.1 ps. The flat script read the top's SPEF a second time after the SDC, and
       that read replaced each net that crosses a bank pin with the top's part alone. Those nets were timed without
       their wire (1.8 fF in place of 10.3 fF on ``u_bank2/rd1_rdata[135]``), and so was the bank's clock input,
       which made the bank's registers about 40 ps early. The view's arcs were not at fault: written with and
       without derates they came out the same, and the bank's clock latency to the register is 208 ps in both.
     - high
     - Fixed in the flat timing script, which reads the banks' SPEF again after the top's and fails on a driver
       with a load that is not or only partly annotated. On r27 it then reads hold misses of 68.4 ps at SS and
       74.5 ps at FF on the same paths (banks' read data into the spine's return FIFOs), within 11 ps of the views.
       A single SPEF with the boundary nets joined by a script gave 71.2 and 77.0 ps. The hold misses themselves are
       left for the top's ECO, and the capture register of that path reads 284 ps of clock slew on a leaf net of the
       dirty route.
     - flat timing of run r27 with the banks read again; planted open port case
   * - S14
     - The top's worst setup paths after the global-route repair (-370.4 ps, run r26) cross the die on M2 along the
       strip between the banks' top edge and the die's edge, 355 um without a buffer, because no row lies over
       the banks and the bank's obstruction ends 1 um below its edge. The wire alone takes about 430 ps. The
       allocator's clock-gate enables lose time on an inverter placed 130 um away from its logic.
     - medium
     - Open. Barring M2 to M5 over the strip made the global route worse (-513.6 ps against -402.0 before repair,
       TNS -358.9 ns against -321.3 ns), so it was not taken. On r28's placement the same family is the only miss
       after placement (-299.9 ps, TNS -0.33 ns): its ``word_moved`` registers are legalized into the top corners of
       the edge columns (57 and 412 um across, 281 to 291 um up), which suggests that global placement left them over
       the banks, where no row lies, and the legalizer took the nearest rows. The placement stage now moves such
       cells down into the spine before legalization (``stranded_cell_ceiling``): in r29 it moved 31, the engine
       words no longer miss, and placement read -46.7 ps. The route along the strip is left to the global route's
       layer assignment (row S16).
     - global-route probes on r26's tree (run r27 record); r28 and r29 placement
   * - S15
     - In the top's gate-level simulation with random or all-ones start states, every run stopped at the first
       clock edges on the bank's RTL checks (free queue overflow, link queue): the bank takes its reset from a spine
       register, which holds its start value until the core reset reaches it.
     - low
     - Fixed in the bench, which turns the design's checks off at time zero and on again during its first reset.
       Changing the bank's RTL text instead changed Yosys's netlist of the bank (16,261 cells against 16,422) and its
       timing after global route (-143.7 ps), so the signed-off RTL stays as it is.
     - sign-off gatesim, run r27
   * - S16
     - The top's global route put the spine's long nets on M2 and M3. On r28's tree it read setup -535.9 ps and TNS
       -520 ns at SS with 1,905 slew misses, against -369.4 ps and TNS -10.1 ns estimated after the tree; the bank's
       read data nets into the spine's return FIFOs ran about four times their bounding box and reached 547 ps of
       slew. The stage's repairs then ran for over two hours without finishing: every cell that repair adds reroutes
       its nets and scans the whole routing grid (stack samples of a probe in ``FastRouteCore::run`` under
       ``resizeToTargetSlew``).
     - high
     - The top's global route assigns layers by wire resistance (``grt_resistance_aware``). On r28's tree it then read
       -91.2 ps, TNS -18.0 ns and 867 slew misses, without overflow, in 28 minutes at four threads against two. The
       top skips the repairs on global routes (``grt_repair 0``); its slew misses are left to the routed ECO.
     - probes on r28's tree (run r29 record), run r29's global route
   * - S17
     - The top's first ECO round on r29's route did not finish. Its analysis stopped on the reset stages' nets,
       whose names hold brackets that the database keeps escaped. Its incremental global route then stayed in the
       router's congestion loop for two hours (iteration 39 of the default 50, about five minutes an iteration as the
       search window grew, from stack samples), rerouting the new cells' nets against a few overflowed edges that
       they could not clear. The cap and the wire-resistance cost given only to ``-end_incremental`` did not apply,
       because the router takes its settings when the incremental route starts.
     - medium
     - Open. The ECO finds each slew-limited net through a load's pin. Both incremental calls take the level's
       options, and the top caps the loop at five iterations (``eco_grt_iterations``), after which the global route
       ended in minutes. The round's detailed route then redid its first pass over every tile, as a fresh route does
       (25,342 violations at 30% of the pass, from 8,809), and stopped three times with DRT-1231 on scan pins beside
       new cells; run again in the same session it went on from the failed pass's wires. The top skips the routed ECO
       again, and its repairs are to move ahead of its detailed route so that it is routed once. They did so in
       run r32 (``flow/grt_repair.tcl``), but with the new cells the router's first pass counted 135,739
       violations at 30% of its tiles against 18,264 on r29, with or without the hold cells, so the top takes none
       of them for now. A full global route of the repaired netlist needed 23 extra iterations against 9 to clear
       the overflow that the incremental routes had not reported. On r33's spread placement (row S19) the first
       pass again counted 108,123 at 30%, while a full global route of the repaired netlist ended after nine extra
       iterations and its first pass counted 20,782 at 30%, against 15,653 without repairs. An incremental route in a
       session that read its global route from the database appears to start from a grid without the other nets'
       usage, so the incremental guides were the cause. The top now routes every net again after its repairs
       (``grt_repair_reroute``). The stage's own run of it read -352.7 ps of setup against the probe's -173.8 ps
       (calibrated), with less wire on M6 and M7, for a reason not yet found, and has not been detail-routed.
     - runs r30, r32, r33
   * - S18
     - Timing on the top's global routes read far better than on its extracted route: setup -61.5 ps at SS against
       -249.4 ps on r29, with 944 slew misses against 1,497. A repair on global routes would then miss most of what
       sign-off finds. The detailed route is 7% shorter than the global one, so detours are not the cause. The
       horizontal layers carry 1.27 to 1.44 times the platform's capacitance, because the spine packs them at minimum
       spacing, and the routed vias (1.32 million against 0.95 million) add resistance.
     - high
     - The top's repairs on global routes time a calibrated estimate: each layer's resistance and capacitance scaled
       by factors fitted over 2,169 nets of r29's extraction (``flow/burin_bm.grt.cfg.tcl``). On r29 it read -221.2 ps,
       and with 20 ps of setup margin and 20% of slew margin it caught 99.9% of the failing endpoints and 99.6% of the
       slew misses. The factors come from one layout. No route has checked them yet, since both routes of run r32
       were stopped in their first pass.
     - calibration probes on r29's global route and extraction, run r32
   * - S19
     - The top's cells gathered in the spine's top rows, under the banks' pins: after r29's tree the band 70 to 80 um
       up held cells over 76% of its area, 60 to 70 um 60%, and the rows below 50 um under 7%. The detailed route's
       violations and run r32's repair cells lie in that band. Timed flat on r29's route, the banks' registers were
       also clocked 25.7 ps ahead of the top's at SS, and the crossings leaned that way: 1,217 setup misses into the
       banks at SS and 1,261 hold misses out of them at FF, against 21 setup misses out of them.
     - high
     - The top places at a target density of 0.40 instead of 0.55 and clocks the banks' pins 224 ps ahead of its
       registers instead of 264 ps. In run r33 the band read 62%, 48% and 43% after the tree, with cells down to
       30 um; placement met setup (+0.2 ps against -46.7 ps), the tree added 5,387 hold buffers against 7,841, and
       the global route ended without overflow. The detailed route without repairs left 1,658 violations after its
       four passes, against 8,809 on r29's placement, all but 14 in the band. Timed flat on that route, the banks'
       registers sit 3.2 ps behind the top's on average at SS (25.7 ps ahead before). Extracted, setup still misses
       by 250.7 ps at SS and hold by 35.5 ps at FF, the latter on a late clock leaf, so the repairs remain to be made
       (row S17).
     - probes on r29's tree and route, run r33
   * - S20
     - The allocator that shares held buffers and takes turns leaves three weaker spots. A writer whose head beat
       waits for a bank write credit keeps one held entry unused, and the other writer can wait for it until the
       credit returns. Turns are taken only when both writers want one bank in the same cycle. Held entries pass one
       a cycle, and only while no bank offers an index. The path from the RX write engine's stage register through
       the allocator to ``lnrx_ready`` is 31 cells long and missed setup by 43.7 ps after placement.
     - medium
     - None yet. No bench run shows a port below its rate from them, and the transfer is checked by bench test
       ``last_free``. The path is left to the layout's repairs (run r34).
     - bench run 13, run r34

Status: every bench run passes on the RTL and the RTL assertions hold in every run (run r34), the Murphi models
passed and failed on their planted variants as they should (run r03, not run since), the bank is signed off (run
r34), and the top is not (``signoff/pending``).
