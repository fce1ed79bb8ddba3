run,rtl,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,command,note
trial-synthesis,first,2,synthesis,4,,,,,17482,121366,make synth,synthesis estimate; sizes the outline
trial-synthesis,first,1,synthesis,5,,,,,12958,89209,make synth LANES=1,
trial-placement,first,2,global placement,-51.9,-150.8,9.3,,,20542,135409,make place,func; scan_en held low
trial-placement,first,2,detailed placement,-36.4,-124.6,9.6,3133,,20548,135484,make place,func; scan_en held low
trial-placement,second,2,global placement,-88.4,-3108.6,9.0,,,20546,135483,make place,RTL changed under the run
trial-placement,second,2,detailed placement,-82.3,-961.9,9.0,3331,,20569,135748,make place,RTL changed under the run
allocator-region,third,2,global placement,-127.2,-12031.2,8.7,,,20784,137032,make place,allocator held to the centre
allocator-region,third,2,detailed placement,-114.3,-9237.6,8.8,,,20813,137402,make place,allocator held to the centre
allocator-region,final,2,global placement,-32.8,-273.6,8.7,,,20916,137681,make place,allocator held to the centre
allocator-region,final,2,detailed placement,-35.5,-907.9,9.1,14212,,20927,137809,make place,allocator held to the centre
trial-synthesis,final,2,synthesis,6,,,,,17790,123020,make synth,
trial-synthesis,final,1,synthesis,0,,,,,13229,90042,make synth LANES=1,
trial-placement,final,2,global placement,-75.9,-985.0,8.6,,,20990,138766,make place,func; scan_en held low
trial-placement,final,2,detailed placement,-33.4,-335.2,8.7,2914,,21008,138982,make place,func; scan_en held low
ci-d39ba37,d39ba37,2,synthesis,0,,,,,,128336,make ci (clean clone),registers 27834
ci-d39ba37,d39ba37,2,global placement,16.0,0.0,8.5,,,21186,141755,make ci (clean clone),func; scan_en held low
ci-d39ba37,d39ba37,2,detailed placement,18.1,0.0,8.6,2275,,21202,141954,make ci (clean clone),func; scan_en held low
trial-clock-tree,a26c3c9,2,clock tree,1.3,0.0,5.0,,,22939,154411,make cts,func; hold at the fast corner; port registers -10.6 to +16.7 ps
trial-global-route,a26c3c9,2,global route,-4.9,-4.9,-0.1,2748,,23818,163866,make grt,first run; M2 0.50 M3 0.35 above 0.15; hold margin 10 ps
trial-global-route,a26c3c9,2,global route,-7.9,-7.9,7.0,64,,23439,159655,make grt,queue banks level with their registers
trial-global-route,a26c3c9,2,global route,-10.9,-10.9,7.2,131,,23223,157403,make grt,func; overflow in tracks after repair; detailed routing refused
grt-56-a747d5e,a747d5e,2,clock tree,2.1,0.0,5.1,,,23038,155171,make grt,core 481.68 x 95.04; hold at FF
grt-56-a747d5e,a747d5e,2,global route,5.3,0.0,6.4,9,,23276,157581,make grt,core 481.68 x 95.04; hold at FF
grt-56-blockage,a747d5e+,2,global route,-0.0,-0.0,7.3,31,,24290,163945,make grt,soft blockage west of residue macros and RTL of 0bb7970 together; blockage not kept
grt-56-0bb7970,0bb7970,2,detailed placement,14.7,0.0,9.0,,,22160,148807,make grt,core 481.68 x 95.04
grt-56-0bb7970,0bb7970,2,clock tree,23.8,0.0,4.3,,,23998,162618,make grt,hold at FF
grt-56-0bb7970,0bb7970,2,global route,-4.9,-7.0,7.4,53,,24254,165511,make grt,hold at FF
grt-56-pin-gap,0bb7970+pins,2,global route,-8.4,-8.4,7.5,8,,,,make grt,6 um gap between MM pins and residue macro pin edges
grt-56-6b42d1b,b8dd8ee,2,clock tree,31.7,0.0,5.4,,,24353,164728,make grt,credits gated behind input registers; pin gap
grt-56-6b42d1b,b8dd8ee,2,global route,11.0,0.0,7.3,80,,24643,167924,make grt,hold at FF
grt-e4e318b,e4e318b,2,global placement,-110.0,-5442.8,12.5,,,,,make grt,core 486.0 x 97.2 (56.1%)
grt-e4e318b,e4e318b,2,detailed placement,-67.3,-1777.1,12.4,,,22272,149481,make grt,pick loop of lane 15
grt-e4e318b,e4e318b,2,clock tree,24.4,0.0,5.4,,,24218,162591,make grt,hold at FF
grt-e4e318b,e4e318b,2,global route,8.8,0.0,7.2,24,,24460,165146,make grt,hold at FF
ci-e4e318b,e4e318b,2,synthesis,2,,,,,,133741,make ci (clean clone),registers 28991; 13 passed 0 failed in 27 min
grt-33c428f,33c428f,2,global placement,-93.3,-538.9,10.0,,,22136,146690,make grt,core 486.0 x 97.2; pick loop shortened
grt-33c428f,33c428f,2,detailed placement,5.8,0.0,10.1,,,22162,147021,make grt,
grt-33c428f,33c428f,2,clock tree,15.0,0.0,5.2,,,23975,160372,make grt,hold at FF
grt-33c428f,33c428f,2,global route,22.1,0.0,6.2,67,,24321,163388,make grt,hold at FF
ci-33c428f,33c428f,2,synthesis,3,,,,,,132117,make ci (clean clone),registers 29247; 13 passed 0 failed in 23 min
ci-33c428f,33c428f,2,detailed placement,5.8,0.0,10.1,,,22162,147021,make ci (clean clone),utilization 56.14% at floorplan
grt-zero,0eb3532,2,global route,13.6,0.0,7.7,2,,24328,163460,make grt,south margin 4.32 um and no M6 reserve
grt-zero,d5e8206,2,clock tree,7.8,0.0,6.4,,,23793,156907,make cts,scan stitched again by clock leaf; 7936 hold buffers
grt-zero,d5e8206,2,global route,22.2,0.0,6.6,9,,24068,159878,make grt,10854 hold buffers
first-route,d5e8206+,2,detailed route,,,,,1615,,,make route,before the pin columns were closed on M3 and M5; 1615 markers on M4 at five macros
first-route,9c0d58d,2,global route,15.0,0.0,8.2,17,,24004,158976,make grt,M3 and M5 closed over the macros' pin columns
first-route,9c0d58d,2,detailed route,25.7,0.0,5.0,,0,24004,158976,make route,extracted wires read back from SPEF
first-route,9c0d58d,2,final,25.5,0.0,5.0,,0,24004,158976,make final,ECO changed nothing; 0 wiring faults
power-grid,0b9f91b,2,global route,30.8,0.0,8.5,5,,23902,158336,make grt,M5 straps at 2.7 um and M6 at 5.76 um
power-grid,0b9f91b,2,detailed route,51.8,0.0,5.1,,0,23902,158336,make route,
power-grid,0b9f91b,2,final,51.7,0.0,5.1,,0,23902,158336,make final,1 ring of wire on a clock leaf net
signoff,61befbc,2,sign-off,63.9,0.0,8.1,,0,24001,158855,signoff run signoff/msd.toml -j 3 --record,SIGNOFF PASS; constraints of 8eab9f2; flow of 61befbc (runs/signoff.rst)
signoff-clean,7cb4ada,2,global route,20.9,0.0,8.7,6,,23621,155827,make signoff (grt stage),clean clone; 6852 hold cells (runs/global-route-zero.rst)
signoff-clean,7cb4ada,2,final,37.3,0.0,8.4,,0,23663,156362,make signoff (final stage),0 wiring faults; 7301 hold cells (runs/hold-buffers.rst)
signoff-clean,7cb4ada,2,sign-off,48.1,0.0,8.0,,0,23719,157636,make signoff,SIGNOFF PASS; 12 of 12 own checks; record within 2% (runs/signoff-clean.rst)
eco-readback,a381858,2,sign-off,,,,,,,,make signoff,stopped after about 4300 s; electrical failed at 2452 s (port_buffers: apb_psel meets logic); 19 other checks passed (runs/eco-readback.rst)
eco-readback,acb07d2,2,eco,37.3,0.0,8.4,,0,23676,156494,make signoff (eco stage),132 cells added beside the csr; 289 nets routed again; 0 router DRC
eco-readback,acb07d2,2,sign-off,48.1,0.0,8.0,,0,23732,157768,make signoff,SIGNOFF PASS for signoff/msd_eco.toml (30 checks with lock and frozen); 12 of 12 own checks; 386 nets rerouted (runs/eco-readback.rst)
eco-written,c424f06,2,written,37.3,0.0,8.4,,0,23701,156670,make signoff (written stage),176 cells added beside the csr and at the APB ports; 447 nets routed again; 0 router DRC
eco-written,c424f06,2,sign-off,,,,,,,,make signoff,stopped after 4503 s; parasitics failed at SS TT FF on the 43 nets of the new registers (bare brackets in their names); 15 other checks and 12 of 12 own checks passed (runs/eco-written.rst)
eco-written,099a64a,2,sign-off,49.2,,8.0,,,,,make signoff,stopped at the session's end after about 9000 s; 20 checks and 12 of 12 own checks passed; drc (47 of 110 windows) mutants gatesim and the audit still running; goals and record not run (runs/eco-written.rst)
eco-written,7478b77,2,sign-off,49.2,0.0,8.0,,0,23757,157944,make signoff,SIGNOFF PASS for signoff/msd_written.toml (30 checks with lock frozen and record); 12 of 12 own checks; 176 cells added; 703 nets rerouted; 9475 s (runs/eco-written.rst)
grade,678347a,2,synthesis,1,,,,,24291,132059,make grade-synth,1.2 RTL at 909 ps; estimate of synthesis (runs/grade.rst)
grade,678347a,2,global route,14.2,0.0,8.4,21,,23612,155459,make grade-grt,trial with the settings of 1.2; 6680 hold cells; SLVT 6.8% (runs/grade.rst)
grade,678347a,2,global route,12.1,0.0,7.5,5,,23628,155771,make grade-grt,attempt 1: cells swell to 0.9 of the router's capacity; SLVT 7.8%
grade,678347a,2,global route,21.8,0.0,7.7,3,,23711,157012,make grade-grt,attempt 2: and rows below the queue banks at half density; SLVT 10.2%; seeds 2 and 3 gave 8 and 11 tracks
grade,ed7b69c,2,global route,14.7,0.0,7.7,1,,23696,156985,make grade-grt,attempt 3 (committed): and M2 reserve 20%; 7136 hold cells; SLVT 8.6%
grade,ed7b69c,2,global route,11.2,0.0,7.9,15,,23681,156699,make grade-grt,attempt 3 with the half-density rows 16 um beyond the pin edges; not kept
grade,ed7b69c,2,final,27.2,0.0,7.2,,0,23701,157042,make grade,0 router DRC and 0 wiring faults after the ECO stage; SLVT 8.6%
mends,e9efd48,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only bench -j 4,1.2 RTL; bench 14 of 16 items; reset_during_access and hot_om_order fail (runs/mends.rst)
mends,9dbe1cb,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only bench -j 4,mended RTL; bench 0 of 12 runs; every credit probe finds the credit flag at 18 against 19 (runs/mends.rst)
mends,9dbe1cb+flag18,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only bench -j 4,reference flag at 18 (as dfcc340); bench 16 of 16 items; 20.8 s of simulation
mends,9dbe1cb+flag18,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only coverage -j 4,reference flag at 18 (as dfcc340); lines 100%; branches 99.68%
mends,9dbe1cb+flag18,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only mutants -j 4,reference flag at 18 (as dfcc340); 30 of 30 and 17 of 20 in control; three survivors as in 1.2
mends,dfcc340,2,sign-off,,,,,,,,signoff run signoff/msd.toml --only lock/design/bench -j 6,bench 16 of 16 items in 64 s; residue wait 38 (runs/mends.rst)
ir-edge-feed,64e6d35,2,global route,13.2,0.0,6.7,34,,23684,156234,make grt,grid of 1.2 (M7 at 10.8 um for each net) rebuilt as the baseline (runs/ir-edge-feed.rst)
ir-edge-feed,66f896e,2,final,23.5,0.0,2.2,,0,23689,156304,make final,that grid with pins at the strap ends; sign-off ir from the strap ends 5.11% VDD and 5.15% VSS at 203.8 mW; own estimate 17.73% and 17.77% at 388.5 mW
ir-edge-feed,bcbe4e4,2,global route,14.3,0.0,8.1,15,,23835,156994,make grt THREADS=6,attempt 1: M7 at 4.32 um (29.37%); IR estimate 3.00% VDD and 2.71% VSS with sign-off's solver
ir-edge-feed,fc37162,2,global route,15.6,0.0,7.9,45,,23785,156542,make grt THREADS=6,attempt 2: and one M6 strap at each core edge (M6 11.19%); IR estimate 2.51% VDD and 2.64% VSS; overflow in the allocator's rows with free tracks
ir-edge-feed,fc37162,2,final,15.9,0.0,3.0,,0,23791,156625,make final,attempt 2 kept; sign-off ir 2.50% VDD and 2.60% VSS at 204.75 mW; own estimate 9.61% and 9.62% at 381.9 mW
ci,7550b0b,2,sign-off,,,,,,,,.ci/run (clean clone),20 passed and 0 failed in 1579 s; routed layout +25.0 ps and hold +7.3 ps in the flow; own checks and hand-off pass
release-1.3,4601879,2,global route,16.9,0.0,6.8,74,,,,make grt,the grid fed at its strap ends with the mended RTL and the stock placement; the route gate (50 tracks) stopped the flow
release-1.3,aa51b96,2,global route,16.5,0.0,6.7,22,,23747,156895,make grt,cells swelled to 0.9 of the router's capacity in global placement; every overflowing edge has free tracks
release-1.3,aa51b96,2,final,25.0,0.0,7.3,,0,23753,156967,make final,0 router DRC; 0 wiring faults; 0 antenna violations; SLVT 8.4%; 7135 hold cells
release-1.3,ff55c85,2,sign-off,33.2,0.0,6.7,22,0,23809,158241,make signoff (clean clone),SIGNOFF PASS (28 checks); 12 of 12 own checks; IR 2.55% VDD and 2.65% VSS from the strap ends; 204.3 mW; 7546 s (runs/release-1.3.rst)
ci,aee6b3c,2,sign-off,,,,,,,,.ci/run (clean clone),20 passed and 0 failed in 1467 s
