run,commit,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC,cell area um2,cells,note
synth-4lane,3eeed53,synthesis,,,,,,,106330,four lanes: lane count record
synth-2lane,0531d4a,synthesis,,,,,,,76901,two lanes chosen
place-2lane,3b81904,placement with timing repair,13.7,0,0.8 (fast),0.0967 (global placement),,42493 over the L,76901 synthesized,slow-corner setup and fast-corner hold with ideal clocks
