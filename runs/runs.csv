run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,area_macros_um2,record
jam_lane-synth-1,2026-12-21,083cbef,jam_lane,synthesis,-,-,-,-,-,6858.9,-,synth-first.rst
jam_top-synth-1,2026-12-21,ef73352,jam_top,synthesis,-,-,-,-,-,8083.9,-,synth-first.rst
jam_lane-place-1,2026-12-21,618884c,jam_lane,place_detail,-25.8,-3348.1,21.6,-,-,8008.6,-,jam_lane-place-1.rst
jam_lane-place-2,2026-12-21,f257c1b,jam_lane,place_detail,-27.8,-3520.7,29.7,-,-,8164.6,-,jam_lane-place-1.rst
jam_lane-place-3,2026-12-21,2f61450,jam_lane,place_detail,-27.8,-3520.7,29.7,10,-,8164.6,-,jam_lane-place-1.rst
jam_lane-place-4,2026-12-21,046f732,jam_lane,place_detail,-38.2,-5043.0,29.7,-,-,8044.3,-,-
jam_top-place-1,2026-12-21,08159f0,jam_top,place_detail,-22.9,-182.9,30.1,-,-,10632.6,-,jam_top-place-1.rst
jam_top-place-2,2026-12-21,3bc983f,jam_top,place_detail,25.6,0.0,25.1,-,-,10894.2,-,jam_top-place-1.rst
jam_top-cts-1,2026-12-21,ba2f180,jam_top,cts,-133.1,-1830.0,-510.5,-,-,14196.6,-,jam_top-clock-1.rst
jam_top-route-1,2026-12-21,8041157,jam_top,route_global,-112.7,-1453.9,-289.9,314,-,17265.4,-,jam_top-clock-1.rst
jam_top-route-2,2026-12-21,8041157,jam_top,final,-206.1,-4112.1,-134.4,294,96,17524.0,-,jam_top-clock-1.rst
jam_top-route-3,2026-12-21,45e5d4c,jam_top,final,-142.2,-1453.2,-469.7,859,104,17224.7,-,jam_top-route-3.rst
jam_lane-route-1,2026-12-21,9d2cfc6,jam_lane,route_detail,-15.9,-5032.8,-30.5,-,0,8009.9,-,jam_lane-route-1.rst
jam_lane-route-2,2026-12-21,6ece977,jam_lane,final,7.0,0.0,-20.8,10,0,8026.4,-,jam_lane-route-1.rst
jam_lane-route-3,2026-12-21,084cf74,jam_lane,final,4.5,0.0,-17.6,3,0,8038.0,-,jam_lane-route-1.rst
jam_lane-route-4,2026-12-21,b9fbf81,jam_lane,final,4.4,0.0,-19.0,2,0,8055.3,-,jam_lane-route-1.rst
jam_lane-route-5,2026-12-21,13ffddf,jam_lane,final,11.4,0.0,5.4,6,0,8063.2,-,jam_lane-route-1.rst
jam_top-route-4,2026-12-21,2b10113,jam_top,final,-144.4,-379.2,-469.6,487,10,17180.3,-,jam_top-signoff-1.rst
jam_lane-route-6,2026-12-21,69a7236,jam_lane,final,9.4,0.0,5.6,-,0,8042.1,-,jam_top-route-5.rst
jam_top-route-5,2026-12-21,69a7236,jam_top,final,-146.2,-298.2,-469.8,186,10,-,166933.4,jam_top-route-5.rst
jam_top-route-6,2026-12-21,cc9a487,jam_top,final,-115.2,-115.2,-37.1,-,30,-,167269.2,jam_top-route-5.rst
jam_lane-place-5,2026-12-21,decf3fb,jam_lane,place_detail,15.2,0.0,40.3,-,-,-,-,jam_top-route-5.rst
jam_top-place-3,2026-12-21,decf3fb,jam_top,place_detail,66.6,0.0,18.6,-,-,-,-,jam_top-route-5.rst
jam_top-route-7,2026-12-21,decf3fb,jam_top,final,-27.8,-27.8,-23.4,186,10,-,166690.1,jam_top-route-5.rst
jam_top-route-8,2026-12-21,d099f96,jam_top,final,61.2,0.0,-60.9,143,10,17379.8,166887.5,jam_top-clock-2.rst
jam_lane-signoff-4,2026-12-21,35e9dff,jam_lane,signoff,6.2,-,4.2,-,-,-,-,signoff-3.rst
jam_top-signoff-3,2026-12-21,1e70fc1,jam_top,signoff,38.9,-,-131.3,-,-,-,-,signoff-3.rst
jam_lane-signoff-5,2026-12-22,764abd6,jam_lane,signoff,8.0,-,5.3,-,-,8029.0,-,c1-closure.rst
jam_lane-route-7,2026-12-22,224cb41,jam_lane,final,14.3,0.0,5.5,-,0,8029.2,-,c1-closure.rst
jam_lane-signoff-6,2026-12-22,224cb41,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,c1-closure.rst
jam_top-route-9,2026-12-22,190d477,jam_top,final,94.2,0.0,-113.5,268,1,19603.3,169111.0,c1-closure.rst
jam_top-route-10,2026-12-22,97e2c6d,jam_top,final,87.4,0.0,-81.7,282,0,20912.9,170420.6,c1-closure.rst
jam_top-signoff-4,2026-12-22,190d477,jam_top,signoff,-1.5,-,-34.5,-,2,-,-,c1-closure.rst
jam_top-route-11,2026-12-22,acff8d7,jam_top,final,75.8,0.0,-106.5,266,0,20018.9,169526.6,c1-closure.rst
jam_top-route-12,2026-12-22,7c8329e,jam_top,final,76.2,0.0,-113.7,170,0,-,-,c1-closure.rst
jam_top-route-14,2026-12-22,ef669ee,jam_top,final,104.6,0.0,-95.9,468,0,18908.6,168416.3,release-1.rst
jam_lane-signoff-7,2026-12-22,ef669ee,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,release-1.rst
jam_top-signoff-5,2026-12-22,ef669ee,jam_top,signoff,45.3,-,-12.0,-,-,-,-,release-1.rst
jam_top-eco-1,2026-12-22,9b96971,jam_top,final,104.6,0.0,-95.9,468,0,18951.2,168458.9,release-2.rst
jam_lane-signoff-8,2026-12-22,9b96971,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,release-2.rst
jam_top-signoff-6,2026-12-22,9b96971,jam_top,signoff,45.3,-,2.1,-,-,-,-,release-2.rst
jam_top-eco-2,2026-12-23,4aa7107,jam_top,final,146.5,0.0,-80.4,342,0,16374.4,165882.1,jam_top-c2-1.rst
jam_lane-signoff-9,2026-12-23,23b2a01,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,jam_top-c2-1.rst
jam_top-signoff-7,2026-12-23,23b2a01,jam_top,signoff,8.0,-,2.8,-,-,16374.4,-,jam_top-c2-1.rst
jam_lane-signoff-10,2026-12-23,561f8c4,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,release-3.rst
jam_top-signoff-8,2026-12-23,561f8c4,jam_top,signoff,8.0,-,2.8,-,-,16374.4,-,release-3.rst
jam_top-shift-hold-2,2026-12-23,4aa7107,jam_top,flat timing,-,-,-58.6,-,-,-,-,jam_top-shift-hold-2.rst
jam_top-c3-trial-a,2026-12-23,-,jam_top,final,-,-,-,-,-,-,-,jam_top-c3-1.rst
jam_top-c3-trial-b,2026-12-23,-,jam_top,final,-,-,-,-,-,-,-,jam_top-c3-1.rst
jam_top-c3-trial-c,2026-12-23,-,jam_top,final,-,-,-,-,-,-,-,jam_top-c3-1.rst
jam_top-c3-1,2026-12-23,e081740,jam_top,final,96.4,0.0,-112.4,291,0,15797.2,165304.9,jam_top-c3-1.rst
jam_lane-signoff-11,2026-12-23,e081740,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,jam_top-c3-1.rst
jam_top-signoff-9,2026-12-23,408c8aa,jam_top,signoff,47.6,-,9.4,-,-,15797.2,-,jam_top-c3-1.rst
jam_top-c3-flat,2026-12-23,fe7b19d,jam_top,flat timing,-,-,-61.8,-,-,-,-,jam_top-c3-1.rst
release-4,2026-12-23,a6c6087,both,make signoff,47.6,-,9.4,-,-,15797.2,-,release-4.rst
jam_top-c4-trial-a,2026-12-23,5dac308,jam_top,signoff slack,-,-,-5.0,-,-,-,-,jam_top-c4-1.rst
jam_top-c4-trial-b,2026-12-23,5dac308,jam_top,signoff slack,-,-,-8.8,-,-,-,-,jam_top-c4-1.rst
jam_top-c4-trial-c,2026-12-23,5dac308,jam_top,signoff slack,35.6,-,-0.6,-,-,-,-,jam_top-c4-1.rst
jam_top-c4-1,2026-12-24,0cffc18,jam_top,final,129.9,0.0,-13.7,484,0,15654.0,165161.7,jam_top-c4-1.rst
jam_top-signoff-10,2026-12-24,0cffc18,jam_top,signoff,35.2,-,4.5,-,-,15654.0,-,jam_top-c4-1.rst
jam_top-c4-flat,2026-12-24,0cffc18,jam_top,flat timing,-,-,-86.0,-,-,-,-,jam_top-c4-1.rst
jam_lane-signoff-12,2026-12-24,02834d8,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,jam_top-c4-1.rst
jam_top-signoff-11,2026-12-24,02834d8,jam_top,signoff,35.2,-,4.5,-,-,15654.0,-,jam_top-c4-1.rst
jam_top-c5-a,2026-12-24,-,jam_top,flat timing,-,-,-71.1,-,-,-,-,jam_top-c5-1.rst
jam_top-c5-1,2026-12-24,d60de7b,jam_top,final,119.2,0.0,-15.9,374,0,15670.3,165178.0,jam_top-c5-1.rst
jam_top-c5-trial-b,2026-12-24,d60de7b,jam_top,signoff slack,78.2,-,4.6,-,-,-,-,jam_top-c5-1.rst
jam_top-c5-flat,2026-12-24,d60de7b,jam_top,flat timing,-,-,-45.1,-,-,-,-,jam_top-c5-1.rst
jam_lane-signoff-13,2026-12-24,d60de7b,jam_lane,signoff,19.1,-,5.5,-,-,8029.2,-,release-5.rst
jam_top-signoff-12,2026-12-24,d60de7b,jam_top,signoff,78.2,-,4.6,-,-,15670.3,-,release-5.rst
release-5,2026-12-24,d60de7b,both,make signoff,78.2,-,4.6,-,-,15670.3,-,release-5.rst
