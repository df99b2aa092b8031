run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001,place,38.35,0.00,,,,4507,22541,74dfd2d
002,cts,58.48,0.00,15.03,,,,25282,74dfd2d
002,groute,102.86,0.00,15.02,0,,,25680,74dfd2d
002,route,107.02,0.00,13.47,0,0,4831,25680,74dfd2d
002,signoff,113.58,0.00,13.56,0,0,4092.5,20548,74dfd2d
003,place,44.07,0.00,,,,4507,22505,3636e6b
003,cts,47.33,0.00,15.00,,,,25029,3636e6b
003,groute,76.60,0.00,15.01,0,,,25374,3636e6b
003,route,91.19,0.00,12.40,0,0,4811,25374,3636e6b
003,signoff,107.99,0.00,10.58,0,0,4072.6,20492,3636e6b
