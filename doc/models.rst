Protocol models
===============

The credit and residue protocol, its interplay with OMs that restore queue order, and the dispatch pipeline that reads
and writes the counters are checked with three Murphi models in ``model/``. ``make model`` (``make -C model``)
generates the C verifier of each with the model checker, compiles it with ``-O2 -mcx16``, runs it on two threads under
a limit of 300 s, and fails on any error, time-out or missing constant. Build products go to ``BUILD`` (default
``../build/model``).

Message model
-------------

``model/credit.m`` holds the dispatcher, two MMs and two OMs at one credit per MM and OM, two buffer cells per MM,
two residue entries per MM and three cells in flight. Dispatches carry their copy set, which is decided from the
exact credit counter. Port copies take any credit (``COPY_MIN`` = 1) as in release 1.2, because with one credit per
pool a floor would leave no port copy to check. The floor is checked in ``order.m``. Uncovered fanout enters the
residue table, releases go out oldest entry first for each OM, MMs return ``mm_credit`` when a cell's last copy is
sent, and OMs return ``om_credit`` at any time after a copy arrives. An MM that receives a dispatch for a cell it
holds, or a release for a cell it does not hold, outside the fanout or for a copy already sent, stops the check. It
checks that no buffer, counter or pulse count goes below zero or above its size, that every copy is delivered exactly
once before its cell is freed, that no state is stuck, and that from every state all cells can drain with every
counter back at its reset value.

Decisions taken in the model:

- ``mm_*`` and ``mm_rel_*`` towards one MM form one ordered channel, since both leave from output registers with
  the same latency and a release always follows its dispatch. An MM must not reorder them.
- Here a release needs one credit, and the OMs free a slot at any time. The release threshold then only matters
  for timing, which ``pipeline.m`` checks. Once OMs restore order it also decides progress, which ``order.m``
  checks.
- Dispatch needs residue space even when the descriptor is covered, as the token rule does.
- The MM buffer is bounded in this model by the residue table as well as by the occupancy counter, because the
  channel keeps order. An MM buffer smaller than ``CAPACITY[m]`` still overflows (``mm_buffer_overflow.txt``).

Left out: timing, the insert queue (the residue table is one ordered list), queue state and ``mm_link``, resets,
APB, and more than one copy or release per step.

Order model
-----------

``model/order.m`` adds OMs that deliver each queue in ``seq`` order. Two queues send their cells in ``seq`` order, each
cell to any MM with residue space. The dispatcher gives a cell a port copy toward OM ``o`` while
``credit[m][o] >= COPY_FLOOR + 1`` and puts the rest of the fanout in the residue engine of the MM. Dispatches are
decided one at a time, which gives port 1 the extra credit of the two-port rule when port 0 copies. A residue engine
releases its oldest visible entry for an OM while ``credit[m][o] >= RELEASE_MIN``. Dispatches and releases reach
the MM in one ordered channel, with the errors of ``credit.m`` for a message that the MM does not expect. The MM puts
each copy in a slot of the OM, which delivers the copy once every earlier ``seq`` of its queue has been delivered, and
only then returns ``om_credit`` to the pool of that MM.

The traffic is finite and every rule moves a cell, copy or credit forward, so every path ends. The model starts the
same traffic again once every copy is delivered and every credit is back. A state before that in which no rule can
fire is reported as a deadlock. The model also checks that no credit goes below zero or above its pool, that no copy
is sent twice, that the OM never holds more copies of an MM than its pool, and that every copy can still be
delivered from every state.

The ring of the residue engine is a list from which rows leave at the head only, once their mask is empty. Entries
past ``RES_RING`` wait in the insert queue, where the release search does not see them, and a dispatch needs a free
entry in ring or queue.

================  ===  ===  ======================  ===============  ====  ====================  =======  ========
Run               MMs  OMs  Fanout                  Cells per queue  Pool  Residue per MM        States   Time (s)
================  ===  ===  ======================  ===============  ====  ====================  =======  ========
order             2    1    {0}                     3                3     6 ring rows           112,994  3
order-small-pool  2    1    {0}                     3                2     6 ring rows           239,755  7
order-fanout      2    2    any, per queue          2                2     1 ring row, 1 queued  312,510  13
================  ===  ===  ======================  ===============  ====  ====================  =======  ========

Times are those of ``make model`` on two threads. All three run with ``COPY_FLOOR`` = 1 and ``RELEASE_MIN`` = 1. In
``order-fanout`` the oldest residue copy toward one OM can wait in the insert queue behind a ring row that waits for
the other OM.

Progress rests on the oldest residue copy of all engines and OMs, Z toward OM ``h`` at MM ``m``. Rows ahead of Z in
its ring are older and have empty masks, so the head passes them and Z is visible. Cells enter the engines in the
order of dispatch and a queue is dispatched in ``seq`` order, so every earlier cell of Z's queue has sent its copy
toward ``h``. Every copy older than Z waits only for older copies, so by induction on age all of them are delivered
and return their credits. The pool of ``(m, h)`` then holds only port copies younger than Z. A port copy is taken only
while ``COPY_FLOOR`` credits stay behind, so these hold at most ``CREDIT_POOL - COPY_FLOOR`` credits, and Z finds the
rest, which no port copy can take. Taking the oldest copy toward one OM alone is not enough, because that copy can
wait behind a ring row of another OM. The floor helps only if ``RELEASE_MIN <= COPY_FLOOR``.

Decisions taken in the model:

- Releases go to any OM that has a visible entry and credit, in any order. This includes the round robin of the
  design. Since the traffic is finite, an order that starves an OM into a deadlock would be a path of the model.
- A queue uses one link and the dispatch latency is fixed, so its cells reach the MMs in ``seq`` order.
- A copy goes straight into an OM slot, since a late arrival only delays the delivery, which the model may do anyway.
  ``om_credit`` keeps its own delay, because a late credit changes the copy decisions of later dispatches.
- The OM has exactly ``CREDIT_POOL`` slots for each MM. An OM that shares a smaller buffer between MMs is outside
  the model.

The deadlock needs no second MM. Port copies of later cells of a queue take the credits that return while an earlier
cell waits in the residue engine of the same MM, and the OM holds them behind that cell. Two MMs are kept so that the
copies of one queue are spread over MMs when the floor is checked.

Left out: timing (``pipeline.m`` checks the thresholds cycle by cycle), the MM buffer and occupancy, cells dispatched
with ``mm_link_valid`` low, ``seq`` wrap and queue clears, resets, and traffic without end. Larger sizes time out at
300 s on one thread: two OMs with three cells per queue, and one OM with four cells per queue, each past four million
states with two million still queued.

Pipeline model
--------------

``model/pipeline.m`` steps one clock edge per rule, with the edges and windows of the specification: allocator flag
register, token, ``im_ready`` register, link register, pick register with marks, allocator request register,
three allocation results, counter update with the exact copy decision at the port, residue insert, write and read
turns on alternate cycles, release chosen one cycle ahead at ``RELEASE_MIN``, port copies above ``COPY_FLOOR``, head
advance, and input registers for ``mm_credit`` and ``om_credit``. It is scaled down as follows, with the same edge
counts and per-edge rates, so the reserves keep their specified values.

=====================  ===========  ==============
Parameter              Design       Model
=====================  ===========  ==============
Lanes                  16           3
MMs (exact)            8            1, MM 1 as a neighbour that always has space and credit
OMs                    8            1
Ports per MM           2            2
Capacity               256          22
Level shift            4            2
Credit pool            32           20
Residue entries        64           8
Insert queue           16           16
rspace span limit      60           4
SPACE_RESERVE          20           20
CREDIT_RESERVE         18           18
RELEASE_MIN            5            5
COPY_FLOOR             0            0
MARK_WINDOW            6            6
=====================  ===========  ==============

It checks that occupancy never exceeds capacity, that no credit goes below zero, that the insert queue never
overflows under the rspace rule, that every descriptor with a token is placed, and that a descriptor placed inside
its cover mask leaves nothing for the residue.

Occupancy and credits together give more states than fit in 300 s, so the model runs once per counter. In
``pipeline-space`` the OM credits return at once, so the credit bit stays set and no residue is made. In
``pipeline-credit`` the ``mm_credit`` returns come at once, so the space flag stays set. Both are the worst case for
the counter not held, since its flag then never withholds a token. In both runs the first choice of every lane is
free (any MM), which covers every pick that the view and the marks can give. ``pipeline-picks`` runs the picks with
their marks from the view and the tie rotation, with both counters held; it is a single path, since it has no free
input left. ``pipeline-floor`` is ``pipeline-credit`` with the copy floor (``COPY_FLOOR`` = 1, ``RELEASE_MIN`` = 1,
``CREDIT_RESERVE`` = 18). It takes about 210 s on two threads (2,363,165 states), the longest run and the closest to
the limit. The reserve only steers the picks, and the run passes with 17 as well, so the model does not decide it;
the specification derives it.

Decisions taken in the model:

- The three allocation rounds are reduced to counts. Every request of one slot has the same cover mask, so only
  the number of placements at MM 0 matters. Rotating priorities and the least-occupied ranking are replaced by any
  split that the rounds allow.
- Tokens with one counted MM go to any two of the three lanes.
- A request is counted against the K that travelled with its token, four edges after the token.
- ``mm_credit`` may return any cell that the counter holds, one edge early at most, which only lowers occupancy.
- With one OM a release always takes the oldest pending entry, so the ring is kept as its span and the number of
  cleared entries at its head.

Left out: more than one OM (partial cover, masks over several OMs), queue state and ``mm_link``, class errors, APB
queue access and ``qa_hold``, idle links (every lane with a token sends), resets, and the picks with marks together
with either counter.

Results
-------

All runs pass at the values of the model. Each check was seen to fail once on a changed constant; ``make -C model
faults`` repeats all of them. Each counterexample is a directed test in ``tests/cases/``.

================================  ===================  ===================================  ==================================
Run                               Change               Failure                              Test case
================================  ===================  ===================================  ==================================
pipeline-space                    SPACE_RESERVE=19     occupancy above capacity             space_reserve_minus_one.txt
pipeline-space                    FLAG_STAGES=2        occupancy above capacity             flag_window_one_longer.txt
pipeline-space                    TOKENS_PER_MM=3      descriptor with a token not placed   tokens_exceed_slots.txt
pipeline-credit                   RELEASE_MIN=4        om credit below zero                 release_min_minus_one.txt
pipeline-credit                   RES_SPAN_LIMIT=5     insert queue overflow                residue_span_plus_one.txt
pipeline-credit                   CREDIT_RESERVE=13    covered placement left a residue     credit_reserve_low.txt
credit                            CLEAR_ON_RELEASE=0   release for a cell not held          credit_copy_released_twice.txt
credit                            COPY_MIN=0           om credit below zero                 credit_copy_without_credit.txt
credit                            MM_BUFFER=1          MM buffer overflow                   mm_buffer_overflow.txt
credit                            RELEASE_MIN=2        deadlock                             release_never_possible.txt
pipeline-floor                    COPY_FLOOR=0         om credit below zero                 pipeline_floor_zero.txt
order                             COPY_FLOOR=0,        deadlock                             order_release_min_1_2.txt
                                  RELEASE_MIN=2
order-small-pool                  COPY_FLOOR=0         deadlock                             order_floor_zero.txt
order                             RELEASE_MIN=2        deadlock                             order_release_above_floor.txt
================================  ===================  ===================================  ==================================

``CREDIT_RESERVE`` = 16 also passes in the scaled model. The reserve only steers picks, since copies are decided
from the exact counter, so its margin costs residue entries and never safety. ``RELEASE_MIN`` = 5 and
``SPACE_RESERVE`` = 20 are the smallest values that pass with port copies down to the last credit.

The first ``order`` fault is the copy rule of release 1.2 with its threshold scaled to the pool (5 of 32 there, 2 of 3
here). Order-restoring OMs deadlock the switch under that rule, because the OM fills the pool with copies that wait
for a cell in the residue engine, and the credit left is below the threshold. Lowering the threshold to one credit
without the floor still deadlocks at a pool of 2, where port copies take each returned credit before the release. A
floor of one credit with a threshold of 2 is the same trace one credit higher. ``COPY_FLOOR`` = 1 with ``RELEASE_MIN``
= 1 passes every run, and in ``pipeline-floor`` the release chosen a cycle early on one credit still finds that
credit, since the ports leave it.
