Whole sign-off run on the routed layout
=======================================

Run: ``signoff run signoff/msd.toml -j 3 --record`` (signoff 1.6d) on the layout that ``make final`` builds with the
flow of commits 61befbc to e7a8529 (stamp ``final-df3fde7cd96b3b26``, the layout of the failed CI run of 61befbc),
with the constraints of 8eab9f2. It took 2 hours 40 minutes; the checks of the constraints on the routed layout
(exceptions, constrained, clocks, sdc) ended last, at 9,415 s. ``--record`` wrote the figures to
``runs/signoff.csv``. The verdict line and the summary, as printed (the notes shortened)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  crossings    6 of 6 items passed, 427 s
    PASS  grid         7 of 7 items passed, 1155 s
    PASS  lvs          7 of 7 items passed, 1208 s
    PASS  equiv        6 of 6 items passed, 1752 s
    PASS  rtl          7 of 7 items passed, 2510 s
            note: not a full proof: 18 of 92488 compare points rest on 20000 random cycles
    PASS  bench        16 of 16 items passed, 2962 s
    PASS  electrical   13 of 13 items passed, 3272 s
    PASS  parasitics   3 of 3 items passed, 3276 s
    PASS  slack        36 of 36 items passed, 3283 s
    PASS  corners      11 of 11 items passed, 3283 s
    PASS  coverage     3 of 3 items passed, 3284 s
    PASS  macros       11 of 11 items passed, 3342 s
    PASS  power        4 of 4 items passed, 3531 s
    PASS  ir           2 of 2 items passed, 4241 s
    PASS  routing      6 of 6 items passed, 5288 s
    PASS  gatesim      24 of 24 items passed, 5458 s
    PASS  drc          3 of 3 items passed, 6890 s
            note: the deck ran on 110 of the die's 550 windows; --seed draws others
            note: 87532 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7434 s
            note: survivor 96 (control): rtl/msd_pick_lane.sv:300: g_lane[7].u_lane.stage1_src[0] stuck at 1
            note: survivor 106 (control): rtl/msd_residue.sv:122: g_mm[0].u_residue.first_open stuck at 1
            note: survivor 110 (control): rtl/msd_csr.sv:241: 'answer & config_active' stuck at 1
    PASS  exceptions   3 of 3 items passed, 9411 s
    PASS  constrained  19 of 19 items passed, 9412 s
    PASS  clocks       16 of 16 items passed, 9412 s
    PASS  sdc          23 of 23 items passed, 9415 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (figures written)
    SIGNOFF PASS msd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the slack check's items:

==============  ==========  ==========  =====================================================================
Mode, corner    Setup       Hold        Worst setup path / worst hold path
==============  ==========  ==========  =====================================================================
func, SS        +63.9 ps    +23.7 ps    im_valid[6] to g_in[6] lk_desc[35] / lane 1 stage1_desc to a queue word
func, TT        +171.5 ps   +14.6 ps    om_credit[5] to its credit register / a lane to an input port's SI
func, FF        +215.1 ps   +8.1 ps     om_credit[3] to its credit register / g_in[7] lk_desc[0] to lk_desc[3] SI
shift, SS       +247.5 ps   +23.7 ps    u_csr xfer_address[4] to response_data[15] / as func
shift, TT       +456.4 ps   +14.6 ps    as SS / as func
shift, FF       +577.1 ps   +8.1 ps     as SS / as func
==============  ==========  ==========  =====================================================================

Other figures of the run: static IR drop VDD 1.46% (10.2 mV at a queue-state macro), VSS 1.14% (7.99 mV at a
residue macro); power 203.8 mW at TT for the workload run (internal 159.1, switching 21.7, leakage 3.0 mW; clock
23.1 mW); 1,458,353 um of wire and 1,874,749 vias; 16 exceptions over 1,288 endpoints; 124,294 timed endpoints;
cell area 24,000.6 um2 in a core of 47,239.2 um2.

This is the first whole run without a failed check. The first whole run on the layout of 345e83b found three misses,
mended since (runs/signoff-first.rst), and the shift hold miss of CI on 61befbc is mended by the constraints alone
(runs/shift-crossing-hold.rst).
