KEDAH-ESH design review
=======================

The plan was reviewed before design work by working concrete cases through it:
budgets, corner cases of the heap and the tunnel state, and mode and reset
changes. Each row is a fault that was shown with a failing case, and every
fix is now part of the design specification or the interface specification.
Rows 1 to 11 come from the first review and rows 12 to 17 from a second
review of the corrected plan. Rows 18 to 21 were found later, by the first
routing trial, the workload run, the first whole sign-off run and the
testbench, and row 22 by the review at the close of the layout. Rows 24 to
28 come from the review of the one-bank derivative ``kedah_esh_b1``, and rows
29 to 33 from the review of the ECO-ready base and the metal-only ECO. Rows
34 to 38 come from the review of the power recovery of release 1.4, and rows
39 to 43 from cases run against release 1.4 at both bank counts. The last
column names the testbench run or the flow stage that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 1,024 tunnels asking for twice the bank's rate fall behind by half a
       tick per tick. After 2^18 ticks the root compares as later than
       ``now`` and the bank stops with every tunnel eligible. Holding
       ``gnt_ready`` low for 2^16 ticks does the same, and the first window
       test was too weak to catch it.
     - high
     - Key window ``now - 2^15`` to ``now + 2^16``. Every re-key starts from
       ``later(key, now - burst)``, the timer holds while a root lags 2^15,
       and charges saturate below 2^15.
     - ``test=overload``, ``test=stall``, ``test=lengths``
   * - 2
     - A tunnel idle for 2^17 + 1,000 ticks keeps an 18-bit ``next`` that
       now looks later than ``now - burst``, so it waits about 130,000 ticks.
     - high
     - An idle tunnel keeps ``next[31:18]`` in its length field, taken from a
       32-bit time.
     - ``test=overload``, ``test=idle``
   * - 3
     - Feedback writes fill slot B of the state SRAM at full rate, so backlog
       events get half their rate, the grant table fills and grants fall to
       0.5 per cycle. A sweep in one slot takes 4,096 cycles.
     - high
     - One read and one write per heap operation, no prefetch after an
       insert, feedback writes first, the sweep in both slots.
     - ``test=workload``, ``test=burst``, ``test=reset_core``
   * - 4
     - With one grant register, ``gnt_ready`` falling lets bank 1's grant
       overwrite bank 0's. The lost tunnel never gets feedback and its bank
       stops when it reaches the root.
     - high
     - Four-entry output FIFO, and a grant starts only with room for every
       grant in flight.
     - ``test=stall``
   * - 5
     - A root waiting to become eligible keeps the state word read before its
       feedback, so it is granted twice for one charge, or while empty.
     - high
     - Every state write of the root's tunnel also updates the held root
       word.
     - ``test=same_tunnel``
   * - 6
     - A backlog event for an empty tunnel near the root and its remove-top
       both write whole words. The tunnel ends marked in the heap when it is
       not, or empty with a packet queued, and is never granted again.
     - high
     - A per-bank list of read-modify-writes in flight, so events for one
       tunnel take effect in arrival order.
     - ``test=same_tunnel``
   * - 7
     - A root that waits for its own feedback blocks its bank. One fast
       tunnel among slow ones gets one grant per round trip and the bank
       gives about 0.1 grants per cycle.
     - medium
     - A root with an outstanding grant is removed, and its feedback inserts
       it again.
     - ``test=fast``
   * - 8
     - The deep level step had two more long paths: the node write (SRAM
       data, compare, select, SRAM write setup) and the level 6 compare into
       a single level 8 read.
     - medium
     - Both-candidate reads at every SRAM level, the level 8 split between
       the 64x64 and the shared macro, node writes registered first.
     - placement, ``test=workload``
   * - 9
     - With one bank the level 8 and 9 SRAM words need 68 and 66 bits.
     - medium
     - With one bank those occupancies are flops (2,560).
     - trial synthesis with ``BANKS`` = 1
   * - 10
     - A 16-bit event length met a 14-bit field and multiply. A length of
       16,384 was stored as 0 and stranded the tunnel, and 20,000 was charged
       as 3,616.
     - medium
     - 16 x 16 multiply on the event length, stored length saturated at
       16,383, length 0 and wrong parity dropped and counted.
     - ``test=lengths``
   * - 11
     - After a core reset alone, feedback held by the queue manager meets an
       empty grant table.
     - low
     - Feedback that matches no outstanding grant is dropped and counted.
     - ``test=reset_core``
   * - 12
     - At full grant rate every frame carries a replace-top, so backlog
       events and configuration accesses never get a state read.
     - high
     - A request that has waited 8 frames takes the next frame ahead of a
       grant.
     - ``test=config``, ``test=burst``
   * - 13
     - A backlog event that overtakes its tunnel's feedback finds the length
       from before the grant and is dropped as a duplicate. The feedback,
       sent before the new packet arrived, reports length 0, and the tunnel
       stays empty with a packet queued.
     - high
     - The backlog event is held until the feedback of the outstanding grant
       has been applied.
     - ``test=same_tunnel``
   * - 14
     - A 2,048th tunnel in one bank wraps the 11-bit root occupancy, and the
       heap loses every entry.
     - high
     - Legal IDs are 0 to 4093. IDs 4094 and 4095 are dropped and counted.
     - ``test=lengths``
   * - 15
     - A profile write for a tunnel with an outstanding grant is undone when
       the feedback writes the profile held in the grant table.
     - medium
     - A profile write also updates the grant table entry and any feedback in
       the eligibility pipeline.
     - ``test=config``
   * - 16
     - With ``gnt_ready`` high every second cycle the FIFO stays nearly full,
       and the bank whose turn comes first after each pop takes every grant.
     - high
     - The last free FIFO place is reserved for the bank with the earlier
       eligible root.
     - ``test=stall``, root merge unit testbench
       (``test_half_rate_earlier_bank``, see row 41)
   * - 17
     - After a long scheduler stall the 18-bit key given is more than 2^17
       behind ``now``, so the re-key takes it for a future time and the
       tunnel waits up to 2^18 ticks.
     - medium
     - The grant table keeps the key given as a 32-bit time, so the re-key
       starts from ``now - burst``.
     - ``test=overload``, ``test=stall``
   * - 18
     - Turned a quarter, every M4 pin of a ``fakeram7_2048x39`` needs a via
       from M5 whose M4 enclosure overlaps the macro's M4 obstruction. The
       first routing trial left 397 violations at these pins.
     - high
     - The technology setup writes a run-time abstract of the macro whose M4
       obstruction and supply stripes stop 0.2 um short of the pin edge.
       This assumes a pin access clearance that the production abstract must
       confirm.
     - routing trial
   * - 19
     - With many tunnels of equal charge in lockstep, the heap returns equal
       keys out of arrival order, so a root often still waits for its
       feedback and costs a remove-top and a re-insert. The workload gives
       996 grants per 1,000 cycles, with a worst window of 965.
     - medium
     - Equal keys are ordered by tunnel index in every heap compare, so
       tunnels of one charge take their turns in a fixed order and none is
       back at the root before its feedback. The workload now gives 1,000
       grants in every 1,000-cycle window.
     - ``test=workload``, heap unit testbench
   * - 20
     - The grid leaves the core's M5 straps off a turned tunnel-state macro,
       whose M4 pins run north to south, and the plan joins M8 to M5 only.
       The macro's current then runs along the M6 straps to the M5 straps
       beyond its ends, over up to 83 um. At the 178 mW that sign-off
       measures the static drop was 8.0% on VDD and 11.3% on VSS.
     - high
     - Stacked vias join the turned macros' M4 pins to the M8 straps, M5
       straps stand every 2.7 um at 0.216 um, and the mesh straps are 2 um
       wide every 6 um. Each bump feeds the M9 straps under its 16 um pad.
       The drop is now 2.4% on each rail.
     - sign-off ``ir``, run record "Static IR drop and the power grid"
   * - 21
     - Tunnels that go empty at every grant get a new packet just after
       their feedback, which comes 4 to 40 cycles after the grant. Feedback
       then keeps the write buffer at 6 of 8 places, one above the limit of
       backlog reads, and the bounded wait of row 12 counted only frames
       lost to the prefetch. Backlog events waited up to 31 cycles against
       the specified 20.
     - medium
     - The wait counts every frame without the read, and during a forced
       frame the waiting read may take a write place that feedback keeps,
       while feedback waits for the lower limit.
     - ``test=burst``, run record "Write room and the bounded wait", bank
       unit testbench (``test_feedback_burst_backlog`` and
       ``test_config_beside_backlog``, see rows 39 and 40)
   * - 22
     - The native ``fakeram7_2048x39`` is taller than the die, so both
       tunnel-state macros are placed a quarter turn from their LEF. A FinFET
       memory keeps the direction of its gates, so a memory compiled in the
       native aspect and turned in the layout would put its fins across the
       block's own. The layout and its sign-off rest on the run-time
       abstract of row 18.
     - high
     - The production tunnel-state memory must be compiled in the turned
       aspect (167 um east to west by 20 um, pins on one long edge), with
       M4 kept clear for 0.2 um along the pin edge as the run-time abstract
       assumes. The integration notes state this as a
       requirement on the memory. Not closed until that memory's abstract
       and timing views replace the run-time ones.
     - integration notes (requirement on the tunnel-state memory)
   * - 23
     - A configuration access that waits for the writes of every tunnel in
       flight, not only for those of its own tunnel, is still answered
       within the 64 ``ring_clk`` cycles that the interface specification
       allowed, because feedback dries up once grants stop. Neither the
       specification nor the testbench told it from the design.
     - low
     - The interface specification bounds the bank's wait for a profile
       word or a tunnel without traffic of its own at 9 frames (18 ``clk``
       cycles) and builds the response time from its parts, 16 ``ring_clk``
       cycles at the rated clocks.
     - ``test=config``
   * - 24
     - The floorplan, pin, synthesis and setup scripts named the two-bank
       top, its bank patterns and macro counts. At one bank the floorplan
       stops on "expected 2 fakeram7_64x28, found 1", both tunnel-state
       macros match bank 0's pattern so one is never turned, and the level
       patterns take level 11 macros for level 7. Making them general
       changes files that the released block's build reads, while its
       global-route checkpoint passed by only 1.1 ps.
     - high
     - One set of stage scripts with a settings file for each block. The
       two-bank rebuild must give release 1.1's final DEF byte for byte, or
       be signed off again in full.
     - release 1.2 rebuild: SHA-256 of the two-bank final DEF against
       release 1.1's
   * - 25
     - CI took 27.6 of its 30 minutes on release 1.1 with every part in
       series, so the derivative's bench, mutants and flow checks do not
       fit after it.
     - high
     - Both blocks' parts run side by side in one job pool, and CI is timed
       before the derivative lands.
     - CI on a clean clone with an empty HOME, with the derivative's bench
   * - 26
     - The ID 0x4B450001 did not depend on ``BANKS``, while the register
       map does. Software that takes the two-bank map from the ID writes
       tunnel 5's profile to bank 1 profile 3 (0x0143), gets an error, and
       leaves tunnel 5 on bank 0's profile 3, which holds cost 0 after the
       sweep, so the tunnel is not shaped at all.
     - medium
     - The ID depends on ``BANKS``: 0x4B450001 at two banks, 0x4B450101 at
       one, given in the interface specification.
     - ``test=config`` at each bank count (the ID read, and every bank 1
       address answered with an error at one bank)
   * - 27
     - One forced idle check every 2^20 cycles covers a bank's 2,048 words
       in 2^31 cycles, but one bank's 4,096 words take 2^32, the time in
       which an idle ``next`` falls from 2^30 to 2^31 ticks behind at one
       tick per four cycles. A tunnel left exactly 2^30 behind is checked
       again only at 2^31 behind, and a backlog event then keeps the stale
       ``next`` as its base, so its lateness is no longer capped by its
       burst.
     - medium
     - The forced interval is 2^(31 - index bits) cycles: 2^20 at two banks,
       2^19 at one.
     - ``test=overload`` at one bank (a forced check seen at the grant port
       within every interval, and idle tunnels returning within the burst
       rule)
   * - 28
     - The plan claimed that the derivative shows the production baseline
       serving another block. The baseline misses E2 on the block that it
       was fitted to, and the crowding model is fitted to that block, so a
       derivative that meets its checkpoints shows nothing about
       correlation.
     - medium
     - The claim is dropped. E2 is measured on the derivative with the
       two-bank fit unchanged, and listed with its own figures where it
       fails.
     - ``make rc-correlation`` and ``make endpoint-movement`` with
       ``BLOCK=kedah_esh_b1``, figures beside the two-bank block's in the
       correlation record
   * - 29
     - Spare flops outside the scan chains fail the floorplan and scan check,
       which counts every scan flop ("every scan flop is in a chain (N of
       N+70)"), and the scan shift check, which stops on "70 scan registers
       are in no chain". An ECO flop outside the chains would also break
       full scan on the ECO layout.
     - high
     - Spares are placed before scan stitching, and the spare flops are
       stitched by location like every other register. An ECO reconnects
       only D.
     - ``make check-floorplan`` and ``make scan-shift`` on both bases, and
       ``make metal-eco-scan-shift ECO=r1`` on both ``r1`` layouts
   * - 30
     - A patch copied from the cones of a new synthesis cannot be mapped
       onto spares. The cone of the changed read-data bit holds the whole
       read select, gate names do not match the base, so every gate counts
       as new, and synthesis uses complex AO and OA cells that are not spare
       types. A ``STATUS`` bit 2 also needs an address decode that the base
       may have folded away.
     - high
     - The patch is written against named nets of the base netlist, with
       only spare types, and equivalence with a synthesis of the patched
       copy proves it. ``r1`` takes its inputs from nets of the base, and
       builds the decode that the one-bank base lacks from two of its nets.
     - sign-off of ``kedah_esh_r1`` and ``kedah_esh_b1_r1`` (``equiv``
       against the patched synthesis, ``rtl`` against the patched RTL), and
       the spare-use record of each
   * - 31
     - A hold miss after the ECO cannot be repaired. Hold slack is +4.2 ps
       (two banks) and +6.1 ps (one bank), the ECO's routing moves
       neighbours' wires, fill takes every free site, and the frozen base
       allows no added cell. The cluster had no delay cell.
     - medium
     - Each cluster holds an ``HB1xp67``. The ECO repairs timing with spare
       buffers, spare hold cells and rerouting only, and the stage fails on
       negative slack.
     - sign-off of both ``r1`` layouts: setup at the slow corner and hold at
       the fast corner in both modes, with ``cells_added`` and
       ``cells_resized`` 0
   * - 32
     - ``make eco`` already names the base's post-route repair, which adds
       and resizes cells, so ``make eco ECO=r1`` would run the wrong stage.
       The layout tool's database cannot be read by the other tools, so a
       frozen check that starts from it cannot run.
     - medium
     - The stage is ``make metal-eco ECO=NAME`` with its own script, and the
       frozen check starts from the base's final DEF.
     - the frozen check of both ``r1`` sign-offs, also run in CI; ``make
       eco`` unchanged in the base flow
   * - 33
     - Spares added after timing-driven placement push the root's cells
       aside where the two-bank global-route checkpoint met its 25 ps guard
       band by 1.1 ps, and about 25 of 70 clusters fall in the root strip.
     - medium
     - Spares are fixed at lattice sites before global placement, so that
       the placer works around them, with a sparser lattice along the
       root's worst paths. The global-route margin is judged first.
     - ``make check-guard-bands`` on both bases (+70, +45 and +25 ps at
       every checkpoint), with the spare count and lattice of each block
   * - 34
     - The slow-corner leakage target counted the macros. Their typical-only
       Liberty gives each 128.9 uW at every corner, 2.578 mW for the twenty,
       against about 1.5 mW of cell leakage at SS. At 60% of a 4.1 mW total
       the target lay below the macros alone, so no cell change could meet
       it.
     - high
     - The target is the standard-cell leakage, ``leakage_power_mw`` less
       the macros' fixed leakage.
     - slow-corner power configuration of each block (``make slow-power``,
       goal ``cell_leakage_mw``), runs records "Power of release 1.3" and
       "Power recovery"
   * - 35
     - A threshold swap after the post-route repair works at that stage's
       0 ps margin. Endpoints that start at +28 ps at global route could
       lose 28 ps or more by sign-off, and leave zero-slack paths in a base
       whose metal ECO may not resize. LVT clock buffers swapped to RVT add
       about 4.8 ps a stage at FF against +5.4 ps of hold.
     - high
     - The swaps run inside the clock tree and global route stages before
       their reports, and no later step changes a master for power. Clock
       tree cells, clock gates, hold cells and spares keep their masters.
     - ``make check-guard-bands`` and ``make check-clock-masters`` on both
       blocks, hold at the fast corner in sign-off, ``make
       endpoint-movement``
   * - 36
     - Recovery down to each guard band is undone at the next checkpoint. In
       release 1.3 the two-bank worst slack fell 39.2 ps from placement to
       the clock tree, and the derivative's 32.4 ps from the clock tree to
       global route. A path recovered to +70 ps at placement reaches the
       clock tree near +31 ps, and the next repair upsizes it again.
     - medium
     - Recovery keeps the stage's guard band plus the slack that release
       1.3's paths lost to the next checkpoint (66 and 78 ps after the clock
       tree, 25 ps at global route).
     - guard bands at every checkpoint of both blocks, and the recovery
       reports of the clock tree and global route stages (cells swapped and
       sized, leakage before and after)
   * - 37
     - A clock gate on a valid bit loses a second writer. The grant table's
       profile is loaded by a push and by a configuration patch of every
       outstanding entry of the tunnel. With the clock off in a patch cycle
       without a push, the entry keeps its old profile and the feedback
       charges the wrong cost. A gated group with a synchronous reset keeps
       a random start value.
     - medium
     - A gate's enable is the OR of every load condition of its group: each
       writer, configuration writes and the synchronous reset.
     - ``make unit-tests`` (each writer of each gated group alone, among
       them a profile patch while the tunnel has an outstanding grant), the
       top-level testbench at both bank counts, ``make xcheck``
   * - 38
     - CI ran 35.3 and 39.5 minutes in release 1.3 against its 30, and the
       recovery adds flow time to every CI run.
     - medium
     - The slow-corner power run and the measurements stay in ``make
       signoff``, and CI is timed before and after the change, with a
       timeline of its parts.
     - CI on a clean clone with an empty HOME, runs record "CI time and its
       timeline"
   * - 39
     - A feedback burst reinserts a tunnel in every frame, so the insert
       queue holds three inserts, one above the limit of backlog reads. The
       forced frame of row 21 lifted only the write limit of the waiting
       read. In the bank unit testbench a backlog event for an idle tunnel
       waited up to 65 cycles for its read, and ``bl_ready`` stayed low up to
       66 cycles, against 16 and 20.
     - medium
     - A backlog read that has waited its 8 frames may also take the insert
       place that feedback keeps, and feedback waits for the lower insert
       limit until the read is in.
     - bank unit testbench ``test_feedback_burst_backlog`` at both bank
       counts
   * - 40
     - A configuration access and a backlog read wait for slot B together.
       The bank had one wait count, which any read cleared, so after the
       configuration access took the forced frame the backlog read waited a
       second 8 frames, and ``bl_ready`` stayed low up to 32 cycles in the bank
       unit testbench.
     - medium
     - Backlog reads, configuration accesses and forced idle checks each
       count their own frames. In a forced frame a read at the end of its
       wait goes first, backlog ahead of configuration, and only such a read
       may take feedback's write places.
     - bank unit testbench ``test_config_beside_backlog`` at both bank
       counts
   * - 41
     - With ``gnt_ready`` high every second cycle, the merge counted the other
       bank's claim on the last FIFO place only when that bank had been
       refused in the cycle before. When it had been allowed, the bank with
       the later roots took the place, and got up to half of the grants while
       the other bank's roots were earlier.
     - high
     - The other bank claims the last place whenever the root it showed in
       the cycle before is earlier, granted or not, because its next root is
       no earlier than that one.
     - root merge unit testbench ``test_half_rate_earlier_bank``
   * - 42
     - A ring reset while ``clk`` is stopped drops the request level before
       the agent has seen it fall. When ``clk`` runs again the agent ends the
       old access and raises its acknowledge, which the node takes as the
       answer to the next request. That request gets the old request's data
       and is never performed.
     - high
     - The agent echoes the request level that it has seen. The node raises
       a request only after the agent has seen the last one fall, keeps a
       request that the agent has not yet seen raised through a ring reset
       and withdraws it once the agent has seen or answered it, without a
       response, and holds a request taken meanwhile in registers of its own.
     - ring unit testbench ``test_ring_reset_core_stopped`` and
       ``test_ring_reset_core_slow`` at both bank counts
   * - 43
     - Both modes held ``scan_en`` constant, so no path from it was timed and
       its 4 ns budget in shift mode was checked nowhere. It drives every scan
       flop and every clock gate's test enable.
     - medium
     - The shift constraints give ``scan_en`` its budget against each clock
       instead of a constant, so its paths to the flops and clock gates of
       each clock are timed with the shift and capture paths.
     - sign-off ``slack`` and ``sdc`` in the shift mode
