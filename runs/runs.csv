run,level,stage,worst_slack_ps,tns_ps,hold_ps,overflow,drc,design_area_um2,record
engine-lvt-rvt-first,dru_engine,place,-224.7,-109275,not run,0.10,not run,14086,engine-first-placement.rst
engine-lvt-rvt-named,dru_engine,place,-246.4,-139176,not run,0.10,not run,14252,engine-first-placement.rst
engine-lvt-slvt,dru_engine,place,1.6,0,not run,0.10,not run,13668,engine-first-placement.rst
engine-lvt-slvt-update,dru_engine,place,8.2,0,not run,0.10,not run,13633,engine-first-placement.rst
engine-margin-30,dru_engine,place,29.3,0,not run,0.10,not run,13633,engine-first-placement.rst
top-engines-lost,dru_top,place,19.3,0,not run,0.10,not run,70381,top-first-placement.rst
top-first,dru_top,place,33.8,0,not run,0.10,not run,119342,top-first-placement.rst
top-margin-30,dru_top,place,48.1,0,not run,0.10,not run,119342,top-first-placement.rst
engine-cts-lvt,dru_engine,cts,20.3,0,met,not run,not run,not kept,engine-clock-tree.rst
engine-cts-slvt,dru_engine,cts,20.1,0,met,not run,not run,15051,engine-clock-tree.rst
engine-cts-scan-enable,dru_engine,cts,20.3,0,met,not run,not run,15309,engine-global-route.rst
engine-grt-repair-stopped,dru_engine,global_route,not finished,not finished,not finished,0,not run,not kept,engine-global-route.rst
engine-grt,dru_engine,global_route,-416.4,-70547,-242.0,0,not run,15309,engine-global-route.rst
engine-route-stopped,dru_engine,route,not finished,not finished,not finished,0,1583 after second pass,15309,engine-detailed-route.rst
engine-stacked-place,dru_engine,place,26.8,0,not run,not run,not run,13628,engine-second-pass.rst
engine-stacked-cts,dru_engine,cts,21.0,0,met,not run,not run,14794,engine-second-pass.rst
engine-stacked-grt-stopped,dru_engine,global_route,not finished,not finished,not finished,120 after 2 iterations,not run,14794,engine-second-pass.rst
engine-stacked-grt,dru_engine,global_route,-55.2,-464,1.0,0,not run,14794,engine-second-pass.rst
top-early-place,dru_top,place,31.8,0,not run,0.10,not run,119389,top-first-route.rst
top-early-cts-engines-on-tree,dru_top,cts,not kept,not kept,-137.0,not run,not run,not kept,top-first-route.rst
top-early-cts,dru_top,cts,0.0,0,met,not run,not run,120317,top-first-route.rst
top-early-grt,dru_top,global_route,-93.1,-106.7,-22.8,0,not run,120317,top-first-route.rst
top-early-route-stopped,dru_top,route,not finished,not finished,not finished,0,4387 at 60% of the first pass,120317,top-first-route.rst
engine-stacked-route-lost,dru_engine,route,not kept,not kept,not kept,0,0 (database lost at fill),14794,engine-second-pass.rst
engine-full-route,dru_engine,route,-15.3,-100.8,-2.7,0,0 (router),11671,first-full-pass.rst
engine-full-eco,dru_engine,final,11.0,0,-2.7,0,17 (signoff drc),11671,first-full-pass.rst
top-full-route-early-views,dru_top,final,-8.3,-14.1,-34.0,0,0 (router); lvs 3 shorts,not recorded,first-full-pass.rst
top-second-grt,dru_top,global_route,20.8,0,met,0,not run,not recorded,first-full-pass.rst
engine-second-full-route,dru_engine,final,23.6,0,2.8,0,0 (router),not recorded,first-full-pass.rst
engine-third-grt,dru_engine,global_route,20.0,0,met (423 buffers),68,not run,not recorded,engine-third-pass.rst
engine-third-route,dru_engine,route,16.3,0,-0.0,0,0 (router; 6 passes; 82 min),not recorded,engine-third-pass.rst
engine-third-eco1,dru_engine,final,-12.5,-36.1,-6.1,0,0 (router),not recorded,engine-third-pass.rst
engine-third-eco2,dru_engine,final,27.3,0,11.9,0,0 (router); signoff drc and lvs pass; SIGNOFF PASS,11721 (cell area),engine-third-pass.rst
top-second-route,dru_top,final,-70.6,not recorded,-32.5,113,0 (router; 7 passes; 52 min),not recorded,top-second-pass.rst
top-third-trial-cts,dru_top,cts,-20.6,-473.0,met,not run,not run,not recorded,top-third-pass.rst
top-third-cts,dru_top,cts,18.6,0,met,not run,not run,not recorded,top-third-pass.rst
top-third-grt,dru_top,global_route,19.8,0,-25.8,0,not run,not recorded,top-third-pass.rst
top-third-route-final,dru_top,final,24.5,0,-33.7,0,0 (router; 5 passes; 82 min),not recorded,top-third-pass.rst
top-third-eco-incremental,dru_top,eco,not recorded,not recorded,not recorded,not run,"6,362 at the 3rd pass, stopped (2 x DRT-1231; 93 min)",not recorded,top-third-eco.rst
top-third-eco-full-reroute,dru_top,final,-1384.3,-59993.2,-50.2,not run,0 (router; detailed route about 70 min; stage 89 min),not recorded,top-third-eco.rst
top-fourth-drc,dru_top,final,11.9,0,-8.9,0,"46 M9.W.5 (signoff drc, 363 of 1,813 windows); no V1.S.3",not recorded,top-fourth-eco.rst
top-fourth-eco-port-buffers,dru_top,eco,5.9 (changed nets estimated),0,met (changed nets estimated),not run,"3,278 after 64 passes (1,576 on the new port nets in the west channel; 1 x DRT-1231; stage 5,424 s)",not recorded,top-fourth-eco.rst
top-fourth-eco-no-port-buffers,dru_top,eco,not recorded,not recorded,not recorded,not run,"7,096 after the first pass, stopped (1 x DRT-1231)",not recorded,top-fourth-eco.rst
top-fourth-m9-signoff,dru_top,final,11.9,0,-8.9,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows, after the M9 split)",5595.3 (cell area),top-fourth-eco.rst
top-fifth-cts,dru_top,cts,-8.4,-10.8,met,not run,not run,120678 (design area),top-fifth-pass.rst
top-fifth-grt-no-hold-repair,dru_top,global_route,6.0,0,-20.7,0,not run,not recorded,top-fifth-pass.rst
top-fifth-grt-hold,dru_top,global_route,6.0,0,met (45 slew pins on a fresh estimate),0,not run,120775 (design area),top-fifth-pass.rst
top-fifth-grt-slew-again,dru_top,global_route,6.0,0,0.5,0,not run,120794 (design area),top-fifth-pass.rst
top-fifth-grt,dru_top,global_route,6.0,0,15.3,0,not run,not recorded,top-fifth-pass.rst
top-fifth-route-final,dru_top,final,17.6,0,1.6,0,0 (router; 9 passes; 60 min),not recorded,top-fifth-pass.rst
top-fifth-signoff,dru_top,final,17.6,0,1.6,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); 1 slew pin, 2 clock pins open",5647.65 (cell area),top-fifth-pass.rst
top-fifth-eco-swaps,dru_top,eco,17.6,0,1.6,0,0 (no wire changed; 155 L to SL swaps),not recorded,top-fifth-pass.rst
top-fifth-eco-signoff,dru_top,final,17.6,0,1.6,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); no slew pin; 2 clock pins open",5647.65 (cell area),top-fifth-pass.rst
top-fifth-eco2,dru_top,eco2,17.7,0,1.6,0,"0 (2 clock buffers, 4 nets changed, 37,772 of 37,772 unchanged nets kept their wires)",not recorded,top-fifth-pass.rst
top-fifth-eco2-signoff,dru_top,final,17.7,0,1.6,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); clock pins pass; clocks failed only on its 2 stale pending rows",5648 (cell area),top-fifth-pass.rst
top-fifth-signoff-pass,dru_top,final,17.7,0,1.6,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); SIGNOFF PASS, 29 checks",5648 (cell area),top-fifth-pass.rst
clean-engine-route,dru_engine,route,not recorded,not recorded,not recorded,63 (global route),0 (router; 8 passes; 5457 s),not recorded,clean-rebuild.rst
clean-engine-signoff,dru_engine,final,10.5,0,12.0,0,"0 beyond stock rules (signoff drc); SIGNOFF PASS, 27 checks",11746 (cell area),clean-rebuild.rst
clean-top-route,dru_top,route,not recorded,not recorded,not recorded,0 (global route),0 (router; 8 passes; 3740 s),not recorded,clean-rebuild.rst
clean-top-eco1,dru_top,eco,12.5,0,-8.2,0,"0 (router; 165 L to SL swaps, every wire kept)",not recorded,clean-rebuild.rst
clean-top-eco2-margin5,dru_top,eco2,12.5,0,5.2,0,"35 (router, 40 passes after a DRT-1231 stop; stopped before sign-off)",not recorded,clean-rebuild.rst
clean-top-eco2-margin05,dru_top,eco2,not recorded,not recorded,not recorded,0,"13 (router, after a DRT-1231 stop and a retry in the session; make stopped by flow/route_result.sh)",not recorded,clean-rebuild.rst
clean-engine-release,dru_engine,final,10.5,0,12.0,0,"0 beyond stock rules (signoff drc); SIGNOFF PASS with --release, 29 checks",11746 (cell area),clean-rebuild.rst
clean-top-eco2,dru_top,eco2,12.5,0,1.0,0,"0 (router, 2 passes; 3 hold buffers, 37,695 of 37,695 unchanged nets kept their wires)",5637 (cell area),clean-rebuild.rst
clean-top-release,dru_top,final,12.5,0,1.0,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); SIGNOFF PASS with --release, 30 checks",5639 (cell area),clean-rebuild.rst
skew-engine-eco2,dru_engine,skew,9.7,0,8.0,0,"0 (no wire changed; 1,355 clock drivers SL to L; skew alone 94.8 to 74.8 ps at SS); signoff 28 checks passed, record failed on power (61.60 against 63.03 mW)",not read,clock-skew-eco.rst
skew-top-eco3-first,dru_top,eco3,8.7,0,1.7,0,"0 (router 141, 7, 0; 37,685 of 37,688 unchanged nets kept their wires); u_engine3 delay buffer 50 ps, not kept",not read,clock-skew-eco.rst
skew-engine-eco3-delay,dru_engine,eco3,2.2,0,8.0 (estimate on new nets),0,"88 (stuck over the last 40 passes); 140 delay and 534 hold buffers; not kept",not read,clock-skew-eco.rst
skew-engine-eco4-reroute,dru_engine,eco4,11.9,0,-5.3,0,"0 (113 marked nets routed from no wire; 419, 10, 1, 1, 0); not kept",not read,clock-skew-eco.rst
skew-engine-on-eco4,dru_engine,skew,14.2,0,0.2,0,"0; skew alone 88.5 to 84.8 ps at SS, wider than on the second round; not kept",not read,clock-skew-eco.rst
skew-top-eco3,dru_top,eco3,8.7,0,1.7,0,"0 (router 81, 6, 7, 0; 37,686 of 37,689 unchanged nets kept their wires); latest clock subtree reparented, kept",not read,clock-skew-eco.rst
skew-top-skew,dru_top,skew,4.8,0,6.4,0,"0 (no wire changed; 955 clock drivers at L; skew across both levels 112.2 ps at SS, 113.3 ps at FF)",not read,clock-skew-eco.rst
skew-engine-record,dru_engine,final,9.7,0,8.0,0,"0 (signoff drc); SIGNOFF PASS with --record, 28 checks; SIGNOFF PASS with --release, 29 checks",11746 (cell area),clock-skew-eco.rst
skew-top-record,dru_top,final,13.9,0,6.4,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); SIGNOFF PASS with --record, 29 checks; SIGNOFF PASS with --release, 30 checks",5640 (cell area),clock-skew-eco.rst
order-engine-12-threads,dru_engine,eco,14.0,0,-5.4,71,"2,462 (first ECO round's incremental route, 728 hold and 83 slew buffers, stuck for 60 passes; stage failed)",14832,order-and-reset-path.rst
order-engine-eco-margin-8,dru_engine,eco,14.0,0,-5.4,71,"1,637 (trial outside the flow: 8 ps hold margin, 219 hold buffers, incremental route stuck)",14832,order-and-reset-path.rst
order-engine-eco-full,dru_engine,eco,not read,not read,-15.6,71,"0 (full reroute in 9 passes; hold -15.6 ps at FF on its extraction)",not read,order-and-reset-path.rst
order-engine-final,dru_engine,final,7.8,0,8.0,71,"0 (signoff drc); SIGNOFF PASS with --record, 28 checks",11786 (cell area),order-and-reset-path.rst
order-top-preview,dru_top,global_route,-111.7,-6973,met,172,"not run (provisional engine views from the tree stage, outside the flow)",not read,order-and-reset-path.rst
order-top-global-route,dru_top,global_route,-23.7,-96,met,0,not run,not read,order-and-reset-path.rst
order-top-route,dru_top,route,-7.0,-7,-0.2,0,"0 (13,834, 2,232, 1,795, 56, 8, 8, 0)",not read,order-and-reset-path.rst
order-top-eco3,dru_top,eco3,16.3,0,0.8,0,"0 (second round 36, 0; third round 33, 4, 0; every unchanged net kept its wire)",not read,order-and-reset-path.rst
order-top-skew,dru_top,skew,21.1,0,4.1 (SS),0,"0 (no wire changed; 1,299 clock drivers at L; 123.0 ps across both levels at SS in the stage)",not read,order-and-reset-path.rst
order-top-record,dru_top,final,20.5,0,1.5,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); SIGNOFF PASS with --record, 29 checks; clock report 127.1 ps at SS",5654 (cell area),order-and-reset-path.rst
rvt-engine-skew-first,dru_engine,skew,12.0,0,8.0,71,"0 (no wire changed); engine alone 73.9 ps at SS, 703 leaf swaps taken back for RVT steps above them",not read,skew-rvt.rst
rvt-engine-skew-second,dru_engine,skew,18.7,0,8.1,71,"0 (no wire changed); engine alone 71.5 ps at SS, 326 drivers held",not read,skew-rvt.rst
rvt-engine-final,dru_engine,final,11.4,0,8.0,71,"0 (signoff drc); SIGNOFF PASS, 28 checks with --record, 29 with --release; engine alone 66.5 ps at SS",11786 (cell area),skew-rvt.rst
rvt-top-cts,dru_top,cts,-5.3,-19,met,not run,not run,not read,skew-rvt.rst
rvt-top-global-route,dru_top,global_route,19.1,0,met,0,not run,not read,skew-rvt.rst
rvt-top-route,dru_top,route,30.6,0,-4.6,0,"0 (13,610, 2,147, 1,859, 54, 1, 1, 0)",not read,skew-rvt.rst
rvt-top-eco2,dru_top,eco2,30.6,0,2.4,0,"0 (first round 170 L to SL swaps, no route; second round 3, 4, 0, every unchanged net kept its wire)",not read,skew-rvt.rst
rvt-top-skew,dru_top,skew,18.4,0,2.1,0,"0 (no wire changed; 631 clock drivers at L, 305 at R; 106.5 ps across both levels at SS in the stage)",not read,skew-rvt.rst
rvt-top-final,dru_top,final,18.4,0,4.9,0,"0 beyond stock rules (signoff drc, 363 of 1,813 windows); SIGNOFF PASS, 29 checks with --record; clock report 106.5 ps at SS, 102.6 ps at FF",5607 (cell area),skew-rvt.rst
