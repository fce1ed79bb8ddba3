=======================
Linsang-MSD interface
=======================

Conventions
===========

Link ``l = 2i + j`` is link ``j`` of IM ``i``. MM port ``p = 2m + k`` is accept port ``k`` of MM ``m``. Vectors are
index-major: the field of link ``l`` in ``im_desc`` is ``im_desc[48l +: 48]``, and the field of port ``p`` in
``mm_link`` is ``mm_link[20p +: 20]``. All signals are active high except the resets. Every ``clk`` port is registered
at its edge of the die, and its budget counts from the mean clock arrival over every register of its clock, which
the port registers match within 30 ps. Edges E0 to E7 are those of the pipeline table in the specification
(doc/plan.rst).

Ports
=====

Input modules (north edge, clk)
-------------------------------

===========  =====  ===  =======================================================================  ==============
Port         Width  Dir  Meaning                                                                  Budget (func)
===========  =====  ===  =======================================================================  ==============
im_valid     16     in   link ``l`` offers a descriptor                                           in 420 ps
im_desc      768    in   descriptor of link ``l`` at ``[48l +: 48]``                              in 420 ps
im_ready     16     out  link ``l`` accepts; a transfer happens at an edge with valid and ready   out 380 ps
===========  =====  ===  =======================================================================  ==============

``im_ready`` is registered one edge after the allocator's token and does not depend on ``im_valid``. An IM may hold
``im_valid`` and change the descriptor while ``im_ready`` is low.

Middle modules (south edge, clk)
--------------------------------

=============  =====  ===  ====================================================================  ==============
Port           Width  Dir  Meaning                                                               Budget (func)
=============  =====  ===  ====================================================================  ==============
mm_valid       16     out  port ``p`` carries a dispatch                                         out 380 ps
mm_desc        768    out  the descriptor, unchanged, at ``[48p +: 48]``                         out 380 ps
mm_src         64     out  link that sent it, at ``[4p +: 4]``                                   out 380 ps
mm_copy        128    out  OMs that get a copy at once, at ``[8p +: 8]``, a subset of fanout     out 380 ps
mm_link        320    out  link word, at ``[20p +: 20]``                                         out 380 ps
mm_link_valid  16     out  the link word is valid                                                out 380 ps
mm_rel_valid   8      out  MM ``m`` must send a copy of a held cell                              out 380 ps
mm_rel_ptr     160    out  pointer of that cell, at ``[20m +: 20]``                              out 380 ps
mm_rel_class   64     out  its class, at ``[8m +: 8]``                                           out 380 ps
mm_rel_src     32     out  its source link, at ``[4m +: 4]``                                     out 380 ps
mm_rel_om      24     out  the OM that gets the copy, at ``[3m +: 3]``                           out 380 ps
mm_credit      16     in   bits ``2m``, ``2m+1``: one cell each has left the buffer of MM ``m``   in 400 ps
=============  =====  ===  ====================================================================  ==============

Data outputs have no meaning while their valid is low.

Output modules (east edge, clk)
-------------------------------

=========  =====  ===  ============================================================================  ==============
Port       Width  Dir  Meaning                                                                       Budget (func)
=========  =====  ===  ============================================================================  ==============
om_credit  64     in   bit ``8m+o``: OM ``o`` returns one copy slot to the pool of MM ``m``          in 520 ps
=========  =====  ===  ============================================================================  ==============

APB (west edge, pclk)
---------------------

===========  =====  ===  ==========================================  =============
Port         Width  Dir  Meaning                                     Budget (func)
===========  =====  ===  ==========================================  =============
apb_paddr    12     in   byte address, bits [1:0] ignored            in 5 ns
apb_psel     1      in   APB3 select                                 in 5 ns
apb_penable  1      in   APB3 enable                                 in 5 ns
apb_pwrite   1      in   write                                       in 5 ns
apb_pwdata   32     in   write data                                  in 5 ns
apb_prdata   32     out  read data                                   out 5 ns
apb_pready   1      out  access ends                                 out 5 ns
apb_pslverr  1      out  access ends with an error                   out 5 ns
===========  =====  ===  ==========================================  =============

Clocks, resets and test
-----------------------

===========  =====  ===  ===========  ==========================================================  ===================
Port         Width  Dir  Edge         Meaning                                                     Budget
===========  =====  ===  ===========  ==========================================================  ===================
clk          1      in   south, mid   core clock, 952 ps in func, 5 ns in shift
rst_n        1      in   south, mid   core reset, low active, asynchronous                        952 ps max (func)
pclk         1      in   west         APB clock, 10 ns in func, 5 ns in shift, asynchronous
presetn      1      in   west         APB reset, low active, asynchronous                         952 ps max (func)
scan_en      1      in   west         scan shift enable, 0 in func                                476 ps, 2 ns shift
test_mode    1      in   west         test mode: clock gates open                                  476 ps, 2 ns shift
scan_in      17     in   west         chains 0 to 15 on clk, chain 16 on pclk                     see below
scan_out     17     out  west         chains 0 to 15 on clk, chain 16 on pclk                     see below
===========  =====  ===  ===========  ==========================================================  ===================

In func the scan ports of chains 0 to 15 have 476 ps on clk and those of chain 16 have 5 ns on pclk. In shift every
port has 2 ns each way.

Formats
=======

Descriptor
----------

The descriptor on ``im_desc`` is passed to ``mm_desc`` unchanged.

======  =======  ==============================================================================
Field   Bits     Meaning
======  =======  ==============================================================================
ptr     [19:0]   cell pointer in the IM buffer
fanout  [27:20]  bit ``o`` for OM ``o``; all zero is allowed and gives a dispatch with no copy
class   [35:28]  queue of the IM; link ``j`` must carry ``class[0] == j``
tag     [47:36]  not interpreted
======  =======  ==============================================================================

Link word
---------

``mm_link`` is ``{5'b0, seq[14:0]}``. ``seq`` is the number of the cell in its queue (source IM and class), counted from
0 after the queue was last cleared and wrapping at 2^15. ``mm_link_valid`` is 1 when the queue was updated: the class
matched the link and the fanout matched the fanout that the queue holds (or the queue was empty). Otherwise the cell is
dispatched with ``mm_link_valid`` low, has no place in the queue order, and sets a sticky bit in ``ERROR``. The MM
keeps the link word with the cell and passes it with every copy, and an OM delivers the cells of one queue in ``seq``
order.

Copy and release
----------------

``mm_copy[o]`` set means MM ``m`` sends a copy to OM ``o`` at once and one credit of ``(m, o)`` is used. The MM's
counters decide the copies of its two ports from the credit counter of the cycle before the dispatch, port ``2m``
first, and leave the last credit of each pool to releases:

* port ``2m`` copies to OM ``o`` if its fanout holds ``o`` and ``credit[m][o] >= 2``;
* port ``2m+1`` copies to OM ``o`` if its fanout holds ``o`` and ``credit[m][o] >= 2``, or ``>= 3`` when port ``2m``
  copies to ``o`` in the same cycle.

Every OM in ``fanout & ~mm_copy`` gets its copy later by a release, which is chosen when ``credit[m][o] >= 1``. A
release on ``mm_rel_*`` of MM ``m`` names the held cell by ``(mm_rel_src, mm_rel_ptr)``, with its class, and the OM
in ``mm_rel_om``. It uses one credit of ``(m, o)``. The MM sends
that copy and frees the cell after all its copies are sent, returning a ``mm_credit`` pulse.

Each OM of a cell's fanout gets exactly one copy, either in ``mm_copy`` or by one release, provided credits return.
Releases of one MM toward one OM follow the dispatch order on that MM (port 0 before port 1 in one cycle). A release of
a cell comes at least three cycles after its dispatch. MM ``m`` releases at most once every two cycles, and MMs ``2k``
and ``2k+1`` never release in the same cycle.

Credits
-------

``mm_credit`` and ``om_credit`` are pulses, each counted once per cycle in which it is high. They are sampled at E0 and
counted at E1. The environment returns no more ``mm_credit`` pulses for MM ``m`` than cells dispatched to it, and no
more ``om_credit`` pulses for ``(m, o)`` than copies sent to OM ``o`` from MM ``m``, port copies and releases together.
An OM may keep a copy in its slot until every earlier cell of the copy's queue has been delivered, and return the slot
when it delivers the copy, so it needs no reorder storage outside the pools. The dispatcher relies on one bound
``D`` that the OM and the MM set together: the slot of a copy returns on ``om_credit`` at most ``D`` cycles after
the copy is sent (in ``mm_copy`` or by a release) once every earlier copy of its queue toward that OM has been sent.
``D`` covers the MM's forwarding, the flight, the OM's wait for earlier copies in flight, its delivery and the return.
With it every copy is delivered, and a release comes at most ``(K + 1) x (16 + D)`` cycles after the dispatch, where
``K`` is the number of copies, toward any OM, that the residue engines hold for older cells at the dispatch.
Credits count only for cells dispatched since the last core reset. A pulse counts only if the core's ready flag was
set at the edge that sampled it, so a pulse sampled while the core is not ready (in reset, or clearing its banks and
loading its configuration after a reset) is dropped. No cell is then in the switch, so no credit can be owed.

Register map
============

Byte addresses, 32-bit registers, unused bits read 0. Registers in the pclk domain answer with no wait state. Core
accesses cross to the core and wait for its answer. LEVEL_SHIFT and CAPACITY are written in the pclk domain and read
from the core (release 1.1).

=================  ============================  ==========  ======  =====================================================
Address            Name                          Access      Domain  Fields
=================  ============================  ==========  ======  =====================================================
0x000              ID                            RO          pclk    0x4D534401
0x004              STATUS                        RO          pclk    [0] core ready, synchronized to pclk, 0 in and
                                                                     after an APB reset; [1] configuration transfer
                                                                     pending or in progress
0x010              LEVEL_SHIFT                   RW          both    [2:0] level shift, default 4
0x020 + 4m         CAPACITY[m]                   RW          both    [9:0] cells counted for MM ``m``, default 256
0x040              QUEUE_CMD                     WO          core    [2:0] IM, [10:3] class, [16] 1 clear, 0 read
0x044              QUEUE_DATA_LO                 RO          pclk    [31:0] of the old word of the last queue command
0x048              QUEUE_DATA_HI                 RO          pclk    [63:32] of that word
0x100 + 4m         OCCUPANCY[m]                  RO          core    [9:0] occupancy counter of MM ``m``
0x200 + 4(8m+o)    CREDIT[m][o]                  RO          core    [5:0] credit counter of MM ``m`` toward OM ``o``
0x300 + 4m         RESIDUE[m]                    RO          core    [6:0] span, [20:16] queued entries
0x320              ERROR                         RO, W1C     core    [15:0] class error per link, [31:16] fanout
                                                                     mismatch per link
=================  ============================  ==========  ======  =====================================================

Rules that the map alone does not give:

* A write to LEVEL_SHIFT or CAPACITY completes at once, sets STATUS[1], and is sent to the core afterwards. The core
  uses a value from the cycle after it loads the transfer. STATUS[1] reads 0 again once every completed write has
  been loaded. Until STATUS[0] reads 1 after a core reset, STATUS[1] is free.
* Release 1.1: a read of LEVEL_SHIFT or CAPACITY[m] is a core access. It returns the value that the core uses at the
  cycle after it takes the access, and the core answers it as late as a counter read. A read that ends without
  ``apb_pslverr`` therefore never returns a value that the core does not use.
* Release 1.1: a configuration transfer that is wanted when the channel falls idle goes ahead of a waiting core
  access. A core access therefore waits for at most the transfers of writes that completed before it, and every read
  of LEVEL_SHIFT or CAPACITY after a completed write returns the written value. (Release 1.0 sent the access first,
  so back-to-back core accesses could hold a write back indefinitely.)
* Release 1.2: a write changes its own setting in the core and no other. The transfer carries the slave's nine
  settings with a written flag for each, set by a completed write and cleared when a transfer takes it, and the core
  loads only the flagged settings. After an APB reset alone every setting in the core therefore keeps its value until
  software writes that setting. (Releases 1.0 and 1.1 loaded all nine from every transfer, so the first write after
  an APB reset also sent the slave's defaults for the other eight.)
* The first transfer after a core reset loads all nine settings, flagged or not, from the slave's copies: the value
  last written since the last APB reset, or the default where none was. A setting that has not been written since the
  last APB reset therefore returns to its default at the next core reset. After an APB reset, software reads back each
  setting that differs from its default and writes it again before a core reset can occur. Since a write changes only
  its own setting, this can be done in traffic. A write is in use once STATUS[1] reads 0.
* A QUEUE_CMD write ends when the lane has read the word (and cleared it for a clear), and the old word is then in
  QUEUE_DATA. The word is registered in its IM and once more in the slave, so the core answers three clk cycles after
  the bank returns it. QUEUE_DATA changes only when a QUEUE_CMD ends without ``apb_pslverr``. Reading QUEUE_CMD
  returns 0 and does not reach the core. The queue word layout is valid [63], head
  [62:43], tail [42:23], seq [22:8] (the next sequence number) and fanout [7:0].
* A counter read (OCCUPANCY, CREDIT, RESIDUE) returns the counter's value of the cycle after the core takes the
  access. The value is registered in its MM and once more in the slave, so the core answers three clk cycles later
  than it does for ERROR.
* STATUS[0] is the core's ready flag through a two-flop synchronizer. It reads 0 from an APB reset until two pclk edges
  after the pclk reset flop releases. After a core reset it falls two pclk edges after the core's flag clears at R+1,
  three to four clk edges after ``rst_n`` falls, so a core access that starts in between reaches the core and ends with
  ``apb_pslverr``.
* The configuration is sent to the core after every core reset, asked for by the core's own loaded flag, and never
  after an APB reset alone.
* Writing 1 to an ERROR bit clears it. An error in the same cycle as its clear stays set.
* Writes to read-only registers and accesses to unmapped addresses complete with no wait state and no error, also
  while the core is not ready, since such a write is not a core access. Reads of unmapped addresses return 0.
* While the core is not ready, every core access ends with ``apb_pslverr`` and read data 0, and no command is carried
  out.
* CAPACITY[m] must not exceed the cells that MM ``m`` can hold. Lowering it below the occupancy stops grants to that
  MM until the occupancy falls.
* A queue is cleared only when none of its cells is left in the switch, since the OMs cannot tell a restart of the
  sequence from a wrap. This is also how the fanout of a queue is changed.

Resets at the ports
===================

The reset flop of a domain asserts two or three edges after its reset port falls and releases two or three edges after
it rises. R is the edge at which the reset flop asserts, and X the edge at which it releases.

At power-up ``presetn`` must be held low for at least three ``pclk`` edges, with ``pclk`` running, before ``rst_n``
rises. The slave's transfer data has no reset, so a request that rises from the slave's power-up state while the core
is already out of reset could load undefined settings, which an APB reset afterwards does not replace.

=======================  ===========================================================================================
Port                     Behaviour
=======================  ===========================================================================================
im_ready                 low from cycle R (combinational AND with the reset flop); a descriptor sampled at R is
                         discarded at R+1 with the core state; low after X until the banks are cleared (128 cycles),
                         a configuration transfer has been loaded and a token is handed out
mm_valid, mm_rel_valid   low from R+1 until the first dispatch or release after X
mm_credit, om_credit     pulses sampled from R on are dropped until the core is ready again (banks cleared and
                         configuration loaded); a pulse counts if the core is ready in the cycle in which it is
                         sampled
apb_pready, apb_pslverr  low from the cycle in which the pclk reset flop asserts; an access in progress is abandoned,
                         its answer is dropped, and an abandoned QUEUE_CMD may still be carried out; an access whose
                         setup phase falls inside the reset is taken in its access phase after it
apb_prdata               0 after an APB reset until the first access
core accesses            end with ``apb_pslverr`` while STATUS[0] reads 0, and when they reach the core while it is
                         not ready; an access that the core has not answered by R ends with ``apb_pslverr`` and
                         data 0, whether the slave has sent it to the core or still holds it (for example behind a
                         configuration transfer), at the first pclk edge at which STATUS[0] reads 0 and at the
                         latest 5 ``pclk`` cycles after ``rst_n`` falls with ``clk`` running, however long the core
                         reset lasts
configuration registers  the slave's copies take their defaults and its written flags clear at an APB reset;
                         nothing is sent after an APB reset alone; each setting in the core keeps its value until
                         that setting is written or the core is reset (release 1.2); reads return the core's values
                         (release 1.1); a core reset loads every setting from the slave's copies
scan_out                 0 in the RTL before the chains are stitched
=======================  ===========================================================================================

A core reset is a reset of the whole switch: the IMs, MMs and OM credit logic reset with the core, so nothing in the
switch expects the descriptors that the reset discards, and no credit from before the reset arrives.

First cycle after each reset
----------------------------

=================================  ==================================================================================
Access                             Outcome
=================================  ==================================================================================
IM transfer, first edge with       accepted and dispatched 7 cycles later with ``mm_link_valid`` 1 and ``seq`` 0, the
``im_ready`` high after X (core)   counters at their reset values (occupancy 0, credit 32)
APB core access after X (core)     ``apb_pslverr`` until STATUS[0] reads 1, then served normally
APB access in the first cycle      ID, STATUS and QUEUE_DATA answer at once (STATUS reads 0, QUEUE_DATA 0); a core
after an APB reset                 access, a read of LEVEL_SHIFT or CAPACITY among them, ends with ``apb_pslverr`` and
                                   data 0 at once, since STATUS[0] reads 0 for two pclk edges after the reset; core
                                   accesses that start later are served normally, and a read of LEVEL_SHIFT or
                                   CAPACITY then returns the value that the core kept through the APB reset
configuration write after an       stored and sent with its flag alone; the core loads that setting, keeps the
APB reset                          other eight, and uses it once STATUS[1] reads 0 (release 1.2)
=================================  ==================================================================================

Meeting requests
================

Where requests meet on one address or resource the outcome is as follows. Where it says "free", the testbench must
accept either order and check only the stated invariant.

==========================================  ===================================================================
Case                                        Outcome
==========================================  ===================================================================
APB queue command and the lane on the       ordered: the command runs in a slot where the lane holds no
same bank                                   descriptor; the old word is the word after every descriptor of that
                                            link accepted before the slot, and descriptors after it see the
                                            result. Which descriptors come before the slot is free.
several lanes choose one MM in one cycle    at most two are placed on it, by a rotating priority (free); the
                                            others are placed on other counted MMs in the same cycle; every
                                            accepted descriptor appears on exactly one MM port exactly 7 cycles
                                            after it was accepted
which accept port of an MM a descriptor     free
takes
two descriptors on one MM, two credits      port ``2m`` takes the copy, port ``2m+1`` leaves that OM to the
left toward an OM                           residue engine; with one credit left both leave it
credit return and a grant on one counter    both apply at the same edge; a credit sampled at E0 is used by
in one cycle                                copy decisions from cycle 1 and by flags from E2
release and port copies on one credit       both apply at the same edge; port copies stop at one credit and a
counter                                     release is chosen at one credit or more, so the release takes the
                                            last credit and the counter never goes below zero
the two MMs of one residue macro            alternate cycles, MM ``2k`` in the first cycle after X; they never
                                            release in the same cycle
insert and release of one entry             ordered: an entry can be released from the cycle after its write,
                                            and its row is written again only after all its copies are
                                            released and the head has passed it
cells of one queue on different MMs or      delivery order at the OM is free; the OM restores it from ``seq``
from the residue engine
transfer at the edge a reset asserts        accepted at R and discarded at R+1 (core); an APB access completing
                                            at R ends normally, and none completes after R
APB access whose setup phase falls inside   taken in its access phase once the reset ends, and answered as an
an APB reset                                access in the first cycle after the reset
APB core access and a core reset            free between ``apb_pready`` with the data that the core held before
                                            the reset and ``apb_pslverr``; the answer's status resets with the
                                            core, so an answer that the reset cuts short ends with
                                            ``apb_pslverr``, and data that ends without it is never a reset value
configuration transfer and an APB core      the configuration transfer is sent first (release 1.1)
access
configuration write and a read of           ordered: the write completes at once, and the read, which can only
LEVEL_SHIFT or CAPACITY                     follow it on APB, waits for the transfer and returns the written
                                            value
core reset during a read of LEVEL_SHIFT     as any core access: free between the value that the core used before
or CAPACITY                                 the reset and ``apb_pslverr``; after the reset the core runs on
                                            defaults until the slave's configuration is loaded, and reads end with
                                            ``apb_pslverr`` until STATUS[0] reads 1
APB reset during a read of LEVEL_SHIFT or   the access is abandoned and the core's answer is dropped; the core's
CAPACITY                                    settings are unchanged
configuration write and an APB reset        a transfer whose request has risen when the pclk reset flop asserts
                                            is loaded by the core with the flags that it carries, unless the core
                                            is in reset; a write not yet sent is discarded, and its setting keeps
                                            the core's value (release 1.2); free for a write that ends within
                                            three pclk edges of ``presetn`` falling or then waits behind another
                                            transfer
core reset and APB reset before the core    a transfer whose request rises while the core is in reset is not
has loaded its first transfer after the     loaded; the core ends with either the slave's copies of before the APB
core reset                                  reset or the defaults (free); software that reads STATUS[0] at 0 after
                                            an APB reset, once its first two pclk edges have passed, programs every
                                            setting as after power-up
writes of different settings before one     one transfer carries both flags, and the core loads both at one edge
transfer                                    (release 1.2)
two writes of one setting before one        the transfer carries the last value written
transfer
configuration write and a transfer that     ordered: a write that completes at the edge at which a transfer is
starts or is in progress                    taken, or later, is not in that transfer; its flag and STATUS[1] stay
                                            set, and the next transfer, sent once the channel falls idle, carries
                                            it (release 1.2)
read of a setting that has not been         returns the value that the core kept through the APB reset, never the
written since an APB reset                  slave's default, until the next core reset (releases 1.1 and 1.2)
core reset with a configuration write       the core takes the defaults at R; the first transfer after X loads all
waiting or in progress                      nine settings from the slave's copies, so the write is loaded with the
                                            rest; a transfer that the reset cuts short is answered with an error
                                            and sent again
ERROR bit set and cleared in one cycle      the bit stays set
CAPACITY write and grants in flight         grants decided on the old value are not revoked
two links of one IM on one bank             not possible with two lanes; with one lane the two links take
(LANES = 1)                                 turns, one per cycle
==========================================  ===================================================================
