run,commit,stage,ffe_taps,cells,area_um2,core_um,start_util_pct,placed_util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,notes
placed-1,ad1fff5,detailed placement,5,29504,848413,1600.32 x 1001.70,52.9,58.9,0.366,0.000,-0.391,-,-,first full-size placement; hold before the clock tree
placed-2,01d147f,detailed placement,6,31829,874361,1624.80 x 1016.82,52.9,-,0.465,0.000,-0.412,-,six FFE taps
placed-3,cc1b581,detailed placement,6,31829,874361,1624.80 x 1016.82,52.9,58.6,0.482,0.000,-0.374,0.096,clock roots held beside the clock pins
placed-4,2ada385,detailed placement,6,31829,874361,1624.80 x 1016.82,52.9,-,0.381,0.000,-0.398,0.100,-,trial: wander registers held between lanes 3 and 4; not kept
placed-5,2ada385,detailed placement,6,31501,875114,1625.76 x 1016.82,52.9,-,0.486,0.000,-0.409,-,-,trial: synthesis at high effort; not kept
route-1,90d2beb,finish (GDS),6,37812,985231,1624.80 x 1016.82,52.9,60.1,0.290,0.000,0.090,0,774,first routed layout; all 774 markers are power-grid shorts present before routing
placed-6,874c58d,detailed placement,6,31829,874288,1624.80 x 1016.82,52.9,58.8,0.377,0.000,-0.387,0.099,0,grid straps centred between rails; grid markers 774 -> 0
route-2,7c6eb01,finish (GDS),6,37931,991229,1624.80 x 1016.82,52.9,60.0,0.250,0.000,0.110,0,0,inverter pairs for the core insertion and port buffers; new grid; sign-off setup 0.142 hold 0.103
signoff-1,85406be,whole sign-off,6,31821,991227,1624.80 x 1016.82,52.9,60.0,0.142,0.000,0.103,0,0,first whole sign-off run: all checks pass but mutants (70 %) and record (no runs/signoff.csv)
signoff-2,cb6cd4d,whole sign-off,6,31821,-,1624.80 x 1016.82,52.9,-,-,-,-,0,0,second whole run with --record: SIGNOFF OPEN, mutants alone open (70 %) before the second bench landed
route-3,f65632c,finish (GDS),6,38217,995052,1624.80 x 1016.82,52.9,60.3,0.300,0.000,0.120,0,0,trial: setup margin 0.4 before routing; sign-off slew misses on 2 pins; not kept
signoff-3,ff544ab,whole sign-off,6,31821,991227,1624.80 x 1016.82,52.9,60.0,0.142,0.000,0.103,0,0,SIGNOFF PASS and every own check passes; mutants 93.3 % with the second bench
switching-1,cb34248,clock switch check on signoff-3's layout,6,-,-,1624.80 x 1016.82,-,-,-,-,-,-,-,shortest phase 3.523 ns (rx_clk low) at slow; delay file with propagated clock slews
views-1,e36a679,hand-off view checks on signoff-3's layout,6,-,-,1624.80 x 1016.82,-,-,-,-,-,-,-,views agree with flat timing on the router's extraction but are up to 0.23 ns optimistic on sign-off's
handoff-1,e3dd4fd,hand-off views and checks on signoff-3's layout,6,-,-,1624.80 x 1016.82,-,-,-,-,-,-,-,views from sign-off's extraction: 0 misses; stand-alone constraints equal to 4e-6 ns; faults fail their checks
signoff-4,0e4ff42,whole sign-off,6,31821,991227,1624.80 x 1016.82,52.9,60.0,0.142,0.000,0.103,0,0,SIGNOFF PASS with LOCK PASS and the die-area goal; 5 planted faults fail their checks; 10 own checks pass
bench-1,b378e2a,bench coverage and mutants,6,-,-,-,-,-,-,-,-,-,-,main bench alone catches 30 of 30 mutants and 19 of 20 in control logic
signoff-5,01d4e17,whole sign-off,6,31821,991227,1624.80 x 1016.82,52.9,60.0,0.142,0.000,0.103,0,0,release 1.0: SIGNOFF PASS with LOCK PASS; mutants 100 % / 95 % by the main bench alone; 10 own checks pass
release-1,01d4e17,release run,6,31821,991227,1624.80 x 1016.82,52.9,60.0,0.142,0.000,0.103,0,0,signoff run --release: SIGNOFF PASS; 9 planted faults fail their checks
eco-1,f4bd804,engineering change stage (first try),6,-,-,1624.80 x 1016.82,-,-,0.22,0.000,0.08,0,0,router's extraction; a copied gate on an unrelated net and hold 0.076 ns on new synchronizer stages
eco-2,f4bd804,engineering change stage,6,-,-,1624.80 x 1016.82,-,-,0.24,0.000,0.11,0,0,router's extraction; 8 nets over fanout 8 and recovery paths 38 ps slower from copied reset logic
eco-3,f4bd804,engineering change stage and sign-off frozen and timing checks,6,-,-,1624.80 x 1016.82,-,-,0.139,0.000,0.103,0,-,name clash stops the frozen check; func_half 16.5 ps slower from coupling on the rst_core_n trunk
eco-4,024213f,engineering change stage and sign-off frozen and timing checks,6,-,-,1624.80 x 1016.82,-,-,0.140,0.000,0.103,0,-,frozen passes: 154 added 33 removed 1 resized 0 moved 391 rerouted; all slacks within 2.8 ps
eco-5,024213f,whole sign-off of the change,6,32044,-,1624.80 x 1016.82,-,-,0.140,0.000,0.103,0,0,27 checks pass; unescaped names break the extraction's fit; scan fault ran without the list of unchained registers
eco-6,2a28990,whole sign-off of the change with --record,6,32044,596700,1624.80 x 1016.82,52.9,60.1,0.140,0.000,0.103,0,0,SIGNOFF PASS with LOCK PASS; 25 goals met; own checks pass but the abstract comparison (hwdata[10] antenna ratios)
signoff-6,8598851,whole sign-off of release 1.0 and the change,6,32044,596700,1624.80 x 1016.82,52.9,60.1,0.140,0.000,0.103,0,0,release 1.1: both configurations SIGNOFF PASS with LOCK PASS; every own check passes on both layouts
release-2,8598851,release run of the change,6,32044,596700,1624.80 x 1016.82,52.9,60.1,0.140,0.000,0.103,0,0,signoff run --release: SIGNOFF PASS; 10 planted faults fail their checks
compact-0,718127d,floorplan only,6,32044,876664,1530.24 x 956.34,59.9,-,-,-,-,-,-,trial: release 1.0's floorplan script at 62 % in a scratch folder; core held taller for a 280 um band; die 1501478 um2 over the limit
compact-1,718127d,whole flow and sign-off without the bench,6,32044,876664,1504.32 x 941.22,61.9,69.7,0.364,0.000,0.077,0,3,trial from uncommitted compact scripts (861d074 without the keep-out and spares); facing SRAM row pairs; no edge over real capacity; 3 DRC markers M1.e on the turned SRAMs' pin edges
compact-2,861d074,whole sign-off of the derivative with --record,6,32044,994208,1504.32 x 941.22,61.9,70.0,0.200,0.000,0.103,0,0,SIGNOFF PASS; Metal1 keep-out around the SRAMs; 37 spare groups; own checks pass; corner timing moved to OpenROAD's extraction
correlation-1,e6547bc,flow timing against sign-off on release 1.0's layout,6,31821,-,1624.80 x 1016.82,-,-,0.125,0.000,0.104,-,-,every mode and corner within 18 ps of signoff-6 after extraction and constraint order were mended
signoff-7,777c408,whole sign-off of releases 1.0 and 1.1 and the derivative,6,32044,994208,1504.32 x 941.22,61.9,70.2,0.200,0.000,0.103,0,0,release 2.0: three configurations SIGNOFF PASS with LOCK PASS; release 1.0 DEF unchanged; every own check passes on all three layouts; flow timing within 1 ps of sign-off
release-3,777c408,release run of the derivative,6,32044,994208,1504.32 x 941.22,61.9,70.2,0.200,0.000,0.103,0,0,signoff run --release: SIGNOFF PASS; 10 planted faults fail their checks
eco2-1,3520b80,metal-only change 2 on the derivative's routed layout,6,32044,994208,1504.32 x 941.22,61.9,70.2,0.201,0.000,0.103,0,0,six routing tries; try 6 committed: 15 spares joined; 46 nets routed again; worst slack lost 4 ps; Metal1 to Metal4 and Via1 to Via3 changed
signoff-8,a0db1f1,whole sign-off of releases 1.0 1.1 2.0 and 2.1,6,31869,994208,1504.32 x 941.22,61.9,70.2,0.201,0.000,0.103,0,0,four configurations SIGNOFF PASS with LOCK PASS and record equal; own checks pass but revision 2.1's clock switch relock run with a second bench test
switching-2,7e1748b,clock switch check of revision 2.1 at three corners,6,31869,-,1504.32 x 941.22,-,-,-,-,-,-,-,relock run on the rate_switch test alone; all three corners pass; rx_clk low 3.524 ns slow
release-4,a0db1f1,release run of revision 2.1,6,31869,994208,1504.32 x 941.22,61.9,70.2,0.201,0.000,0.103,0,0,signoff run --release: SIGNOFF PASS; 12 planted faults fail their checks
gatesim-1,2ec1ebc,gate-level runs with delays on the build of release-4,6,31869,-,1504.32 x 941.22,-,-,-,-,-,-,-,trace of the failure after a second power-up: a bench fault; sets of releases 1.0 1.1 and 2.1 at slow and fast; errata E5 to E8 found
signoff-9,9b4ecda,whole sign-off of releases 1.0 1.1 2.0 and 2.1 with the gate-level and reset reach checks,6,31869,994208,1504.32 x 941.22,61.9,70.2,0.201,0.000,0.103,0,0,four configurations SIGNOFF PASS with LOCK PASS and record equal; every planted fault caught; own checks pass but the gate-level check (22 to 23 of 24 runs per release)
gatesim-2,3ca5258,gate-level sets of the four releases on the build of signoff-9,6,31869,-,1504.32 x 941.22,-,-,-,-,-,-,-,23 of 24 runs pass on each release; slow run 12 fails on erratum E8
release-5,9b4ecda,release run of revision 2.1 with the gate-level faults,6,31869,994208,1504.32 x 941.22,61.9,70.2,0.201,0.000,0.103,0,0,signoff run --release: SIGNOFF PASS; 15 planted faults fail their checks
rev3-signoff-1,727ac1b,sign-off of revision 3.0 on its first complete layout (working build),6,32404,-,1624.80 x 1016.82,54.4,-,0.232,0.000,0.095,-,-,SIGNOFF FAIL on crossings (two entries matching nothing; removed and --only crossings then passed) and record (no row yet); every other check passed
rev3-layout-4,cfa526a,layout of revision 3.0 with the capture gate change (working build),6,32473,1042860,1624.80 x 1016.82,54.3,-,0.065,0.000,0.119,-,-,the sweep's finding at the capture gates fixed (H14); timing groups pass; every own check but the abstract change passes
errata-1,cfa526a,erratum tests E5 to E8 on releases 2.1 and revision 3.0,6,-,-,-,-,-,-,-,-,-,-,each test fails on 2.1 where it must and passes on 3.0 at three corners; mutants 90 % and 95 %
signoff-10,789f7a0 f5fde3b,whole sign-off of releases 1.0 to 2.1 and own checks of revision 3.0 from two clean checkouts,6,32473,1042860,1624.80 x 1016.82,54.3,-,0.065,0.000,0.119,-,-,1.0 1.1 2.0 SIGNOFF PASS; 2.1 SIGNOFF PASS once its late-path fault was judged on run 1; every own check of 3.0 passes; released levels pass all own checks but the gate-level check (E8)
release-6,33d6cbf,release run of revision 3.0,6,32473,1042860,1624.80 x 1016.82,54.3,-,0.065,0.000,0.119,0,0,signoff run --release: SIGNOFF PASS with LOCK PASS; 30 planted faults caught; record equal
trace-1,e407f96,trace of the untraced timing checks on release 2.1 (working build),6,-,-,-,-,-,-,-,-,-,-,rx_config_dirty check is rst_rx_n's assertion reaching a bus register's data input; E5 run's checks are E5 E7 and rate changes; E6 run's are E5 and E6
signoff-11,e407f96,whole make signoff of all five levels from one clean checkout,6,32473,1042860,1624.80 x 1016.82,54.3,-,0.065,0.000,0.119,0,0,SIGNOFF PASS at all five levels with lock and record checks passing; every own check of 3.0 passes; released levels fail only the gate-level check (E8); 13697 s
g156-trial-1,-,global route of revision 3.0 unchanged at 6.4 ns (working build),6,32386,896125,1624.80 x 1016.82,54.3,62.0,-0.093,-0.254,-,354 edges over adjusted capacity,-,map of the paths that miss: before timing repair frame engine -2.006 / wander -1.176 / FFE and LMS -1.008 / resets -0.794 / SRAM -0.461; after repair and global routing only the reset pin bound and one CRC path miss; core insertion 2.345 to 2.873 ns
g156-layout-1,-,ECO and finish of the grade (working build),6,34752,923822,1624.80 x 1016.82,56.2,63.7,-0.056,-0.056,0.163,341 edges over adjusted capacity,0,wander step register to the offsets misses after three ECO rounds (-0.064 / -0.143 / -0.006 / -0.056); core insertion 2.231 to 2.533 ns on the router extraction
g156-layout-2,-,ECO and finish of the grade with the one-hot wander unit and SRAM clock pins taken up (working build),6,34828,923876,1624.80 x 1016.82,56.2,64.0,-0.394,-,0.143,-,0,ECO rounds -0.107 / -0.014 / -0.416 / -0.394: a later round undid an earlier one; core insertion 2.280 to 2.600 ns on the router extraction
g156-layout-3,18d6469,routed layout of the grade with its fixing stage (working build),6,34828,923876,1624.80 x 1016.82,55.9,65.4,0.052,0.000,0.040,341 edges over adjusted capacity,0,timing met after detailed routing (ECO rounds -0.202 / -0.176 / -0.075 dropped); fixing stage buffered scan_in[5] and took out the core root compensator; core insertion 2.253 to 2.591 ns on sign-off's extraction
g156-signoff-1,18d6469,sign-off and own checks of the grade on layout 3 (working build),6,34820,684241,1624.80 x 1016.82,55.9,65.4,0.052,0.000,0.040,-,0,SIGNOFF FAIL on 7 planted faults (mended); bench / coverage / mutants / gatesim open on the locked bench run; own checks pass but gate-level typical run 6 (SRAM setup after a core reset); 53.54 mW; IR 0.149 %
g156-faults-1,ee58260,planted faults of the grade (working build),6,-,-,1624.80 x 1016.82,-,-,-,-,-,-,-,first run 24 of 28 (folder names not reaching the check); second run 27 of 28 and the 28th caught with another line than expected
g156-layout-4,602e430,routed layout of the grade with the mends of errata E9 to E12 (working build),6,34806,923911,1624.80 x 1016.82,55.9,65.5,0.179,0.000,0.092,392 edges over adjusted capacity,0,ECO rounds -0.627 / +0.179 (stopped when met); ECO repair on the routed extraction for the first time; fixing stage found nothing and left the build
g156-signoff-2,94b4a28,sign-off and own checks of the grade on layout 4 (working build),6,34798,683332,1624.80 x 1016.82,55.9,65.5,0.179,0.000,0.092,-,0,SIGNOFF OPEN: 28 of 28 planted faults caught; bench / coverage / mutants / gatesim open on the locked bench run; every own check passes (gate-level 36 of 36; reset arrival pairs 0.721 / 0.909 / 0.593 ns slow); 53.28 mW; IR 0.075 %
reach-1,c7cca31,reset arrival pairs of revision 3.0 on its rebuilt layout (working build),6,-,-,-,-,-,0.065,-,0.119,-,-,pairs 0.921 / 1.266 / 0.073 ns slow and 0.345 / 0.494 / 0.000 ns fast against 5.0 / 5.0 / 12 ns; reach to the outputs 4.046 ns as in signoff-11
g156-layout-5,cbe82b0,routed layout of the grade with the mends of errata E9 to E13 (working build),6,34879,924489,1624.80 x 1016.82,56.0,65.5,0.120,0.000,0.098,377 edges over adjusted capacity,0,routed layout +0.027 setup / +0.010 hold (under the margin); one ECO round to +0.120 / +0.098; same flow and settings as layout 4
g156-signoff-3,d717d9c,sign-off and own checks of the grade on layout 5 (working build),6,34871,679522,1624.80 x 1016.82,56.0,65.5,0.120,0.000,0.098,-,0,SIGNOFF OPEN: 28 of 28 planted faults caught after the gate-level check took clock gates into its reset rule (first run FAIL on faults 24 of 28); bench / coverage / mutants / gatesim open on the locked bench run; every own check passes (gate-level 36 of 36; reset arrival pairs 1.077 / 0.789 / 0.930 ns slow); 52.94 mW; IR 0.104 %
g156-signoff-4,55d16d9,sign-off and own checks of the grade on layout 5 rebuilt from an empty build folder,6,34871,679522,1624.80 x 1016.82,56.0,65.5,0.120,0.000,0.098,-,0,SIGNOFF OPEN: 28 of 28 planted faults caught after the wander candidate fault's command built its own sources (a clean checkout of 8c9b37b failed that fault's clean run); bench / coverage / mutants / gatesim open on the locked bench run; every own check passes with the figures of g156-signoff-3 (abstract against release 1.1 after its views were built); 52.94 mW; IR 0.104 %
