==========================
Linsang-MSD specification
==========================

Design
======

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch of 12.8 Tb/s, with 32 ports of 400G and
256-byte cells. The switch has eight input modules (IM), eight middle modules (MM) and eight output modules (OM), and
each IM and MM keeps a shared cell buffer. The dispatcher is one flat block, ``msd``, placed in the channel between the
IM and MM buffer rows.

Each IM offers two 48-bit cell descriptors per cycle. For each descriptor the dispatcher chooses one MM, tells that MM
which OMs may take a copy at once, and keeps the rest of the fanout in a residue engine that releases the missing
copies as OM credits return. It also keeps, per IM, the state of 256 multicast queues, and gives each dispatched cell a
sequence number in its queue so that the OMs can restore queue order across MMs.

The core runs on ``clk`` at 1.05 GHz (952 ps) and the configuration port on ``pclk`` at 100 MHz, asynchronous to it.
The block is built on ASAP7 cut to seven metals.

Rates
-----

The line rate is 12.8 Tb/s over 2,048-bit cells, or 6.25 G cells/s. At 1.05 GHz that is 5.95 cells per cycle. The
dispatcher takes 16 descriptors per cycle, a speedup of 16 / 5.95 = 2.69. With one lane per IM (``LANES`` = 1) it takes
8 per cycle, a speedup of 1.34. One OM serves four ports, 1.6 Tb/s, which is 0.74 cells per cycle.

Descriptor and queue word
=========================

A descriptor has four fields.

======  =======  ===================================================================
Field   Bits     Meaning
======  =======  ===================================================================
ptr     [19:0]   cell pointer in the IM buffer
fanout  [27:20]  one bit per OM
class   [35:28]  multicast queue of the IM (256 queues)
tag     [47:36]  owned by the IM and MM, carried unchanged
======  =======  ===================================================================

Link ``j`` of IM ``i`` (link ``l = 2i + j``) carries only classes with ``class[0] == j``. Queue state is held in two banks
per IM, one 128x64 two-port macro each, so bank ``b`` holds class ``c`` with ``c[0] == b`` at row ``c[7:1]``. With two
lanes per IM, lane ``j`` serves link ``j`` and bank ``j``.

=========  =======  ========================================================
Field      Bits     Meaning
=========  =======  ========================================================
valid      [63]     the queue has a chain since its last clear
head       [62:43]  pointer of the first cell since the last clear
tail       [42:23]  pointer of the last cell
seq        [22:8]   sequence number for the next cell, wraps at 2^15
fanout     [7:0]    fanout of the queue, fixed between clears
=========  =======  ========================================================

All cells of a queue have the same fanout between two clears, so each OM of the fanout receives all cells of the
queue and the sequence numbers it sees have no gaps. A pointer can be reused by the IM while an older cell with the same
pointer is still in the switch, which is why the OMs order by sequence number and not by pointer.

Units
=====

Macros, the clock gate and the synchronizers sit behind wrappers (``msd_rf_128x64``, ``msd_rf_64x64``, ``msd_icg``,
``msd_sync``, ``msd_reset_sync``). ``NL = 8 * LANES`` is the number of pick lanes.

==================  ======  =====================================================================================
Unit                Count   Function
==================  ======  =====================================================================================
msd_in_port         16      link register, registered ``im_ready`` gated by the token, core readiness and reset
msd_pick_lane       NL      view registers, own copy of the accepted descriptor's valid, fanout and bank bit,
                            own marks, cover check, least-occupied pick, class check, queue operation,
                            descriptor stages and the lane bus
msd_queue_state     8       two banks, read-modify-write with bypass, sweep after reset
msd_alloc           1       accept tokens, three placement rounds, grants per MM port
msd_mm_port         8       two 16:1 selects of the lane buses, output registers, residue insert request
msd_mm_counters     8       occupancy and OM credit counters, exact copy decision, flags for the broadcast,
                            registered value for APB counter reads
msd_residue         8       insert queue loaded on the grant, ring table of 64 entries, copy release
msd_residue_ram     4       one 64x64 macro shared by MMs ``2k`` and ``2k+1``
msd_csr             1       APB slave, configuration shadows, counter reads, queue commands, sticky errors
==================  ======  =====================================================================================

Dispatch pipeline
=================

Edges are counted from E0, the edge at which a link register samples a descriptor (``im_valid & im_ready``). Cycle
``k`` lies between Ek and Ek+1. A latency runs from the edge that samples a value at an input port to the edge that
samples its result, at the MM or in the pick register.

=====  ===========  ====================================================================================
Edge   Unit         Registered at this edge
=====  ===========  ====================================================================================
E-3    alloc        flags of all MMs (space, residue space, level), from the counters of E-4
E-2    alloc        token for the lane, and the counted set K of the allocation slot
E-1    in_port      ``im_ready`` register (token and core ready)
E0     in_port      link register samples the descriptor
E0     lane         own copy of the descriptor's valid, fanout and bank bit, on the same condition
E1     lane         pick, cover mask, request, descriptor stage 1, own mark. The bank macro samples the
                    read address
E2     queue_state  new queue word, link (sequence number, valid), old word
E2     alloc        the NL requests, with K of their slot
E3     alloc        round 1
E3     lane         link into the descriptor stage
E3     queue_state  macro write of the new word
E4     alloc        round 2, with partial sums of round 3's loser and free-port counts
E5     alloc        round 3, grants per MM port (valid, source lane)
E5     lane         bundle register (descriptor, link, link valid, source link) drives the lane bus
E6     mm_port      ``mm_*`` output registers, counters (occupancy, credits), residue insert
E7     MM           the MM samples ``mm_*``
=====  ===========  ====================================================================================

The dispatch latency is 7 cycles for each descriptor, against the bound of 7, because collisions are resolved by
placement and do not stall the pipeline. The bundle is complete at E3 and waits in the lane's stages until E5, then
crosses the die during cycle 5. If placed timing needs a relay register on a lane bus, the lane launches the bundle one
edge earlier and the relay takes the place of the last stage, so no cycle is added.

Two rows of the table are there for timing, and neither changes a port or a latency. The link register sits at the north
pins, 385 um from the pick in the first trial placement, where the pick loop from it missed by 12.4 ps and round 3 by
28.5 ps (runs/trial-placement.rst, commit f72130a). The lane therefore loads its own copy of the descriptor's valid,
fanout and bank bit at E0, on the condition that loads the link register (``im_valid & im_ready``), and the pick of
cycle 0 reads only lane registers. Round 3 ranks every remaining loser among the losers and every free port among the
free ports. Counting both in cycle 4 put 15 to 17 gates ahead of the match, so the allocator registers at E4, with the
results of round 2, the counts of earlier losers per pair of lanes and of earlier free ports per group of four ports.
Cycle 4 adds these up, matches the ranks and encodes the owner lane.

An MM credit sampled at E0 is counted at E1. The flags computed from the counter are registered in each lane's view at
E2 and used by the pick registered at E3, so the credit latency is 3 cycles against the bound of 3, and the loop is
3 + 7 = 10 cycles, the loop the MM buffers reserve for. The same credit reaches the allocator flags at E2 and a token at
E3.

Picks
-----

Each lane registers the broadcast view of the eight MMs every cycle: a 4-bit level, ``open`` (``space & rspace``,
formed ahead of the register) and one ``credit_ok`` bit per OM, 13 bits per MM and 104 bits in all. To keep the pick
loop short, the lane holds the marks of its last five picks and that count plus one as registers, forms both
saturated sums with the registered level ahead, and lets its newest mark select between them; levels are compared
first, and ``open`` and the cover test steer the result. In cycle 0 it adds its own marks to the levels
(``min(15, level + marks)``) and forms, with the fanout of its own copy,

``cover[m] = space[m] & rspace[m] & ((fanout & ~credit_ok[m]) == 0)``.

The pick is the least effective level in ``cover``. If ``cover`` is empty it is the least level among MMs with space and
residue space, and if there is none, the least level overall. Ties go to the first MM at or after ``(lane + rotation)
mod 8``, where the 3-bit rotation counter is shared, so lanes with equal views spread over the accept ports. The cover
check, the pick over eight 4-bit levels and the mark all complete in cycle 0, so the lane's next pick sees its mark. The
pick only steers. Safety rests on the counted set of the allocator and on the copy decision at the MM port.

Tokens and allocation
---------------------

The allocator registers the flags of all MMs at E-3. The counted set is ``K = {m : space[m] & rspace[m]}``, and
``min(NL, 2|K|)`` tokens are handed to lanes that have no queue access pending (``qa_hold``), by a rotating priority.
A lane raises ``im_ready`` only with a token, so the requests of a slot cannot outnumber its ``2|K|`` accept ports,
and each accepted descriptor is placed. K travels with the slot and meets the requests at E2. ``qa_hold`` and
``core_ready`` come from the csr at the west end, so the allocator registers them twice before use and ranks the lanes
that may take a token one cycle ahead of the flags.

The requests are placed in three parallel rounds, one per cycle.

1. Round 1 (cycle 2). A request whose first choice is in K competes for the two ports of that MM, with a rotating
   priority over the lanes.
2. Round 2 (cycle 3). Each loser takes the least-occupied MM of its cover mask that is in K and has a free port (ties
   by MM index from a rotating start). An MM takes at most its free ports, by a rotating priority.
3. Round 3 (cycle 4). The remaining losers, in rotating lane order, take the remaining free ports in order of level,
   least-occupied first: the ``n``-th loser takes the ``n``-th free port. The ranks are summed from the partial counts
   registered at E4.

A descriptor placed outside its cover mask gets the copies that the credits allow and leaves the rest to the residue
engine of its MM. A serial reassignment of up to 14 losers would be about 70 gates in series, which is why placement
uses three rounds and the dispatch latency is 7.

Queue state
===========

For a descriptor that passes the class check the lane issues a dispatch operation in cycle 0. The bank macro samples
the read address at E1, the old word is formed in cycle 1, the new word and the link are registered at E2, and the
macro writes the new word at E3. The update rules are:

===============================  =========================================  ===================  ===============
Old word                         New word                                   ``mm_link``          link valid
===============================  =========================================  ===================  ===============
valid clear                      valid, head = tail = ptr, seq = 1, fanout  sequence 0           1
valid, fanout equal              tail = ptr, seq + 1 (wraps)                old seq              1
valid, fanout differs            unchanged (no write)                       no meaning           0, sticky error
===============================  =========================================  ===================  ===============

A descriptor whose ``class[0]`` differs from its link is dispatched without a queue operation, with link valid low and a
sticky class error for the link. ``mm_link`` is ``{5'b0, sequence}``. Since head is set only when valid was clear,
wrapping the sequence number cuts no chain.

The macro returns the old word when a row is read and written at the same edge. Back-to-back operations on one queue
are therefore served by a bypass from the two words still in flight, youngest first: the word registered at the last
edge, then the word that the macro wrote at the last edge. A word written two edges before the read is in the macro.

Queue commands from APB (read or clear of one word) run as operations in the lane pipeline, through the same bypass. The
csr asserts ``qa_hold``, the allocator hands that lane no token from the third edge after it, and its link register
holds no descriptor from the fifth edge at the latest. The lane issues the command in the first cycle in which its link
register is empty. A read returns the old word and writes nothing. A clear returns the old word and writes zero, so the
next descriptor of the queue starts a new chain with sequence 0. The OMs cannot tell a restart from a wrap, so software
clears a queue only when none of its cells is left in the switch, which is also how the fanout of a queue is changed.

After each core reset both banks write zero to their 128 rows (128 cycles) before the core reports ready.

MM port and copy decision
=========================

In cycle 5 each MM port selects the bundles of its two granted lanes (16:1 each), and its counters decide the copies
from the exact credit counters, port 0 first. Port copies leave the last ``COPY_FLOOR`` = 1 credit of a pool to the
residue engine:

``copy0[o] = valid0 & fanout0[o] & (credit[m][o] >= COPY_FLOOR + 1)``

``copy1[o] = valid1 & fanout1[o] & (credit[m][o] >= COPY_FLOOR + 1 + copy0[o])``

At E6 the port registers ``mm_valid``, ``mm_desc``, ``mm_src``, ``mm_copy``, ``mm_link`` and ``mm_link_valid``, and the
counters take the copies. If ``fanout & ~copy`` is not empty the cell enters the insert queue of the MM's residue
engine with that mask and ``{src, class, ptr}``. A descriptor with an empty fanout is dispatched with no copy
and no residue entry. No credit counter can go below zero by construction, and the view's ``credit_ok`` only steers.

Counters, windows and reserves
==============================

Each MM has, in flops at its port, an occupancy counter (10 bits, reset 0) and eight credit counters ``credit[m][o]``
(6 bits, reset ``CREDIT_POOL`` = 32). At each edge

``occupancy += grants - mm_credit``, and ``credit[m][o] += om_credit - copies - releases``.

The flags are combinational from the counter registers:

==============  =============================================================
Flag            Set while
==============  =============================================================
level           ``min(15, occupancy >> level_shift)``, ``level_shift`` 4
space           ``occupancy + SPACE_RESERVE <= capacity``, capacity 256
credit_ok[o]    ``credit[m][o] >= CREDIT_RESERVE``
release_ok[o]   ``credit[m][o] >= RELEASE_MIN``
rspace          ``queued <= 1`` and ``span + queued <= 60``
==============  =============================================================

A flag registered at edge ``Et`` shows the counter updates up to ``Et-1``. The window of a flag is the set of counter
updates that a decision on it cannot see but must allow for. The reserves below follow from the edges of the
pipeline table.

MARK_WINDOW = 6
---------------

A pick of cycle ``s`` uses the view registered at ``Es``, which shows updates up to ``Es-1``. Its grant reaches the
counters at ``Es+6``. A later pick of cycle ``t`` sees that update only if ``t - 1 >= s + 6``. The picks of cycles
``s+1`` to ``s+6`` do not, so the lane keeps the mark of each pick for 6 cycles, and a mark count per MM runs from 0
to 6.

CREDIT_RESERVE = 18
-------------------

A pick of cycle 0 sees credit updates up to E-1, and its copies are taken at E6. The unseen updates are those at E0 to
E6, seven edges. At each edge an MM takes at most two port copies toward one OM, and a residue engine releases at most
once every second edge, so at most 4 times in 7 edges. The worst case is 2 x 7 + 4 = 18 copies, the pick's own
included. Port copies stop at the floor of one credit, but only a release can take that credit, and the releases are
among the 18, so a covering pick that wins its first choice is copied in full while ``credit >= 18``. The reserve is
a steering figure: with a smaller one a covered cell can only land in the residue engine and cannot drive a counter
below zero. Each OM credit pool (32) must be larger than 18.

SPACE_RESERVE = 20
------------------

The allocator registers its flags at E-3 from counters updated up to E-4, and the grant of that slot updates the
occupancy at E6. Unseen are the grants at E-3 to E6, ten edges, at most two per MM per edge. Take any edge U at which a
grant is counted at MM ``m``: its slot counted ``m`` from the counter at U-10, where ``occupancy + 20 <= capacity``, and
at most 20 grants reach ``m`` at U-9 to U. Credits only lower the count, so the occupancy cannot exceed the capacity.
The reserve is 2 x 10 = 20.

RELEASE_MIN = 1 and COPY_FLOOR = 1
----------------------------------

A residue engine chooses its release in the cycle before its read turn, from the counter of that cycle (cycle T-1),
and takes the credit at the edge that ends the read turn (T+1). The engine's previous release was taken at T-1 and is
in the counter. The port copies taken at T and T+1 are decided from the counters of T-1 and T, which do not show the
chosen release, and they never take the last credit. A counter of at least 1 at T-1 is therefore still at least 1
after the port copies of T+1, and the release takes that credit. One credit is enough for the choice. The floor serves
only while ``RELEASE_MIN <= COPY_FLOOR``, since the release must be able to take what the port copies leave, and the
Murphi model deadlocks with a floor of 1 and a threshold of 2.

The floor exists for OMs that restore queue order. Such an OM may keep a copy in its slot until every earlier cell of
the queue has been delivered, so a pool can fill with copies that wait for a cell still held in a residue engine,
which in turn waits for credit of that pool. With port copies allowed down to zero and releases needing more than one
credit, this deadlocks the switch. The floor breaks the cycle:

* Cells enter an engine in the order of dispatch, and an engine releases toward each OM oldest first. Take the oldest
  copy held in any residue engine, toward any OM, say toward OM ``o`` at MM ``m``. Every older entry of its engine has
  an empty mask, so the head passes them and its entry is in the ring. Every earlier cell of its queue was dispatched
  earlier, so its copy toward ``o`` has been sent, and the OM can deliver the held copy once it and the copies before
  it have arrived.
* Every release of MM ``m`` that OM ``o`` holds was chosen while it was the oldest entry toward ``o`` on ``m``, so it
  is older than that copy and waits for no residue copy either. These releases are delivered and return their credits.
* Port copies never hold the last credit, so ``credit[m][o]`` reaches 1 and the copy is released. By induction over the
  age of the entries every residue copy is released and every copy delivered.

The Murphi model of the credit and residue protocol checks this with OMs that restore order (doc/models.rst).

Residue wait
------------

Let ``D`` be the longest time from sending a copy (in ``mm_copy`` or by a release) whose earlier copies of its queue
toward that OM have all been sent, to the return of its slot on ``om_credit``. It covers the MM's forwarding, the
flight, the OM's wait for earlier copies in flight, its delivery and the return, and the OM and the MM set it
(doc/interface.rst, Credits). Take the oldest copy held in any residue engine. Its pool is held by at most 31 port
copies and by releases that are older, so the pool reaches one credit within ``D`` of the last such release, and the
engine, which reads every second cycle and serves the OMs with a pending entry round robin, releases the copy within
16 cycles after that. A residue copy with ``K`` copies of older cells in all engines at its dispatch, toward any OM, is
therefore released within ``(K + 1) x (16 + D)`` cycles of its dispatch. The bound is loose (``K`` can reach several
thousand), and the testbench reports the longest wait that it sees in its run with OMs that restore order. Without a
bound on ``D`` there is no bound on the wait.

Residue space
-------------

Residue inserts follow the same ten edges as the grants, so up to 20 cells can enter the insert queue of one MM after
its ``rspace`` was registered. The write port drains one entry every second cycle, 5 in ten edges, as long as the ring
has room. The queue of 16 entries does not overflow if

``queued + 20 - min(5, 64 - span) <= 16``.

With ``queued = 0`` this needs ``span <= 60``, and with ``queued = 1`` it needs ``span <= 59``. With two or more
entries queued it cannot hold, since at most 5 leave. Hence ``rspace = (queued <= 1) & (span + queued <= 60)``. If the
queue empties inside the window, the count restarts from zero with fewer pushes left, and the bound still holds.

Credit rate
-----------

``om_credit`` returns at most one credit per MM and OM per cycle, so the sustained copy rate from one MM to one OM is
one per cycle. An OM drains 0.74 cells per cycle in all, so the return rate does not limit the switch, and bursts of
two copies per cycle are covered by the pool and the residue engine.

Residue engine
==============

Each MM has a residue engine with an insert queue of 16 entries (32-bit data and 8-bit mask), and a ring table of 64
entries with head and tail. The masks of the ring are flops. The data word ``{src[3:0], class[7:0], ptr[19:0]}`` of
entry ``e`` is row ``e`` of the MM's half of the shared 64x64 macro, bits [31:0] for MM ``2k`` and [63:32] for MM
``2k+1``, selected by the write mask.

The macro has one write port and one read port. Both serve MM ``2k`` in one cycle and MM ``2k+1`` in the next, on a
phase flop that starts at 0 for MM ``2k`` after reset. In its turn an engine:

* writes the oldest queued cell to row ``tail``, sets its mask and pops it, if the queue holds one and ``span < 64``;
* takes the release that it chose in the cycle before: the oldest entry from head (circularly) whose mask holds the
  chosen OM. The credit is taken at the end of the turn, the row is read and the mask bit cleared.

The release is chosen round robin over OMs that have a pending entry and ``release_ok``. The cycle after the read, the
macro data is registered on ``mm_rel_valid``, ``mm_rel_ptr``, ``mm_rel_class``, ``mm_rel_src`` and ``mm_rel_om``. The
head advances by one entry per cycle over entries whose mask is empty, and ``span = tail - head``. An entry becomes
visible to the release search at the edge that sets its mask, and a row is written again only after the head has
passed it.

The insert queue loads its entries at E6 on the grant alone, port 0's at the write pointer and port 1's behind it, so
the copy decision reaches only the masks and the pointers. The write pointer moves past an entry only if the entry
leaves copies for the engine. When port 0's fanout was copied in full and port 1 of the same cycle leaves copies, port
0's slot stays behind as an empty placeholder (mask zero). The write turn pops a placeholder together with the entry
behind it, so it takes no ring row and no turn. ``queued``, ``rspace`` and the RESIDUE register count real entries only.
Each placeholder has a real entry directly behind it and leaves with it, so the bound of the residue space section also
holds for the 16 slots.

The 16-entry select of the queue head and the macro's setup time do not fit in one cycle. The engine therefore
registers the two entries at its read pointer in the cycle before its turn, with a push of that cycle applied, and
writes the macro from these registers, passing a placeholder there. The read pointer moves only on a turn, so the
registers equal the head entries throughout the turn, every turn writes what a select in the turn would give, and
the drain rate that ``rspace`` counts on is kept.

A silent output module
----------------------

The dispatcher gives no isolation between outputs. If one OM returns no credits, the credit of each MM toward it falls
to zero and stays there, each cell whose fanout includes it leaves an entry in a residue engine, the rings fill, and
``rspace`` clears at all MMs. K is then empty, no token is handed out, and all links stop. Traffic resumes when the
OM returns credits. A token without residue space could not guarantee placement, which is why tokens keep this
condition.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) each pass the ``msd_reset_sync`` of their domain: two flops sample the raw port,
so assertion and release are both synchronous, and a third flop (the reset flop) drives the domain's reset tree. All
other flops reset synchronously, since no ASAP7 scan flop has an asynchronous reset. The handshake outputs
(``im_ready``, ``apb_pready``, ``apb_pslverr``) are ANDed with the reset flop, so they are low in the cycle in which it
asserts, and no transfer is accepted while the logic behind a port is in reset. The reset flop has no test bypass:
it is a scan flop, so in test its value is loaded through the chain like any other flop's.

A core reset is a reset of the whole switch. The IMs, MMs and the OM credit logic are reset with it, so the counters'
reset values (empty MMs, full credit pools) are true, and no credit for a cell dispatched before the reset arrives
afterwards. The input registers of ``mm_credit`` and ``om_credit`` sample the ports directly, and a registered copy of
``core_ready`` gates their use, so a pulse counts only if the core was ready at the edge that sampled it. A stray return during the bank clear is dropped,
and none can be owed then, since no cell has been dispatched since the reset.

=========================  ==============================================================================================
Event                      Behaviour
=========================  ==============================================================================================
core reset asserts         ``im_ready`` falls in the cycle the reset flop asserts; a descriptor sampled at that edge is
                           discarded with the rest of the core state at the next edge; pending queue commands are lost
core reset releases        banks sweep 128 rows; the core's loaded flag is clear, so the APB side sends the whole
                           configuration; ``core_ready`` rises when the sweep and the load are done; tokens and
                           ``im_ready`` follow; credits are dropped until ``core_ready`` is set
APB access, core not       a core access ends with ``apb_pslverr`` and read data 0; pclk registers answer as usual
ready
APB reset asserts          ``apb_pready`` and ``apb_pslverr`` fall with the pclk reset flop; an access in progress is
                           abandoned; STATUS[0] reads 0; the core keeps running
APB reset releases         the slave's registers and its copies of the configuration hold their defaults; STATUS[0]
                           reads 0 until two pclk edges after the reset flop releases; an access whose setup phase
                           fell inside the reset is taken in its access phase; the core keeps the configuration it
                           holds, reads of it return the core's values, and nothing is sent until the next
                           configuration write or the next core reset; a write then changes only its own setting
=========================  ==============================================================================================

After a core reset alone the core would otherwise run on default settings while APB reads back programmed ones. The
core therefore clears its own loaded flag at the reset and sets it when it loads a configuration transfer, and the APB
side sends its whole configuration whenever the pclk copy of that flag reads 0. An APB reset sets the pclk copy to 1,
so the configuration is sent after every core reset and never after an APB reset alone. The core counts only a
transfer whose request rises after its reset.

In release 1.0 an APB reset alone left LEVEL_SHIFT and CAPACITY reading their defaults while the core ran on the old
values (S8 in doc/design_review.rst). Release 1.1 reads both registers from the core. A read of either is a core access
that the core answers as a counter read with the read select at none, for which no MM drives a value, and the csr ORs
the setting that the select's index names into the eight MMs' values. That takes the existing handshake, select and
answer registers, adds no register and changes no crossing, so it could be made as an ECO on the routed layout with a
few dozen gates beside the csr. The other choice, a fetch of the core's 83 bits into the slave's copies after an APB
reset, needs a new transfer kind, a wider answer or two answers, and new state in the slave, and leaves a window after
the reset in which the copies are not yet known. Its one gain would be that a single write after an APB reset sends
the core's other values instead of defaults; release 1.1 stated instead that software writes all of them then.

Release 1.2 removes that rule (V1 in doc/design_review.rst). The slave keeps a written flag for each of the nine
settings, set by a completed write and cleared when a configuration transfer starts, and the transfer carries a held
copy of the flags beside the 83 bits of settings. The core loads a setting when its flag is set, and loads all nine
when its own loaded flag is clear, which is the first transfer after a core reset. That is 18 registers on pclk (the
flags and their held copies) and a load enable for each setting in the core. The held copy is needed because a write
can set a flag while a transfer is in flight, and the crossing must see stable data. The ECO builds the change with
the 18 registers and 142 gates: 40 for the flags and 102 that give each bit of the core's load either the held value
or the setting's own one (runs/eco-written.rst). The fetch named above would have
kept the core's values through a following core reset as well, but it needs a wider answer or nine answers, 83
multiplexed inputs on the slave's copies and a rule for writes that meet the fetch. With the flags a core reset still
loads the slave's copies, which after an APB reset hold defaults for the settings not written since, so software
writes back what it keeps before a core reset can occur (doc/interface.rst, Register map).

Clock-domain crossings
======================

All traffic between ``pclk`` and ``clk`` uses one four-phase handshake with a two-flop ``msd_sync`` on the request
(pclk to clk) and on the acknowledge (clk to pclk). The transfer data (a configuration of 83 bits, or a core access of
address, data and direction) is loaded before the request rises and held until the acknowledge, and the answer
(status and 64 bits) is held while the acknowledge is high. Both are qualified by the handshake, and so are the
written flags that a configuration transfer carries (release 1.2). The core acts on a
rising synchronized request only. Its request synchronizer and previous-request flop reset to 1, so a request that is
high across a core reset makes no event and is answered with an error from the second edge after the core's reset
releases, once both flops of the synchronizer hold sampled values. The slave does
not wait for that answer: when the synchronized ready flag falls it ends a core access that it holds or has sent with
``apb_pslverr``, and a request already up stays up until the answer comes, which then completes nothing. The pclk copy of
the acknowledge also resets to 1, so after an APB reset no transfer starts before the core has dropped an acknowledge
that it may still hold. The held transfer data has no reset, so an APB reset does not change what the core may still
load. A configuration write completes at once on the pclk side and is sent afterwards. Since release 1.1 a wanted
configuration transfer goes ahead of a waiting APB access when the channel falls idle, so that a read after a write
returns the written value and a stream of core accesses cannot hold a write back. The answer's status resets with the
core and its data has no reset, so a core reset during an access ends it with an error or with the data of before the
reset, never with a reset value.

Two flags of the core cross to pclk through their own two-flop synchronizers.

=================  ===========  ===================================================================================
Flag               pclk reset   Use on the pclk side
=================  ===========  ===================================================================================
``core_ready``     0            STATUS[0]; a core access that starts or waits unsent while it reads 0 ends with
                                ``apb_pslverr``
loaded flag        1            the whole configuration is sent while it reads 0
=================  ===========  ===================================================================================

STATUS[0] therefore reads 0 from an APB reset until two pclk edges after the pclk reset flop releases. After a core
reset it lags. ``core_ready`` clears at R+1, three to four clk edges after ``rst_n`` falls, and STATUS[0] follows two
pclk edges later. A core access that reaches the core in between is answered with an error by the core itself.

Counter reads (OCCUPANCY, CREDIT, RESIDUE) are pipelined in the core. When the csr takes the request it registers a
read select, each MM registers its own value next to its counters at the next edge, and the csr registers the OR of the
eight values at the edge after. The answer is therefore loaded three clk cycles later than that of an ERROR read, and
it holds the counter's value of the cycle after the request was taken. Unpipelined, this select ran 615 um and missed
the 952 ps bound of the crossing by 24.7 ps in the trial placement (runs/trial-placement.rst).

The word that a queue command returns is pipelined the same way. Each IM registers the word of the lane that the csr
requests, next to its banks, and the csr registers the OR of the eight words at the next edge. The request still drops
one edge after the lane's done reaches the csr, and the answer is loaded one edge after that, three clk edges after the
bank registers the word. Unpipelined, the 16-to-1 select ran 393 um and missed by 27.3 ps in a trial global route
(runs/trial-global-route.rst).

The APB slave takes an access on ``apb_psel`` whenever it holds none, so an access whose setup phase fell inside an
APB reset is taken in its access phase once the reset ends. All crossing paths are bounded to 952 ps without a hold
check.

Modes, scan and clock gating
============================

=====  ===============  ===============  ==============================================================
Mode   clk              pclk             Held by case analysis
=====  ===============  ===============  ==============================================================
func   952 ps           10 ns            ``test_mode`` = 0, ``scan_en`` = 0
shift  5 ns (200 MHz)   5 ns (200 MHz)   ``test_mode`` = 1, ``scan_en`` = 1
=====  ===============  ===============  ==============================================================

Full scan uses 17 chains: chains 0 to 15 on ``clk`` and chain 16 on ``pclk``, so no chain crosses a clock. Scan flops
replace the flops after the floorplan, and the chains are stitched by location after global placement into lengths
as near equal as the placement allows. A synchronizer's first stage is followed in its chain by its own second stage,
so its output feeds nothing else, and no chain ends on a first stage. ``scan_in`` and ``scan_out`` are on the west edge,
and the RTL ties ``scan_out`` low until stitching.

Wide registers that load on a valid are clock gated through ``msd_icg`` (ICGx1_ASAP7_75t_R): the lane's descriptor
stages and the insert-queue entries. View registers and counters load each cycle and are not gated. The test enable of
all gates is ``test_mode``, so all gates are open in shift.

Sizing parameter
================

``LANES`` is the number of pick lanes per IM. The RTL supports 2 and 1, and the block is built with 2.

====================  =================================  =================================================
Item                  LANES = 2                          LANES = 1
====================  =================================  =================================================
pick lanes            16, lane ``j`` of IM ``i`` on      8, lane ``i`` serves both links of IM ``i``
                      link ``2i + j`` and bank ``j``
tokens                to the lane of each link           lane ``i``'s token to link ``2i + phase``, phase
                                                         toggles every cycle
queue ports           one per bank                       one port, bank ``class[0]``
MM port select        16:1                               8:1
lane buses            16                                 8
throughput            16 per cycle, speedup 2.69         8 per cycle, speedup 1.34
====================  =================================  =================================================

The last trial synthesis gave 123,040 cells at LANES = 2 and 90,062 at LANES = 1, macros included
(runs/trial-synthesis.rst). One lane saves 27% of the cells rather than the 40% that the requirements expect, since the
residue engines, counters and MM ports do not scale with lanes. One lane is nearer the estimate of 80,000 cells, but it
takes 8 descriptors per cycle and cannot meet the 16 per cycle that this specification and its locked goal ask, so
``LANES`` stays 2. The same record notes that the sign-off run is known to fit the build machine up to about 110,000
synthesized cells in one level, which two lanes exceed by 12%.

Planned size
------------

The requirements estimate about 80,000 cells. At ``LANES = 2``, which 16 descriptors per cycle need, the block
synthesizes to 132,117 cells, 20 macros included (``make synth`` at 7880cda, unchanged since 33c428f), so the
planned size is the measured one. The table splits it by unit. Registers and macros count in the unit that their
instance name gives, inverters behind a register's QN in that register's unit, and every other cell in the unit
of the first register, macro or output port that it reaches. ``scripts/unit_cells.py build/msd/synth.v`` makes
the table.

========================  =========  =============  ======  =======
Unit                      Registers  QN inverters   Other   Cells
========================  =========  =============  ======  =======
residue engines (8)       10,672     4,007          37,744  52,423
pick lanes (16)           8,928      5,981          10,340  25,249
queue state (8)           4,432      3,490          9,802   17,724
MM ports (8)              1,328      1,312          10,631  13,271
allocator                 1,368      525            9,574   11,467
MM counters (8)           808        265            4,865   5,938
input ports (8)           800        784            958     2,542
CSR and APB               645        528            1,259   2,432
queue answer registers    512        0              512     1,024
output ports              0          0              35      35
resets and synchronizers  6          6              0       12
total                     29,499     16,898         85,720  132,117
========================  =========  =============  ======  =======

Three things put the design above the estimate. The registers number 29,499 against the 17,000 that the estimate
assumed, most of them in the residue engines' insert queues and masks and in the lanes' descriptor stages and
mark history. ASAP7 has no flop with a true output, so 16,898 inverters follow the registers' QN pins. The residue
engines' span and release logic (37,744 cells) and the MM ports' 16:1 lane-bus select (10,631) are wider than
the estimate allowed for. Scan adds no cells, since each register becomes a scan flop of its own.

The routed layout holds 156,365 standard cells besides fillers, decaps and taps (``make final``,
runs/hold-buffers.rst), 24,268 more than the 132,097 that synthesis maps: the clock trees, 7,304 hold buffers and
delay cells, the ports' buffers and repair. The locked ``cells`` limit of 160,000 is the ceiling of sign-off's
``size`` check, which bars 1.5 times it, and the synthesized count stays below it.

Floorplan
=========

Outline
-------

The outline was sized from the first trial synthesis at LANES = 2 (runs/trial-synthesis.rst), in place of the earlier
estimate of 12,000 um2 (about 80,000 cells) and a core of 395 x 79 um.

=============================================  ======================================  ===========================
Item                                           Area (um2)                              Source
=============================================  ======================================  ===========================
16 queue macros                                16 x 8.36 x 33.6 = 4,494                LEF
4 residue macros                               4 x 8.36 x 28.0 = 936                   LEF
20 macros, as synthesis counts them            5,320                                   runs/trial-synthesis.rst
standard cells, first synthesis (121,366)      17,482                                  runs/trial-synthesis.rst
core at 56% utilization                        (17,482 + 5,320) / 0.56 = 40,718        flow/config.mk
core on the 2.16 um grid of rows and pins      453.6 x 90.72 = 41,151                  flow/config.mk
=============================================  ======================================  ===========================

The first core was 5:1, 453.6 by 90.72 um, cut into eight slices of 56.7 um. Slice ``i`` serves IM ``i`` on the north
edge and MM ``i`` on the south edge. Cells and macros fill 55.4% of it at the first synthesis and 56.2% at the last
(17,790 um2 of cells). The scan flops, swapped in after the floorplan, add about 2,100 um2, and the floorplan check
measured 60.5% against 56 +- 1. The core was therefore enlarged to 486.0 by 97.2 um (slices of 60.75 um), which
holds 56.1% at the floorplan (runs/global-route-56.rst). The die adds 2.16 um of margin on the north, east and west
and 4.32 um on the south, where the MM ports' wires pass under the residue macros (runs/global-route-zero.rst), so
it measures 490.32 by 103.68 um.

Bands and macros
----------------

======  ==============  ==========================================================================================
Band    Height (um)     Contents
======  ==============  ==========================================================================================
north   33.6            two queue macros per slice, link registers, lanes, queue logic; 60% utilization at most
middle  29.1            bundle stages (E2 to E5), allocator at the centre, csr core side at the west
south   28.0            residue macros, MM ports, counters, residue engines
======  ==============  ==========================================================================================

The queue macros (8.36 x 33.6 um) sit flush with the north edge at the two edges of each slice, with pins toward the
slice centre. The macro pins are on the west side of the LEF, so the right macro of a slice is placed R0 and the left
one mirrored (MY), and neighbouring slices put theirs back to back. The residue macros (8.36 x 28 um) sit flush with the
south edge at the centres of slices 1, 3, 5 and 7. The macro in slice ``2k+1`` serves MM ``2k+1`` of its own slice
and MM ``2k`` of the slice to its west. No vertical cut crosses macros in both bands. The macros obstruct M1 to M4 over
their whole area and have their supply pins on M4. Macro bottom edges lie on a multiple of 0.048 um, which puts every
macro pin on an M4 track.

In the north band each slice has ``56.7 x 33.6 - 2 x 280.9 = 1,343`` um2 between its macros. At 60% that leaves 806 um2
of cells per slice for two link registers, two lanes and the queue logic, so the descriptor stages of the lanes from E2
on go to the middle band. The north band measured 60.3% after placement against 60% (``scripts/check_bands.tcl``,
signoff/pending), since a partial placement blockage there was refused by the detailed placer's row check
(runs/trial-placement.rst).

The allocator is placed freely. A placement region that held its registers at the centre kept the slack the same
within noise and multiplied the global route overflow by five (runs/allocator-region.rst).

Pins
----

======  ===================================================  ====================================================
Edge    Ports                                                Placement
======  ===================================================  ====================================================
north   ``im_*`` (800)                                       link ``2i + j`` in slice ``i``, between its macros
south   ``mm_*``, ``mm_credit`` (1,616), ``clk``, ``rst_n``  MM ``m`` in slice ``m``, clear of the residue macro;
                                                             ``clk`` and ``rst_n`` at the middle
east    ``om_credit`` (64)                                   below the north band, since the macro there blocks M4
west    ``apb_*``, ``pclk``, ``presetn``, scan (119)         below the north band
======  ===================================================  ====================================================

Track budget per cut
--------------------

Each lane bus reaches all eight MM ports, and the broadcast reaches all lanes, so both run the full length on the
horizontal layers M2, M4 and M6. A cut near the centre carries about:

=======================================  =======  ==========================================================
Wires                                    Count    Note
=======================================  =======  ==========================================================
16 lane buses of 73 bits                 1,168    48 desc, 20 link, link valid, 4 src
broadcast                                112      14 bits per MM
requests                                 192      12 bits per lane (valid, first choice, cover mask)
tokens                                   16
grants                                   80       5 bits per MM port
OM credits                               32       bits of MMs 0 to 3, which lie west of the cut
total                                    1,600
=======================================  =======  ==========================================================

Five bits of each link word are constant zero and the source link of a lane bus is a constant of the lane, so synthesis
leaves 64 routed bits per bus and about 1,460 wires. The csr adds its configuration (83 bits) and the counter read
data, which each MM reduces to its own registered value.

The first global route of the two-lane placement (runs/trial-placement.rst, last RTL, layer adjustment 0.25) gives, at
vertical cuts, the nets whose routing guides cross the cut on a horizontal layer against the tracks there that are free
of macros and straps:

=====================  ========  =====================  ======================  ==============
Cut                    x (um)    M2 nets / tracks       M4 + M6 nets / tracks   M4 + M6 used
=====================  ========  =====================  ======================  ==============
centre, queue column   229.0     550 / 1,383            1,587 / 2,660           60%
queue column 1|2       115.6     691 / 1,383            1,536 / 2,660           58%
queue column 5|6       342.4     400 / 1,383            1,318 / 2,660           50%
residue, slice 3       200.6     697 / 1,507            1,730 / 2,776           62%
residue, slice 5       314.0     704 / 1,507            1,664 / 2,776           60%
open, slice 2          143.9     750 / 2,126            1,770 / 3,360           53%
open, slice 6          370.7     502 / 2,126            1,105 / 3,360           33%
=====================  ========  =====================  ======================  ==============

No cut is over its capacity, and the centre cut is near the estimate of 1,460 wires. The overflow (2,914 at that
route, 3.2% of the die above 100%) lies in the south band beside the residue macro of slice 5, where the ports,
counters and residue engines of two MMs meet their shared macro, and on M6 in general. M2 carries 400 to 750 of the
long wires at each cut.

Placement timing
----------------

Detailed placement of the last placed RTL reaches a worst slack of -33.4 ps (total -335.2 ps) at the slow corner with
``scan_en`` held low, against the placement goal of -48 ps, and 138,982 cells with 7.2% SLVT (runs/trial-placement.rst).
Its failing paths are of four kinds:

==========================================  ===========  ===================================================
Path                                        Slack (ps)   State
==========================================  ===========  ===================================================
grant to residue insert queue               -33.4        open; push from the port's E6 registers proposed
counter read select in the csr              -24.7        pipelined since, not placed again
pick loop in lane 14                        -14.0        shortened since (see Picks)
allocator round 3 to ``gnt_lane``           -10.6        open; one-hot grants proposed
==========================================  ===========  ===================================================

A residue push one cycle later would lengthen the residue window by one cycle, so ``rspace`` and its limits
(``RES_SPAN_LIMIT``, ``RES_QUEUE_LIMIT``) would be derived again for two more residue-bound cells in flight.

Metal stack and power grid
==========================

The build derives a seven-metal technology from the installed kit by removing M8, M9, V7 and V8 with their vias,
tracks and RC, and nothing else, so the kit's DRC and LVS decks apply unchanged. Signals route on M2 to M7.

=====  ===========  =====================================  ============  ==========================================
Layer  Direction    Use                                    Strap share   Straps (VDD and VSS alternate)
=====  ===========  =====================================  ============  ==========================================
M1     vertical     cell rails (followpins)                rails         0.018 um on every row edge
M2     horizontal   cell rails, local signals              rails         0.018 um on every row edge
M3     vertical     signals                                none
M4     horizontal   signals, macro supply pins             none
M5     vertical     straps over the core and the macros    15% at most   0.12 um, 2.7 um pitch for each net
M6     horizontal   straps                                 15% at most   0.288 um, 5.76 um pitch for each net, one
                                                                         more at each core edge
M7     vertical     straps, the block's supply pins        30% at most   0.544 um, 4.32 um pitch for each net
=====  ===========  =====================================  ============  ==========================================

The block's supply pins are squares of strap width at both ends of every M7 strap, on the north and south die
edges. The stack has no layer above M7 and the abstract obstructs M7 over the outline, so the chip grid joins the
straps there by abutment and nowhere else, and the supply runs up to 52 um along the straps to the middle rows.
Each macro connects its M4 supply pins to the M5 straps that cross it.

The block's share of the IR-drop limit is the whole 3% per rail (21 mV at the typical 0.7 V), measured from the M7
strap ends at the north and south die edges, which are the only points the chip grid can reach. The chip grid's own
drop up to those ends is the chip's and adds to it.

Sign-off judges the drop at the power of the workload run, with 1.0 mW added for each of the 20 macros, and the
project's script reports the strap share per layer. Power and drop are estimates because the macros have
typical-only models.

The M5 and M6 pitches were halved and cut by a third after a static estimate of the first routed layout dropped
6.2% on VDD, at the residue macros and along the cell rails (runs/first-route.rst). Measured from the strap ends,
that grid dropped 5.1% on either rail, so the M7 pitch went from 10.8 to 4.32 um and an M6 strap was added at each
core edge, which brought the drop to 2.50% on VDD and 2.60% on VSS (runs/ir-edge-feed.rst).

Clock plan
==========

The ``clk`` pin is at the middle of the south edge. Its tree spans 453.6 um, at most about 227 um along the long axis
and 90.72 um across, and serves the registers (27,532 at the last synthesis, runs/trial-synthesis.rst), the 224 clock
gates and the 40 clock pins of the 20 macros. The macro clock pins (``rclk``, ``wclk``) are on the pin side of each
macro near its north end. The tree runs a trunk along the middle band with a branch per slice into each band.

Port registers (link registers and ``im_ready`` in the north band, ``mm_*`` output registers and the credit input
registers in the south band) must arrive within 30 ps of their mean clock arrival, or 5% of the period (47.6 ps). The
clock tree aims at 30 ps, which meets both. The ``pclk`` tree is small and confined to the west end. Insertion delay and
skew come from clock tree synthesis and are recorded in runs/.

The built tree (``flow/cts.tcl``, ``flow/trunk.tcl``) is a trunk of BUFx16f buffers along the middle band with one
tap per slice. Each tap drives its slice's tree, bounded to 20 ps of skew, and the taps are delayed to a common
latency, first on placement wires and again after a first global route. The macros' clock pins are taken off the
net while the trees are built and hung on a buffer beside the nearest leaf afterwards. The scan chains are stitched
again after the tree so that neighbours in a chain share a clock leaf (runs/global-route-zero.rst).

Constraints by mode
===================

Port budgets count from the mean clock arrival over every register of the port's clock, which the port registers
match within 30 ps. Drivers are BUFx4_ASAP7_75t_R and loads 4 fF. Both modes derate cells and nets by 5%, and the
macros, which have only a typical view, by 10%. Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, and
hold also closes at the fast corner.

=========================================  ==============  ================  ============================================
Ports                                      func            shift             Margin in func
=========================================  ==============  ================  ============================================
``im_valid``, ``im_desc`` in               420 ps          2 ns              502 ps to a link register at the edge
``im_ready`` out                           380 ps          2 ns              542 ps from the register and the reset AND
``mm_*`` out                               380 ps          2 ns              542 ps from the output registers
``mm_credit`` in                           400 ps          2 ns              522 ps to the counters of the slice
``om_credit`` in                           520 ps          2 ns              402 ps, up to 454 um to slice 0
``apb_*``                                  5 ns            2 ns              on pclk
``scan_en``, ``test_mode``, scan 0 to 15   476 ps          2 ns              held by case analysis in func
``scan_in[16]``, ``scan_out[16]``          5 ns (pclk)     2 ns (pclk)
``rst_n``, ``presetn``                     952 ps max      2 ns              asynchronous in func
=========================================  ==============  ================  ============================================

The margins subtract the budget and the setup uncertainty from the period, and leave the register's setup time
and skew to the path. The ``om_credit`` path is the longest input path. A credit counted one cycle late is
conservative, so a relay register at the east edge would change no reserve if placed timing asks for one.

Timing exceptions, each with its reason in the constraint file: the two resets are bounded to 952 ps from their ports
without a hold check, and all paths between ``clk`` and ``pclk`` are bounded to 952 ps without a hold check, because
they cross through the handshake above.

The 1.10 GHz grade
==================

Release 2.0 is a faster grade of release 1.2: the same RTL, laid out again with ``clk`` at 909 ps (1.10 GHz) on the
same outline, pins and power grid, so that it replaces 1.2 in the chip unchanged. It is deferred while release 1.3
mends the faults of 1.2, and the figures of this section are those of its last run, at 43c2014, on the grid of 1.2. At 909 ps the dispatcher's 16
descriptors per cycle are 17.6 G descriptors/s, a speedup of 16 x 1.10 / 6.25 = 2.82 over the line rate (2.69 at
952 ps). Latencies stay at 7 cycles for dispatch and 3 for credits, so in time they shorten by 4.5%.

The port budgets stay in picoseconds, because they stand for the wires and the neighbours' registers outside the
block, which do not get faster. Every path from or to a port therefore loses the whole 43 ps inside the block.
``constraints/grade_func.sdc`` and ``constraints/grade_shift.sdc`` set the period to 909 ps and read the constraints
of release 1.2, whose one-period bounds on the resets and on the ``clk``-``pclk`` crossings follow it. ``pclk``
stays at 100 MHz and shift at 5 ns. Uncertainty, derates, drivers and loads are unchanged, and hold closes at the
fast corner as before.

=========================================  ==============  ========================  ========================
Path                                       Budget          In-block share at 952 ps  In-block share at 909 ps
=========================================  ==============  ========================  ========================
``im_valid``, ``im_desc`` to a link        420 ps          502 ps                    459 ps
register
``im_ready`` out                           380 ps          542 ps                    499 ps
``mm_*`` out                               380 ps          542 ps                    499 ps
``mm_credit`` to the slice's counters      400 ps          522 ps                    479 ps
``om_credit`` to the slice's counters      520 ps          402 ps                    359 ps
pick loop in a lane, register to register  one cycle       922 ps                    879 ps
allocator rounds, residue insert           one cycle       922 ps                    879 ps
``rst_n``, ``presetn``; ``clk``-``pclk``   one period      952 ps                    909 ps
``apb_*``, scan chain 16                   5 ns on pclk    unchanged                 unchanged
=========================================  ==============  ========================  ========================

Each share is the period less the budget and the 30 ps of setup uncertainty, and leaves the register's setup time
and the clock skew to the path. The pick loop is the one loop of the design that must close in a single cycle: the
lane's registered view and marks, the cover test, the least-level pick over eight 4-bit levels and the new mark
(Picks). Its share falls from 922 to 879 ps. The ``om_credit`` inputs keep the smallest share of any port, 359 ps for
up to 454 um of wire to slice 0. Port registers still arrive within 30 ps of the mean, which at 909 ps is 3.3% of
the period.

Verification
============

The self-checking testbench (``tb/msd_tb.sv``, files in ``tb/msd_tb.f``) checks the RTL against a reference model
(``tb/msd_ref.sv``) written from this specification and the interface. The model watches the ports and predicts the
dispatch contents, link words, copy sets, counters and release order exactly. The MM that takes a descriptor is the
allocator's choice, so the model holds it to the capacity, credit and residue rules, and the bench holds a link
that sends alone to the least-level pick (``one_mm``). It also checks the APB
answers, the port behaviour in and after each reset, and every counter read against the values that the counter held
during the access.

The bench drives the IMs, MMs and OMs and an APB master, and takes ``+test=NAME`` and ``+seed=N``. Sign-off allows
twelve runs, so ``+test=full_mm,one_mm`` and ``+test=residue,release`` each run two tests, the second from a core reset
of the drained switch and with its own credit probe. Every run measures the credit latency with a credit probe first,
then runs its case, drains the switch and reads the counters back. It prints ``FIGURE dispatch_latency`` and
``FIGURE credit_latency``, the largest seen in that run counted as in the pipeline section, and the workload run also
prints ``FIGURE descriptors_per_cycle`` over 3,000 cycles at full load after 400 cycles of warm-up.

===================  ===============================================================================================
Run                  Case
===================  ===============================================================================================
workload             every link at full load, fanouts of one to three OMs, counter reads during traffic
random               seeds 1 and 2: five phases of random links, settings, delays, wrong classes, fanout
                     mismatches and APB accesses of every kind
silent_om            OM 5 in every fanout returns no credit, then returns them
full_mm              MM 7 at capacity 60 holds every cell and alone has credit to OM 4
one_mm               every lane picks MM 3 first, links 0 and 9 carry fanout {6} that only MMs 3 and 4 cover; then
                     bursts of three from one link alone, with one MM empty and three cells in the others, must land
                     on an MM of least level
residue              every MM at a pool of 2 credits toward OM 2, with slow returns
core_reset           two core resets in mid-traffic with a counter read and a queue clear in flight; since release
                     1.2 also a short core reset with a counter read that reaches the core before it is ready
apb_reset            APB resets during a queue clear, after a configuration write and in mid-traffic during a
                     CAPACITY read; since release 1.1 every setting is read back after each reset and checked
                     against the core's values, and reads follow writes at once; since release 1.2 CAPACITY[7] at
                     128 with MM 7 filled, an APB reset alone in traffic, one write of CAPACITY[6], and a core
                     reset after an APB reset
wrap                 every link on one queue past the sequence wrap, then queue reads and a clear
queue_ops            queue reads and clears in traffic, wrong classes, fanout mismatches, pointer reuse
release              full residue rings with credits held at exactly RELEASE_MIN - 1, then RELEASE_MIN, exact
                     RESIDUE and CREDIT reads, round-robin releases over three OMs
reset_during_access  core accesses (OCCUPANCY reads, QUEUE_CMD and ERROR writes, one read held behind a
                     configuration transfer) cut by core resets of 2,000 cycles or more, 1 to 23 cycles after their
                     setup phase; each ends with ``apb_pslverr`` and data 0 within 5 pclk cycles of ``rst_n``
                     falling, and the next access after the reset is answered normally
hot_om_order         seed 1: every link at full load, each queue with one random OM and a hot OM that every
                     queue shares, OMs that deliver each queue in ``seq`` order and return credits only after
                     delivery; the switch must not stop and must drain, and the run prints ``FIGURE residue_wait``
===================  ===============================================================================================

Of the 50 mutants that sign-off draws, 30 of 30 over all modules and 17 of 20 in control logic are caught, in release
1.0 and in the patched copies of releases 1.1 and 1.2 alike. The three
that survive change nothing that the ports can show:

==========================================================  ===============================================================
Survivor                                                    Reason
==========================================================  ===============================================================
``msd_pick_lane.sv:300``, lane 7 ``stage1_src[0]`` at 1     equivalent: lane 7 serves link 7, whose number has bit 0 set,
                                                            and stage 1 loads it before any later stage reads it
``msd_residue.sv:122``, MM 0 ``first_open`` at 1            the insert queue is full only in cycles with a pop, so a
                                                            grant always finds a free slot; the queue does reach all 16
                                                            slots in ``silent_om`` and ``release``, so the limit of 16 in
                                                            the residue-space rule has no margin
``msd_csr.sv:260``, ``answer & config_active`` at 1         sends one more configuration transfer, with the same
(line 241 in release 1.0)                                   settings, right after the one that follows a core
                                                            reset; since release 1.2 it carries no written flag,
                                                            so the core loads nothing from it
==========================================================  ===============================================================

The credit and residue protocol and the counter pipeline are model-checked in Murphi (``model/``). doc/models.rst
describes both models, their results and what each leaves out. Neither has queue state, ``mm_link``, resets or APB,
and the pipeline model has one OM, so these rest on the testbench. The review table (doc/design_review.rst) gives the
runs and model checks that cover each finding.

================  ===============================  ===================================  ===============================
Target            Limit                            Result                               Recorded by
================  ===============================  ===================================  ===============================
throughput        16 descriptors per cycle         16.000                               workload run
dispatch latency  7 cycles                         7 in each of the twelve runs         every run
credit latency    3 cycles                         3 in each of the twelve runs         every run
clk               952 ps at SS, 0.63 V, 100 C      +33.2 ps in the routed layout        sign-off ``slack``
hold              0 ps at FF                       +6.7 ps in the routed layout         sign-off ``slack``
shift             clk and pclk at 5 ns             setup +278.5 ps, hold +6.7 ps        sign-off ``slack``
SLVT share        28% of cells                     8.32%                                ``scripts/check_vt.tcl``
utilization       56% at floorplan                 56.18%                               ``scripts/check_floorplan.tcl``
north band        60%                              56.63% placed, 62.40% routed         ``scripts/check_bands.tcl``
IR drop           3% per rail                      VDD 2.55%, VSS 2.65% from the        sign-off ``ir`` (estimate)
                                                   strap ends
strap share       M5, M6 15%, M7 30%               13.62%, 11.19%, 29.37%               ``scripts/check_straps.tcl``
top layer         M7, no shape above               none above M7                        sign-off, the project's script
================  ===============================  ===================================  ===============================

The layout figures come from the clean ``make signoff`` of release 1.3 at ff55c85 and its own checks
(runs/release-1.3.rst).

RTL freeze
----------

The RTL was frozen at commit 33c428f for release 1.0. Releases 1.1 and 1.2 changed it through the patches of their
ECOs, for review findings S8, V3 and V1, and release 1.3 holds those changes in ``rtl/`` and changes it for T5 and T6,
each with a bench run that fails without the change. A later change needs a reason from a report, a review or a
failing test, which its commit message names.

``msd`` is one flat level with no hardened block inside, so there is no flat timing across a hierarchy to run. Its
share of the IR-drop limit is set out under Metal stack and power grid.

Power and drop are estimates because the macros have typical-only models, and timing through the macros rests on the
same models.
