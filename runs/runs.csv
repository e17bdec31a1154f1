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
