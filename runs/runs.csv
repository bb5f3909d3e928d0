run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
top-standin-floorplan-1,response_checker,floorplan,,,,,,,
top-standin-place-1,response_checker,detail place,-121.6,-782.6,7.3,,,1133.6,74.1
top-standin-place-1r,response_checker,place repair,-77.4,-482.2,8.2,,,1148.9,74.2
top-standin-place-1d,response_checker,place repair,-80.1,-591.3,7.3,,,1123.1,74.1
top-standin-ir-54,response_checker,place repair,,,,,,,
top-standin-place-2,response_checker,place repair,-27.6,-105.3,7.1,,,1173.9,74.2
top-standin-place-3,response_checker,place repair,-38.4,-303.2,7.2,,,1145.5,74.2
top-standin-place-4,response_checker,place repair,-30.0,-107.7,7.0,,,1170.0,74.2
top-standin-place-5,response_checker,place repair,-79.3,-897.9,6.0,,,1150.9,80.4
top-standin-route-trial,response_checker,route trial,,,,3,86,,
script_engine-trial-1,script_engine,detail place,20.0,0.0,-10.5,0.0997,,1993.0,44.3
check_lane-trial-1,check_lane,detail place,-39.5,-774.2,-8.0,0.0988,,9337.4,56.3
check_lane-place-1,check_lane,detail place,-82.2,-398.8,,0.0983,,8898.0,56.4
check_lane-place-2,check_lane,place repair,51.0,0.0,,0.0983,,,
check_lane-place-3,check_lane,place repair,60.2,0.0,-9.8,0.0983,,8888.7,56.4
script_engine-place-1,script_engine,place repair,63.0,0.0,-7.0,0.0989,,1937.1,24.9
check_lane-cts-trial,check_lane,clock tree,6.9,0.0,12.0,,,,60.3
check_lane-place-4,check_lane,place repair,60.9,0.0,-8.5,0.0989,,8212.7,53.1
script_engine-place-2,script_engine,place repair,70.6,0.0,-4.6,0.0991,,1943.5,24.9
check_lane-place-5,check_lane,place repair,73.9,0.0,-8.6,0.0987,,8223.4,53.2
top-standin-place-6,response_checker,place repair,-74.4,-284.3,1.9,,,2264.7,67.5
top-standin-place-7,response_checker,place repair,-54.5,-200.1,1.9,,,2252.2,67.4
check_lane-place-6,check_lane,place repair,54.7,0.0,-8.8,0.0996,,8165,53.2
check_lane-place-7,check_lane,place repair,47.1,0.0,-9.1,0.0984,,8164,55.5
script_engine-place-3,script_engine,place repair,63.8,0.0,-5.9,0.0986,,1870,53.0
check_lane-place-8,check_lane,place repair,53.7,0.0,-6.5,0.0998,,8204,55.8
top-place-1,response_checker,place repair,50.2,0.0,1.9,,,2551.3,67.6
check_lane-place-9,check_lane,place repair,46.8,0.0,-9.2,,,,55.7
check_lane-cts-1,check_lane,clock tree,5.5,0.0,7.3,,,,58.9
check_lane-route-1,check_lane,detail route,28.0,0.0,0.7,1,0,11754,59.0
script_engine-route-1,script_engine,global route,5.0,0.0,,664,,,
script_engine-place-4,script_engine,place repair,72.7,0.0,-6.9,,,,53.2
script_engine-route-2,script_engine,detail route,-11.2,-11.2,8.1,14,0,10341,54.0
check_lane-place-10,check_lane,place repair,68.1,0.0,-9.0,,,,55.8
top-place-2,response_checker,place repair,127.5,0.0,5.0,,,2777.0,67.8
top-cts-1,response_checker,clock tree,57.1,0.0,12.0,,,2932.4,67.9
top-route-1,response_checker,detail route,74.2,0.0,12.3,3,580,3527.4,68.3
check_lane-signoff-3,check_lane,sign-off,29.3,0.0,0.6,,0,9441.0,62.3
script_engine-signoff-2,script_engine,sign-off,39.8,0.0,-5.5,,0,2108.7,54.9
script_engine-signoff-3,script_engine,sign-off,6.0,0.0,21.7,,0,2104.4,54.9
check_lane-signoff-4,check_lane,sign-off,7.8,0.0,11.0,,0,9441.6,62.3
top-route-2,response_checker,detail route,47.9,0.0,19.0,5,580,3489.5,68.2
response_checker-signoff-2,response_checker,sign-off,77.4,0.0,18.3,,0,3218.5,87.2
flat-timing-2,response_checker,flat timing,29.3,0.0,18.3,,,,
check_lane-trial-hold15,check_lane,detail route,3.9,0.0,,,0,9071.6,60.1
script_engine-heads-1,script_engine,sign-off slack,-7.8,-7.8,13.2,,,,
script_engine-heads-2,script_engine,sign-off slack,-12.7,-12.7,10.0,,,,
script_engine-heads-3,script_engine,sign-off slack,-0.3,-0.3,12.3,,,,
scan-hold-1,check_lane,detail route,40.0,0.0,8.1,,0,8775.9,58.6
scan-hold-1,script_engine,detail route,33.1,0.0,3.2,,0,2044.0,54.0
make-signoff-1,check_lane,sign-off,46.1,0.0,7.9,,0,8698.1,58.6
make-signoff-1,script_engine,sign-off,33.5,0.0,2.8,,0,1929.0,54.0
make-signoff-1,response_checker,sign-off,72.2,0.0,10.2,,0,3227.2,6.7
make-signoff-1-flat,response_checker,flat timing,19.3,0.0,7.9,,,,
make-signoff-2,check_lane,sign-off,46.1,0.0,7.9,,0,8698.1,58.6
make-signoff-2,script_engine,sign-off,33.5,0.0,2.8,,0,1929.0,54.0
check_lane_eco-1-trial3,check_lane,eco route,-67.8,-2798.9,8.1,,0,11602,59
check_lane_eco-1-trial4,check_lane,eco route,3.0,0.0,8.1,,0,,
check_lane_eco-1,check_lane,eco route,27.5,0.0,8.1,,0,11606,59
check_lane_eco-signoff-1,check_lane,sign-off,40.4,0.0,7.9,,0,8719.2,58.7
make-signoff-3,check_lane,sign-off,46.1,0.0,7.9,,0,8698.1,58.6
make-signoff-3,script_engine,sign-off,33.5,0.0,2.8,,0,1929.0,54.0
make-signoff-3,response_checker,sign-off,72.2,0.0,10.2,,0,3227.2,6.7
make-signoff-3-flat,response_checker,flat timing,19.3,0.0,7.9,,,,
eco-signoff-1,response_checker,sign-off ECO,72.2,0.0,10.2,,0,3227.2,6.7
eco-signoff-1-flat,response_checker,flat timing ECO,19.3,0.0,7.9,,,,
flat-timing-3,response_checker,flat timing (layout inputs),-78.3,-192.8,-278.2,,,,
flat-timing-3-fixed,response_checker,flat timing (layout inputs),39.5,0.0,8.1,,,,
make-signoff-4,all,sign-off record,,,,,,,
release-1,all,sign-off release,19.2,0.0,7.9,,0,,
release-1-eco,check_lane,sign-off ECO release,40.4,0.0,7.9,,0,8719.2,58.7
handoff-2,all,hand-off views,,,,,,,
metal-eco-trial-port-decode,check_lane,metal eco route,-72.1,,15.7,,0,,
metal-eco-1,check_lane,metal eco route,18.9,0.0,8.1,,0,,
metal-eco-signoff-1,check_lane,sign-off metal ECO,31.7,0.0,7.9,,0,8719.2,58.7
metal-eco-signoff-1-top,response_checker,sign-off metal ECO,-36.1,-36.1,10.2,,0,,
metal-eco-2,check_lane,metal eco route,16.1,0.0,8.1,,0,,
metal-eco-signoff-2,check_lane,sign-off metal ECO,28.7,0.0,7.9,,0,8719.2,58.7
metal-eco-signoff-2-top,response_checker,sign-off metal ECO,72.2,0.0,10.2,,0,,
release-1-1,all,sign-off release,19.2,0.0,7.9,,0,,
release-1-1-metal-eco,check_lane,sign-off metal ECO release,28.7,0.0,7.9,,0,8719.2,58.7
release-1-1-handoff,all,hand-off views,,,,,,,
top-grid-1,response_checker,detail route,42.2,0.0,10.8,2,580,3498.6,68.3
top-grid-2,response_checker,detail route,82.5,0.0,12.0,11,580,3686.0,68.4
top-grid-2-signoff,response_checker,sign-off power drop routing drc slack,85.0,0.0,11.2,,0,3686.0,68.4
make-signoff-5,check_lane,sign-off,42.5,0.0,7.9,,0,8830.4,59.3
make-signoff-5,script_engine,sign-off,33.5,0.0,2.8,,0,1929.0,54.0
make-signoff-5,response_checker,sign-off,51.0,0.0,7.4,,0,3380.6,7.0
make-signoff-5-flat,response_checker,flat timing,33.7,0.0,7.4,,,,
release-1-2,check_lane,sign-off release,42.5,0.0,7.9,,0,8830.4,59.3
release-1-2,script_engine,sign-off release,33.5,0.0,2.8,,0,1929.0,54.0
release-1-2,response_checker,sign-off release,51.0,0.0,7.4,,0,3380.6,7.0
release-1-2-flat,response_checker,flat timing,33.7,0.0,7.4,,,,
release-1-2-handoff,all,hand-off views,33.7,0.0,7.4,,,,
drc-seeds-1,all,sign-off drc other draws,,,,,0,,
