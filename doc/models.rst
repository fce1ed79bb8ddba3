Protocol models
===============

The credit and residue protocol and the dispatch pipeline that reads and writes the counters are checked with two
Murphi models in ``model/``. ``make model`` (``make -C model``) generates the C verifier of each with the model checker,
compiles it with ``-O2 -mcx16``, runs it on two threads under a limit of 300 s, and fails on any error, time-out or
missing constant. Build products go to ``BUILD`` (default ``../build/model``).

Message model
-------------

``model/credit.m`` holds the dispatcher, two MMs and two OMs at one credit per MM and OM, two buffer cells per MM,
two residue entries per MM and three cells in flight. Dispatches carry their copy set, which is decided from the
exact credit counter. Uncovered fanout enters the residue table, releases go out oldest entry first for each OM,
MMs return ``mm_credit`` when a cell's last copy is sent, and OMs return ``om_credit`` at any time after a copy
arrives. An MM that receives a dispatch for a cell it holds, or a release for a cell it does not hold, outside the
fanout or for a copy already sent, stops the check. It checks that no buffer, counter or pulse count goes below zero
or above its size, that every copy is delivered exactly once before its cell is freed, that no state is stuck, and
that from every state all cells can drain with every counter back at its reset value.

Decisions taken in the model:

- ``mm_*`` and ``mm_rel_*`` towards one MM form one ordered channel, since both leave from output registers with
  the same latency and a release always follows its dispatch. An MM must not reorder them.
- The release threshold is a timing rule, so here a release only needs one credit. ``pipeline.m`` checks the
  threshold of 5.
- Dispatch needs residue space even when the descriptor is covered, as the token rule does.
- The MM buffer is bounded in this model by the residue table as well as by the occupancy counter, because the
  channel keeps order. An MM buffer smaller than ``CAPACITY[m]`` still overflows (``mm_buffer_overflow.txt``).

Left out: timing, the insert queue (the residue table is one ordered list), queue state and ``mm_link``, resets,
APB, and more than one copy or release per step.

Pipeline model
--------------

``model/pipeline.m`` steps one clock edge per rule, with the edges and windows of the specification: allocator flag
register, token, ``im_ready`` register, link register, pick register with marks, allocator request register,
three allocation results, counter update with the exact copy decision at the port, residue insert, write and read
turns on alternate cycles, release chosen one cycle ahead at ``RELEASE_MIN``, head advance, and input registers for
``mm_credit`` and ``om_credit``. It is scaled down as follows, with the same edge counts and per-edge rates, so the
reserves keep their specified values.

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
input left.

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

Both models pass at the specified values. Each check was seen to fail once on a changed constant; ``make -C model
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
================================  ===================  ===================================  ==================================

``CREDIT_RESERVE`` = 16 also passes in the scaled model. The reserve only steers picks, since copies are decided
from the exact counter, so its margin costs residue entries and never safety. ``RELEASE_MIN`` = 5 and
``SPACE_RESERVE`` = 20 are the smallest values that pass.
