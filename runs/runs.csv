run,rtl_commit,flow,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,4551322,working tree before 03b8483,synthesis,,,,,,25973,105891,flat netlist; SLVT 12.1% of cells
001,4551322,working tree before 03b8483,global placement before repair,-23.6,-119.2,39.9,,,,,ideal clocks at SS with 5% OCV and 28 ps uncertainty
001,4551322,working tree before 03b8483,global placement after repair,11.6,0.0,34.5,0,,27174,104457,area is cells plus macros; utilization 48.1%; SLVT 7.1%
002,4551322,5bf5615,global placement before repair,-69.1,-874.2,40.2,,,,,channels snapped outward and clk fixed at the middle of the south edge
002,4551322,5bf5615,global placement after repair,9.3,0.0,40.3,,,27177,104465,utilization 48.1%; SLVT 7.0%; floorplan check passes; shift mode +4879 ps setup and +40.8 ps hold
003,4551322,a5eedd0,global placement before repair,-91.4,-336.4,40.2,,,,,clean checkout through .ci/run (make test); channels snapped outward and clk in a 20 um window
003,4551322,a5eedd0,global placement after repair,12.8,0.0,40.3,,,27164,104359,utilization 48.1%; SLVT 7.0%; floorplan check and early sign-off pass
004,4551322,89b2848,synthesis,,,,,,24757,95654,reset folded into enables and clock gates inferred on single bits: 203 gates; SLVT 11.6%
004,4551322,89b2848,global placement before repair,-89.0,-2064.5,23.1,,,,,
004,4551322,89b2848,global placement after repair,12.0,0.0,23.3,0,,26307,95623,utilization 48.5%; SLVT 6.7%; floorplan check passes; shift mode +4925 ps setup and +23.3 ps hold
005,4551322,89b2848,global placement without timing before repair,-710.3,-654385.6,22.9,,,,,same power-grid database as run 004; placement stage 13.5 minutes against 24.6
005,4551322,89b2848,global placement without timing after repair,-143.1,-5489.2,23.2,,,26489,97624,setup not met: timing-driven placement kept
006,4551322,89b2848 without ABC buffering,global placement before repair,-151.1,-8570.8,23.0,,,,,synthesized 89395 cells; ABC buffering kept after this run
006,4551322,89b2848 without ABC buffering,global placement after repair,5.2,0.0,23.2,,,26300,95491,utilization 49.3%; no gain in placed cells or area
007,f6ebbba,5564428 to 82152b0,synthesis,,,,,,,95821,flat netlist; SLVT 10.5%
007,f6ebbba,5564428 to 82152b0,global placement before repair,-76.6,-2049.4,23.3,,,,,ideal clocks at SS
007,f6ebbba,5564428 to 82152b0,global placement after repair,9.1,0.0,23.5,,,26424,97533,utilization 48.7%; SLVT 5.5%
007,f6ebbba,5564428 to 82152b0,clock tree before repair,-798.4,-102544.0,-108.7,,,,,hold -87.6 ps at FF; 102 gates lifted and 154 clones
007,f6ebbba,5564428 to 82152b0,clock tree after repair,-2.8,-6.7,-24.7,,,,,hold is the worst over SS and FF
007,f6ebbba,5564428 to 82152b0,shift-mode hold after repair,,,9.6,,,,,SS; +10.0 ps at FF
007,f6ebbba,5564428 to 82152b0,global route before repair,-128.5,-7409.0,-89.5,0,,,,
007,f6ebbba,5564428 to 82152b0,global route after repair,-1.5,-1.5,10.0,0,,,109850,hold is the worst over SS and FF; SLVT 8.5%
007,f6ebbba,5564428 to 82152b0,detailed route,,,,,30530,,,stopped at 40% of the second pass (22451 violations)
008,7edd933,936c124 to d694246,synthesis,,,,,,,95174,arrays named ARRAY[word][bit] by memory_map; SLVT 12.2%
008,7edd933,936c124 to d694246,global placement before repair,-9.6,-39.7,23.1,,,,,ideal clocks at SS
008,7edd933,936c124 to d694246,global placement after repair,9.8,0.0,23.2,,,26260,95398,area is cells plus macros; SLVT 7.3%
008,7edd933,936c124 to d694246,clock tree before repair,-926.5,-108539.0,-116.7,,,,,hold -89.6 ps at FF; 6 port-register clock buffers
008,7edd933,936c124 to d694246,clock tree after repair,-4.7,-4.7,-30.8,,,,,hold is the worst over SS and FF
008,7edd933,936c124 to d694246,shift-mode hold after repair,,,9.7,,,,,SS; +9.9 ps at FF
008,7edd933,936c124 to d694246,global route before repair,-167.3,-7021.6,-82.9,0,,,,layer adjustments M2 0.55 M3 0.40 M4 0.25 M5-M7 0.15
008,7edd933,936c124 to d694246,global route after repair,-7.6,-16.1,4.9,0,,,,hold is the worst over SS and FF; whole design routed again after repair
008,7edd933,936c124 to d694246,detailed route,,,,,0,,,7 passes (24015 2749 1612 40 2 2 0); 698453 um; 14 threads 2 h 04 min; peak 42.0 GB
009,9d561d7,f9972a1,synthesis,,,,,,,97261,per-term Jacobian shifts and tpl_ready fold in the RTL; seed ROM and footprint queue kept apart; SLVT 12.0%
009,9d561d7,f9972a1,global placement before repair,-98.7,-1029.6,23.3,,,,,ideal clocks at SS; die 305.856 x 191.160 um; one tie cell per load (183)
009,9d561d7,f9972a1,global placement after repair,-13.2,-25.3,23.5,,,26627,98446,area is cells plus macros; SLVT 7.0%; worst u_solver.my to partial
009,9d561d7,f9972a1,clock tree before repair,-906.6,-102033.6,-177.9,,,,,hold -104.1 ps at FF; 107 gates lifted (103 joint enables); 12 SRAM clock buffers; 18 port-register clock buffers
009,9d561d7,f9972a1,clock tree after repair,0.5,0.0,-0.7,,,,,hold is the worst over SS and FF; clock-pin slew at SS (estimate) 205 pins over 60 ps
009,9d561d7,f9972a1,shift-mode hold after repair,,,9.7,,,,,SS; +9.9 ps at FF; 903 and 1613 hold buffers
009,9d561d7,f9972a1,global route before repair,-119.8,-6618.5,1.7,0,,,,
009,9d561d7,f9972a1,global route after repair,-26.1,-125.1,7.9,0,,,,hold is the worst over SS and FF; 930805 um
009,9d561d7,f9972a1,detailed route,,,,,0,,,25666 2813 1483 ... 2 0; 732826 um; 11 threads 1 h 07 min; peak 41.0 GB
009,9d561d7,f9972a1,ECO at FF (stopped),,,-36.5,,,,,shift hold before repair on the flow's extraction (200 endpoints); 20 hold buffers; detailed routing at 1100288 violations at 30% of its first pass
009,9d561d7,f9972a1,final views without ECO,85.0,0.0,-68.4,,,,111519,flow extraction with both corners loaded; func hold -17.8 ps at SS
009,9d561d7,f9972a1,sign-off,-51.7,,-39.2,,0,,,func setup at SS; shift hold at FF; clock-pin slew 136.2 ps at TT; port skew 106.4 ps at SS; power figures in runs/009_full_layout.rst
010,9d561d7,0828e2d,global route after repair,-36.0,-368.8,7.6,0,,,,synthesis f382b35 and the tree's leaf move and net split; hold is the worst over SS and FF
010,9d561d7,0828e2d,detailed route,,,,,0,,,7 passes (24873 2787 1542 32 2 2 0); 728464 um; 14 threads 1 h 18 min; peak 42.5 GB; not yet extracted or signed off
010,9d561d7,417674c,first ECO func repair (old route),19.2,,10.0,,,,,setup and hold over SS and FF on the extracted route read back; 14 port-register clock buffers taken out; 194 hold buffers
010,9d561d7,417674c,first ECO whole new route,-36.3,-258.3,5.7,0,0,,,final stage at SS/FF; 729983 um; 14 threads 1 h 07 min; peak 46.4 GB; 44 slew misses
010,9d561d7,417674c,sign-off after first ECO,-36.3,,5.7,,0,,,SIGNOFF FAIL 24 passed: rtl and clocks failed only on stale pending rows; electrical 35/26/31 pins; power check idle window fault (fixed a89eafa)
010,9d561d7,a89eafa,second ECO incremental route,,,,,,,,stopped: 1127550 violations at 30% and 1796468 at 60% of the first detailed pass
010,9d561d7,446ac86,second ECO whole new route,-25.6,-137.7,7.0,0,0,16653,,40 ps setup margin (+31.0 on the old route); 729615 um; 51 min on 14 threads; peak 47.7 GB; 2 slew misses
010,9d561d7,446ac86,sign-off after second ECO,-25.6,,7.0,,0,16653,,SIGNOFF OPEN 26 passed; open slack (setup at SS) and electrical (2 pins at SS); own checks all pass; power 114.24 mW
010,9d561d7,uncommitted trial,third ECO routed with other wires kept,,,,,,,,stopped: 8 cells changed; 2704 violations after the first detailed pass and 2572 after the second (29 min)
010,9d561d7,2ae1155,third ECO first try (SPEF only) whole route from kept guides,-35.3,-225.6,8.8,0,0,,,repair predicted +20.8 with changed nets unwired (EST-0027); 303 cells changed
010,9d561d7,bfa0eda,third ECO (placement estimate under SPEF; earlier launch; useful skew) from kept guides,-14.0,-30.8,5.0,0,0,,,repair predicted +0.4; 424 cells changed; 729836 um; 1 h 00 min on 14 threads; peak 47.8 GB; 0 slew misses; final stage figures
010,9d561d7,1c3bcbc,fourth ECO (third ECO steps without setup repair; row[0][8] moved) from kept guides,0.7,0.0,9.7,0,0,,,final stage figures (ECO session read -1.5); 33 cells changed; 729763 um; 53 min on 14 threads; peak 47.8 GB; 0 slew misses
010,9d561d7,1c3bcbc,closing make signoff in the checkout of 93ab65d (fourth ECO views),0.7,0.0,7.2,0,0,16662,,SIGNOFF PASS 28 passed; every own check passes; --release SIGNOFF PASS 29 passed; power 114.25 mW; mutants 29 of 30 and 17 of 20
011a,9d561d7,47b4d23 (run 010's synthesis),global placement before / after repair,-47.1,-403.6,16.6,,,,,one timing view with the Brent-Kung netlist of run 010; worst u_solver.my[20] to u_solver.partial[1][32]; stopped in the tree repair once run 011 passed it
011,9d561d7,c9d5c4f,synthesis,,,,,,25041,97796,Kogge-Stone carry lookahead; SLVT 14.2%; 5.5 min
011,9d561d7,c9d5c4f,global placement before repair,-10.9,-14.2,16.3,,,,,ideal clocks at SS
011,9d561d7,c9d5c4f,global placement after repair,10.1,0.0,16.5,,,26575,97515,utilization 48.99%; SLVT 9.2%; 14.6 min
011,9d561d7,c9d5c4f and 6228cb4,clock tree before / after repair,-22.2,-75.7,6.0,,,,,before -770.7 ps; port registers 307.1 to 360.8 ps against a mean of 324.6 ps at SS with 4 buffers; 28 capture registers given useful skew; worst u_win_writer.hold_valid to an SRAM data pin through a hold buffer
011,9d561d7,6228cb4,shift-mode hold (SS and FF in one session),,,9.7,,,,,hold -28.3 ps at FF before repair
011,9d561d7,1eee310,global route after repair (5 ps setup margin),-1.0,-1.0,8.4,0,,,,first try of the stage; margin raised to 20 ps
011,9d561d7,6228cb4,global route before / after repair (20 ps setup margin),8.1,0.0,6.6,0,,,,before -49.7 ps and TNS -1253.2 ps; 920460 um of global route; 8.3 min
011,9d561d7,6228cb4,detailed route,,,,,0,,,7 passes (25215 2641 1429 ... 5 5 0); 723002 um; 8 threads 1 h 25 min on jemalloc; peak 34.2 GiB
011,9d561d7,6228cb4,ECO func on the extracted route,-0.1,-0.1,1.0,,,,,before repair; 2 slew or capacitance misses; repaired to +21.5 ps at SS and +10.0 ps hold at FF; 583 cells changed
011,9d561d7,8660871,ECO shift,,,-3.7,,,,,before repair at FF; repaired to +8.0 ps; 508 cells changed; 2300 nets changed in both sessions
011,9d561d7,f5fcc55,ECO route from the guides,,,,,0,,,7 passes; 723320 um; 14 threads 52 min on jemalloc; peak 36.0 GiB
011,9d561d7,f5fcc55,final views (func and shift extracted at SS and FF),1.3,0.0,5.2,0,0,,,worst job_start to u_solver.word[19] through a hold buffer on job_start; func hold +5.6 ps at FF; shift hold +5.2 ps at FF; clock-pin slew at most 56.5 ps over SS and FF; 186.9 min from synthesis to GDS
011,9d561d7,f5fcc55,make signoff (record) on the final views,1.3,0.0,5.2,0,0,16898,,SIGNOFF FAIL 26 passed; electrical failed on 27 pins at FF (worst 327.9 ps against 320); every own check passes; power 114.47 mW; IR 1.70%; --release SIGNOFF FAIL 27 passed (electrical)
012,9d561d7,c5e1dbb,synthesis to global route in one make signoff from a clean clone,8.1,0.0,6.6,0,,,,synth.v and 7_cts.odb to 9_grt.odb the same bytes as run 011's; 5_place.odb differs in bytes only; shared machine
012,9d561d7,c5e1dbb,detailed route extracted,-0.1,-0.1,1.0,0,0,,,10_route.odb the same bytes as run 011's; 723002 um; 8 threads 138.1 min (7.75 min stopped; shared machine); peak 34.3 GiB
012,9d561d7,c5e1dbb,ECO func (20% slew and 30 ps setup margins),30.8,0.0,10.0,,,,,estimate under the SPEF; 22 buffers on 13 nets for slew; 9 Vt swaps and 1 upsize; 273 hold buffers; 782 cells changed
012,9d561d7,c5e1dbb,ECO shift,,,8.0,,,,,shift hold at FF from -12.2 ps; 255 hold buffers; 510 cells changed
012,9d561d7,c5e1dbb,ECO route from the guides,,,,,0,,,7 passes; 723265 um; 14 threads 69.5 min; peak 36.0 GiB
012,9d561d7,c5e1dbb,final views (func and shift extracted at SS and FF),14.8,0.0,5.9,0,0,,,worst job_start to u_solver.word[19]; func hold +8.4 ps at FF; 0 slew capacitance or fanout misses; 270.1 min from synthesis to GDS
012,9d561d7,c5e1dbb,make signoff (record) on the final views,14.8,0.0,5.5,0,0,,,SIGNOFF PASS 28 passed; every own check passes; power 114.47 mW; IR 1.70%; worst signal slew 270.4 ps at FF; cell area 16427 um2; whole call 5 h 15 min
013,9d561d7,trial J (tree stage of 119d906 on run 012's placement),global route after repair,-6.5,-12.4,6.5,0,,15602,103210,u_solver.my[20] to u_solver.partial[3][34]; 1686 hold cells; 961005 um routed globally; own power on estimated wires 29.53 mW full load and 3.62 mW idle
013,9d561d7,trial H (trial 4's tree with the subtree scan order),global route after repair,-14.1,-45.3,4.2,0,,,,u_win_writer.hold_valid to u_bank_0.u_ram; 1961 hold cells; own power on estimated wires 28.88 mW full load and 2.95 mW idle
013,9d561d7,trial K (470edee from placement on run 012's power-grid database),placement after repair,11.3,0.0,15.1,,,14737,96585,4828 design-repair buffers against 5759 in run 012
013,9d561d7,trial K (470edee from placement on run 012's power-grid database),global route after repair,6.0,0.0,8.6,0,,15571,102584,u_lin_lane.q_wide[2] to u_lin_lane.s2_gradient[28]; 2044 hold and 6010 repair buffers; 956018 um routed globally; own power on estimated wires 29.08 mW full load and 3.13 mW idle
015,b8b45ae,trial 1 (ce1b9db; compute gate; root delay by side means),global route after repair,14.4,0.0,8.2,0,,,103584,2138 hold cells; port registers up to 63.5 ps after the mean at SS (estimate); own power on estimated wires 29.65 mW full load and 1.51 mW idle
015,b8b45ae,trial 2 (863bc9e; compute gate; root delay by port registers),global route after repair,16.6,0.0,6.3,0,,15664,102840,1386 hold cells; 7047 repair and hold buffers; 963156 um routed globally; port registers -21.0 to +32.5 ps from the mean at SS (estimate); own power on estimated wires 29.67 mW full load and 1.51 mW idle
015,b8b45ae,trial 3 (c556255; compute gate with an entry buffer and SRAM tap repeaters),global route after repair,15.4,0.0,6.6,0,,15669,,1433 hold cells; 7086 repair and hold buffers; port registers -24.0 to +13.1 ps from the mean at SS (estimate); own power on estimated wires 29.75 mW full load and 1.52 mW idle
014,9d561d7,e2ec361,placement after repair (ideal clocks),11.3,0.0,15.1,,,14737,96585,one make signoff from a clean clone; 4828 design-repair buffers (run 012: 5759)
014,9d561d7,e2ec361,clock tree after repair,5.6,0.0,7.5,,,,,654 hold buffers (run 012: 5674); port registers -9.2 to +25.5 ps from the mean at SS
014,9d561d7,e2ec361,global route after repair,6.1,0.0,5.9,0,,15577,,2035 hold buffers after shift mode (1353 from shift mode); 8043 repair and hold buffers; 954937 um routed globally
014,9d561d7,e2ec361,detailed route extracted,-1.9,-1.9,-1.3,0,0,15577,,763076 um; 7 passes; 27 slew misses at FF; 8 threads 135.7 min; peak 34.2 GiB
014,9d561d7,e2ec361,ECO func and shift then route from the guides,30.2,0.0,8.0,,0,,,499 cells in func and 1312 in shift; 7 passes; 763910 um; 14 threads 76.0 min; peak 36.1 GiB
014,9d561d7,e2ec361,final views (func and shift extracted at SS and FF),30.4,0.0,4.1,0,0,15638,103369,worst acc_rd_index[0] to acc_rd_data[38]; func hold +6.6 ps at FF; 2756 hold buffers; 8822 repair and hold buffers; 0 slew capacitance or fanout misses; 272.9 min to the final views
014,9d561d7,e2ec361,make signoff (record) on the final views,30.4,0.0,4.1,0,0,15638,103359,SIGNOFF PASS 28 passed; own checks pass but own_power (idle 3.15 mW against the release bound of 2.0 mW); power 110.70 mW; IR 1.71%; worst signal slew 259.7 ps at FF; clock-pin slew 31.0 ps at TT; port skew 25.4 / 22.6 / 22.0 ps
016,a57879b,a57879b,synthesis,,,,,,,98048,SLVT 13.63% of cells
016,a57879b,a57879b,placement after repair,9.5,0.0,15.2,,,14787,97275,ideal clocks
016,a57879b,a57879b,clock tree after repair,6.2,0.0,10.0,,,,,hold at SS +23.5 ps
016,a57879b,a57879b,global route after repair,-27.8,-33.7,3.1,0,,,,repair read +20.1 ps before the second global route; worst a clock-gating check into _173604_
016,a57879b,a57879b,detailed route extracted,8.4,0.0,-3.1,0,0,,,759952 um; 8 passes; 24 slew or capacitance misses; 14 threads 72.7 min; peak 35.5 GiB
016,a57879b,a57879b,ECO func and shift then route from the guides,21.5,0.0,8.0,,0,,,801 cells in func and 661 in shift; 7 passes; 760282 um; 14 threads 71.8 min; peak 36.0 GiB
016,a57879b,a57879b,final views (func and shift extracted at SS and FF),2.5,0.0,1.8,0,0,,,worst u_solver.word[54] to u_solver.din[21]; sign-off stopped
016,a57879b,90d7981,threshold-voltage ECO then final views,15.2,0.0,1.8,0,0,,,12 cells swapped to SLVT on the din[21] path; worst a clock-gating check into _173604_; func hold +8.4 ps at FF
016,a57879b,90d7981,make signoff (record) on the final views,15.2,0.0,1.8,0,0,15648,103353,SIGNOFF PASS 28 passed; every own check passes; idle 1.42 mW and full load 29.22 mW; power 110.8 mW; IR 1.71%; clock-pin slew 40.5 ps at TT; port skew 26.8 / 22.7 / 23.2 ps; 1932 hold buffers; 8597 repair and hold buffers
016,a57879b,90d7981,signoff run --release on the final views (clone of cce1909),15.2,0.0,1.8,0,0,15648,,SIGNOFF PASS 29 passed; record 21 of 21 within 2% of runs/signoff.csv; 57.6 min
