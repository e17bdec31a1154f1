run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record,note
synth-1,synthesis,-219,,,,,36637,5180,51.9,synth-first.rst,estimate of the synthesis; the clock is out of reach and every path is relaxed
place-1,placement,-46.1,-346.2,-0.42,0.099,,,,58.1,place-first.rst,layout without a dont-use list; port buffers and repair take fractional-drive cells
place-2,placement,-17.6,-55.7,-0.10,0.099,,42252,6314,59.3,place-first.rst,layout keeps the synthesis dont-use list apart from scan flops and clock gates
place-3,placement,-38.7,-261.9,-0.14,,,42495,6331,,place-first.rst,spare share raised to 2.5%; a different draw of the same netlist
place-4,placement,-17.9,-55.3,6.96,0.100,,42337,6318,59.3,place-first.rst,high layout effort and a centred pin row
place-5,placement,-17.9,-55.3,6.96,0.100,,42337,6318,59.3,place-first.rst,place-4 again with the run checks of every stage on; the same figures
synth-2,synthesis,2,,,,,32300,4369,46.7,place-ratio.rst,estimate of the synthesis; ratio estimator of 14414 cells; the clock is met
place-6,placement,31.6,0.0,9.98,0.100,,35261,5190,52.0,place-ratio.rst,ratio estimator with the fetch path rebuilt; equivalence needs the reset named
synth-3,synthesis,0,,,,,30995,4265,46.0,place-ratio.rst,estimate of the synthesis; later RTL of the ratio estimator; the clock is met
place-7,placement,32.6,0.0,7.44,0.100,,33860,5070,51.2,place-ratio.rst,same flow on that RTL; scan output buffers placed at their last flop
top-place-1,placement,,,,,,,,,top-place-first.rst,top; regions over whole channels left the free logic only the gaps; legalization failed on 315 cells
top-place-2,placement,-548.5,,,,,,,,top-place-first.rst,top; partial blockage at the clock root held taps; check_placement failed
top-place-3,placement,-696.2,-609000,8.6,,,,,83.0,top-place-first.rst,top; regions for whole units with the west strip closed; functional mode -553.0 and -33940
top-place-4,placement,-812.7,-672695,,,,,,,top-place-first.rst,top; flat netlist and regions for registers only; functional mode -811.7 and -154132
top-place-5,placement,-576.2,-590821,11.5,,,,,,top-place-first.rst,top; regions as bands beside the pins and the spine; functional mode -576.2 and -26489; 29% of gcells over capacity
top-place-6,placement,-549.4,-529845,14.3,,,,,,top-place-first.rst,top; register file logic left free; functional mode -524.1 and -38027; 17% of gcells over capacity
top-place-7,placement,-536.5,-567453,4.5,0.107,,31133,4153,83.0,top-place-first.rst,top; from make; spare cells held after legalization
top-place-8,placement,-785.5,-723023,14.7,0.107,,29143,3641,84.0,top-place-timing.rst,top; partition views of 159.408 x 97.2 um; functional mode -785.5 and -58234; 30% of gcells over capacity
top-place-9,placement,-579.3,-622045,17.0,0.107,,29519,3668,84.0,top-place-timing.rst,top; vote and clock root centred on the middle gap; functional mode -507.1 and -64563; 30% of gcells over capacity
cts-1,clock tree,16.4,0.0,10.0,,,,,,cts-route-first.rst,place-7 placement on the first die; SRAM clock pins on the nearest leaf put S on an early one 60 ps ahead of its flops; seven slew faults after hold repair
cts-2,clock tree,14.7,0.0,10.0,,,35871,5254,,cts-route-first.rst,SRAMs on the nearest leaf within 10 ps of their tree's median; slew repaired after hold repair; high effort
route-1,routing,11.8,0.0,10.1,0,5,,,,cts-route-first.rst,on cts-2; slack on global routes after repair; five violations where the stacked SRAMs meet
route-2,routing,,,,,,,,,cts-route-first.rst,upper SRAMs 1.08 um higher; detailed routing stopped with 356 SRAM pins off the M4 tracks
finish-1,fill,19.4,0.0,9.4,0,0,,,,cts-route-first.rst,upper SRAMs 0.96 um higher; first routed and filled layout and GDS on the first die and synth-3
synth-4,synthesis,1,,,,,30725,4245,51.9,resize-freeze.rst,frozen RTL; estimate of the synthesis; utilization on the new die of 149.472 x 93.15 um by checks/utilization.py
route-3,routing,17.2,0.0,9.2,0,9,,,,resize-freeze.rst,new die; nine violations between north pins and M5 VSS straps
finish-2,fill,16.6,0.0,5.6,0,0,35682,5250,58.3,resize-freeze.rst,pins keep a track clear of the supply pairs; routed and filled layout and GDS; first sign-off in signoff-chain-1.rst
finish-3,fill,37.8,0.0,11.9,0,0,,,,signoff-chain-1.rst,each SRAM on a clock buffer of its own; hold repaired again on extracted wires
finish-4,fill,19.5,0.0,12.4,0,0,36106,5290,58.8,signoff-chain-1.rst,M5 pairs four times as dense over the SRAMs; slack clocks electrical and ir signed off on their own
finish-5,fill,9.8,0.0,12.8,0,0,36095,5285,58.8,signoff-chain-2.rst,supply pins drawn again from the M6 straps alone; second whole sign-off
top-place-10,placement,-481.2,-544859,16.6,0.104,,20449,2918.7,83.6,top-place-rework.rst,top; first column RTL; functional mode -481.2 and -8570 with -104.2 apart from the scan ports; 7% of the die over what detailed routing can fill and up to 193%
top-place-11,placement,-426.2,-18553,8.0,0.105,,18358,2582.5,83.4,top-place-rework.rst,top; as top-place-10 placed with the test pins at 0; -182.7 apart from the scan ports
top-place-12,placement,-521.3,-314196,4.9,,,,,,top-place-rework.rst,top; registered read selects and column reset; functional mode -422.0 and -6820 with -7.3 apart from the scan ports
top-place-13,placement,-439.9,-15837,8.0,0.102,,18452,2610.2,83.4,top-place-rework.rst,top; as top-place-12 placed with the test pins at 0; -187.5 apart from the scan ports
top-place-14,placement,60.1,0.0,8.1,0.104,,18707,2628.2,83.4,top-place-rework.rst,top; as top-place-13 with the scan ports untimed in a copy of the constraints
top-place-15,placement,-22903.6,-37453875,6.4,0.102,,16262,2482.8,83.3,top-place-rework.rst,top; local reset registers at the outputs and mask copies without reset; scan enable left on one buffer; functional mode -1216.1 and -16912 with -464.7 apart from the scan ports
top-place-16,placement,-426.3,-5383,8.0,0.105,,16719,2552.4,83.4,top-place-rework.rst,top; as top-place-15 placed with the test pins at 0; only the scan ports fail
top-place-17,placement,72.1,0.0,8.2,0.105,,16336,2497.9,83.4,top-place-rework.rst,top; as top-place-16 with the scan ports untimed
top-place-18,placement,-43025.5,-90003984,8.1,0.103,,16146,2479.2,83.3,top-place-rework.rst,top; corrected_data cleared at once again; scan enable left on one buffer; functional mode -1104.4 and -18663 with -487.6 apart from the scan ports
top-place-19,placement,-397.2,-8756,8.1,0.102,,16315,2491.3,83.3,top-place-rework.rst,top; as top-place-18 placed with the test pins at 0; -232.9 apart from the scan ports
top-place-20,placement,62.1,0.0,8.1,0.103,,16401,2512.0,83.4,top-place-rework.rst,top; as top-place-19 with the scan ports untimed
top-place-21,placement,-1392.8,-1445031,8.2,0.102,,18037,2568.7,83.4,top-place-rework.rst,top; write strobes registered in the columns; functional mode -1017.9 and -14817 with -27.7 apart from the scan ports; 2.1% of the die over what detailed routing can fill and up to 146%
top-place-22,placement,-431.5,-10204,8.1,0.105,,18302,2596.2,83.4,top-place-rework.rst,top; as top-place-21 placed with the test pins at 0; -78.9 apart from the scan ports
top-place-23,placement,-163.6,-163.6,8.1,0.101,,18029,2566.7,83.4,top-place-rework.rst,top; as top-place-22 with the scan ports untimed; one input valid register misses
top-place-24,placement,,,,,,,,,top-place-rework.rst,top; partition of 149.472 x 93.15 um; column 1 fills more than its band and placement stops
top-place-25,placement,-349.0,-352264,13.7,0.101,,24104,3306.9,83.3,top-place-rework.rst,top; as top-place-24 on a copy of the floorplan with column bands of 24 rows; functional mode -313.3 and -5677 with -169.3 apart from the scan ports
top-place-26,placement,-310.9,-4933,18.2,0.102,,21337,3005.0,83.1,top-place-rework.rst,top; as top-place-25 placed with the test pins at 0; -161.8 apart from the scan ports
top-place-27,placement,123.8,0.0,18.7,0.102,,21595,3037.7,83.1,top-place-rework.rst,top; as top-place-26 with the scan ports untimed
top-place-28,placement,79.0,0.0,14.7,,,20509,2946.9,82.9,top-place-columns.rst,top; partition of 149.472 x 93.15 um; column bands of 24 rows and no vote region; column scan ports over their columns and the top's chains out and back from the west edge; the routability check fails
top-cts-1,clock tree,20.7,0.0,10.0,,,21277,2954.9,82.9,top-place-columns.rst,top; on top-place-28; each corner reads its own partition view (the fast corner had read the slow one and missed by 93.4)
top-place-29,placement,78.6,0.0,5.3,,,19926,2995.9,82.9,top-place-columns.rst,top; column logic kept as modules and held in the bands of 24 rows; 4.7 after the tree; the routability check fails
top-place-30,placement,-314.1,-38097,11.2,,,22485,3215.1,83.1,top-place-columns.rst,top; column bands over all 33 rows of the spine; -568.0 after the tree
top-place-31,placement,74.2,0.0,3.9,,,20946,2919.4,82.9,top-place-columns.rst,top; no column regions; 35.5 after the tree; the routability check passes
top-route-1,routing,,,,,,,,,top-route-first.rst,top; on top-place-31; crosstalk cures of the layout tool put 11958 buffers on 10327 nets at global routing; stopped
top-route-2,routing,5.8,0.0,8.7,0,5781,22613,2987.6,82.9,top-route-first.rst,top; cures off; the abstract closes M5 over the partition pins and detailed routing stops
top-route-3,routing,5.2,0.0,10.0,0,34,26068,3287.2,83.2,top-route-first.rst,top; abstract opened over the pin tracks with a design rule width of 0.024 um; 34 edge pins against supply via stacks
top-finish-1,fill,15.8,0.0,10.2,1,0,22895,3031.4,83.0,top-route-first.rst,top; route stage reads the constraints again on extracted wires and its last repair aims at 15 ps; routed and filled layout and GDS with the partitions as instances
top-finish-2,fill,17.6,0.0,10.0,1,0,22529,3043.5,83.0,top-grid-drop.rst,top; M7 straps every 5.4 um for the drop at sign-off; routed and filled layout and GDS; signed off in signoff-top-1.rst
finish-6,fill,38.0,0.0,11.7,0,0,36915,5375,57.4,signoff-chain-3.rst,gain window of review case R1 (148 cells) on the frozen outline; routed and filled layout and GDS; whole sign-off in signoff-chain-3.rst
top-finish-3,fill,17.0,0.0,10.2,1,0,25047,3216.7,83.0,signoff-top-2.rst,reworked reset distribution and register port of review case R2 and the peak strobe of R3 on finish-6; routed and filled layout and GDS; whole sign-off in signoff-top-2.rst
top-finish-4,fill,29.0,0.0,10.1,1,0,22715,2999.3,83.0,signoff-top-2.rst,the top's abstract closes M5 40 nm past the partition's north and south edges against the supply via overhang of M5.S.2; no M5 line end of the top faces a partition edge within 63 nm; routed and filled layout and GDS; its DRC alone drew the same six M5.S.2 markers (signoff-top-3.rst)
finish-7,fill,22.4,0.0,12.5,1,0,36655,5343.0,57.6,signoff-chain-4.rst,B0 hooks of the ratio lanes kept through synthesis (31247 synthesized cells); make signoff from a clean checkout at 80910b5; SIGNOFF PASS
top-finish-5,fill,16.5,0.0,10.3,1,0,24535,3175.6,83.2,signoff-top-3.rst,on finish-7 with the abstract's 40 nm M5 apron; make signoff from a clean checkout at 80910b5; failed only on the stale M5.S.2 pending row
top-finish-6,fill,10.4,0.0,10.2,1,0,24319,3122.8,83.2,signoff-top-3.rst,on finish-7 with M5 closed 100 nm past the partition's north and south edges; SIGNOFF PASS at 88c3e43
b0-eco-1,eco,-67.3,,12.4,,0,36655,5343.0,57.6,eco-b0.rst,B0 floor test ANDed behind each lane's enable in five spare AND2 on finish-7; sign-off setup -53.6 ps from norm_shift
b0-eco-2,eco,-25.0,,12.5,,0,36655,5343.0,57.6,eco-b0.rst,trial with the floor test registered in a spare flop; its clock-to-QN of 108 ps lands on the enable
b0-eco-3,eco,2.1,0.0,12.5,,0,36655,5343.0,57.6,eco-b0.rst,floor test ANDed into the gain-mode input of the enable's AND tree with two cycles from norm_shift; 6 spare gates; SIGNOFF PASS
top-b0-eco-1,eco,16.6,0.0,,,0,24535,3175.6,83.2,eco-b0.rst,sticky any-peak flag from one spare flop and nine spare gates on top-finish-5
top-b0-eco-2,eco,9.9,0.0,10.2,,0,24319,3122.8,83.2,eco-b0.rst,the same on top-finish-6 with the views of b0-eco-3
top-hold-1,fill,18.7,0.0,10.1,1,0,21669,2894.5,83.2,top-hold-buffers.rst,trial on the clock-tree database of top-finish-6 without the hold repair on global routes and with hold repaired on extracted wires only; 2573 hold buffers against 5224; sign-off slack +16.1 ps setup and +8.3 ps hold; no GDS
top-hold-2,cts,,,,,,18126,2604.0,,top-hold-buffers.rst,trial from the placed database of top-finish-6 without the hold repairs after the clock tree and on global routes; stopped by the routability check at the start of the route stage (21245 violations predicted on the spine)
top-finish-7,fill,18.7,0.0,10.1,1,0,21669,2894.5,83.2,signoff-top-4.rst,on finish-7 from the clock-tree database of top-finish-6 with hold repaired on extracted wires only; DEF equal to top-hold-1; SIGNOFF PASS with +16.1 ps setup and +8.3 ps hold
top-b0-eco-3,eco,17.3,0.0,10.1,,0,21669,2894.5,83.2,signoff-top-4.rst,sticky any-peak flag from one spare flop and nine spare gates on top-finish-7 with the views of b0-eco-3; 26 nets rerouted; SIGNOFF PASS with +16.2 ps setup and +8.3 ps hold
synth-5,synthesis,-89.9,,,,,30506,4343.5,51.8,utilization-recovery.rst,tone buffers of the ratio lanes written through six clock gates a lane and the FFT bank write registers without reset; utilization 51.80% by checks/utilization.py; estimate of the synthesis
finish-8,fill,38.1,0.0,12.0,1,0,36506,5331.9,57.1,release-1.0.rst,on synth-5; SIGNOFF PASS in release 1.0 with +47.1 ps setup and +11.7 ps hold
top-lead-1,cts,,,,,,,,,top-clock-strips.rst,trial on finish-7 with spare groups along the channels and latency targets for the input strips in the tree builder; stopped by the routability check at the start of the route stage (42653 violations forecast on the spine of column 2)
top-lead-2,fill,28.0,0.0,10.1,1,0,20760,2801.5,83.0,top-clock-strips.rst,the same on finish-8; the tree came 30 ps later for all but the input strips; 2591 hold buffers
top-order-1,fill,15.9,0.0,10.2,1,0,20399,2784.0,83.0,top-clock-strips.rst,scan chains stitched again by clock leaf after the tree; 2460 hold buffers (121 on scan links and 1674 on the sample inputs)
top-strips-1,fill,44.5,0.0,10.2,1,0,19962,2761.2,83.0,top-clock-strips.rst,scan order and the input strips' clock gates one leaf buffer earlier with the output strips' one buffer later; 1942 hold buffers; repair had taken out the port buffer of timing_pkt_detect (sign-off's port-buffer check)
top-finish-8,fill,44.5,0.0,10.2,1,0,19966,2761.5,83.0,top-clock-strips.rst,top-strips-1 with four inputs given a port buffer back at the end of the route stage
b0-eco-4,eco,21.6,0.0,12.0,,0,36506,5331.9,57.1,eco-b0.rst,on finish-8; floor test from the kept norm_shift nets (five made anew through spare inverters) and the gate at the enable tree's input with the most slack; 11 spare gates; frozen list written by make
top-b0-eco-4,eco,35.1,0.0,10.2,,0,19966,2761.5,83.0,eco-b0.rst,on top-finish-8 with the views of b0-eco-4; 9 spare gates and one spare flop in groups 24 37 79; 25 nets rerouted
grade-probe-1,sign-off timing,-12.5,-82.5,11.7,,,36506,5331.9,57.1,grade-1200.rst,finish-8 timed at 833.3 ps by the grade's sign-off configuration (--only slack); top-finish-8 passes its own paths at +7.3 ps and fails on the partition's view only
finish-1200-1,fill,17.1,0.0,11.7,0,0,37153,5392.0,59.7,grade-1200.rst,1.2 GHz grade on synth-5 (utilization 51.80%) with every step aimed at 833.3 ps; SLVT 7.6%; SIGNOFF PASS with +20.6 ps setup and +11.5 ps hold (--record)
top-1200-1,routing,,,,3,4940,19021,2683.2,82.9,grade-1200.rst,top synthesized for 833.3 ps on finish-1200-1; forecast 133% at the pin edge of partition 2; detailed routing stopped with 4940 violations at the spine of columns 1 and 2
top-1200-2,fill,22.9,0.0,10.3,2,0,19270,2670.5,82.9,grade-1200.rst,A0's top netlist on finish-1200-1; 1802 hold buffers; one input strip leads; sign-off slack +22.4 ps setup and +9.3 ps hold and port registers 40.1 ps from their mean at SS
top-1200-3,cts,11.6,0.0,10.2,,,18169,2564.4,,grade-1200.rst,trial on the placement of top-1200-2 with every input strip leading and the output strips' valid registers on the lagged clock; stopped by the route forecast at the spine of column 2 (17542 violations forecast)
top-b0-eco-5,eco,41.5,0.0,10.3,,0,19966,2761.5,83.0,powerup-fix.rst,on top-finish-8 with the views of b0-eco-4; the sticky flag as in top-b0-eco-4 and the power-up fix in spare_79_AND2x2 and spare_24_AND2x2; 30 nets rerouted
top-1200-eco-1,eco,22.9,0.0,10.3,,0,19270,2670.5,82.9,powerup-fix.rst,on top-1200-2 with the views of finish-1200-1; the power-up fix in spare_37_AND2x2 and spare_24_AND2x2; 7 nets rerouted
