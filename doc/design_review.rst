=========================
Linsang-MSD design review
=========================

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by working
concrete cases through it. Findings R1 to R17 come from the first review and S1 to S6 from the second, which examined
the plan as changed after the first. Each of them was adopted, and the specification (doc/plan.rst) holds the fixes.
S7 and S8 are weaknesses that remain after the second review, and the specification and the interface
(doc/interface.rst) state them. T1 and T2 are faults that the testbench found in the APB slave, fixed in the RTL.
Release 1.1 fixes S8 by an ECO on the routed layout of release 1.0 (runs/eco-readback.rst). Its change of the
specification was reviewed from the requirements and the changed specification alone, and the RTL patch and the ECO
take in the review's fixes. V1 to V5 come from that review, and T3 and T4 from the testbench of release 1.1.
Release 1.2 fixes V1 by an ECO on the routed layout of release 1.1 (runs/eco-written.rst). Its change of the
specification was reviewed in the same way before the ECO was run, and W1 to W5 come from that review. Release 1.3
is a new layout of the RTL of 1.2 with three faults mended: T5 in the APB slave, T6 in the protocol of credits and
releases, and T7 in the power grid and its IR check. The changed specification was reviewed from the requirements,
the plan and the interface alone before the layout was run, and X1 to X6 come from that review. A serious finding
breaks function, a bound or a limit. A minor one is a local error or an unstated behaviour.

Coverage names testbench runs (``+test=NAME``): workload, random with seeds 1 and 2, silent_om, full_mm, one_mm,
residue, release, core_reset, apb_reset, wrap and queue_ops, and since release 1.3 reset_during_access and
hot_om_order. Sign-off allows twelve runs, so full_mm with one_mm and residue with release share a run. The reference
model checks every run in full, so only the part of a run that aims at the finding is given. Since release 1.3 the
tree holds the RTL and bench of releases 1.1 and 1.2, whose ECO patches are applied in rtl/ and tb/. All twelve runs
pass on the RTL of commit dfcc340, with dispatch latency 7 and credit latency 3 in every run and 16.000 descriptors
per cycle in the workload run (runs/mends.rst). The Murphi models and their results are in doc/models.rst.

Release 2.0, the 1.10 GHz grade of the RTL of release 1.2 (runs/grade.rst), is deferred. At 909 ps the core_reset
run named for S6 failed its own check that MM 6 reaches its capacity again after each reset, because MM 6 was
already full when the run cleared its count, while the model held MM 6 to its capacity and found no error.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 9 25 24

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix, or reason for none
     - Covered by
   * - R1
     - The OM credit bit was set at ``credit >= 6``, but a pick's copy reaches the counter 6 to 7 cycles after its view,
       so with ``credit[3][5] = 20`` and two covered grants a cycle, 26 copies leave against 20 credits.
     - serious
     - fixed
     - Copies are decided at the MM port from the exact counter. ``CREDIT_RESERVE`` = 18 from the 7-edge window (two
       port copies per edge and four releases), and marks are kept for ``MARK_WINDOW`` = 6 cycles.
     - silent_om: OM 5 is in every fanout and returns nothing, and no MM may send it more than its pool of 32; the
       model finds no credit counter below zero in any run. model/pipeline.m, model/credit.m; counter assertions in
       msd_mm_counters.
   * - R2
     - The covering pick and the first-choice grant had no space test, so a full MM that alone covers a hot OM took
       two cells a cycle past its reserve.
     - serious
     - fixed
     - The cover check needs space and residue space, and the allocator places only on MMs counted for the token.
       ``SPACE_RESERVE`` = 20 from the 10-edge token window.
     - full_mm: MM 7 at capacity 60 keeps every cell and alone has credit to OM 4; the model holds its occupancy to
       60, and the run fails unless MM 7 reaches 38 cells. model/pipeline.m.
   * - R3
     - Losers were placed by occupancy alone: with all lanes on MM 3, a loser with fanout {6} lands on MM 5 without
       credit to OM 6 while a covering port at MM 4 goes to another lane.
     - serious
     - fixed
     - Requests carry the cover mask. Round 2 places losers inside their mask, round 3 places the rest.
     - one_mm: every lane picks MM 3 first, and none of at least 300 descriptors with fanout {6} from links 0 and 9
       may be placed outside MMs 3 and 4.
   * - R4
     - The shared residue macro had one write address, so two MMs got half an insert a cycle each while two
       residue-bound cells a cycle arrive for 10 cycles after the flag drops, and the insert queue overflows.
     - serious
     - fixed
     - Both macro ports alternate between the two MMs. Each engine has a 16-entry insert queue, and
       ``rspace = (queued <= 1) & (span + queued <= 60)`` from the 10-edge window.
     - residue: every MM below the credit reserve toward OM 2 with slow returns, and the run fails unless a residue
       table reaches 40 entries; the model checks release order, the alternation of the shared macro and the release
       threshold. Insert-queue assertion in msd_residue; model/pipeline.m.
   * - R5
     - Latency counted from E0 to the load of the output register called 6 what a port-to-port count makes 7, and a
       relay stage made it 8 (loop 11).
     - serious
     - fixed
     - Latency is counted from sample to sample. With S4 the dispatch latency is 7, the credit latency 3 and the loop
       10. The bundle leaves from the lane's stages, so a bus relay adds no cycle.
     - dispatch_latency and credit_latency figures of every run: 7 and 3 in all twelve. The model also checks every
       dispatch at exactly 7 cycles.
   * - R6
     - A cut through a queue macro column and a residue macro left M1 to M4 open for 17 um, 590 tracks of M4 and M6
       for about 1,250 wires.
     - serious
     - fixed
     - Residue macros sit at slice centres, so no cut crosses macros in both bands. The track budget per cut is
       checked at the first global route.
     - Congestion table of runs/trial-placement.rst: the centre cut carries 1,587 nets on M4 and M6 against 2,660
       free tracks (60%), and no cut is over its capacity.
   * - R7
     - ``im_ready`` from a synchronously reset flop stayed high at the edge after ``rst_n`` fell, and the link register
       dropped a descriptor that the IM counted as sent (likewise ``apb_pready``).
     - serious
     - fixed
     - Handshake outputs are ANDed with the domain's reset flop. Since S3 that path is an ordinary timed path.
     - core_reset: two core resets in mid-traffic, with ``im_ready``, ``mm_valid`` and ``mm_rel_valid`` checked low
       while the core is in reset; apb_reset for ``apb_pready``.
   * - R8
     - Queue macros hold X after power-up and stale words after a reset in mid-traffic, so ``mm_link_valid`` is X.
     - serious
     - fixed
     - Each bank clears its 128 rows after every core reset before the core is ready. Core accesses end with
       ``apb_pslverr`` until then.
     - core_reset: ``im_ready`` must stay low until the banks are clear, and the first link words after each reset
       are checked, with a counter read and a queue clear started during the resets; apb_reset for core accesses
       after an APB reset. The four-state reset simulation (``make fourstate``, tests/scan/fourstate_tb.sv) checks that
       no control output is unknown from the reset on, through the bank clear and the first APB accesses. It passes
       in the clean sign-off run (runs/signoff-clean.rst), and ``make fourstate-selftest`` fails it with the APB
       error flag's reset removed.
   * - R9
     - A toggle handshake let a core reset alone acknowledge a write never applied or replay a finished clear, and an
       APB reset alone loaded default settings into the core.
     - serious
     - fixed
     - Four-phase handshake, the core acts on a rising request only, its previous-request flop resets to 1, held data
       has no reset, and core accesses end with ``apb_pslverr`` while the core is not ready.
     - apb_reset: APB resets during a queue clear and just after a configuration write; STATUS[1] must read 0 (nothing
       sent) and the model holds MM 2 to its capacity of 45. core_reset: a counter read and a queue clear in flight across a
       core reset.
   * - R10
     - The queue count only grew and wrapped after 65,536 descriptors, so head was overwritten and the chain cut.
     - serious
     - fixed
     - The word has a valid bit and head is set only when valid was clear. The count became the wrapping sequence
       number of S5.
     - wrap: every link sends 33,068 cells (2^15 + 300) on one queue, each link word checked, then queue reads and a
       clear.
   * - R11
     - An APB read-and-clear of a queue word raced the read-modify-write pipeline and lost updates.
     - minor
     - fixed
     - A queue command runs as a slot of the lane's pipeline through the bypass, with the lane's tokens withheld.
     - queue_ops (reads and clears of busy queues in traffic) and random; the model checks each returned word against
       the words the queue held and the link words after the command.
   * - R12
     - A descriptor with ``class[0]`` unequal to its link updated another queue's word.
     - minor
     - fixed
     - Checked at the lane: dispatched without queue update, link invalid, sticky error.
     - queue_ops: 20% wrong classes on link 3, ERROR bit 3 read and cleared; random: wrong classes on two links.
   * - R13
     - The pclk chain shifted at 100 MHz against a shift rate of 200 MHz.
     - minor
     - fixed
     - pclk is 5 ns in shift, in the locked limits and the shift constraints.
     - Shift-mode timing at sign-off: the slack check judges shift at every corner with pclk at 5 ns (runs/signoff.rst,
       +247.5 ps setup at SS; runs/signoff-clean.rst).
   * - R14
     - A release named its cell by pointer and class, which two IMs can share.
     - minor
     - fixed
     - Dispatch and release carry the source link (``mm_src``, ``mm_rel_src``), kept in the residue word.
     - queue_ops (pointers reused across links) and random; the model keys cells by link and pointer and checks that
       each release names the oldest entry of its OM.
   * - R15
     - The north strips started near 70% utilization with the bundle stages there.
     - minor
     - fixed
     - North band at 60% at most, descriptor stages from E2 on in the middle band.
     - Per-band utilization from ``scripts/check_bands.tcl`` in ``make checks``: the north band holds 54.33% after
       placement against 60%, and 60.02% once routed with its hold delay cells (runs/hold-buffers.rst,
       runs/signoff-clean.rst).
   * - R16
     - An OM that returns no credits fills every residue engine and, since tokens need residue space, stops every
       link.
     - minor
     - accepted
     - None. The requirements ask for no isolation between outputs, and a token without residue space could not
       guarantee placement. The specification states the behaviour.
     - silent_om: every link must stop while OM 5 is silent and restart once it returns its credits.
   * - R17
     - At one lane the saving is nearer 30% than 40%, since residue engines and MM ports do not scale.
     - minor
     - accepted
     - None. The synthesis of both settings measures it, and ``LANES`` stays 2 for throughput.
     - runs/trial-synthesis.rst: 123,040 cells at two lanes and 90,062 at one, 27% fewer.
   * - S1
     - With ORed fanouts, a cell of queue 5 with fanout {1} and the next with fanout {1, 2} linked to it: OM 2 waits
       for a predecessor that it never receives.
     - serious
     - fixed
     - One fanout per queue between clears. A descriptor whose fanout differs is dispatched like a wrong class: no
       queue update, link invalid, sticky error.
     - queue_ops: 10% fanout mismatches on link 6 and a queue whose fanout changes without a clear, dispatched without
       update until it is cleared; ERROR bit 22 read and cleared.
   * - S2
     - After a core reset alone the counters show empty MMs and full credit pools while the MMs still hold cells, so
       returned credits drive the counters below zero.
     - serious
     - fixed
     - A core reset is a reset of the whole switch (IMs, MMs, OM credit logic), stated in the specification. Credits
       that arrive before the core is ready are dropped.
     - core_reset: the bench resets its MM and OM models with the core, and the model checks the counters from the
       reset values on.
   * - S3
     - Asynchronous reset assertion drove running logic, and could give ``apb_pready`` without ``apb_pslverr`` in the
       cycle of a core reset.
     - serious
     - fixed
     - Both edges of each reset are synchronized, and the handshake outputs are ANDed with the reset flop.
     - core_reset and apb_reset exercise the reset logic of the csr: handshake outputs low while their domain is in
       reset, and ``apb_pslverr`` on core accesses that start while the core is held in reset. The test bypass of the
       reset synchronizers was removed (commit a26c3c9), since synthesis mapped it so that the raw ``rst_n`` reached
       7,860 registers with ``test_mode`` low; sign-off's crossing check passes on the routed netlist
       (runs/signoff.rst, runs/signoff-clean.rst).
   * - S4
     - A serial reassignment of up to 14 losers is about 70 gates in series and cannot meet 952 ps.
     - serious
     - fixed
     - Three parallel rounds, one per cycle. Dispatch latency 7, loop 10, windows and reserves recomputed.
     - The allocator rounds in one_mm and workload (16.000 per cycle at latency 7); model/pipeline.m. Round 3 misses
       by 10.6 ps after detailed placement in the first trial (runs/trial-placement.rst); on the routed layouts every
       func path meets 952 ps at the slow corner (runs/signoff.rst, runs/signoff-clean.rst).
   * - S5
     - The link held the old tail pointer. An IM that reuses a pointer while its earlier cell is still in the switch
       makes the OM follow the wrong predecessor and deliver out of order.
     - serious
     - fixed
     - ``mm_link`` carries the cell's 15-bit sequence number in its queue.
     - wrap (sequence numbers past the wrap) and queue_ops (pointers reused across links); the model checks every
       ``mm_link``.
   * - S6
     - A core reset alone returned the core to default settings while APB still read back the programmed values.
     - serious
     - fixed
     - The core clears its loaded flag at the reset, the APB side sends its whole configuration while the pclk copy of
       that flag reads 0, and the core is ready only after a transfer that started after its reset.
     - core_reset: MM 6 at capacity 50 keeps every cell and must reach 28 cells after each reset, and the model holds
       it to 50, which fails unless the capacity is sent again.
   * - S7
     - A queue clear restarts the sequence numbers at 0. The OMs cannot tell a restart from a wrap, so cells of the
       queue still in the switch could be delivered out of order.
     - minor
     - open, documented
     - None in the RTL. Software clears a queue only when none of its cells is in the switch, which is also how the
       fanout of a queue is changed.
     - queue_ops and random clear queues in traffic; the model checks that the sequence restarts at 0. OM order is
       outside the block.
   * - S8
     - After an APB reset alone, LEVEL_SHIFT and CAPACITY read their defaults while the core keeps running on the
       values it holds.
     - minor
     - fixed in 1.1
     - Reads of both registers are core accesses, answered from the settings that the core uses (eco/rtl.patch, made
       on the 1.0 layout by eco/readback.tcl).
     - apb_reset: all nine settings loaded, an APB reset in mid-traffic during a CAPACITY read, an access in the first
       cycle after it, then every setting read against the core's values with traffic and counter reads checked. The
       run fails on the 1.0 RTL (LEVEL_SHIFT read 4 where the core uses 5).
   * - T1
     - Found by testing. STATUS[0] read 1 for two pclk cycles after power-on while the core was in reset, because the
       pclk copy of ``core_ready`` reset to 1.
     - minor
     - fixed
     - The pclk copy resets to 0. The configuration resend, which used that copy, now follows the core's own loaded
       flag, whose pclk copy resets to 1, so an APB reset alone still sends nothing.
     - Every run: the model checks STATUS[0] against the core's state from power-on. apb_reset for the resend.
   * - T2
     - Found by testing. An access started in the first three pclk cycles after ``presetn`` rose, while the reset flop
       still held the slave, never completed, since the slave took an access only in its setup phase.
     - serious
     - fixed
     - The slave takes an access on ``apb_psel`` whenever it holds none, so such an access is taken in its access
       phase once the reset ends.
     - apb_reset: after each APB reset the master starts an access at once, so its setup phase falls while the reset
       flop still holds the slave, and it must complete.
   * - V1
     - The first configuration write after an APB reset alone sends the slave's defaults for every other setting.
       With MMs of 128 cells and CAPACITY[6] and CAPACITY[7] at 128, a write of CAPACITY[6] after the reset loads 256
       into CAPACITY[7] until the next transfer, and MM 7 can be granted past 128 cells.
     - serious
     - fixed in 1.2
     - A written flag for each setting travels with the transfer, and the core loads only the flagged settings, or
       all nine on its first transfer after a core reset (eco/written/rtl.patch, made on the 1.1 layout by
       eco/written/written.tcl). 1.0 and 1.1 keep the fault, which their interface states.
     - apb_reset: CAPACITY[7] at 128 with MM 7 filled to at least 106 cells, an APB reset alone in mid-traffic, one
       write of CAPACITY[6] right after it, then every setting read against the core's values, MM 7 never above 128
       cells, and descriptors accepted and tokens checked through the reset. On the 1.1 RTL the run fails with 163
       model errors and 2 bench errors (``CAPACITY[7] read 256 after an APB reset and a write of CAPACITY[6]``).
   * - V2
     - A core reset that cuts an answer short was specified as ending with correct data if the core answered before
       the reset. The ports cannot show when the core answered, and an acknowledge that no pclk edge sees ends with
       ``apb_pslverr``.
     - minor
     - fixed
     - The outcome is free between the data of before the reset and ``apb_pslverr``. The answer's status resets with
       the core and its data has no reset, so data that ends without ``apb_pslverr`` is never a reset value. A core
       reset inside the setup window of the pclk edge that takes the answer can still give a mixed answer, as any
       asynchronous reset of a crossing can.
     - core_reset: a counter read in flight across each core reset.
   * - V3
     - Back-to-back core accesses held a configuration write back: a loop that reads CAPACITY[3] until it returns the
       value just written never ended, since each read went ahead of the waiting transfer.
     - serious
     - fixed in 1.1
     - A wanted configuration transfer goes ahead of a waiting core access (eco/rtl.patch), so a read after a write
       returns the written value.
     - apb_reset: two writes in a row, each followed at once by a read that must return it. The run fails with the
       access sent first (CAPACITY[5] read 333 after a write of 77).
   * - V4
     - Whether a read right after a write returned the old or the new value depended on an edge that the
       specification did not give.
     - minor
     - fixed in 1.1
     - Resolved with V3: every read after a completed write returns the written value.
     - as V3
   * - V5
     - An APB reset discards a configuration write that has completed but not been sent, which the specification
       did not say.
     - minor
     - fixed
     - doc/interface.rst states it. A transfer whose request has risen when the reset flop asserts is loaded, a
       write not yet sent is discarded, and the outcome is free for a write that ends within three pclk edges of
       ``presetn`` falling or then waits behind another transfer.
     - apb_reset: a write that ended 10 edges before an APB reset must be kept, and the model accepts either value in
       the free window.
   * - T3
     - Found by testing. No run reaches the core's error answer to an access that reaches it while the core is not
       ready, so that outcome after a core reset is not tested. The same holds in 1.0.
     - minor
     - fixed in 1.2 (test)
     - The bench of 1.2 aims a core access at that window. It reaches the core's own error answer only after a
       short core reset; after a longer one the same access is ended by the stale-request answer or by the slave
       when STATUS[0] falls, and all three end with ``apb_pslverr``. No RTL fault was found.
     - core_reset: ``rst_n`` falls 1 ns after a pclk edge for 4 clk cycles with an OCCUPANCY[1] read started at
       once, which must end with ``apb_pslverr`` and data 0. Sign-off ``coverage`` now reaches every line of the
       csr (100% of lines, 99.68% of branches).
   * - T4
     - Found by testing. During a write to LEVEL_SHIFT or CAPACITY the slave still drives its own copy on
       ``apb_prdata``, as in 1.0, although reads now come from the core.
     - minor
     - open, documented
     - None. APB gives read data no meaning in a write, and removing the copy's path would change the 1.0 gates
       beyond the change.
     - none
   * - W1
     - After an APB reset the slave's copies hold defaults, and the next core reset loads them. With CAPACITY[7] at
       128 and no write after an APB reset, a core reset loads 256, and the core is ready again about 125 ns after
       ``rst_n`` rises, before software can write. MM 7 can then be granted past 128 cells.
     - serious
     - open, documented
     - None in the hardware: keeping the core's values through a core reset needs the fetch that doc/plan.rst
       weighs against the flags. The register map states that after an APB reset software reads back every setting
       that differs from its default and writes it again before a core reset can occur, which 1.2 allows in
       traffic, and that a write is in use once STATUS[1] reads 0.
     - apb_reset: a core reset after an APB reset, after which the settings not written since read their defaults
       (CAPACITY[7] reads 256).
   * - W2
     - A core access that the slave holds behind a configuration transfer was said to end with ``apb_pslverr`` only
       if it starts while STATUS[0] reads 0, so with a core reset during the transfer it seemed to reach the core
       after the reset, for example as a queue clear on post-reset traffic.
     - minor (reported as serious)
     - fixed
     - The slave has ended a held, unsent access with ``apb_pslverr`` and data 0 at the first pclk edge at which
       STATUS[0] reads 0 since 1.0 (``access_wait`` with the ready flag clear). The interface and the plan now state
       it.
     - reset_during_access: a read held behind a configuration transfer and cut by a core reset of 2,000 cycles
       ends with ``apb_pslverr`` and data 0 within the bound (since release 1.3).
   * - W3
     - At power-up, if ``rst_n`` rises while ``pclk`` is stopped and ``presetn`` has not yet acted, a request that
       rises from the slave's power-up state can load undefined settings and set the core's loaded flag. An APB reset
       then sends nothing, and in 1.2 a setting never written keeps its undefined value.
     - serious
     - fixed
     - The interface and the integration notes require ``presetn`` to be held low for at least three ``pclk`` edges,
       with ``pclk`` running, before ``rst_n`` rises.
     - every run: both resets are low with both clocks running for 40 ns, and ``presetn`` is released 30 clk cycles
       before ``rst_n``.
   * - W4
     - The outcome where a core reset and an APB reset meet before the core has loaded its first transfer was not
       stated, and one row said that a transfer whose request had risen at the APB reset is always loaded, which is
       false while the core is in reset.
     - minor
     - fixed
     - The interface states that a request that rises while the core is in reset is not loaded, that the core then
       ends with either the slave's copies of before the APB reset or the defaults (free), and that software which
       reads STATUS[0] at 0 after an APB reset programs every setting as after power-up.
     - none (the outcome is free)
   * - W5
     - A meeting-case row said that a read of a setting not written since an APB reset never returns the slave's
       default, which a core reset in between contradicts.
     - minor
     - fixed
     - The row now holds until the next core reset.
     - apb_reset: as W1.
   * - T5
     - Found after release 1.2. A core access that the slave has sent to the core when ``rst_n`` falls waits for the
       core's answer, which comes only from the stale-request path after the reset ends. With ``rst_n`` low for
       2,000 cycles ``apb_pready`` stays low throughout, so the APB bus stalls, and a reset released over that bus
       never ends.
     - serious
     - fixed
     - The slave ends a sent or held access with ``apb_pslverr`` and data 0 when the synchronized ready flag falls,
       at the latest 5 ``pclk`` cycles after ``rst_n`` falls. The request stays up until the core's stale answer,
       which completes nothing (doc/interface.rst, Resets at the ports).
     - reset_during_access: eleven accesses cut by core resets of 2,000 cycles or more; on the 1.2 RTL seven end up
       to 252 ``pclk`` cycles late, with the mend all end within 3.9 (runs/mends.rst).
   * - T6
     - Found after release 1.2. OMs that keep a copy in its slot until every earlier cell of its queue is delivered
       stop the switch under hot-spot multicast: port copies take every credit toward the hot OM for later cells,
       the earlier cells wait in residue engines for a release that needs five credits, and the OM holds every
       credit owed to it.
     - serious
     - fixed
     - Port copies leave the last credit of each pool to the residue engine (COPY_FLOOR 1), and a release needs one
       credit (RELEASE_MIN 1). The oldest residue copy then always gets credit, and every copy is delivered
       (doc/plan.rst, RELEASE_MIN = 1 and COPY_FLOOR = 1). The interface states when an OM returns a slot and the
       bound ``D`` that the dispatcher relies on.
     - hot_om_order: stops 460 cycles into the traffic on the 1.2 RTL and drains with the mend (runs/mends.rst);
       Murphi order model (order, order-small-pool, order-fanout) and its fault runs (doc/models.rst).
   * - T7
     - Found after release 1.2. The supply pins covered each M7 strap over the full die height, so sign-off's
       ``ir`` held every strap at the ideal supply along its length, which the chip cannot give: no layer lies
       above M7, and the chip's straps join the block's only at the north and south die edges.
     - serious
     - fixed
     - The supply pins are squares at the strap ends on the north and south die edges, so sign-off's ``ir`` and
       the own estimate feed the grid there, and the grid is designed for that feed: M7 straps at 4.32 um for each
       net and one more M6 strap at each core edge (runs/ir-edge-feed.rst).
     - sign-off ``ir``: 2.55% on VDD and 2.65% on VSS from the strap ends in the clean run of ff55c85
       (runs/release-1.3.rst); ``make checks`` (``scripts/check_ir.tcl``) judges that every strap is fed at both
       ends.
   * - X1
     - The first bound on the residue wait, ``(K + 1) x (16 + D)`` with ``D`` counted from the moment a copy can be
       delivered in order, is false: copies held by a pool can wait in turn behind older port copies of their queue,
       each for up to ``D``, so a release waits about 2,900 cycles against a bound of 116.
     - serious
     - fixed
     - ``D`` now counts from sending a copy whose earlier copies of its queue toward that OM have all been sent, to
       the return of its slot, and covers the forwarding, the flight and the OM's wait, and ``K`` counts residue
       copies toward any OM.
     - hot_om_order reports the longest residue wait (38 cycles); the bound itself is not tested.
   * - X2
     - The interface still gave the copy to port ``2m`` with one credit left and said that a release is chosen only
       at five credits, and it did not state the copy rule, so a checker written from it would fail the RTL.
     - serious
     - fixed
     - The copy rule and the release threshold are stated in Copy and release, and both meeting rows follow them.
     - full_mm,one_mm and residue,release, whose reference model takes the rule from the specification's figures.
   * - X3
     - The induction over the oldest residue copy toward one OM misses a copy that waits in the insert queue behind a
       full ring whose rows wait for another OM.
     - minor
     - fixed
     - The induction takes the oldest residue copy toward any OM, whose older entries are all empty, so the head
       passes them.
     - Murphi order-fanout (two OMs behind a one-row ring), which reaches that state.
   * - X4
     - CREDIT_RESERVE 19 counts the floor credit twice: the release in the window is the only taker of that credit,
       so 18 credits copy a covering pick in full.
     - minor
     - fixed
     - CREDIT_RESERVE stays 18.
     - every run's credit probe, which holds an MM one below the flag of 18.
   * - X5
     - No run had OMs that restore order, the case for which the change was made.
     - minor
     - fixed
     - The run hot_om_order was added.
     - hot_om_order.
   * - X6
     - "answered with an error once the synchronizer shows it" left open whether the core answers a stale request
       from the synchronizer's reset value, which would pulse the acknowledge after every core reset.
     - minor
     - fixed in the text
     - The plan states that the core answers from the second edge after its reset releases, once both flops of the
       synchronizer hold sampled values, as the RTL does.
     - core_reset and reset_during_access (no stray answer completes a later access).
