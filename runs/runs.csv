run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,utilization_pct,note
r01,ru_port,synth,,,,,,3187.4,21530,,first synthesis of the complete partition
r02,thames_fhm,synth,,,,,,14994.6,101595,,first synthesis of the top; partitions and SRAMs as black boxes
r03,ru_port,place,-599.4,-68771.4,-59.8,,,3759.8,22614,68.2,early RTL copy; crc32_step in serial form; scan enable chained by the resizer
r04,ru_port,place,145.2,0.0,-59.8,,,3564.6,20554,64.7,crc32_step as parity per bit; scan enable tree by tiles
r05,ru_port,cts,-71.8,-282.0,-311.7,,,,,,stopped by RSZ-0060 after 4563 hold buffers
r06,ru_port,cts,-207.3,-858.8,2.2,,,4401.7,26168,79.9,4502 HB4xp67 hold buffers; repair allowed to break setup
r07,ru_port,gplace,,,,,,,,,"checks seen failing on bad input: unmatched constraint, unconstrained endpoint, open supply, overlapping macro"
r08,ru_port,place,174.0,0.0,-59.9,,,3531.7,20234,64.1,scan enable tree made in the database; SLVT 9.8%
r09,ru_port,cts,-141.7,-1167.0,5.6,,,4280.2,27744,77.7,HB1xp67 only; 6406 hold buffers; core_clk skew 83 to 104 ps
r10,ru_port,route,,,,38,,,,,global route stopped with GRT-0116 at 25% capacity reserve; 34% of tracks used; overflow at the south pin edge
r11,ru_port,groute,-479.5,-3747.2,15.2,0,,4280.2,27744,77.7,global route of the r09 tree at 15% capacity reserve; detailed route stopped by hand at 60% of its first pass
r12,thames_fhm,gplace,-879.8,-659815.8,-1175.3,,,16615.0,101460,46.5,partition views from its placed database; check_setup failed
r13,thames_fhm,gplace,-521.6,-74170.2,-31.6,,,16615.0,101460,46.5,same placement timed with partition views from its clock-tree database
r14,thames_fhm,place,-346.2,-10615.2,-31.6,,,16633.7,101508,46.5,scratch session on the r12 placement: views from the partition's clock-tree database; three repair passes; legal placement
r25,thames_fhm,place,-245.1,-5552.3,-31.6,,,16514.4,99932,50.1,new partition outline; check_setup clean; partition Liberty of r09; own logic -162.1 in u_match
r26,thames_fhm,place,-6.4,,,,,16266.3,97175,49.3,shorter matcher select and look stages; -245.1 with the r09 partition Liberty; -6.4 with that of r15
r27,thames_fhm,cts,-508.8,-102622.1,-6.5,,,18667.4,115877,56.6,stock tree builder; core_clk 485.6 to 798.6 ps; 14046 hold buffers; global route did not converge and was stopped
r28,thames_fhm,cts,-860.0,,,,,,,,own tree script measured before repair; core_clk 384 to 482 ps at top registers; stage stopped in setup repair
r15,ru_port,cts,22.8,0.0,6.8,,,3671.9,21782,59.3,own tree per clock mux (SLVT); chains restitched by leaf; 947 HB1 hold buffers; 264 HB4 lane delay cells; core_clk 177-206 ps SS
r16,ru_port,route,146.4,0.0,-13.2,0,0,3677.7,21875,59.4,global route 24.4% no overflow; detailed route 0 violations in 17 min; extracted figures
r17,ru_port,eco,121.7,0.0,9.0,,0,,21961,,hold cells on extracted endpoints; shift-mode and port cells; 4 leaf buffers resized; full reroute 0 violations; saved before extraction
r18,ru_port,signoff,7.7,,1.2,,,,,,SIGNOFF FAIL on the r17 database before its last fixes; timing passes all modes and corners; routing and drc from dropped patches; clock slew 67.7 ps TT; rtl 995 registers; run on the final database unfinished
r19,ru_port,synth,,,,,,3160.7,21270,,trial synthesis with equal registers kept apart and arrays unwidened; rtl check passes on it; not built further
r20,ru_port,signoff,9.1,,1.9,,,3648.3,,,checks in groups on the final database; 15+4+2+1 passed; rtl and clocks open; lvs over 42 GB and drc windows 13-166 min stopped
r29,thames_fhm,gplace,-103.9,-1245.8,-11.2,,,16257.2,97143,49.3,partition abstract with its own shapes; interior blocked below M7; soft blockages in the channels
r29,thames_fhm,place,10.5,0.0,-11.2,,,16258.1,97144,49.3,partition Liberty from its final database
r29,thames_fhm,cts,-90.7,-339.9,12.3,,,16904.6,102547,51.2,own tree; enables of copied gates buffered; core_clk 329-494 ps; ru_tx_clk pins 72-83 ps; 4221 hold buffers; DU inputs over-delayed by hold cells
r29,thames_fhm,groute,-173.6,-33322.1,-111.5,0,,16904.6,102547,51.2,no capacity reserve; 24.4% of tracks in use; partitions moved onto the M5 track grid
r29,thames_fhm,grepair,-244.6,-13564.1,1.5,,,17184.3,106361,52.1,repair on global routes; 409 hold buffers; partition outputs into ul_align behind hold cells miss setup
r30,thames_fhm,gplace,-111.8,-920.0,-11.0,,,16270.4,97237,49.3,partitions and SRAM banks on their pins' track grids in the floorplan
r30,thames_fhm,place,-8.8,-8.8,-11.1,,,16271.3,97241,49.3,
r30,thames_fhm,cts,11.6,0.0,13.5,,,16913.9,102481,51.3,partition core_clk pins held back by two BUFx24 (44 ps); 2591 hold buffers
r30,thames_fhm,groute,-249.3,-73529.2,-164.8,0,,16913.9,102481,51.3,tree buffers wired round the partition row; repair stopped on GRT-0229 (incremental router)
r31,thames_fhm,cts,5.3,0.0,12.1,,,16880.7,102005,51.2,tree leaves and branches by region; 4 hold buffers
r31,thames_fhm,groute,-118.3,-32051.2,-139.6,0,,16880.7,102005,51.2,24.3% of tracks; top registers clocked at 382-647 ps on global routes
r31,thames_fhm,grepair,-77.6,-3506.3,-64.1,,,17153.1,105538,52.0,repair on global routes; setup +10.1 before hold repair and the final reroute
r32,thames_fhm,route,-24.7,-62.4,-24.3,,7720,26584.0,105538,80.6,"resumed from the repaired database of r31; six detailed-route passes; the stage's report, whose corners lacked the extracted wires (read back: -206.0 setup, -25.0 hold); area with fill"
r32,thames_fhm,signoff,-206.0,,-310.6,,2379,16870.4,105538,77.4,sign-off checks in groups on the final database: setup func SS; hold shift SS (func FF -25.0); drc column = shorts; flat timing -223.9
r33,thames_fhm,gplace,-329.7,-14664.1,-11.4,,,16272.7,96855,45.1,die 289.98 x 255.96 um (band of 20 um); margins beside the partition row blocked
r33,thames_fhm,place,-41.3,-730.3,-11.7,,,16281.1,96892,45.1,
r33,thames_fhm,cts,-47.4,-69.4,11.6,,,17063.9,102900,47.3,927 port buffers by buffer_ports and 18 by insert_buffer; SE pins of gate copies buffered; core_clk 314.7-487.6 ps
r33,thames_fhm,groute,-203.8,-6619.7,-1.8,0,,17063.9,102900,47.3,10% reserve on M2 to M6; 24.9% of tracks
r33,thames_fhm,grepair,-67.1,-196.1,14.7,,,17169.0,103715,47.6,repairs outside the flow's incremental session (the first attempt stopped on GRT-0229; the second crashed reading the shift SDC); 370 hold buffers
r33,thames_fhm,route,-133.8,-2868.2,-9.4,,4648,29692.5,103715,82.3,six detailed-route passes; extraction read back into each corner (ECO stage held back); area with fill
r33,thames_fhm,signoff,-141.7,,-205.0,,1219,16877.5,103715,74.1,sign-off checks in groups on the final database: setup func SS; hold shift SS (func FF -9.4); drc column = shorts; flat timing -177.4
r34,ru_port,signoff,13.4,,2.4,,,,21960,,the partition rebuilt from committed files on a new machine (stage figures as in r15 to r17); sign-off timing checks only (signoff 1.6d): setup SS and hold FF over both modes; clock pin slew 63.8 ps TT on 7 pins
r34,thames_fhm,gplace,-353.6,-32028.8,-11.3,,,16245.6,96714,45.0,DU pins in slots of their own over the north edge
r34,thames_fhm,place,-26.7,-137.8,-11.9,,,16262.1,96792,45.1,
r34,thames_fhm,cts,8.8,0.0,12.8,,,17021.7,102442,47.2,scan_mode repaired with its case analysis lifted (107 buffers in 53 nets); 3157 hold buffers
r34,thames_fhm,shift,,,11.7,,,17061.9,103131,47.3,shift-mode hold repair: -79.4 to +11.7 ps at FF with 689 hold buffers; 7668 nets into functionally tight endpoints held
r34,thames_fhm,groute,-152.8,-6160.0,-7.9,0,,17061.9,103131,47.3,24.1% of tracks
r34,thames_fhm,grepair,-26.1,-119.8,12.6,,,17155.7,104104,47.5,
r34,thames_fhm,route,-45.3,-2277.2,-6.5,,89,29692.5,104104,82.3,six detailed-route passes in 67 min; extraction read back into each corner; area with fill
r34b,thames_fhm,route,,,,,0,,104104,,route stage resumed from the repaired database of r34 with the pass limit at 64: 0 violations after the 43rd pass (89 after the sixth); not taken further
r35,thames_fhm,cts,9.1,0.0,12.8,,,17385.0,104020,48.2,clock-gate copies of at most 16 registers over 30 um; 14 buffers on the APB mux's scan_clk branch
r35,thames_fhm,shift,,,12.8,,,17447.8,105097,48.3,shift-mode hold at FF with scan_en free (gated registers timed): -60.1 to +12.8 ps with 1077 buffers
r35,thames_fhm,groute,-135.3,-7159.3,3.5,0,,17447.8,105097,48.3,
r35,thames_fhm,grepair,2.8,0.0,14.8,,,17512.7,105636,48.5,
r35,thames_fhm,route,-121.7,-8421.5,-12.5,,2,29692.5,105636,82.3,52 detailed-route passes in 90 min; 2 violations left; extraction read back into each corner; area with fill
r35,thames_fhm,eco,,,,,,,,,incremental ECO trial on the routed database: repair -121.7 to -38.9 ps on estimates; detailed route stopped at DRT-1231 four times; not used
r36,thames_fhm,gplace,-39.4,-194.0,-11.5,,,16135.5,95869,44.7,soft placement blockage over the south strip; no cell in the strip margins or channels
r36,thames_fhm,place,12.2,0.0,-11.7,,,16136.3,95877,44.7,
r36,thames_fhm,cts,11.4,0.0,11.7,,,17115.0,102127,47.4,clock-tree buffers kept between the first and last M5 strap of their row (63 moved); M8 0.49 um and M9 every 5.4 um
r36,thames_fhm,shift,,,12.8,,,17181.0,103258,47.6,shift-mode hold at FF -45.3 to +12.8 ps with 1131 buffers
r36,thames_fhm,groute,-21.5,-875.9,5.8,0,,17181.0,103258,47.6,22.79% of tracks
r36,thames_fhm,grepair,3.4,0.0,15.0,,,17223.3,103664,47.7,setup margin 20 ps
r36,thames_fhm,route,-44.1,-242.6,7.8,,0,29692.5,103664,82.3,0 violations after 22 detailed-route passes in 88 min; extraction read back into each corner; area with fill
r36,thames_fhm,eco,10.4,0.0,7.8,,0,29692.5,103664,82.3,Vt swap on the routed database: 202 cells to SLVT; no wire changed; extraction read back into each corner
r36a,thames_fhm,eco,,,,,,,,,incremental ECO trial (19 hold cells) without the cut-wire list: DRT-1231 at u_ul_framer.message[570]_reg/SE as the list predicted; second round stopped at the 45-minute limit
r36b,thames_fhm,eco,,,,,,,,,incremental ECO trial with setup repair (+10.1 ps on estimates) and 19 hold cells: first pass without DRT-1231 and 2312 violations; stopped in the second pass for memory
r36c,thames_fhm,eco,-44.1,-242.7,12.0,,0,29692.5,103683,82.3,incremental ECO trial: 19 hold cells; 47 nets routed again (9 cut inside their own pins); 0 violations after six passes; route session 43 min on 4 threads; sign-off routing check passes
r37,ru_port,synth,,,,,,3170.0,21353,,"synthesis keeps every RTL register (opt -keepdc, memory -nowiden, no FSM recoding)"
r37,ru_port,place,155.8,0.0,-59.8,,,3556.5,20445,57.5,
r37,ru_port,cts,26.4,0.0,7.4,,,3702.6,21985,59.8,leaves of 32 and balancing at 50 ps kept after two trials with leaves of 24
r37,ru_port,route,50.8,0.0,2.7,,,6187.2,22005,100.0,extraction read back into each corner; area with fill
r37,ru_port,eco,23.1,0.0,9.2,,0,6187.2,22143,100.0,7 tree cells enlarged by routed slew; 110 hold delay cells; every net routed again
r37,ru_port,final,15.1,0.0,9.2,,0,6187.2,22143,100.0,whole sign-off run: SIGNOFF OPEN with 25 checks passing (drc and lvs among them); electrical (2 pins) and clock pin slew at TT (21 pins) open
r37,thames_fhm,synth,,,,,,14057.6,96264,,synthesis keeps every RTL register; partitions and SRAMs as black boxes
r37,thames_fhm,gplace,-88.9,-969.6,-11.3,,,16125.1,95163,44.7,core_clk and scan_clk pins above the core clock mux
r37,thames_fhm,place,13.4,0.0,-11.4,,,16125.4,95165,44.7,
r37,thames_fhm,cts,12.7,0.0,11.5,,,17203.4,102495,47.7,six stages below the core mux; core_clk 297.1 to 367.4 ps at top registers and SRAMs (placement parasitics)
r37,thames_fhm,shift,5021.6,0.0,-26.0,,,18092.8,117745,50.1,"shift-mode hold at FF repaired at 20 ps margin: 15,250 delay cells; -26.0 ps left where the nets are held for functional setup"
r37,thames_fhm,groute,-160.8,-13984.8,-14.3,0,,18092.8,117745,50.1,24.14% of tracks
r37,thames_fhm,grepair,-7.3,-25.6,15.0,,,18146.0,118226,50.3,setup margin 20 ps; test nets repaired with case analysis lifted
r38,ru_port,eco,20.7,0.0,8.2,,0,6187.2,22142,100.0,rerun from the ECO: 19 tree cells enlarged one size above 60 ps at SS; scan-input delay cells at their loads; 109 hold delay cells
r38,ru_port,final,3.7,0.0,9.5,,0,6187.2,22142,100.0,whole sign-off run: 25 checks pass; electrical passes (its pending row goes); clock pin slew at TT 70.5 ps on 15 pins open
r38,thames_fhm,gplace,-6.5,-10.0,-9.8,,,16112.0,95043,44.6,placement halos of 2 um round the SRAMs and 1 um round the partitions
r38,thames_fhm,place,16.5,0.0,-9.8,,,16112.1,95044,44.6,
r38,thames_fhm,cts,11.6,0.0,12.0,,,17167.3,102130,47.6,core_clk 289.7 to 357.6 ps at top registers and SRAMs 306.0 to 344.0 (placement parasitics); scan_clk 281.7 to 349.6 ps
r38,thames_fhm,shift,5020.7,0.0,12.7,,,18044.6,117172,50.0,15002 hold cells at 20 ps margin and 40 delay cells in front of held scan inputs
r38,thames_fhm,groute,-158.7,-6101.6,-10.2,0,,18044.6,117172,50.0,23.48% of tracks; partitions joined to M8 through their own M7 straps
r38,thames_fhm,grepair,-6.3,-9.1,13.8,,,18086.7,117632,50.1,
r39,ru_port,eco,20.9,0.0,7.9,,0,6187.2,22194,100.0,rerun from the ECO with the leaf split: 19 tree cells enlarged one size above 60 ps at SS; 16 leaves over 55 ps split in two; 28 cells in front of named pins and ports; 145 hold delay cells
r39,ru_port,final,9.6,0.0,7.9,,0,6187.2,22194,100.0,whole sign-off run --record: SIGNOFF PASS (27 checks pass); clock pin slew at TT 47.0 ps; the clocks pending row goes
r39,thames_fhm,gplace,-14.2,-86.5,-9.8,,,16111.9,95046,44.6,partition views with the leaf split
r39,thames_fhm,place,8.8,0.0,-9.8,,,16112.1,95047,44.6,
r39,thames_fhm,cts,15.5,0.0,12.2,,,17179.6,102198,47.6,core_clk 295.6 to 364.6 ps at top registers and SRAMs 317.5 to 340.5 (placement parasitics); scan_clk 287.8 to 356.7 ps
r39,thames_fhm,shift,5002.6,0.0,8.2,,,17206.1,102653,47.7,455 hold cells at 15 ps margin (run r38: 15002 at 20 ps)
r39,thames_fhm,groute,-45.8,-1370.1,-25.9,0,,17206.1,102653,47.7,22.60% of tracks
r39,thames_fhm,grepair,14.6,0.0,9.7,,,17250.3,103193,47.8,
r39,thames_fhm,routed,-55.4,-507.0,-4.3,,0,31140.9,103193,86.3,detailed route 0 violations after 28 passes (2 h 15 min on 12 threads)
r39,thames_fhm,eco,11.3,0.0,-4.3,,0,31140.9,103193,86.3,279 cells swapped to SLVT; hold -4.3 ps on five DU data inputs left (Vt-only ECO)
r39,thames_fhm,final,11.3,0.0,-4.3,,0,31140.9,103193,86.3,whole sign-off run --record: SIGNOFF FAIL on shift hold at FF (-6.9 ps) and electrical ir drc rtl; lvs clocks levels pass
r40,thames_fhm,eco_func_placed,11.3,0.0,5.2,,,17259.1,103230,47.8,repair passes on run r39's routed database after its Vt swap; functional pass: 37 drivers sized and 31 buffers for slew (112 misses to 8 on placement estimates); 6 hold delay cells
r40,thames_fhm,eco_shift_placed,4983.1,0.0,-2.4,,,17260.9,103262,47.8,shift pass: hold -6.9 ps before; 32 delay cells at 57 endpoints under 5 ps; what is left lies at du_ul_tdata outputs that sign-off passed at +15.9 ps on run r39
r40,thames_fhm,eco,-162.0,-556.6,-4.4,,0,31140.9,103262,86.3,incremental detailed route 0 violations after 60 min on 8 threads; the slew repair's nets routed up to three times longer: 110 slew misses
r40,thames_fhm,final,-162.0,-556.6,-4.4,,0,31140.9,103262,86.3,signoff --only slack electrical clocks routing: shift-mode hold met at every corner (+0.2 ps at SS); setup/func/SS -162.0 ps on 24 endpoints; slew up to 807.2 ps on 110 pins; routing passes
r41,ru_port,final,22.5,0.0,8.2,,0,6187.2,22175,100.0,release run (make -j2 signoff from a clean checkout at 797a1d4); ECO: 19 leaves split and 122 hold cells; a preview sign-off run (-j3; not the release's own): SIGNOFF PASS
r41,thames_fhm,cts,9.1,0.0,12.9,,,17131.4,101423,47.5,release run; synthesis 96493 cells with no unnamed flop
r41,thames_fhm,shift,5021.4,0.0,13.0,,,17175.5,102179,47.6,release run
r41,thames_fhm,groute,-33.6,-592.8,1.9,0,,17175.5,102179,47.6,22.10% of tracks
r41,thames_fhm,grepair,7.6,0.0,13.1,,,17255.6,102856,47.8,slew margin 35%: 180 cells sized and 426 buffers on 324 nets
r41,thames_fhm,routed,-93.6,-1069.9,4.1,,0,31140.9,102856,86.3,detailed route 0 violations after 33 passes (1 h 56 min on 12 threads); the ECO follows in the next session
r41,thames_fhm,eco,13.9,0.0,6.2,,0,31140.9,102858,86.3,release run resumed in the next session; Vt swap of 397 cells to SLVT (-93.6 to +13.9 ps); one delay cell in each mode; incremental route 0 violations in 3 passes (24 min)
r41,thames_fhm,final,13.9,0.0,6.2,,0,31140.9,102858,86.3,sign-off: SIGNOFF FAIL (one VDD-VSS short on M7 in routing and lvs; slew on 10 pins; M4.S.2 on SRAM abstracts; rtl ir and slack failed only on stale pending rows); the partition SIGNOFF PASS
r42,thames_fhm,cts,9.1,0.0,12.9,,,17131.4,101423,47.5,top rebuilt from its floorplan at commit 9bb17ba (partition straps inside their partitions) on run r41's synthesis and partition views; place +5.2 and cts identical to run r41
r42,thames_fhm,grepair,7.4,0.0,13.1,,,17255.6,102856,47.8,global route and repair as run r41 (+7.6 there)
r42,thames_fhm,routed,-101.7,-1277.3,4.2,,0,31140.9,102856,86.3,detailed route 0 violations (09:53 to 11:48 on 12 threads); the ECO was stopped at the session's end and runs again with commit 9d2eeb5
r42,thames_fhm,eco,14.8,0.0,5.4,,0,31140.9,102906,86.3,commits 3b86539 and 9d2eeb5; Vt swap of 395 cells (-101.7 to +14.8 ps); shift pass 48 delay cells at flat hold entries into the partitions; incremental route 0 violations (17 min); 4 slew pins over 320 ps
r42,thames_fhm,final,14.8,0.0,5.4,,0,31140.9,102906,86.3,sign-off -j6: SIGNOFF OPEN with 27 passed (routing and lvs clean: the short is gone); open drc (M4.S.2 on SRAM abstracts) and electrical (4 pins at SS); flat timing passes (shift hold +4.9 ps at FF)
r42b,thames_fhm,eco,-298.9,-8424.4,5.4,,0,31140.9,103052,86.3,run r42's routed database with commit 8a385a5: 146 slew buffers; incremental route 0 violations but new nets up to five times their distance; 194 slew pins over 320 ps; not taken further
r42c,thames_fhm,eco,14.8,0.0,5.4,,0,31140.9,102906,86.3,run r42's routed database with commit 533bf40: 201 cells to SLVT and one resized for slew; 48 delay cells at flat hold entries; incremental route 0 violations after 17 passes (27 min); 0 slew pins over 320 ps
r42c,thames_fhm,final,14.8,0.0,5.4,,0,31140.9,102906,86.3,sign-off -j10: SIGNOFF OPEN with 28 passed and drc open (M4.S.2 on SRAM abstracts); project checks pass except the clock trees
r43,ru_port,synth,,,,,,,21271,,mended RTL (receive count of a frame begun inside another)
r43,ru_port,final,15.1,0.0,6.9,,0,6187.2,22166,100.0,partition from synthesis on the mended RTL; whole sign-off -j4 --record at e39705c: SIGNOFF PASS (27 checks); setup +7.6 ps and hold +6.0 ps at sign-off
r43,thames_fhm,synth,,,,,,,100560,,mended RTL: uplink input buffer of eight entries (+1,152 flops) and the other mends
r43,thames_fhm,place,9.3,0.0,-11.5,,,16863.0,99676,46.7,views with input slew limits (214.0 to 319.9 ps)
r43,thames_fhm,cts,5.1,0.0,11.2,,,18002.8,107043,49.9,
r43,thames_fhm,grepair,-51.0,-783.8,10.8,,,18217.1,109004,50.5,no partition input pin over 65% of its limit after one halfway buffer; worst path port store input buffer to lookup grant; detailed route stopped
r44,ru_port,final,15.1,0.0,6.9,,0,6187.2,22166,100.0,rebuilt from synthesis on a new machine with the files of e39705c; whole sign-off -j4 --record: SIGNOFF PASS (27 checks) with r43's figures
r44,thames_fhm,synth,,,,,,15182.8,104643,,further port mends: per-message latency stamps (about 640 flops); eAxC generation bits; head copy of each port store's input buffer; combiner group decoded a cycle early
r44,thames_fhm,place,15.0,0.0,-10.7,,,17396.8,103429,48.2,
r44,thames_fhm,cts,1.5,0.0,11.7,,,18435.3,110264,51.1,
r44,thames_fhm,shift,,0.0,14.3,,,18454.5,110593,51.1,shift-mode hold after its repair
r44,thames_fhm,groute,-38.5,-900.9,-2.9,0,,18454.5,110593,51.1,
r44,thames_fhm,grepair,-11.7,-53.8,10.2,0,,18603.8,111585,51.5,worst path core reset synchronizer to clock gate enables; one partition input pin buffered halfway then none over 65% of its limit
r44,thames_fhm,droute,,,,,354,18603.8,111585,51.5,detailed route resumed from the repaired global routes: 354 violations after pass 19 (4 h 20 min of passes on 12 threads); stopped at the session end; rows 76.1% full and the band north of the SRAMs 95.0% (flow/scripts/density_map.tcl)
r45t,thames_fhm,gplace,8.8,0.0,-9.8,,,17355.8,103127,48.1,placement trial on run r44's RTL with the north band held to 85% of the placement density during global placement (8 threads); band 73 to 78%
r45t,thames_fhm,cts,12.4,0.0,12.6,,,18490.9,110339,51.2,trial: 18 bins over 90% (r44: 32); north band 84 to 98%
r45t,thames_fhm,grepair,5.8,0.0,10.9,0,,18681.6,111825,51.8,trial: detailed route 79527 violations after pass 0 and then stopped
r45,thames_fhm,synth,,,,,,15334.9,105594,,mends: downlink port set of a message waiting for a port taken out; stale marks on a renewed eAxC entry's held state; matcher chain across a change of symbol
r45,thames_fhm,place,37.1,0.0,-9.9,,,17458.2,103696,48.4,north band held to 85% at global placement; synth to place on 6 threads
r45,thames_fhm,cts,14.8,0.0,11.7,,,18543.0,110557,51.4,cts onward on 12 threads; 23 bins over 90% (mean 75.5%); north band 80 to 93%
r45,thames_fhm,shift,,0.0,13.7,,,18564.8,110930,51.4,shift-mode hold after its repair
r45,thames_fhm,groute,-64.6,-4175.2,-4.1,0,,18564.8,110930,51.4,
r45,thames_fhm,grepair,14.8,0.0,11.7,0,,18722.5,111887,51.9,rows 76.0% full (29 bins over 90%); no partition input pin over its slew limit
r45,thames_fhm,droute,,,,,828,18722.5,111887,51.9,detailed route on 12 threads: 828 violations after pass 12; stopped for landing; from pass 3 on most markers in the downlink crossbar between the M5 strap pairs at 156.8 and 158.8 um (flow/scripts/route_markers.py)
r45s,thames_fhm,grepair,8.3,0.0,12.5,0,,18724.9,111909,51.9,trial from run r45's global placement with a hard placement blockage between the two strap pairs over the crossbar; detailed route stopped in its second pass
r46,ru_port,final,15.1,0.0,6.9,,0,6187.2,22166,100.0,both levels rebuilt from synthesis on a new machine (files of f62f161); partition identical to r43 and r44; whole sign-off -j3 --record: SIGNOFF PASS (27 checks)
r46,thames_fhm,synth,,,,,,15334.9,105594,,RTL of e60c6f7 (as r45)
r46,thames_fhm,place,14.6,0.0,-9.9,,,17459.3,103685,48.4,crossbar window held to 85% at global placement; hard blockages over the five M5 pair columns less than 3 um apart there (GPL target density 0.97)
r46,thames_fhm,cts,9.5,0.0,12.6,,,18566.5,110956,51.4,39 bins over 90% (mean 75.6%)
r46,thames_fhm,shift,,0.0,10.5,,,18593.5,111419,51.5,shift-mode hold after its repair
r46a,thames_fhm,groute,-157.1,-113496.3,-49.0,27,,18593.5,111419,51.5,global routing region adjustment 0.25 on M2 to M4 over the crossbar: GRT-0053 gave M3 and M4 3.7 and 3.8 times their own resources; stopped and taken out (3ea5725)
r46,thames_fhm,groute,-19.2,-341.5,7.4,0,,18593.5,111419,51.5,23.65% of resources used
r46,thames_fhm,grepair,2.7,0.0,11.2,0,,18731.9,112256,51.9,crossbar bins 42 to 65% (44 bins over 90%); two partition input pins buffered halfway; none over its slew limit
r46,thames_fhm,routed,-37.9,-465.0,6.7,,0,30927.4,112256,85.7,detailed route 0 violations after 22 passes (1 h 4 min on 12 threads; r45: 828 after 13 passes in 2 h 36 min)
r46,thames_fhm,eco,14.5,0.0,6.7,,0,30927.4,112351,85.7,Vt swap of 237 cells to SLVT (-37.9 to +14.5 ps); shift pass 91 delay cells at flat hold entries and 4 more; incremental route 0 violations
r46,thames_fhm,final,14.5,0.0,6.7,,0,31140.9,112351,86.3,final stage again with 3b5fd02 (fill under the crossbar blockages): first sign-off lvs failed on 62 n-wells without a tap there
r47,ru_port,final,15.1,0.0,6.9,,0,6187.2,22166,100.0,both levels rebuilt from synthesis on a new machine (files of 01289bb); partition identical to r43 to r46; its sign-off not run again
r47,thames_fhm,synth,,,,,,15334.9,105594,,RTL as in r46
r47,thames_fhm,place,14.6,0.0,-9.9,,,17459.3,103685,48.4,as r46
r47,thames_fhm,cts,11.6,0.0,12.3,,,18623.3,112500,51.6,clock file of 01289bb: straight branches; corner trunks; 1536 delay buffers; core_clk top registers 308.8 to 363.4 ps on placement estimates
r47,thames_fhm,shift,,0.0,14.0,,,18661.9,113161,51.7,shift-mode hold after its repair (661 hold buffers)
r47,thames_fhm,groute,-30.1,-163.3,5.3,0,,18661.9,113161,51.7,23.68% of resources used
r47,thames_fhm,grepair,17.1,0.0,11.5,0,,18795.5,113985,52.1,nine partition input pins buffered halfway; none over 65% of its slew limit on the global routes
r47,thames_fhm,routed,-13.9,-30.6,2.6,,0,30927.4,113985,85.7,"detailed route 0 violations after 15 passes (2 h 12 min on 12 threads); flat clock trees (flow/scripts/routed_clock_trees.sh): core_clk 306.0 to 377.0 ps, 96.0 ps across the hierarchy, scan_clk up to 462.5 ps, pins 150.7 to 191.8 ps; ECO not run"
