run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001,d2d_lane_group,place,38.35,0.00,,,,4507,22541,74dfd2d
002,d2d_lane_group,cts,58.48,0.00,15.03,,,,25282,74dfd2d
002,d2d_lane_group,groute,102.86,0.00,15.02,0,,,25680,74dfd2d
002,d2d_lane_group,route,107.02,0.00,13.47,0,0,4831,25680,74dfd2d
002,d2d_lane_group,signoff,113.58,0.00,13.56,0,0,4092.5,20548,74dfd2d
003,d2d_lane_group,place,44.07,0.00,,,,4507,22505,3636e6b
003,d2d_lane_group,cts,47.33,0.00,15.00,,,,25029,3636e6b
003,d2d_lane_group,groute,76.60,0.00,15.01,0,,,25374,3636e6b
003,d2d_lane_group,route,91.19,0.00,12.40,0,0,4811,25374,3636e6b
003,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,3636e6b
004,d2d_extender,place,80.30,0.00,,,,,,3636e6b
005,d2d_extender,groute,-0.72,-1.12,-21.53,0,,,,3636e6b
006,d2d_extender,groute,0.00,0.00,-14.58,0,,,,3636e6b
007,d2d_extender,place,61.81,0.00,,,,2573.0,19434,3636e6b
007,d2d_extender,cts,42.55,0.00,-71.00,,,2597.3,19959,3636e6b
007,d2d_extender,groute,-0.55,-1.15,-22.62,0,,3231.7,25223,3636e6b
007,d2d_extender,route,17.42,0.00,12.06,0,0,3245.2,25875,3636e6b
007,d2d_extender,signoff,4.07,0.00,12.31,0,,,,3636e6b
008,d2d_extender,place,87.26,0.00,,,,2576.4,19588,36b90dd
008,d2d_extender,cts,21.21,0.00,-48.61,,,2545.0,19770,36b90dd
008,d2d_extender,groute,21.47,0.00,15.03,0,,3053.4,23667,36b90dd
008,d2d_extender,route,27.82,0.00,11.79,0,1,3092.5,23792,36b90dd
008,d2d_extender,signoff,28.40,0.00,10.10,0,4,,,36b90dd
009,d2d_extender,signoff,28.42,0.00,10.05,0,1,3092.5,23792,95a2fc3
010,d2d_lane_group_eco,eco,90.19,0.00,12.44,,0,,25525,2a947a6
010,d2d_lane_group_eco,signoff,93.59,0.00,10.57,0,0,4086.8,20599,2a947a6
011,d2d_extender,place,87.26,0.00,,,,,,7a9f39d
011,d2d_extender,cts,21.96,0.00,-57.28,,,,,7a9f39d
011,d2d_extender,groute,30.33,0.00,15.16,0,,,,7a9f39d
011,d2d_extender,route,26.79,0.00,14.51,0,0,,,7a9f39d
011,d2d_extender,signoff,21.56,0.00,14.31,0,0,3126.1,,7a9f39d
013,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,3804b8b
013,d2d_extender,route,30.78,0.00,12.89,0,0,,,3804b8b
013,d2d_extender,signoff,26.88,0.00,12.86,0,0,3121.3,11776,3804b8b
013,d2d_lane_group_eco,signoff,93.59,0.00,10.57,0,0,4086.8,20599,3804b8b
013,d2d_extender_eco,signoff,26.88,0.00,12.86,0,0,3121.3,11776,3804b8b
014,d2d_lane_group,timing-1150,33.99,0.00,10.58,,,,,697a4d1
014,d2d_lane_group_eco,timing-1150,19.59,0.00,10.57,,,,,697a4d1
014,d2d_extender,timing-1150,-47.12,-11690.00,12.86,,,,,697a4d1
014,d2d_extender,groute,29.43,0.00,15.02,0,,,,ddf7a48
014,d2d_extender,route,36.48,0.00,12.48,0,0,,,ddf7a48
014,d2d_extender,timing-1150,43.90,0.00,10.70,,,,,ddf7a48
014,d2d_extender,timing,117.90,0.00,10.70,,,,,ddf7a48
014,d2d_extender,groute,41.73,0.00,15.01,0,,,,d8813be
014,d2d_extender,route,55.05,0.00,12.42,0,0,,,d8813be
015,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,d8813be
015,d2d_lane_group_eco,signoff,93.59,0.00,10.57,0,0,4086.8,20599,d8813be
015,d2d_extender,signoff,133.16,0.00,8.77,0,0,3019.8,11827,d8813be
015,d2d_extender_eco,signoff,132.96,0.00,8.77,0,0,3019.8,11827,d8813be
015,d2d_lane_group_1150,signoff,33.99,0.00,10.58,0,0,4072.6,20492,d8813be
015,d2d_lane_group_eco_1150,signoff,19.59,0.00,10.57,0,0,4086.8,20599,d8813be
015,d2d_extender_1150,signoff,59.16,0.00,8.77,0,0,3019.8,11827,d8813be
015,d2d_extender_eco_1150,signoff,58.96,0.00,8.77,0,0,3019.8,11827,d8813be
016,d2d_lane_group_1150,signoff,33.99,0.00,10.58,0,0,4072.6,20492,ceb979c
016,d2d_lane_group_eco_1150,signoff,19.59,0.00,10.57,0,0,4086.8,20599,ceb979c
016,d2d_extender_1150,signoff,59.16,0.00,8.77,0,0,3019.8,11827,ceb979c
016,d2d_extender_eco_1150,signoff,58.96,0.00,8.77,0,0,3019.8,11827,ceb979c
017,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,ceb979c
017,d2d_lane_group_eco,signoff,93.59,0.00,10.57,0,0,4086.8,20599,ceb979c
017,d2d_extender,signoff,133.16,0.00,8.77,0,0,3019.8,11827,ceb979c
017,d2d_extender_eco,signoff,132.96,0.00,8.77,0,0,3019.8,11827,ceb979c
018,d2d_extender,drc,,,,,0,,,ceb979c
018,d2d_lane_group,drc,,,,,0,,,ceb979c
018,d2d_lane_group_eco,drc,,,,,0,,,ceb979c
019,d2d_lane_group,bench,,,,,,,,f756d7c
019,d2d_extender,bench,,,,,,,,f756d7c
020,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,bdf7211
021,d2d_lane_group,signoff,107.99,0.00,10.58,0,0,4072.6,20492,90c327c
021,d2d_lane_group_eco,signoff,93.59,0.00,10.57,0,0,4086.8,20599,90c327c
021,d2d_extender,signoff,133.16,0.00,8.77,0,0,3019.8,11827,90c327c
021,d2d_extender_eco,signoff,132.96,0.00,8.77,0,0,3019.8,11827,90c327c
022,d2d_lane_group_1150,signoff,33.99,0.00,10.58,0,0,4072.6,20492,90c327c
022,d2d_lane_group_eco_1150,signoff,19.59,0.00,10.57,0,0,4086.8,20599,90c327c
022,d2d_extender_1150,signoff,59.16,0.00,8.77,0,0,3019.8,11827,90c327c
022,d2d_extender_eco_1150,signoff,58.96,0.00,8.77,0,0,3019.8,11827,90c327c
023,d2d_extender_start,eco,25.16,0.00,12.42,0,0,3073.6,12132,0b90013
023,d2d_extender_start,signoff-partial,115.29,0.00,8.75,0,0,3073.6,12132,0b90013
023,d2d_extender_start_1150,signoff-partial,41.29,0.00,8.75,,,,12132,0b90013
023,d2d_extender_start,signoff,115.29,0.00,8.75,0,0,3073.6,12132,4120793
024,d2d_extender_eco_start,signoff,115.29,0.00,8.75,0,0,3073.6,12132,4120793
024,d2d_extender_start_1150,signoff,41.29,0.00,8.75,0,0,3073.6,12132,4120793
024,d2d_extender_eco_start_1150,signoff,41.29,0.00,8.75,0,0,3073.6,12132,19f098f
025,d2d_lane_group,route,60.03,0.00,11.98,0,0,,,a123c9c
025,d2d_lane_group_eco,eco,59.93,0.00,11.98,0,0,,,a123c9c
025,d2d_lane_group_eco,timing-1150,4.81,0.00,10.22,,,,,a123c9c
025,d2d_extender,groute,19.70,0.00,15.10,0,,,,a123c9c
025,d2d_extender,route,26.76,0.00,11.68,0,0,,,a123c9c
025,d2d_lane_group,signoff,78.81,0.00,10.17,0,0,4079.3,20352,a123c9c
025,d2d_lane_group_eco,signoff,78.81,0.00,10.22,0,0,4094.5,20437,a123c9c
025,d2d_extender,signoff,100.25,0.00,10.13,0,0,3079.8,12132,a123c9c
025,d2d_extender_eco,signoff,98.88,0.00,10.13,0,0,3079.8,12132,a123c9c
026,d2d_lane_group_1150,signoff,4.81,0.00,10.17,0,0,4079.3,20352,13c2b1a
026,d2d_lane_group_eco_1150,signoff,4.81,0.00,10.22,0,0,4094.5,20437,13c2b1a
026,d2d_extender_1150,signoff-stopped,-2.08,-16.64,,,,,12132,13c2b1a
026,d2d_extender_eco_1150,signoff-stopped,-2.08,-16.64,,,,,12132,13c2b1a
026,d2d_lane_group_1150,signoff,5.78,0.00,10.17,0,0,4079.3,20352,9535250
026,d2d_lane_group_eco_1150,signoff,4.99,0.00,10.22,0,0,4094.5,20437,9535250
026,d2d_extender_1150,signoff,26.25,0.00,10.14,0,0,3079.8,12132,9535250
026,d2d_extender_eco_1150,signoff,24.88,0.00,10.14,0,0,3079.8,12132,9535250
026,d2d_lane_group,signoff,79.78,0.00,10.17,0,0,4079.3,20352,9535250
026,d2d_lane_group_eco,signoff,78.99,0.00,10.22,0,0,4094.5,20437,9535250
026,d2d_extender,signoff,100.25,0.00,10.14,0,0,3079.8,12132,9535250
026,d2d_extender_eco,signoff,98.88,0.00,10.14,0,0,3079.8,12132,9535250
