run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
pg-01,louvar_pg,synthesis,6,0,,,,8640,22954,estimate of synthesis; area includes the four SRAMs (5618 um2)
pg-01,louvar_pg,placement,80.7,0,-26.1,,,9328,24603,hold before the clock tree; cells exclude 2248 taps and the SRAMs
pg-01,louvar_pg,clock tree,5.3,0,10.0,,,9653,28346,3533 hold buffers
pg-01,louvar_pg,routing,54.3,0,10.0,0,439,9727,29024,SRAMs of ports 1 and 2 abut and break M4 spacing
pg-02,louvar_pg,synthesis,6,0,,,,8640,22954,same netlist as pg-01
pg-02,louvar_pg,placement,111.7,0,-26.3,,,9311,24309,1.08 um between the middle SRAMs
pg-02,louvar_pg,clock tree,4.8,0,10.0,,,9652,28426,3714 hold buffers; tree 201.0 to 211.1 ps
pg-02,louvar_pg,routing,65.9,0,10.0,0,0,9729,29019,wire 197763 um
pg-02,louvar_pg,finish,189.8,0,7.9,0,0,9729,29019,read without the extracted wires (fixed in pg-04); SLVT 1.1% of cells
top-01,louvar_sch,synthesis,2,0,,,,,20926,estimate of synthesis; 4259 flops; partitions PLL and register files as boxes
top-01,louvar_sch,placement,-409.1,-1249.9,-4995.1,,,,,first SDC; test_clk gated clk_ref in its mux and a scan chain ran from clk_core into clk_ref
top-02,louvar_sch,placement,103.2,0,-25.1,,,4302,32162,ideal clocks; cells exclude 1034 tie cells and 11454 taps and end caps
top-02,louvar_sch,clock tree,-8.5,-16.8,14.8,,,4892,39460,6952 hold buffers; clk_core 46 to 592 ps; clk_axi 209 to 478 ps
pg-03,louvar_pg,synthesis,31,0,,,,8634,22899,queue RTL changed; SRAM clocks one level above the leaves
pg-03,louvar_pg,placement,96.5,0,-26.1,,,9324,24309,
pg-03,louvar_pg,clock tree,7.9,0,10.0,,,,27032,2412 hold buffers; tree 199.2 to 204.8 ps
pg-03,louvar_pg,routing,75.1,0,10.0,0,0,9597,27252,wire 191907 um
pg-03,louvar_pg,finish,190.4,0,9.5,0,0,9597,27252,read without the extracted wires (fixed in pg-04)
pg-03,louvar_pg,sign-off,186.5,0,13.9,0,0,9597,27252,every layout and timing check passed; port skew 30.2 ps
pg-04,louvar_pg,placement,96.5,0,-26.1,,,9324,24309,same as pg-03
pg-04,louvar_pg,clock tree,7.0,0,10.0,,,9635,27787,two trunk buffers at the logic columns; 3196 hold buffers
pg-04,louvar_pg,routing,106.6,0,10.0,0,0,9664,27987,wire 196422 um
pg-04,louvar_pg,finish,131.0,0,9.2,0,0,9664,27987,extracted wires read back; port registers within 18.6 ps
top-02,louvar_sch,routing,-59.0,-232.3,-2.7,,5457,5838,50510,register file pins break M4 spacing to the kit view's obstruction
top-03,louvar_sch,clock tree,-44.6,-87.5,-48.7,,,5214,44133,clk_axi delay line of 7 buffers; hold left on AXI inputs
top-03,louvar_sch,routing,-35.1,-128.1,14.2,,4,6016,51300,register file view with closed M4 obstruction; 4 max-width faults on the 12 um PLL supply straps
top-04,louvar_sch,placement,92.0,0,-25.3,,,,,register copies allowed
top-04,louvar_sch,clock tree,-21.2,-64.5,-50.4,,,,,
top-04,louvar_sch,routing,-181.2,-3035.5,8.1,,4,5740,48767,4557 more hold buffers at global route
top-05,louvar_sch,clock tree,-21.8,-67.5,3.8,,,,,hold margin 5 ps
top-05,louvar_sch,routing,-147.2,-2488.4,8.7,,0,5865,50251,crossbar input register to far output select 169 ps short on route parasitics
pg-04,louvar_pg,sign-off,185.4,0,14.1,0,0,9664,27987,every layout and timing check passed; port skew 16.8 ps; clock skew 25.7 ps
top-06,louvar_sch,placement,124.7,0,-26.2,,,4490,35046,keep-out blockages on M5 and up 1 um wider than the halo
top-06,louvar_sch,clock tree,6.8,0,7.2,,,5126,42460,clk_axi delay line of 7 buffers; 7604 hold buffers
top-06,louvar_sch,routing,-56.9,-114.4,7.1,,0,,,global route estimate; 5985 more hold buffers
top-06,louvar_sch,finish,72.5,0,7.1,,0,5785,48472,extracted; 13734 hold buffers; SLVT 1.0%; flat insertion 445 to 487 ps
top-07,louvar_sch,placement,89.4,0,-26.2,,,4481,34840,test clock port buffered; shift-mode exception for the sequencer
top-07,louvar_sch,clock tree,7.0,0,7.2,,,5097,42367,7741 hold buffers
top-07,louvar_sch,routing,-126.9,-1011.8,3.7,,0,,,global route estimate; 6093 more hold buffers
top-07,louvar_sch,finish,42.9,0,1.9,,0,5717,48485,extracted; 13870 hold buffers; SLVT 0.7%; flat insertion 444 to 499 ps; keep-out 10.05 um
pg-05,louvar_pg,synthesis,-9.6,-126.4,,,,8276,20117,CELLS 48; estimate of synthesis
pg-05,louvar_pg,placement,43.1,0,-25.2,,,8907,21434,utilization 54.6%
pg-05,louvar_pg,clock tree,9.8,0,10.0,,,9187,24347,
pg-05,louvar_pg,routing,78.6,0,10.0,0,0,9244,24827,wire 127049 um
pg-05,louvar_pg,finish,99.8,0,9.4,0,0,9244,24827,port registers within 30.5 ps (north at SS)
pg-05,louvar_pg,sign-off,147.5,0,13.9,0,0,9244,24827,SIGNOFF FAIL on gatesim and record; IR drop 0.28%; port skew 29.6 ps
pg-06,louvar_pg,synthesis,,,,,,,20106,unchanged RTL of the partition
pg-06,louvar_pg,placement,59.8,0,-25.2,,,8919,21415,utilization 54.6%
pg-06,louvar_pg,clock tree,3.8,0,10.0,,,9160,24087,one delay buffer balances the two trunks; 2385 hold buffers
pg-06,louvar_pg,routing,109.3,0,10.2,0,0,9207,24413,35 port registers moved to nearer leaves on global routes
pg-06,louvar_pg,finish,113.8,0,9.6,0,0,9207,24413,port registers within 16.3 ps (ingress at SS)
pg-06,louvar_pg,sign-off,180.8,0,13.7,0,0,9207,24413,SIGNOFF PASS; IR drop 0.16%; sign-off port skew 26.0 ps over all registers
top-08,louvar_sch,finish,45.3,0,3.5,,0,5271,42065,hold repair pads only ends under a 10 ps margin; 6982 hold buffers
top-09,louvar_sch,synthesis,9,0,,,,,22035,new crossbar stage and partition views; 4788 flops
top-09,louvar_sch,finish,-22.8,-28.5,-1.0,,0,5231,41496,clk_axi 70 ps behind clk_core once extracted; hold -9.2 ps at SS on a scan step into clk_axi
top-10,louvar_sch,placement,106.4,0,-25.3,,,4539,33440,
top-10,louvar_sch,clock tree,17.3,0,10.1,,,5093,39974,clk_axi aimed 24 ps ahead of clk_core; 6 delay buffers
top-10,louvar_sch,routing,49.4,0,9.2,,0,,,global route estimate
top-10,louvar_sch,finish,20.7,0,9.2,,0,5305,41563,extracted; 7933 hold buffers; SLVT 1.0%; flat insertion 442 to 498 ps, skew 56 ps
top-11,louvar_sch,finish,-21.6,-30.7,9.4,,0,,,test controls repaired for slew; clk_axi 82 ps late at SS and 67 ps early at FF
top-12,louvar_sch,placement,127.6,0,-25.3,,,4489,33249,
top-12,louvar_sch,clock tree,6.5,0,10.1,,,5078,40167,divider path in the tree's flavour; 9 delay buffers
top-12,louvar_sch,routing,54.8,0,8.1,,0,,,global route estimate
top-12,louvar_sch,finish,101.5,0,8.2,,0,5210,41263,extracted; 7694 hold buffers; SLVT 1.0%; flat insertion 442 to 502 ps, skew 60 ps
top-13,louvar_sch,routing,31.1,0,7.7,,0,,,test controls repaired again on global routes
top-13,louvar_sch,finish,114.8,0,8.4,,0,5273,42786,extracted; 7738 hold buffers; SLVT 1.0%; sign-off hold in shift at FF -1.3 ps; flat insertion 441 to 500 ps
top-14,louvar_sch,finish,-25.5,-45.9,8.3,,0,,,65 ps more hold on clk_axi to clk_core for shift; setup lost on the drop clear; not kept
top-15,louvar_sch,finish,139.5,0,-1.2,,0,5286,42826,PLL 10.2 um from the west edge; VDDA on M8 and M9; three feed points a strap under each bump; IR VDD 1.90% VSS 2.83% VDDA 1.40%; shift hold at FF -25.4 ps
top-16,louvar_sch,finish,84.9,0,-0.4,,0,,,test clock delayed by 3 buffers at the clk_axi mux; sign-off slack passes in both modes
top-17,louvar_sch,placement,80.7,0,-26.1,,,4587,33106,M7 links at 5.4 um pitch
top-17,louvar_sch,clock tree,57.3,0,5.5,,,5182,40448,9 delay buffers on clk_axi and 3 on the test clock
top-17,louvar_sch,routing,60.9,0,10.4,,0,,,global route estimate
top-17,louvar_sch,finish,100.7,0,0.4,,0,5365,43515,extracted; 7838 hold buffers; SLVT 1.2%; flat insertion 435 to 493 ps, skew 58 ps
top-17,louvar_sch,sign-off,136.7,0,7.7,,0,5410,43860,SIGNOFF OPEN: 28 checks pass; crossings open on the test-mode reset bypass; IR VDD 1.54% VSS 2.37% VDDA 1.40%
top-18,louvar_sch,synthesis,8,0,,,,,22379,test-mode reset gate kept by synthesis; 2168 registers now read as synchronous resets
top-18,louvar_sch,placement,137.9,0,-27.6,,,,,HPWL 418 mm against 354 mm in top-17
top-18,louvar_sch,clock tree,27.9,0,9.8,,,,,11 delay buffers on clk_axi and 3 on the test clock
top-18,louvar_sch,routing,-96.6,-1966.3,9.2,1053,0,,,global route estimate; overflow on M6 in the top band
top-18,louvar_sch,finish,-26.9,-104.6,-0.8,,0,,,extracted; routed wire 559 mm against 384 mm
top-18,louvar_sch,eco,11.7,0,6.1,,0,,,routed repair on extracted wires; finish then +88.2 and +8.8
top-18,louvar_sch,sign-off,,,,,,,,stopped in DRC: electrical (3 port buffers) and mutants (25 of 30) failed; crossings passed
top-19,louvar_sch,placement,107.3,0,-26.6,,,4807,36292,port buffers held through repair
top-19,louvar_sch,clock tree,50.1,0,10.0,,,5459,43270,
top-19,louvar_sch,routing,-93.7,-2237.1,10.0,408,0,,,global route estimate
top-19,louvar_sch,eco,-4.3,-4.3,8.0,,0,6077,51094,routed repair on extracted wires
top-19,louvar_sch,finish,78.8,0,10.7,,0,6077,51094,extracted; flat setup +154.7 and hold +7.9 in own check
top-19,louvar_sch,sign-off,160.3,0,13.2,,0,6123,52129,SIGNOFF PASS: 29 checks; IR VDD 1.77% VSS 2.38% VDDA 1.40%; 216.3 mW
top-20a,louvar_sch,routing,,,,4,,,,crossbar stages held: 4 input rows and 3 select rows 30 um up; stopped at global route
top-20b,louvar_sch,routing,,,,2,,,,8 input rows and 5 select rows 30 um up; stopped at global route
top-20c,louvar_sch,routing,,,,7,,,,6 input rows and 4 select rows 30 um up; stopped at global route
top-20d,louvar_sch,routing,,,,0,,,,8 input rows and 5 select rows 35 um up; routed
top-20e,louvar_sch,routing,,,,9,,,,4 input rows and 3 select rows 35 um up; stopped at global route
pg-07,louvar_pg,placement,120.6,0,-24.7,,,8914,21552,RTL: a word offered before in_ready rises is ignored
pg-07,louvar_pg,clock tree,6.5,0,10.1,,,9158,24350,
pg-07,louvar_pg,routing,65.9,0,10.1,0,0,9192,24673,
pg-07,louvar_pg,finish,81.5,0,9.3,0,0,9192,24673,
top-21,louvar_sch,placement,94.6,0,-30.4,,,4672,33560,crossbar stages held; HPWL 332.5 mm at first placement; RTL: credit pulse before eg_ready ignored
top-21,louvar_sch,clock tree,30.6,0,10.1,,,5052,37827,3977 hold buffers with the kit's delay cells
top-21,louvar_sch,routing,18.2,0,10.3,0,0,5197,41552,no overflow at the first global route; the route after repair was not checked
top-21,louvar_sch,eco,92.3,0,7.8,,0,5204,41664,routed repair on extracted wires
top-21,louvar_sch,finish,158.9,0,11.0,,0,5204,41664,extracted; 4982 hold buffers in all
top-22,louvar_sch,routing,,,9.1,5,0,,,RTL: SOFT_RESET also cleared by rst_n; first route without overflow but 5 edges over after repair (then unchecked); wire 372.4 mm
top-22,louvar_sch,finish,,,13.1,,0,,,gate simulation 24 of 24 runs from all ones and random starts
top-23,louvar_sch,routing,,,,0,0,,,input registers in 12 rows with 1.35 um free each side; route after repair checked
top-23,louvar_sch,eco,,,,,,,,"stopped: delay cells ahead of 15 port buffers, then 6739 delay cells for 4 ends"
top-24,louvar_sch,placement,66.6,0,-30.1,,,4640,33180,HPWL 333.7 mm at first placement
top-24,louvar_sch,clock tree,22.7,0,10.0,,,5036,37698,4110 hold buffers
top-24,louvar_sch,routing,-1.5,-1.5,9.9,0,0,5044,39723,no overflow at the first route or after repair
top-24,louvar_sch,eco,47.3,0,6.1,,0,5057,39927,routed repair with the hold options: 4 hold cells
top-24,louvar_sch,finish,114.7,0,11.3,,0,5057,39927,extracted; 4694 hold buffers in all; wire 374.1 mm
pg-07,louvar_pg,sign-off,170.2,0,13.6,0,0,9192,24674,"SIGNOFF FAIL in its own run: gatesim (bench check at power-up, since corrected) and record"
top-21,louvar_sch,sign-off,197.0,0,10.2,0,0,5250,42700,"SIGNOFF FAIL in its own run: gatesim, levels (partition run in another folder) and record"
release-1.0,louvar_pg,sign-off,170.2,0,13.6,0,0,9192,24674,SIGNOFF PASS: 27 checks; layout of pg-07 rebuilt from a fresh clone; IR 0.24%; 25.46 mW
release-1.0,louvar_sch,sign-off,197.0,0,10.2,0,0,5250,42700,SIGNOFF FAIL: gatesim from 2 of 4 power-up starts (SOFT_RESET); 27 passed; layout of top-21; IR VDD 1.52% VSS 2.37%; 211.2 mW
release-1.1,louvar_pg,sign-off,170.2,0,13.6,0,0,9192,24674,SIGNOFF PASS: 28 checks with the lock (run C; runs A and B the same figures); layout of pg-07 rebuilt from a fresh clone; IR 0.24%; 25.46 mW
release-1.1,louvar_sch,sign-off,180.0,0,6.1,0,0,5102,40961,SIGNOFF PASS: 29 checks with the lock (run C; runs A and B the same figures); layout of top-24 rebuilt from a fresh clone; no overflow at the first route or after repair; IR VDD 1.52% VSS 2.37%; 210.9 mW
pg-08,louvar_pg,sign-off,201.2,0,9.1,0,0,8560,17048,"clock gates (480), CELLS 48, 995 hold buffers; SIGNOFF FAIL on record alone (own run without --record); utilization 52.8% fails the own check; 22.37 mW"
pg-09,louvar_pg,route,,,,0,0,,18939,"CELLS 64, 544 clock gates, 1,151 hold buffers, utilization 55.0%; rebuilt by the release 1.2 run"
top-25,louvar_sch,sign-off,109.5,0,6.2,0,0,5083,40562,"on pg-08's views; 3,363 hold buffers; 28 checks passed, levels failed (partition rebuilt during the run) and record; 198.4 mW"
top-26,louvar_sch,route,,,,0,0,,,"on pg-09's views; input registers 1.08 um up, M4 and M6 reserve 20%; no overflow at either global route; 3,008 hold buffers"
top-27,louvar_sch,route,,,,0,0,,,"register files two levels higher; 2,555 hold buffers; flat skew 88.4 ps"
top-28,louvar_sch,sign-off,175.4,0,5.1,0,0,,,"tree-stage hold margin 3 ps; 2,221 hold buffers; slack, clocks, electrical and constrained passed; rebuilt by the release 1.2 run"
release-1.2,louvar_pg,sign-off,175.1,0,11.2,0,0,8914,18936,"SIGNOFF PASS: 28 checks with the lock; layout of pg-09 rebuilt from a fresh clone at 6ec0328; 544 clock gates; 1,151 hold buffers; IR 0.20%; 22.51 mW"
release-1.2,louvar_sch,sign-off,175.4,0,5.1,0,0,5012,39419,"SIGNOFF PASS: 29 checks with the lock; layout of top-28 rebuilt from a fresh clone; no overflow at the first route or after repair; 2,221 hold buffers; IR VDD 1.59% VSS 2.37%; 199.1 mW"
top-29,louvar_sch,route,,,,2,,,,"70 clock gates over 1,058 bits; every gated trial on top-28's floorplan left 1 to 7 gcells over capacity on M4 in the band's lowest rows, at the first route or after repair"
top-30,louvar_sch,route,,,,0,0,,,"no cells in the lowest 2.16 um above the partitions; 9 gates with 18 copies by place; no overflow at the first route or after repair; margin 0/3/6 edges at 0/5/10% less capacity"
top-30,louvar_sch,sign-off,177.9,0,5.5,0,0,,,"structure, placement, equivalence, electrical, slack, corners and clocks passed before the release run"
release-1.2.1,louvar_pg,sign-off,175.1,0,11.2,0,0,8914,18936,"SIGNOFF PASS: 28 checks with the lock; pg-09 rebuilt byte for byte from a fresh clone at 8cb96bb; 22.51 mW"
release-1.2.1,louvar_sch,sign-off,177.9,0,5.5,0,0,5032,39424,"SIGNOFF PASS: 29 checks with the lock; top-30 rebuilt from a fresh clone; 70 gates and 18 copies; 2,319 hold buffers; IR VDD 1.49% VSS 2.36%; 198.95 mW"
pg-09,louvar_pg,finish,175.1,0,11.2,0,0,8914,18936,"the port group's final layout from release 1.2 on; sign-off figures of release 1.2.1"
top-30,louvar_sch,finish,177.9,0,5.5,0,0,5032,39424,"the top's final layout of release 1.2.1 and the base of the ECO; sign-off figures of release 1.2.1"
eco-01,louvar_sch,eco,,,,0,0,,39581,"ECO on top-30 with the new nets unestimated in the repair and a repair step that timed without parasitics; 157 cells added, 26 of them tie-cell copies"
eco-02,louvar_sch,finish,177.8,0,5.9,0,0,5044,39547,"ECO of release 1.3 on top-30: 123 cells added, none removed, resized or moved, 426 nets rerouted; no overflow; no routed repair needed"
release-1.3,louvar_pg,sign-off,175.1,0,11.2,0,0,3297,18936,"SIGNOFF PASS: 28 checks with the lock; pg-09 rebuilt byte for byte from a fresh clone at e940860; 22.51 mW"
release-1.3,louvar_sch_eco,sign-off,177.8,0,5.9,0,0,5044,39547,"SIGNOFF PASS: 30 checks with the lock, frozen and goals; top-30 rebuilt byte for byte and eco-02 applied; 123 cells added, none moved; 2,319 hold buffers; 198.95 mW"
top-31,louvar_sch,route,-97.3,-453.4,5.2,0,0,,,"first layout of the release 1.3.1 RTL: the path from rst_n through the AXI live flag's clear to the five AXI ready and valid outputs misses the one-core-period bound on resets by up to 97.7 ps; no overflow at the first route or after repair"
top-32,louvar_sch,finish,158.6,0,9.0,0,0,4878,38049,"the top's final layout of release 1.3.1: top-31 with that path bounded by one clk_axi period; sign-off figures of release 1.3.1 (the router gave met setup and +5.9 ps hold at FF)"
release-1.3.1,louvar_pg,sign-off,175.1,0,11.2,0,0,3297,18936,"SIGNOFF PASS: 28 checks with the lock; pg-09 rebuilt byte for byte from a fresh clone at 14532f4; 22.51 mW"
release-1.3.1,louvar_sch,sign-off,158.6,0,9.0,0,0,4878,38049,"SIGNOFF PASS: 29 checks with the lock; top-32 rebuilt from a fresh clone at 14532f4; crossings 13 of 13 with entries that name their destinations; 2,037 hold buffers; IR VDD 1.49% VSS 2.36%; 198.51 mW"
top-33,louvar_sch,route,36.7,0,-1.6,0,0,,,"the top of release 1.3.2, laid out from RTL with the live flag's new term (review row A4); router's figures after the routed repair, before the hold stage; no overflow at the first route or after repair"
top-33,louvar_sch,finish,174.0,0,2.9,0,0,4824,36973,"sign-off passed both levels in a release run from a fresh clone at de296ff, but the own clock check failed: skew 104.5 ps over 100, from a register file lifted two levels to the latest scheduler register; 1,542 hold buffers"
top-34,louvar_sch,route,23.0,0,-2.2,0,0,,,"top-33's placement with lifted register files hung lower again where they stood more than 85 ps ahead of the latest top register (16 of 32 leaves); router's figures after the routed repair, before the hold stage; no overflow"
top-34,louvar_sch,finish,176.2,0,9.2,0,0,5017,38988,"the top's final layout of release 1.3.2; sign-off figures of release 1.3.2; flat skew 84.7 ps; 2,061 hold buffers; margin 0, 1 and 15 edges"
release-1.3.2,louvar_pg,sign-off,175.1,0,11.2,0,0,3297,18936,"SIGNOFF PASS: 28 checks with the lock; pg-09 rebuilt byte for byte from a fresh clone at 36f9c34; 22.51 mW"
release-1.3.2,louvar_sch,sign-off,176.2,0,9.2,0,0,5017,38988,"SIGNOFF PASS: 29 checks with the lock; top-34 rebuilt from a fresh clone at 36f9c34; bench with the bus-reset and PLL-step cases, 24 of 24 gate simulations; IR VDD 1.49% VSS 2.36%; 198.82 mW"
pg-10,louvar_pg,finish,169.6,0,11.4,0,0,8914,18935,"pg-09's placement and clock tree with the supply pads on M3 drawn 38 nm tall and kept 25 nm from tips while routing; sign-off figures of a run on the project's build at 385f6d1 (SIGNOFF PASS, 29 checks); port-register skew 23.9 ps; no gap at a short edge"
top-35,louvar_sch,finish,44.9,0,5.2,0,0,,,"top-34's flow on pg-10 with the supply pads on M3 drawn 38 nm tall and kept 25 nm from tips while routing, and the V5 cut at (573.708, 154.257) um enclosed by M5 and M6; router's figures at finish (SS setup, on a recovery path; FF hold); no overflow; no gap at a short edge"
release-1.3.3,louvar_pg,sign-off,169.6,0,11.4,0,0,3296,18935,"SIGNOFF PASS: 28 checks with the lock; pg-10 rebuilt from a fresh clone at 9722e51, equal to the project's build; 22.51 mW; no gap at a short edge"
release-1.3.3,louvar_sch,sign-off,119.6,0,9.1,0,0,5020,39793,"SIGNOFF PASS: 29 checks with the lock; top-35 built from a fresh clone at 9722e51; DRC also passes with --seed 1; IR VDD 1.51% VSS 2.36%; 198.61 mW; 4,092 hold buffers; no gap at a short edge"
top-36a,louvar_sch,finish,,,,0,,,,"trial on top-35's placement: register file leaves settled in passes, hung straight on the nets up to two levels; 3,500 hold buffers (1,544 at the register files); router's figures not kept"
top-36b,louvar_sch,route,,,,1,,,,"trial on top-35's placement: as top-36a with delay buffers beside the leaves; global route after repair left 1 gcell over at (304.4, 172.1) um, so routing stopped"
top-36c,louvar_sch,finish,,,,0,,,,"trial on top-35's placement: up to three levels, the first delay buffer beside the driver of the level's net; 2,174 hold buffers; the flat clock check failed because the new nets had their buffers' names and the joined SPEF lost their loads; router's figures not kept"
top-36d,louvar_sch,finish,48.3,0,5.1,0,,,,"trial on top-35's placement: top-36c with the nets named apart and given the upper net's routing rule; 2,196 hold buffers; flat skew 92.4 ps; router's figures at finish (SS setup; FF hold)"
top-36,louvar_sch,finish,67.1,0,5.2,0,0,,,"top-35's flow with the register file leaves settled in passes behind delay buffers, up to three levels up (commit 24d9831); 2,233 hold buffers; flat skew 91.3 ps; router's figures at finish (SS setup; FF hold); no overflow"
release-1.3.4,louvar_pg,sign-off,169.6,0,11.4,0,0,3296,18935,"SIGNOFF PASS: 28 checks with the lock; pg-10 rebuilt from a fresh clone at c01a2fa, equal to release 1.3.3's; 22.51 mW; 1,150 hold buffers"
release-1.3.4,louvar_sch,sign-off,155.1,0,1.5,0,0,4858,37951,"SIGNOFF PASS: 29 checks with the lock; top-36 built from a fresh clone at c01a2fa, equal to the project's build; least hold +1.5 ps at FF in shift (+9.2 ps in func); DRC also passes with --seed 1; IR VDD 1.50% VSS 2.36%; 198.55 mW; 2,233 hold buffers; flat skew 91.3 ps"
