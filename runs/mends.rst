Bench runs for the mends of the APB slave and the copy decision
================================================================

Release 1.2 has two faults that the bench did not reach. A core access that the slave has already sent to the core
waits for the end of a core reset, however long the reset lasts, instead of ending with ``apb_pslverr`` once the
core is not ready. And under hot-spot multicast toward output modules that restore the order of each queue, the
switch stops for good. The port copies take the last credits toward the hot OM for later cells, while the earlier
cells of the same queues wait in the residue engines for a release that needs five credits. One new bench run shows
each fault, and the RTL mends of both were then merged (the APB slave mend and the copy-decision mend).

The runs
--------

``reset_during_access`` sends a core access and drops ``rst_n`` 1 to 23 clk cycles after its setup edge, before the
core's answer reaches the pclk side, and holds it low for 2,000 to 2,600 clk cycles with both clocks running. It
covers five reads of OCCUPANCY[3], three QUEUE_CMD writes and two ERROR writes, at spacings from 1 to 23 cycles,
and one read held behind a configuration transfer. Each access must end with ``apb_pslverr`` and data 0 within 5
pclk cycles of ``rst_n`` falling. Once STATUS[0] reads 1 again, the next access of the same kind and a LEVEL_SHIFT
read must be answered without ``apb_pslverr`` and with the values that the reference model allows, so the core's
stale answer to the old request cannot complete them. Links run between the resets, so ``rst_n`` is low for less
than half the run.

``hot_om_order`` (seed 1) offers a descriptor on all 16 links in every cycle, 16 classes per IM, each queue with a
fixed fanout of one OM drawn at random and the hot OM (OM 7 for seed 1). Its OMs hold each copy until every earlier
``seq`` of the queue has been delivered, deliver it and return the credit 2 to 40 cycles later. The MMs return a
cell 1 to 12 cycles after its last copy and keep each held cell's ``seq`` from its dispatch, since a release does
not carry it. The run fails when no descriptor is accepted and no copy delivered for 3,000 cycles, and prints the
credits toward the hot OM, the copies held there and those in the residue engines. After 8,000 cycles of traffic
the switch must drain: every copy delivered, every credit back in its pool, and OCCUPANCY, RESIDUE and CREDIT read
back at 0, 0 and 32. It prints ``FIGURE residue_wait``, the longest time from a dispatch to the release of one of
its copies.

Sign-off allows twelve bench runs, so ``full_mm`` with ``one_mm`` and ``residue`` with ``release`` now share a run.
The second test of a run starts from a core reset of the drained switch, with its own credit probe.

Release 1.2
-----------

``signoff run signoff/msd.toml --only bench -j 4 --out build/so-bench-1.2`` at e9efd48 gave 14 of 16 items. The
other ten runs passed. From ``reset_during_access``::

    access cut by a core reset: read 10c, rst_n fell 1.2 clk cycles after the setup edge, ended 194.9 pclk cycles later with apb_pslverr 1, data 00000000
    ERROR 2993.3 ns: access cut by a core reset: read 10c timed out, it ended 194.9 pclk cycles after rst_n fell, bound 5
    access cut by a core reset: 11 accesses, 7 past the bound of 5 pclk cycles, latest end 251.9 pclk cycles after rst_n fell

The accesses that passed are those cut at 18 or 23 cycles, whose answer the reset ends with an error, and the held
read. The seven others end 44 to 45 ns (about 47 clk cycles) after ``rst_n`` rises, once the core's answer to the
stale request has crossed to the pclk side.
From ``hot_om_order``::

    hot OM order: cycle 4148, last descriptor accepted at 1141, last copy delivered at 1148, last release at 1102, im_ready 0000
    hot OM order: credit toward OM 7 per MM 0 0 0 1 1 2 0 0
    hot OM order: OM 7 holds 252 copies waiting for earlier seqs, all OMs 252
    hot OM order: 607 copies wait in residue engines, toward OM 7 per MM 62 79 77 75 79 78 79 78; entries per MM 62 79 77 75 79 78 79 78
    hot OM order: 4729 of 5588 copies delivered
    ERROR 3948.8 ns: hot OM order: the switch stopped at cycle 1148, 460 cycles into the traffic: no descriptor accepted and no copy delivered for 3000 cycles

In single runs with the simulator, seeds 2 and 4 stop too (seed 4 after 587 cycles, seed 2 after about 5,800
cycles, and it then fails the drain), and seeds 3 and 5 pass their 8,000 cycles.

After the mends
---------------

The reference model takes the new copy rule from its own figures: port 0's copy toward OM ``o`` needs a credit of
2, port 1's 2 + ``copy0[o]``, and a release 1. Its credit probe holds the probe's MM one below the credit flag of the
specification. The bench was first written with that flag at 19, counting the release in the window as a taker ahead
of the floor, and every run failed its probe with one bench error and no model error::

    ERROR 407.3 ns: credit probe: MM 2 was picked 7 times before it covered the fanout, at credit 18 toward OM 5 and a credit flag from 19

The release that the window counts is the only taker of the floor credit, so 18 credits are enough for a covering
pick to be copied in full, which is what the RTL's package sets and the specification now derives (CREDIT_RESERVE).
The reference model's flag is 18 since dfcc340.

Before the flag was settled, a copy of the bench with the flag at 18 showed two faults of the stimulus, not of the
RTL. In ``one_mm`` MM 4's credit toward OM 6 was 16 or 17 in the view of five watched picks, since MM 4 took most
cells of links 0 and 9 at 50% each while an OM returns one credit per cycle. MM 3 was then alone in the cover with
both slots taken, so the placement was legal, and the watched links now run at 30%. In ``residue`` the engine takes
the floor credit and keeps pace with a pool of 6 toward OM 2 (ring peak 11 entries against at least 40), so the pool
is now 2. Both runs also pass with these changes on the 1.2 RTL, checked with 1.2's copy rule in the model.

The table gives each run's verdict and its length in clk cycles. The middle column is the bench with the flag at 19,
and the last is the bench with the flag at 18 after the two stimulus changes, which is the bench of dfcc340.

====================  =============  ===================  ==================================================
Run                   1.2 (e9efd48)  mended               mended, flag at 18 
====================  =============  ===================  ==================================================
workload              pass, 6,251    probe fails, 6,241   pass, 6,251, 16.000 descriptors per cycle
random, seed 1        pass, 13,321   probe fails, 13,363  pass, 13,384
random, seed 2        pass, 13,583   probe fails, 13,562  pass, 13,573
silent_om             pass, 6,010    probe fails, 5,915   pass, 5,926
full_mm, one_mm       pass, 15,285   probe fails, 15,159  pass, 15,180, 0 of 1,387 watched outside the cover
residue, release      pass, 41,808   probe fails, 41,840  pass, 41,882, ring peak 73 entries
core_reset            pass, 6,146    probe fails, 6,136   pass, 6,157
apb_reset             pass, 20,022   probe fails, 20,012  pass, 20,022
wrap                  pass, 34,770   probe fails, 34,760  pass, 34,770
queue_ops             pass, 10,663   probe fails, 10,684  pass, 10,663
reset_during_access   fail, 56,619   probe fails, 56,661  pass, 56,682, latest end 3.9 pclk cycles
hot_om_order, seed 1  fail, 4,188    probe fails, 14,865  pass, 14,855, drained, residue wait 38
====================  =============  ===================  ==================================================

Every run prints ``FIGURE dispatch_latency 7``, and every run of 1.2 and of the bench with the flag at 18 prints
``FIGURE credit_latency 3``. On the mended RTL every access of ``reset_during_access`` ends with ``apb_pslverr`` and
data 0 within 2.8 to 3.9 pclk cycles, and ``hot_om_order`` accepts 58,292 descriptors in 8,000 cycles, drains and
delivers all 115,212 copies. A residue copy waited at most 38 cycles, against 187 cycles before the stop on 1.2.

With the flag at 18, ``signoff run signoff/msd.toml --only lock,design,bench -j 6`` at dfcc340 passed 16 of 16
bench items in 64 s, with ``bench_residue_wait`` 38. Sign-off's coverage (``--only coverage -j 4``, 110 s) and mutants (``--only mutants -j 4``, 627 s)
give the figures of release 1.2:

============================  ==========================================================================
Check                         Result
============================  ==========================================================================
bench                         16 of 16 items, 20.8 s of simulation for the twelve runs
coverage                      lines 100% (895 of 895), branches 99.68% (311 of 312, the saturation of
                              ``base_effective`` in ``msd_pick_lane.sv:152``)
mutants, all modules          30 of 30 caught, one more proved equivalent
mutants, control              17 of 20 caught, one more proved equivalent
============================  ==========================================================================

The three survivors are those that the specification's verification section lists: lane 7's ``stage1_src[0]`` at 1
(``msd_pick_lane.sv:300``), MM 0's ``first_open`` at 1 (``msd_residue.sv:122``) and ``answer & config_active`` at 1,
now at ``msd_csr.sv:260`` since the slave's mend adds nine lines above it.

Not checked
-----------

Coverage and mutants ran on the copy with the flag at 18 before dfcc340, whose RTL and bench equal those of dfcc340,
and the gate-level runs of the new runs come with the layout's sign-off.
