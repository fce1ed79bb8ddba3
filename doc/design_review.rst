=========================
Linsang-MSD design review
=========================

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by working
concrete cases through it. Findings R1 to R17 come from the first review and S1 to S6 from the second, which examined
the plan as changed after the first. Every finding was adopted, and the specification (doc/plan.rst) holds the fixes.
A serious finding breaks function, a bound or a limit. A minor one is a local error or an unstated behaviour.

Tests are runs of the testbench (``+test=NAME``). None of them exists yet, so every test is marked planned. The Murphi
models in model/ are written and have no recorded result. Run records go to runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The OM credit bit was set at ``credit >= 6``, but a pick's copy reaches the counter 6 to 7 cycles after its view,
       so with ``credit[3][5] = 20`` and two covered grants a cycle, 26 copies leave against 20 credits.
     - serious
     - Copies are decided at the MM port from the exact counter. ``CREDIT_RESERVE`` = 18 from the 7-edge window (two
       port copies per edge and four releases), and marks are kept for ``MARK_WINDOW`` = 6 cycles.
     - planned test r1_hot_om; model/pipeline.m, model/credit.m; counter assertions in msd_mm_counters
   * - R2
     - The covering pick and the first-choice grant had no space test, so a full MM that alone covers a hot OM took
       two cells a cycle past its reserve.
     - serious
     - The cover check needs space and residue space, and the allocator places only on MMs counted for the token.
       ``SPACE_RESERVE`` = 20 from the 10-edge token window.
     - planned test r2_full_mm; model/pipeline.m
   * - R3
     - Losers were placed by occupancy alone: with all lanes on MM 3, a loser with fanout {6} lands on MM 5 without
       credit to OM 6 while a covering port at MM 4 goes to another lane.
     - serious
     - Requests carry the cover mask. Round 2 places losers inside their mask, round 3 places the rest.
     - planned test r3_one_mm
   * - R4
     - The shared residue macro had one write address, so two MMs got half an insert a cycle each while two
       residue-bound cells a cycle arrive for 10 cycles after the flag drops, and the insert queue overflows.
     - serious
     - Both macro ports alternate between the two MMs. Each engine has a 16-entry insert queue, and
       ``rspace = (queued <= 1) & (span + queued <= 60)`` from the 10-edge window.
     - planned test r4_residue; insert-queue assertion in msd_residue; model/pipeline.m
   * - R5
     - Latency counted from E0 to the load of the output register called 6 what a port-to-port count makes 7, and a
       relay stage made it 8 (loop 11).
     - serious
     - Latency is counted from sample to sample. With S4 the dispatch latency is 7, the credit latency 3 and the loop
       10. The bundle leaves from the lane's stages, so a bus relay adds no cycle.
     - dispatch_latency and credit_latency figures in every planned test
   * - R6
     - A cut through a queue macro column and a residue macro left M1 to M4 open for 17 um, 590 tracks of M4 and M6
       for about 1,250 wires.
     - serious
     - Residue macros sit at slice centres, so no cut crosses macros in both bands. A queue macro column has 1,994
       tracks for about 1,600 wires (1,460 after constants).
     - planned global-route congestion record in runs/
   * - R7
     - ``im_ready`` from a synchronously reset flop stayed high at the edge after ``rst_n`` fell, and the link register
       dropped a descriptor that the IM counted as sent (likewise ``apb_pready``).
     - serious
     - Handshake outputs are ANDed with the domain's reset flop. Since S3 that path is an ordinary timed path.
     - planned test resets
   * - R8
     - Queue macros hold X after power-up and stale words after a reset in mid-traffic, so ``mm_link_valid`` is X.
     - serious
     - Each bank clears its 128 rows after every core reset before the core is ready. Core accesses end with
       ``apb_pslverr`` until then.
     - planned test first_cycle; planned four-state reset simulation
   * - R9
     - A toggle handshake let a core reset alone acknowledge a write never applied or replay a finished clear, and an
       APB reset alone loaded default settings into the core.
     - serious
     - Four-phase handshake, the core acts on a rising request only, its previous-request flop resets to 1, held data
       has no reset, and core accesses end with ``apb_pslverr`` while the core is not ready.
     - planned test resets
   * - R10
     - The queue count only grew and wrapped after 65,536 descriptors, so head was overwritten and the chain cut.
     - serious
     - The word has a valid bit and head is set only when valid was clear. The count became the wrapping sequence
       number of S5.
     - planned test queue_wrap
   * - R11
     - An APB read-and-clear of a queue word raced the read-modify-write pipeline and lost updates.
     - minor
     - A queue command runs as a slot of the lane's pipeline through the bypass, with the lane's tokens withheld.
     - planned test apb_clear
   * - R12
     - A descriptor with ``class[0]`` unequal to its link updated another queue's word.
     - minor
     - Checked at the lane: dispatched without queue update, link invalid, sticky error.
     - planned test wrong_class
   * - R13
     - The pclk chain shifted at 100 MHz against a shift rate of 200 MHz.
     - minor
     - pclk is 5 ns in shift, in the locked limits and the shift constraints.
     - sign-off timing in shift, no run recorded
   * - R14
     - A release named its cell by pointer and class, which two IMs can share.
     - minor
     - Dispatch and release carry the source link (``mm_src``, ``mm_rel_src``), kept in the residue word.
     - planned test workload (scoreboard keyed by link and pointer)
   * - R15
     - The north strips started near 70% utilization with the bundle stages there.
     - minor
     - North band at 60% at most, descriptor stages from E2 on in the middle band.
     - planned per-band utilization from the floorplan script, runs/
   * - R16
     - An OM that returns no credits fills every residue engine and, since tokens need residue space, stops every
       link.
     - minor
     - None. The requirements ask for no isolation between outputs, and a token without residue space could not
       guarantee placement. The specification states the behaviour.
     - planned test silent_om
   * - R17
     - At one lane the saving is nearer 30% than 40%, since residue engines and MM ports do not scale.
     - minor
     - None. The first synthesis measures both settings.
     - planned cell counts of both settings in runs/
   * - S1
     - With ORed fanouts, a cell of queue 5 with fanout {1} and the next with fanout {1, 2} linked to it: OM 2 waits
       for a predecessor that it never receives.
     - serious
     - One fanout per queue between clears. A descriptor whose fanout differs is dispatched like a wrong class: no
       queue update, link invalid, sticky error.
     - planned test fanout_mismatch
   * - S2
     - After a core reset alone the counters show empty MMs and full credit pools while the MMs still hold cells, so
       returned credits drive the counters below zero.
     - serious
     - A core reset is a reset of the whole switch (IMs, MMs, OM credit logic), stated in the specification. The
       testbench resets its MM and OM models with the core.
     - planned test resets
   * - S3
     - Asynchronous reset assertion drove running logic, and could give ``apb_pready`` without ``apb_pslverr`` in the
       cycle of a core reset.
     - serious
     - Both edges of each reset are synchronized, and the handshake outputs are ANDed with the reset flop.
     - planned test resets; sign-off crossing check of the reset schemes, no run recorded
   * - S4
     - A serial reassignment of up to 14 losers is about 70 gates in series and cannot meet 952 ps.
     - serious
     - Three parallel rounds, one per cycle. Dispatch latency 7, loop 10, windows and reserves recomputed.
     - sign-off timing, no run recorded; dispatch_latency figure in every planned test; model/pipeline.m
   * - S5
     - The link held the old tail pointer. An IM that reuses a pointer while its earlier cell is still in the switch
       makes the OM follow the wrong predecessor and deliver out of order.
     - serious
     - ``mm_link`` carries the cell's 15-bit sequence number in its queue.
     - planned test workload (pointers reused, OM model orders by sequence); planned test queue_wrap
   * - S6
     - A core reset alone returned the core to default settings while APB still read back the programmed values.
     - serious
     - The APB side sends its whole configuration while the core is not ready, and the core is ready only after a
       transfer that started after its reset.
     - planned tests resets and first_cycle
