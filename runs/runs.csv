run,commit,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC,cell area um2,cells,note
synth-4lane,3eeed53,synthesis,,,,,,,106330,four lanes: lane count record
synth-2lane,0531d4a,synthesis,,,,,,,76901,two lanes chosen
place-2lane,3b81904,placement with timing repair,13.7,0,0.8 (fast),0.0967 (global placement),,42493 over the L,76901 synthesized,slow-corner setup and fast-corner hold with ideal clocks
route-1,7b67e06,GDS and full sign-off,-205.6,,-1.9 (fast),8283 (global route),4,,103999 logic,flow SPEF in openroad; sign-off setup func SS -201 ps
route-2,2faff1f,GDS,-116.0,,-6.4 (fast),,4,,99233 logic,chains walked again by clock leaf
route-3,2faff1f,GDS,-221.5,,-14.6 (fast),,4,,100890 logic,clock gates split and pclk delayed
place-3,2faff1f,global route failed,,,,30 % of die over capacity,,,,SRAM register strips; dropped
route-4,4ef01da,GDS and full sign-off,-158.4,,+3.0 (fast),8064 (global route),4,,99981 logic,sign-off setup func SS -154 ps
route-5,3e59487,GDS and full sign-off,-86.7,,+2.6 (fast),,4,15566 cells,98577 logic,release run of this pass
