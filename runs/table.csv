run,commit,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,router_drc,note
R1,88b2785,placement,196862,31380,47.3,-34.2,-3120,,,,first full-size RTL; spare core width spread over the channels (38 um)
R2,88b2785,placement,193815,31380,47.3,-27.5,-259,,,,channels 14 um; spare width east of the macro band
R3,48119f5,placement,200136,31560,47.5,+8.7,0,,1,,q at 2^-12; global route overflow 1 track
R4,48119f5,placement,202939,31743,47.4,-15.1,-274,,,,outline re-derived from the 186k netlist
R5,37b74c7,placement,140197,23596,38.7,+15.4,0,,,,transform engine shrunk (131k synthesized); outline still from R4
R6,27ea80a,placement,138759,23432,46.8,+11.9,0,-10.5,,,outline derived from the 131k netlist (core 310.9 x 247.9 um)
R7,before 37d0a98,routed,145503,24214,47.8,-9.0,-42.6,-23.1,,,first detailed route (build be at 14:48); flow's own report
R8,before 37d0a98,routed,142982,23861,47.4,+4.6,0,-6.9,,0,sign-off slack: hold at FF misses on 6 scan hops (-6.9 ps)
R9,before 37d0a98,routed,148508,24175,47.8,+4.2,0,-2.7,,0,sign-off slack: hold at FF misses on 2 scan hops (-2.7 ps)
R10,37d0a98,routed,156233,24683,48.4,+9.5,0,+1.8,2,0,sign-off slack electrical clocks pass: SS setup +9.5 ps; FF hold +1.8 ps; latency 296 ps; skew 24 ps
T1,before 37d0a98,routed,145500,,,-17.9,-121,,,,clock tree trial: LVT tree; wire estimates without extraction rules; fill after routing; SS insertion 284-385 ps
T2,before 37d0a98,routed,140900,,,+1.4,0,+8.3,,,clock tree trial: extraction rules for estimates; legal wide rule; LVT register insertion 357-395 ps at SS
T4,before 37d0a98,routed,141000,,,+10.5,0,+9.1,,,clock tree trial: SLVT tree; register insertion 320-352 ps at SS
T5,before 37d0a98,routed,141500,,,+6.8,0,+7.9,,,clock tree trial: 150 um trunk hops; two SRAMs on the root net about 70 ps early
T6,before 37d0a98,routed,142600,,,+7.8,0,+7.7,,,clock tree trial: SRAM branches from inner nets; sign-off hold -5.9 ps at FF on 23 endpoints; 63 ports unbuffered
R11,before 2d28fc7,routed,155717,24629,48.4,+8.5,0,-3.8,2,2,M7 straps 0.544 um apart every 10.8 um; two Rect Only markers on a wide clock wire between the straps; sign-off slack: hold at FF misses on 3 scan hops
R12,2d28fc7,routed,155577,24560,48.3,+4.8,0,+16.6,1,0,M7 straps 0.096 um apart every 21.6 um; sign-off DRC fails no rule on 167 windows; timing is the flow's extraction
R13,715bdcc,routed,143284,23902,47.4,+19.9,0,+8.5,3,0,hold margin 15 ps and hold ECO on extracted routing (1237 buffers); equal to the layout of make signoff at f838267: SIGNOFF PASS; own check: clock insertion 356.0 ps at SS (limit 350)
R14,0a95aa1,routed,142349,23793,47.3,+11.1,0,+7.1,1,0,make signoff on a clean clone: clock tree without BUFx4 (insertion 333.9 ps at SS); SIGNOFF PASS and every own check passes
E1,before 715bdcc,routed,155676,24566,48.3,-5.0,-9.1,+13.9,,0,first hold ECO trial on R12: extracted parasitics not read back through SPEF; 99 buffers for 3 endpoints and setup lost 10 ps; discarded
E2,before 715bdcc,routed,156085,24589,48.3,+4.8,0,+20.9,,0,hold ECO on R12 with the SPEF read back and cut resistances: 508 buffers; led to the ECO stage of R13
T7,trial of 0a95aa1,routed,142349,23793,47.3,+11.1,0,+7.1,1,0,clock tree without BUFx4 on R13: insertion 333.9 ps at SS; sign-off slack passes; the layout R14 rebuilt cell for cell
T8,trial of 91b4ade,routed,141889,23841,47.3,+6.8,0,+14.0,,,scan chains stitched within clock-gate domains with each domain cut into strips of half a chain: 328 mm of scan wire against 105 mm and 826 slew buffers; discarded
T9,trial of 91b4ade,routed,141552,23745,47.2,+8.1,0,+14.0,,,domains walked over 32 strips of the core: 107 mm of scan wire; hold buffers 4903 -> 3734
T10,91b4ade,routed,140500,23708,47.2,+12.2,0,+14.2,,,T9 and inner flops of each chain grouped by clock leaf after the tree: hops between leaves 14431 -> 708; hold buffers 2477; sign-off slack +13.5 ps setup and +7.8 ps hold
T11,trial of 21d4966,routed,140676,23718,47.2,+13.0,0,+13.7,,,T10 with the routed layout extracted as sign-off does; margins still 15 and 10 ps
T12,trial of 21d4966,routed,139575,23705,47.2,+10.7,0,+8.4,,,margins 8 ps before the ECO and 6 ps in it
T13,21d4966,routed,139537,23705,47.2,+11.1,0,+8.3,,0,margins 5 and 6 ps: hold buffers 1452; sign-off slack +11.13 ps setup and +8.28 ps hold equal to the flow's; clock insertion 343.0 ps at SS
C35,trial of ce84d85,routed,144604,,47.8,+27.5,0,+7.1,1,0,x pair's controllers fenced at their channel mouth and 20% held back on R14's flow (runs/012); sign-off slack +27.5 ps setup and +7.1 ps hold
R15,85aafef,routed,140899,23754,47.2,+16.9,0,+8.4,,0,release candidate: make signoff --release on a clean clone: 30 checks and every own check pass; SIGNOFF FAIL on faults alone (a fault lacked the final SPEF in its needs); chains by clock-gate domain and leaf; extraction as sign-off; margins 5 and 6 ps; x pair fenced and 20% held back; 613 hold buffers
R16,3671413,routed,140899,23754,47.2,+16.9,0,+8.4,,0,release 1.0 (commit 3671413): make signoff --release on a clean clone; SIGNOFF PASS and every own check passes; the layout of R15 rebuilt cell for cell (netlist SHA-256 equal); a whole --record run on the same clone also SIGNOFF PASS with signoff.csv unchanged
G1,trial on 0665c94,routed,130990,22747,45.9,+13.5,0,+8.2,1,0,release 1.1 first form: macros gated by pin_ce and 49 gates of bank and crossbar registers behind the crossbar's gate; sign-off power 97.12 mW (55.62 mW standard cells); clock insertion 347.0 ps SS (runs/015)
G2,trial of c42c2e5,routed,136069,23129,46.4,+12.0,0,+8.3,1,0,the 58 new gates take the ungated clock with the crossbar's enable in theirs; insertion 347.4 ps SS and 238.8 ps FF
G3,trial of c42c2e5,routed,136382,23289,46.6,+14.8,0,+8.1,1,0,G2 with a skew bound of 15 ps in the tree builder: mean arrival 12 ps later and insertion 373.8 ps SS over the limit; dropped
G4,trial of c42c2e5,routed,136598,23132,46.4,+12.4,0,+8.2,1,1,G2 with late gates moved one level up the tree after it is built: insertion 348.5 ps SS; dropped
G5,trial of 0574af9,routed,136753,23192,46.5,+21.5,0,+8.2,1,0,G2 with sink clusters of up to 32: one level less behind each small gate; insertion 342.5 ps SS and 240.0 ps FF
G6,trial of e44145b,routed,135869,23097,46.4,+17.2,0,+8.1,1,0,G5 with the stream and reset pins at release 1.0's places; insertion 344.3 ps SS and 243.8 ps FF; the layout of release 1.1
R17,b007fb9,routed,135869,23097,46.4,+17.3,0,+8.1,,0,release 1.1 candidate: make signoff --release on a clean clone; 30 checks and every own check pass and both faults are caught; SIGNOFF FAIL on record alone (power; cell area and synthesized cells moved from release 1.0's record by design); the layout of G6 rebuilt cell for cell; 96.94 mW (runs/016)
R18,b007fb9,routed,135869,23097,46.4,+17.3,0,+8.1,,0,make signoff --record on the clone of R17: SIGNOFF PASS with 29 checks passed; runs/signoff.csv renewed with release 1.1's figures (runs/016)
R17x,ba68d89,routed,135869,23097,46.4,+17.2,0,+8.1,,0,first release run of release 1.1; stopped after rebuilt failed: the committed scan description named a trial build folder in its header line (fixed in 77fe173)
R19,18914a4,routed,135869,23097,46.4,+17.3,0,+8.1,,0,release run of release 1.1: make signoff --release on a clean clone against the record of R18; SIGNOFF PASS with 31 checks passed and every own check passed; the layout of R17 rebuilt cell for cell; 124 minutes (runs/016)
G1s,trial RTL of G1 on 18914a4,synthesis,122572,31840.0,,,,,,,synthesis alone of G1's form of the RTL (new gates behind the crossbar's gate) for comparison: synthesis kept its effort-3 build (122572 cells) where the release RTL gets its effort-2 build (128207); same registers; the gap is the adders' mapping (tools/README.rst)
B1,f38a481,RTL bench,,,,,,,,,sign-off bench/mutants/coverage on the RTL with the bench run transform_bound added: mutants 29 of 30 (survivor 5) and 19 of 20 in the control logic (survivor 111); lines and branches 97.8% and 96.8%; 11 minutes at 3 jobs (tb/README.rst)
S1,1c5f4df (trial form),routed,139551,23496,46.9,+17.0,0,+8.0,,0,spares laid before global placement with their flops on clk_core ahead of every gate: 95 flops on the tree's root; insertion 370.1 ps at SS over the 350 ps limit (runs/017)
S2,1c5f4df (trial form),routed,138883,23455,46.8,+14.4,0,+8.0,,0,spares laid before global placement with their flops hung on the nearest leaf: insertion 351.8 ps at SS; the crossbar's bank branches came out late (runs/017)
S3,1c5f4df,routed,137838,23350,46.7,+19.1,0,+8.1,,0,base: spares laid after global placement and their flops hung on leaves; insertion 336.0 ps and skew 38.2 ps at SS (runs/017)
R20,1c5f4df,routed,137838,23350,46.7,+19.2,0,+8.1,,0,release run of the base: make signoff --release on a clean clone against release 1.1's record; SIGNOFF PASS with 31 checks passed; the netlist of S3 rebuilt; the chain rule of check-rules passes once it allows the spare flops (bd8e5c6) (runs/017)
E1,706e64f,routed,137838,23350,46.7,+18.8,0,+7.0,,0,ECO 1 on S3's final database: 18 spares rewired and 46 nets routed again; earlier forms missed setup by 113 ps (taps at out_valid and the reset pipe) and failed equiv (port inverters moved) (runs/017)
R21,706e64f,routed,137838,23350,46.7,+19.2,0,+6.9,,0,record run of ECO 1: the record checks alone with --record (bench size placement routing power slack exceptions constrained) and frozen goals equiv structure; 12 passed (runs/017)
C1,7f0794f,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: failed floorplan-check, whose chain rule counted the 92 spare flops as flops left off the chains (fixed in 8b27e3a)
C2,8b27e3a,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 21 minutes beside R22; mutants caught 29 of 30 and 19 of 20 (survivors 5 and 111)
C3,96fd4a5,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 21 minutes beside R22
R22,7f0794f,routed,137838,23350,46.7,+19.2,0,+6.9,,0,release run of ECO 1: make signoff-eco1 --release on a clean clone against R21's record; SIGNOFF PASS with 32 checks passed; E1's netlist and views rebuilt; its own checks were cut off by the session's end and passed on E1 (runs/017)
T1,b2a6135 (trial form),global route,137853,23327,46.7,+10.0,0,+7.5,2,,copy of the base's global placement; a cluster with a flop in every macro channel at each grid row: spare flops up to 71.1 um from their leaves and spare_c03_r09_sdfh_0 the latest clock pin at 313.0 ps at SS against 300.5 ps (runs/019)
T2,b2a6135,global route,137590,23344,46.7,+13.9,0,+6.5,1,,copy of the base's global placement; 92 grid and 15 channel clusters (no flop in a channel) and a second OR2; 2446 spare cells; spare check passes 16 of 16; crossbar's worst distance to a cluster 32.7 um against 95.0 um (runs/019)
A1,3d35265,global route,135748,21659,44.5,+9.8,0,+7.0,2,,trial of the small-drive cells in synthesis on release 1.2 RTL and outline: cell area at global route 21659 against 23310 (base R20 at 7_grt); synthesis estimate missed the clock by 172 ps; final global-route overflow 2 tracks against 3
A2,3bb98dc,global route,124238,19916,47.7,+16.1,0,+7.4,2,,Gray order and the write-buffer and shift-line levers with small-drive cells; outline derived from the netlist at 46% (864 rows of 5420 sites); synthesis 16601 um2
A4,95ff339,global route,121747,19936,47.7,+20.5,0,+6.2,7,,A2 with the pin data registers and wide-enable gates and the double-buffered tile; same derived outline; synthesis 16562 um2; CTS estimate of the latest clock pin 294.5 ps
L1,86112ef,routed,124761,19751,47.8,+15.8,0,+8.3,1,0,layout of release 2.0 at RTL freeze in the working tree; outline 861 rows of 5401 sites (die 70084 um2); 609 hold buffers in the final hold repair; make checks: insertion 333.0 ps SS and 228.5 ps FF, skew 47.8 and 36.5 ps, scan 16 chains of 1806 to 1807; timing models 14 ps pessimistic until the writer timed shared-source inputs apart
R23,86112ef,routed,124761,19751,48.1,+20.5,0,+8.3,,0,record run of release 2.0: signoff --only bench size placement routing power slack exceptions constrained --record on layout L1 in the working tree; 8 passed; power 86.89 mW (45.32 mW standard cells, 41.57 mW macros); wire 793717 um
C4,f945489,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: failed floorplan-check, whose rule put the egress pins on the lower half of the east edge, above which the smaller die left release 1.0 heights (fixed in a378d3b)
R24,f2d39dd,stopped,,,,,,,,,release run of release 2.0 stopped after 27 minutes: make checks on L1 had shown the four-state run failing on the tile read assertion in the cycles before reset, which the next commit mends
C5,8e20c2c,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 13.5 minutes beside the record and early sign-off runs
R25,80fb428,routed,124761,19751,48.1,+20.5,0,+8.3,,0,release run of release 2.0: make signoff --release on a clean clone; rebuilt L1 bit for bit; SIGNOFF FAIL with 30 passed and rtl in error (egress FIFO read as an unmappable memory; 6d8b40f mends it); every own check passed
C6,6d8b40f,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 18.5 minutes beside the rtl check of the mended egress
R26,6d8b40f,synthesized,114351,,,,,,,,sign-off rtl alone (--only rtl) on the synthesis of the mended egress in the working tree: PASS 7 of 7 items; 2307 of 88057 compare points rest on random cycles
A3,3bb98dc,global route,,,,,,,,,trial of a power recovery pass after placement (repair_timing -recover_power 100 with the small-drive cells freed) on A2's placement: it changed no cell (5_place identical to A2 at 19685 um2 and +11.1 ps) and was stopped at global route
P1,86112ef,partial,,,,,,,,,sign-off --only electrical clocks crossings ir antenna lvs drc goals on layout L1 beside the record run: electrical 13 of 13, clocks 10 of 10, crossings 2 of 2, ir 2 of 2 (0.87% VDD, 0.93% VSS), lvs 7 of 7; stopped during drc once release run R25 repeated every check
C7,8d04763,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 17.5 minutes
L2,66e0fe4,routed,122547,19707,47.7,+20.3,0,+8.2,0,0,layout of the mended weight normalization and q in the frozen outline; one router violation at the input pin of a clock leaf buffer beside a VDD stripe was cleared by the closure ECO's new step (3782fc3); make checks all pass (runs/021)
R27,65f9a20,routed,122547,19718,47.7,+20.4,0,+8.2,,0,record run of L2: the record checks alone with --record (bench size placement routing power slack exceptions constrained); 8 passed; power 86.92 mW of which 41.57 mW the SRAM placeholder's (runs/021)
R27a,65f9a20,synthesized,108863,,,,,,,,sign-off rtl alone (--only rtl) on L2's synthesis beside R27: 1 passed; 2347 of 88153 compare points rest on random cycles
C8,3336ba2,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: failed at make bench: sign-off design (13 bench runs, at most 12) and branch coverage 86.2% (the weight gain table read at 1 of 128 entries); mended by da89bcf
R28,3336ba2,routed,,,,,,,,,release run (make signoff --release) on a clean clone: rebuilt L2 bit for bit (final netlist SHA-256 5671e1ea7691fb56); stopped after 17 minutes once C8 showed that its design and coverage checks must fail
C9,5ee4d17,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 14.5 minutes beside the release run R29
R29,da89bcf,routed,122547,19718,47.7,+20.4,0,+8.2,0,0,release run (make signoff --release) on a clean clone: rebuilt L2 bit for bit (final netlist SHA-256 5671e1ea7691fb56); SIGNOFF PASS with 31 checks passed; every project check passed inside it; 107 minutes (runs/021)
C10,ff2f1ca,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 15.6 minutes
S1,da89bcf,bench,,,,,,,,,sign-off lock design bench mutants coverage (make bench) on the working tree with the merged extra run arithmetic: 5 passed; lines 98.1% branches 97.3%; mutants 29 of 30 (survivor 21) and control 20 of 20; 6.5 minutes at -j 6
C11,d0eac79,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 16.2 minutes
G1,a27b8ae,global route,125905,19899,48.0,+14.9,0,+6.1,0,,first layout of the mended arithmetic (region scale by exact compares); synthesis one build at the balanced goal (16,602 um2); stopped at global route (runs/022)
G2,e182c01,routed,131459,20296,48.6,+6.2,0,+8.3,0,,fewer adders in the sequencer and eigenvalue scaling; synthesis drew a larger build (16,866 um2): 20,267 um2 at global route; stopped after the hold ECO (runs/022)
G3,e182c01,global route,126023,19930,48.0,+10.6,0,+6.7,0,,G2's RTL with synthesis at the area goal in the working tree (16,676 um2) (runs/022)
G4,e182c01,global route,122321,19889,48.0,+10.6,0,+5.6,0,,G2's RTL with synthesis at the area goal and four draws in the working tree (16,453 um2) (runs/022)
G5,0220847,routed,125659,20007,48.2,+16.6,0,+7.2,0,1,region scale from logs in eighths; synthesis at the area goal with four draws (16,319 um2); one router violation left on M6 between two clock nets away from any cell pin; superseded by L3 (runs/022)
G6,0220847,global route,121901,19759,47.8,+12.2,0,+6.5,0,,working tree with the lane including every eigenvalue table and synthesis at the balanced goal with four draws (16,289 um2) (runs/022)
G7,439651f,global route,127917,20023,48.2,+10.2,0,+5.8,0,,the RTL of L3 with synthesis at the balanced goal with four draws in the working tree; the area goal with four draws chose the same build (runs/022)
L3,439651f,routed,128335,20048,48.2,+11.9,0,+8.0,0,0,layout of the mended arithmetic (region scale fine bits and rounded p.q) in the frozen outline; the closure ECO's route ended clean; make checks all pass; standard-cell area above the target of 19,856 um2 (runs/022)
R30,439651f,routed,128335,20058,48.2,+12.4,0,+8.1,,0,record run of L3: the record checks alone with --record (bench size placement routing power slack exceptions constrained); 8 passed; power 87.86 mW; routing 42 minutes (runs/022)
C12,2f76e30,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 23.3 minutes beside the release run R31
C13,980a7d9,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 21.8 minutes beside the release run R31
R31,2f76e30,routed,128335,20058,48.2,+12.4,0,+8.1,0,0,release run (make signoff --release) on a clean clone: rebuilt L3 bit for bit (final netlist SHA-256 da30848275d7d866); SIGNOFF FAIL on the goal of cell area alone (20058 against 19856); 30 passed; every project check passed inside it; 155 minutes (runs/022)
S2,e182c01,bench,,,,,,,,,sign-off lock design bench mutants coverage (make bench) on the working tree with the lane including every eigenvalue table: failed coverage at 88.7% of branches (130 points of two unused table functions in the lane); bench 15 of 15 and mutants 29 of 30 passed; mended by 439651f (runs/022)
Q1,a7574a8,placement,,,,,,,,,make equiv on G5's placed netlist from synthesis with four draws at the area goal: EQUIVALENT (exit 0)
S3,439651f,bench,,,,,,,,,make bench on the working tree of 439651f: 5 passed; lines 98.1% branches 97.4%; mutants 29 of 30 (survivor 21) and control 20 of 20
C14,ff917b4,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 19.7 minutes
G8,e37cacb,global route,124841,20047,48.2,+15.3,0,+6.4,0,,working tree with the scale steps and the pass-R scale held to 3; synthesis kept the effort-2 build (16,624 um2) (runs/023)
S4,1bf2403,bench,,,,,,,,,make bench BENCH_JOBS=5 on the working tree of 1bf2403: 5 passed; lines 98.1% branches 97.5%; mutants 29 of 30 (survivor 21) and control 20 of 20; 7 minutes
G9,1bf2403,global route,127951,20124,48.3,+11.6,0,+6.6,0,,working tree with the pass decode registered in the sequencer and no repairs kept in global placement; synthesis kept the effort-2 build (16,992 um2); the registered decode was dropped (runs/023)
G10,c154dbc,global route,120915,19805,47.9,+8.5,0,+7.5,0,,no repairs kept in global placement; synthesis kept the effort-3 build (16,470 um2) (runs/023)
L4,c154dbc,routed,121250,19825,47.9,+10.4,0,+8.0,0,0,layout of the scale steps in the frozen outline; the closure ECO's route ended clean; make checks all pass (runs/023)
C15,acf3153,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 20.6 minutes beside the record run R32
R32,c154dbc,routed,121250,19835,47.9,+10.8,0,+8.0,,0,record run of L4: the record checks alone with --record (bench size placement routing power slack exceptions constrained); 8 passed; power 87.94 mW; routing 37 minutes (runs/023)
R33,da3f968,routed,121250,19835,47.9,+10.8,0,+8.0,0,0,release run (make signoff --release) on a clean clone: rebuilt L4 bit for bit (final netlist SHA-256 c5f4f8c340752d83); SIGNOFF PASS with 31 checks passed; every project check passed inside it; 146 minutes (runs/023)
H1,e37cacb,global route,127917,20023,48.2,+10.2,0,+5.8,0,,area study on L3's RTL at 4 threads: the base; repeats G7 (runs/023)
H2,e37cacb,global route,,19930,,+9.6,0,+7.1,,,area study: no repairs kept in global placement (runs/023)
H3,e37cacb,global route,,19906,,+20.7,0,+6.7,,,area study: H2 with scan_en timed at the shift budget in the layout's constraints (runs/023)
H4,e37cacb,global route,,19889,,+19.2,0,+6.3,,,area study: H2 with small-drive cells free in the layout's repairs (runs/023)
H5,e37cacb,global route,,19791,,+21.4,0,+6.0,0,,area study: H2 with both (runs/023)
H6,e37cacb,global route,,19845,,+10.9,0,+5.8,,,area study: the pass decode registered in the sequencer; synthesis kept the effort-3 build (16,357 um2) (runs/023)
H7,e37cacb,global route,,19535,,+13.5,0,+6.2,3,,area study: H5 with the registered decode; 3 tracks of overflow (runs/023)
H8,e37cacb,global route,,20032,,+14.7,0,+6.8,,,area study: H1 at placer seed 2 (runs/023)
H9,e37cacb,global route,,19822,,+12.6,0,+5.1,,,area study: H5 at placer seed 2 (runs/023)
H10,e37cacb,global route,,19450,,+10.7,0,+6.3,3,,area study: H7 at placer seed 2 (runs/023)
H11,da89bcf,global route,,19201,,+9.4,0,+5.8,,,area study: H5's levers on release 2.0's RTL (19,688 um2 without) (runs/023)
C16,e9301d7,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 17.5 minutes
W1,97fdb23 with a width change,synthesis,122661,17456,,,,,,,"transform engines widened to a 24-bit datapath with 7 DCT-III fraction bits (DCT_WIDTH and DCT_FRACTION_III only, not a working transform): engines 7,121.9 um2 against 6,376.6, block 17,456.0 against 16,469.6, effort-2 build; the cost of trial T3 (runs/024)"
C18,8137ac0,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 18.9 minutes
A1,f8f6eb4 with -goal area,synthesis,126892,17901,,,,,,,"area attempt 1: synthesis with the area goal; its builds at efforts 2 and 3 rated 3.6% and 4.6% worse by the estimate, so the balanced build of effort 2 stood, equal to L5's (runs/025)"
A2,f8f6eb4 with -tries 3,synthesis,126892,17901,,,,,,,"area attempt 2: three seeds at effort 3; rated 9.1% to 19.1% worse, so the balanced build of effort 2 stood, equal to L5's (runs/025)"
A3,f8f6eb4 with -effort max,synthesis,119178,17490,,,,,,,"area attempt 3: the longest effort; effort 4 stood, 411 um2 below L5's synthesis and the clock missed by 4 ps instead of 68 by the estimate; taken to global route in the next row (runs/025)"
L5,f8f6eb4,global route,136549,21431,50.3,+13.5,0,+7.7,0,,"layout of the finer arithmetic in the frozen outline, flow unchanged; synthesis 126,892 cells and 17,900.6 um2 (runs/025)"
L5,f8f6eb4,routed,137236,21471,50.3,+17.2,0,+8.1,0,0,"routed, hold ECO and final; make checks all pass after the read latency check decodes the coded r (runs/025)"
R34,79449d3,routed,137236,21482,50.3,+17.3,0,+8.1,,0,"record run of L5: the record checks alone with --record (bench size placement routing power slack exceptions constrained); 8 passed; power 91.22 mW (runs/025)"
A3,f8f6eb4 with -effort max,global route,128366,20874,49.4,+9.9,0,+7.7,9,,"area attempt 3 laid out to global route at 8 threads with the flow of L5: 557 um2 below L5 at the same stage, still 1,018 um2 over the goal, with 9 tracks of overflow; not routed (runs/025)"
C19,d0aafba,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 26.8 minutes beside the release run R35
C20,a65e1d7,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 27.0 minutes beside the release run R35
R35,cdae0f9,routed,137236,21482,50.3,+17.3,0,+8.1,0,0,"release run (make signoff --release) on a clean clone: rebuilt L5 bit for bit (final netlist SHA-256 992deca3ad080aa4); SIGNOFF FAIL with 29 checks passed and goals failed on the listed area goal; every project check passed inside it; 145 minutes (runs/025)"
B1,f8f6eb4,bench,,,,,,,,,"make bench BENCH_JOBS=4 on the RTL of L5: bench 15 of 15, mutants 28 of 30 (survivors 22 and 24) and control 20 of 20, lines 98.1% and branches 97.0% (runs/025)"
K1,79449d3,routed,,,,,,,,,"signoff run --only clocks on L5 with its own --out, twice under a 20-minute time-out that stopped it before a result (it builds the parasitics and timing first); not repeated, since the release run R35 passed clocks 10 of 10"
R35a,3102cdc,synthesis,,,,,,,,,"first start of the release run, stopped by hand in its layout after about two minutes: its clone lacked the pending row of the area goal; R35 started again on cdae0f9"
C21,c2fa122,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 18 minutes
B3,b4edef7 with the new run,bench,,,,,,,,,"first runs of solve_sweep beside mid_reset on the design: both passed; 64 reset points, the last 8,002 edges after in_ready fell, 12 s; mid_reset's log showed its solve reset at 8,202 beats in, the end of region 3 (runs/026)"
B4,b4edef7 with the new run and a planted fault,bench,,,,,,,,,"the four region bench runs on three RTL copies without the reset of the p, r or x half flag of the crossbar: status_hold, mid_reset and status_reset passed on all three; solve_sweep failed on all three, on wrong pixel beats for p and on the no_write_overflow assertion for r and x (runs/026)"
B5,b4edef7 with the new run,bench,,,,,,,,,"first make region-faults with the p fault planted: every check passed in 4 min 46 s with region-bench; the bench copy with a sparse sweep and the one-region case were added after it and ran in B2 (runs/026)"
B2,2e0e277,bench,,,,,,,,,"make region-faults on the working tree of 2e0e277: region-bench 4 of 4 passed (solve_sweep cut region 1's solve at 64 points, the last 8,002 edges after in_ready fell; 43 s from a clean build); every planted fault caught by its named check, the unreset p half by solve_sweep alone; 4 min 31 s after region-bench (runs/026)"
C22,2e0e277,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 36 minutes (cases written in 252 s)
C23,3098b6f,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 35 minutes
L6a,before a7fb698,global route,,,,-3.5,-11.7,,,,"the 27-bit r, its nearest code, q at r's scale and the aim of 21 in RTL: worst path from the pass register through its decode and the dot unit's operand multiplexers into a partial product (runs/027)"
L6b,before a7fb698,global route,,,,-4.7,-29.7,,,,"the dot unit's operands chosen by the pass of the cycle before: worst path from the sequencer's mantissa of the step scalar into a 30-bit q multiplier across the block (runs/027)"
L6,a7fb698,global route,138297,21680,50.6,+11.1,0,+7.5,2,,"r.r's operand registered with each r in the stencil and the update, and the update's own copy of the mantissa; 2 tracks of overflow on one horizontal edge in the final congestion report (runs/027)"
L6,a7fb698,routed,138638,21700,50.6,+5.7,0,+8.2,,0,"routed, scripted ECO and final; views and pictures in c0bd5fe (runs/027)"
K2,8f44fc1 and edc6513,routed,,,,,,,,,"make checks on L6: every check passed but four-state, which failed on the assertion scalar_settled of a7fb698; it passed on edc6513, whose change alters no gate; scan 16 chains of 1,908 or 1,909 flops, clock insertion 338.9 ps SS and 235.6 ps FF, skew 62.6 and 51.8 ps, timing models within 0.86 and 0.46 ps (runs/027)"
R36,8f44fc1 working tree,routed,138638,21711,50.6,+5.8,0,+8.2,,0,"record run of L6: the record checks alone with --record (bench size placement routing power slack exceptions constrained); 8 passed; power 93.63 mW; its bench held steep_lines in the run weights (runs/027)"
C24,a7fb698 or later,CI,,,,,,,,,".ci/run failed after 30 minutes in make bench: sign-off's lock check found tb/unwrap_tb.sv changed (the line that ran steep_lines); lint, model tests, unit benches and sign-off's design, bench, coverage and mutant checks passed (runs/027)"
B6,a2df720,bench,,,,,,,,,"tb/run.sh with the run arithmetic alone, steep_lines as its last part: passes on the RTL of a7fb698 in 36 s; fails on the RTL of b99e9c8 at its first status beat (runs/027)"
C25,58458bc,CI,,,,,,,,,.ci/run on a clean checkout at the landing of 58458bc: every step passed in 44 minutes
B7,58458bc with a case of two regions,bench,,,,,,,,,"tb/run.sh with row 15 of 255 in weight 31 (limit 16) and row 36 of 255 in weight 31 (limit 32) under steep ramps, beats written from the model: passes on the RTL of a7fb698 in 10 s, so the RTL shares the model's 41.4 and 9.5 output LSBs RMS of error there (runs/027)"
C26,0e00e26,CI,,,,,,,,,".ci/run on a fresh clone with an empty HOME: every step passed in 43 minutes beside the model trials; model tests 770 passed and the 11 listed misses as expected failures; bench 15 of 15, mutants 28 of 30 (survivors 22 and 24), control 20 of 20, lines 98.1%, branches 97.0%"
R37,6fce0ef,routed,138638,21711,50.6,+5.8,0,+8.2,,0,"release run (make signoff --release) on a clean clone: rebuilt L6 stage for stage, views equal; SIGNOFF FAIL with 28 checks passed, goals failed on the listed area goal and gatesim 22 of 24 (the final netlist's run arithmetic found no verdict within 20 minutes, region_count not started); IR 1.05% VSS, DRC 3 of 3, LVS 7 of 7; 190 minutes (runs/027)"
C27,aa0d707,CI,,,,,,,,,.ci/run on a fresh clone with an empty HOME: every step passed in 40 minutes
