run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
02,2026-12-20,0ba0665,tau_tile,place,-0.03,-0.03,0.03,,,349851,25050,registered column number; placement as committed
02,2026-12-20,0ba0665,tau_tile,grt,-4.26,-154.81,,22,,349851,25050,same placement; Metal3 adjustment 0.5; 4.2 mm detours
02,2026-12-20,0ba0665,tau_tile,grt,-0.41,-3.67,,0,,349851,25050,same placement; Metal3 adjustment 0.15
03,2026-12-20,0ba0665,tau_tile,place,0.03,0.00,0.05,,,350194,25067,gate clocks 0.6 ns early at placement; slew margin 60%
03,2026-12-20,0ba0665,tau_tile,cts,-0.06,-0.10,0.02,,,389035,26390,balanced levels; 259 hold buffers; column register 0.17 ns late
03,2026-12-20,0ba0665,tau_tile,grt,-0.14,-0.61,0.01,0,,389768,26460,first global-route stage; utilization 55.0%
03,2026-12-20,0ba0665,tau_tile,route,,,,0,6,389768,26460,detailed routing stopped at 52 min in iteration 10 with 6 violations; filler included
04,2026-12-20,0ba0665,tau_tile,place,-0.01,-0.09,0.05,,,350878,25156,core 850.56 x 850.50 um; gate clocks 0.7 ns early
04,2026-12-20,0ba0665,tau_tile,cts,-0.02,-0.05,0.02,,,389866,26489,column register trimmed by one delay buffer; 269 hold buffers
04,2026-12-20,0ba0665,tau_tile,grt,-0.13,-0.20,0.02,0,,390559,26555,utilization 54.0%; 46 diodes
