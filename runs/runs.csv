run,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC,area um2,cells,commit
first-placement,hib_lane,placed,0.88,0.00,-0.27,0.0995,not routed,459173,20826,e1c3967 and working tree
first-placement,hib,placed,1.18,0.00,-0.54,0.0994,not routed,4824321,20852,e1c3967 and working tree
placement-buffers,hib_lane,placed,1.17,0.00,-0.27,0.0990,not routed,458823,20579,e1c3967 and working tree
placement-buffers,hib,placed,1.19,0.00,-0.43,0.0986,not routed,4806299,18609,e1c3967 and working tree
