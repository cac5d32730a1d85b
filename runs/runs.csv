run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
lane-place-1,jpb_lane,5_global_place (failed),+137.3,0,,,,,2253a19-dirty
lane-place-2,jpb_lane,7_detail_place,+138.6,0,+43.7,0,not routed,5091,2253a19-dirty
lane-place-3,jpb_lane,7_detail_place,+181.6,0,+18.1,0,not routed,5084,2253a19-dirty
top-place-1,jpb,5_global_place (failed),,,,,,,2253a19-dirty
top-place-2,jpb,7_detail_place,+100.1,0,-16.3,0,not routed,43643,2253a19-dirty
top-place-3,jpb,7_detail_place,+72.6,0,-15.8,0,not routed,43654,99fabdf-dirty
top-place-4,jpb,7_detail_place,+0.6,0,-17.7,0,not routed,43650,99fabdf-dirty
top-place-5,jpb,7_detail_place (failed),+105.9 (after repair),0,,,,,99fabdf-dirty
top-place-6,jpb,7_detail_place (failed),+113.9 (after repair),0,,,,,99fabdf-dirty
top-place-7,jpb,7_detail_place,+111.3,0,-19.3,0,not routed,43666,99fabdf-dirty
top-place-8,jpb,7_detail_place,+111.3,0,-19.3,0,not routed,43666,0d94d68
lane-route-1,jpb_lane,GDS (own extraction),+27.8,0,-4.0,0,1,5349,8c5c963-dirty
lane-route-2,jpb_lane,GDS (own extraction),+21.5,0,+8.8,0,1,5422,ebc3c0d-dirty
top-route-1,jpb,GDS (own extraction),-152.3,-785,-5.2,0,1131,44078,45c1b57-dirty
lane-route-3,jpb_lane,GDS (own extraction),+9.7,0,+1.4,0,0,5436,58e5291
top-route-2,jpb,GDS (own extraction),-30.4,-76,+1.6,0,0,44471,58e5291
lane-route-4,jpb_lane,GDS (own extraction),+15.8,0,+8.9,0,0,5433,f0ac2b5
lane-route-5,jpb_lane,GDS (own extraction),+10.0,0,+6.8,0,0,5431,4d4190f
top-route-3,jpb,GDS (own extraction),-8.9,-8.9,-2.6,0,0,44537,f0ac2b5
top-route-5,jpb,GDS (own extraction),+14.1,0,+5.5,0,0,44583,d69c58f
top-route-6,jpb,GDS (own extraction),+21.5,0,-14.1,0,0,44571,5e723ce
top-route-7,jpb,GDS (own extraction),+21.6,0,+13.0,0,0,44579,e2bfbb2
top-route-8,jpb,GDS (own extraction; sign-off FAIL on port skew),+30.4,0,+15.0,0,0,43905,ba1f645
lane of top-route-9,jpb_lane,GDS (own extraction; sign-off PASS),+10.0,0,+6.8,0,0,5431,1a62af4
top-route-9,jpb,GDS (own extraction; sign-off FAIL on setup and slew),-38.7,-138.8,+15.0,0,0,44600,1a62af4
top-route-10,jpb,GDS (own extraction; stage run on top-route-9's placement; sign-off PASS),+2.0,0,+15.0,0,0,44555,16e219f
lane of top-route-11,jpb_lane,GDS (own extraction; clean make signoff; sign-off PASS),+10.0,0,+6.8,0,0,5431,b3bec24
top-route-11,jpb,GDS (own extraction; clean make signoff; sign-off PASS),+2.0,0,+15.0,0,0,44555,b3bec24
lane of top-route-12,jpb_lane,GDS (own extraction; clean make signoff; sign-off PASS; release 1.0),+10.0,0,+6.8,0,0,5431,932a9eb
top-route-12,jpb,GDS (own extraction; clean make signoff; sign-off PASS; release 1.0),+2.0,0,+15.0,0,0,44555,932a9eb
lane of top-route-13,jpb_lane,GDS (own extraction; clean make signoff; sign-off PASS; release 1.0 inputs),+10.0,0,+6.8,0,0,5431,51454cc
top-route-13,jpb,GDS (own extraction; clean make signoff; sign-off PASS; release 1.0 inputs),+2.0,0,+15.0,0,0,44555,51454cc
top-route-13-eco1 trial,jpb_eco1,one-buffer route trial on top-route-13 (touched nets only; sign-off routing PASS),,,,,508 router markers,,db9ef2a
top-route-13-eco1 touched,jpb_eco1,ECO route of the 420 touched nets (failed: DRT-1231 in the third pass),,,,,578 router markers,,work before db9ef2a
top-route-13-eco1 region,jpb_eco1,ECO route of 1364 nets around the new cells (sign-off lvs: 3 shorts),+15.7,0,+14.9,,497 router markers,,work before 2330a19
top-route-13-eco1 first,jpb_eco1,GDS (every net routed again; sign-off: 30 nets open),-1.4,-1.4,+15.0,,0,44575,work before 2330a19
top-route-13-eco1,jpb_eco1,GDS (own extraction; every net routed again; first form of release 1.1),-1.4,-1.4,+15.0,,0,44575,33199cc
lane of top-route-14,jpb_lane,GDS (own extraction; make signoff from an empty build folder; sign-off PASS; same GDS as top-route-13),+10.0,0,+6.8,0,0,5431,b54a677 and f2ba76b
top-route-14,jpb,GDS (own extraction; make signoff from an empty build folder; sign-off PASS; same GDS as top-route-13),+2.0,0,+15.0,0,0,44555,b54a677 and f2ba76b
top-route-14-eco1,jpb_eco1,GDS (own extraction; ECO stage from an empty build folder; same GDS as top-route-13-eco1; release 1.1),-1.4,-1.4,+15.0,,0,44575,b54a677 and f2ba76b
lane of top-route-15,jpb_lane,GDS (own extraction; one make signoff from an empty build folder; sign-off PASS; same GDS as top-route-13 and -14),+10.0,0,+6.8,0,0,5431,9fc0899
top-route-15,jpb,GDS (own extraction; one make signoff from an empty build folder; sign-off PASS; same GDS as top-route-13 and -14),+2.0,0,+15.0,0,0,44555,9fc0899
top-route-15-eco1,jpb_eco1,GDS (own extraction; ECO stage in the same make signoff; sign-off PASS; same GDS as top-route-13-eco1 and -14-eco1; release 1.1),-1.4,-1.4,+15.0,,0,44575,9fc0899
lane of top-route-16,jpb_lane,GDS (own extraction; one make signoff from an empty build folder; sign-off PASS; same GDS as top-route-15),+10.0,0,+6.8,0,0,5431,d34d90f
top-route-16,jpb,GDS (own extraction; one make signoff from an empty build folder; sign-off PASS; same GDS as top-route-15),+2.0,0,+15.0,0,0,44555,d34d90f
top-route-16-eco1,jpb_eco1,GDS (own extraction; ECO stage in the same make signoff; sign-off PASS; same GDS as top-route-15-eco1; release 1.2),-1.4,-1.4,+15.0,,0,44575,d34d90f
