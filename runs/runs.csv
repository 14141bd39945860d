run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,commit or state
rast_tile_place,rast_tile,placement,0.0543,0,0.0011,,,3991.8,49c9b23 with the route flow uncommitted
rast_tile_first_route,rast_tile,sign-off,0.0674,0,0.0003,0,0,4241.5,49c9b23 with the route flow uncommitted
rast_tile_hold_cells,rast_tile,final report,0.0603,0,0.0062,0,0,4166.2,trial of HB hold cells
rast_tile_strap_312,rast_tile,final report,0.0408,0,-0.0009,0,0,4128.4,trial of 0.312 um straps every 5.4 um
rast_tile_strap_408,rast_tile,final report,0.0315,0,0.0070,0,0,4140.7,trial of 0.408 um straps every 5.4 um
rast_tile_strap_504,rast_tile,final report,0.0470,0,0.0064,8,0,4150.9,trial of 0.504 um straps every 5.4 um
rast_tile_strap_216,rast_tile,final report,0.0492,0,0.0003,0,0,,trial of 0.216 um straps every 2.7 um
rast_tile_route,rast_tile,sign-off,0.0585,0,0.0089,0,0,4143.9,49c9b23 with the route flow uncommitted
rast_tile_resize,rast_tile,sign-off,0.0570,0,0.0084,0,0,4160.6,0d8f057 with TILE_GROWTH 8 uncommitted
rast_top_first_place,rast_top,placement,-0.2057,-21.295,0.0058,,,8712.5,0df38c8 with the top flow uncommitted and tile views of the 89.64 um tile
rast_top_first_place,rast_top,clock tree,-0.2060,-29.283,-0.0385,,,,0df38c8 with the top flow uncommitted and tile views of the 89.64 um tile
rast_top_first_place,rast_top,global route,-0.2290,-37.770,-0.0791,1722,,,0df38c8 with the top flow uncommitted and tile views of the 89.64 um tile
rast_top_first_place,rast_top,placement,-0.1277,-10.081,0.0055,,,8725.6,a708eba with an uncommitted rast_setup operand-register trial (withdrawn) and tile views of the 87.48 um tile
rast_top_first_place,rast_top,clock tree,-0.1213,-3.834,0.0011,,,,a708eba with an uncommitted rast_setup operand-register trial (withdrawn) and tile views of the 87.48 um tile
rast_top_first_place,rast_top,global route,-0.3515,-22.004,-0.1951,4930,,,a708eba with an uncommitted rast_setup operand-register trial (withdrawn) and tile views of the 87.48 um tile
rast_top_base,rast_top,placement,-0.1775,-14.390,0.0055,,,131234.6,df1cb1e
rast_top_cut,rast_top,placement,-0.4387,-15.432,0.0031,,,131899.8,9ca5641 with synthesis aim and repair dont_use uncommitted
rast_top_band,rast_top,placement,0.0476,0,0.0028,,,132080.0,7c771fb
rast_top_closure,rast_top,placement,0.0323,0,0.0117,,,132106.6,77a50e8
rast_top_closure,rast_top,clock tree,-0.0349,-0.058,-0.0057,,,,77a50e8
rast_top_closure,rast_top,global route,-0.0161,-0.143,-0.0551,984,,,77a50e8
rast_top_closure,rast_top,detailed route,-0.0291,-0.111,-0.0815,,300,,add1213 (extracted in the ECO stage before repair)
rast_top_closure,rast_top,final,0.0001,0,0.0058,,300,133805.5,8e857de
rast_top_rebuild,rast_top,placement,0.0090,0,0.0115,,,132125.4,f64bd33
rast_top_rebuild,rast_top,clock tree,-0.0660,-0.153,-0.0114,,,,f64bd33
rast_top_rebuild,rast_top,global route,-0.0672,-2.539,-0.0398,923,,,b0d814d (no repair after global route)
rast_top_rebuild,rast_top,detailed route,-0.0111,-0.103,-0.0479,,300,,b0d814d (extracted in the ECO stage before repair)
rast_top_rebuild,rast_top,final,-0.0069,-0.033,-0.0029,,300,132853.6,b0d814d
rast_top_s3,rast_top,placement,-0.1947,-7.628,0.0345,,,131713.6,b5d697f (band one step narrower; right channels open)
rast_top_s3,rast_top,final,-0.0381,-0.232,0.0080,,300,,b5d697f with OpenROAD extraction in the ECO
rast_top_int3,rast_top,placement,0.0388,0,0.0094,,,131857.1,8959eb8
rast_top_int3,rast_top,clock tree,-0.0682,-0.080,-0.0087,,,,8959eb8
rast_top_int3,rast_top,global route,-0.0311,-0.048,-0.0389,538,,,8959eb8
rast_top_int3,rast_top,final,0.0047,0,0.0081,,154,132946.0,8959eb8
rast_top_int4,rast_top,ECO round 3,-0.0408,-0.078,0.0080,,0,,8959eb8 with a 96 nm notch strip; stopped in the ECO
rast_top_int5,rast_top,final,0.0047,0,0.0081,,154,,edc394f (int3 from detailed route, ECO slew aim 290 ps)
rast_signoff_f63cd67,rast_tile,sign-off,0.0570,0,0.0084,0,0,4160.6,f63cd67 clean checkout; SIGNOFF PASS
rast_signoff_f63cd67,rast_top,placement,-0.0216,-0.149,0.0103,,,,f63cd67 clean checkout
rast_signoff_f63cd67,rast_top,clock tree,-0.0247,-0.025,0.0024,,,,f63cd67 clean checkout
rast_signoff_f63cd67,rast_top,global route,-0.0083,-0.054,-0.0783,58,,,f63cd67 clean checkout (hold before the ECO)
rast_signoff_f63cd67,rast_top,sign-off,0.0161,0,0.0083,,1,133449.6,f63cd67 clean checkout; SIGNOFF FAIL on routing (1 M4 spacing at a notch pin) with rtl open
top_notch,rast_top,final,-0.0017,-0.0017,0.0081,,0,,f63cd67 with the notch track pieces drawn in the floorplan (placement moved; withdrawn)
top_notch2,rast_top,final,0.0137,0,0.0081,,0,,f63cd67 with the notch track pieces before detailed route (committed as 76db317); sign-off routing PASS
rast_signoff_76db317,rast_tile,sign-off,0.0570,0,0.0084,0,0,4160.6,76db317 clean checkout; SIGNOFF PASS
rast_signoff_76db317,rast_top,placement,-0.0216,-0.149,0.0103,,,,76db317 clean checkout
rast_signoff_76db317,rast_top,clock tree,-0.0247,-0.025,0.0024,,,,76db317 clean checkout
rast_signoff_76db317,rast_top,global route,-0.0083,-0.054,-0.0783,58,,,76db317 clean checkout (hold before the ECO)
rast_signoff_76db317,rast_top,sign-off,0.0163,0,0.0081,,0,133449.6,76db317 clean checkout; SIGNOFF OPEN with rtl open (listed)
top_balance1,rast_top,ECO (stopped in round 5),0.0134,0,-0.0260,,,,cde22bb with the first copy balance (leaf inputs and raises; withdrawn); figures of round 3
top_balance2,rast_top,ECO,0.0111,0,0.0078,,0,,cde22bb with the copy balance in front of the leaf inputs (withdrawn); tile clock centre FAIL at u_tile_15
top_balance3,rast_top,ECO,0.0131,0,0.0082,,0,,cde22bb with the balance after the leaves against one tile's capture; every-copy FAIL +15.4 ps
top_balance4,rast_top,ECO,0.0137,0,0.0083,,0,,cde22bb with the balance to the latest capture less 8 ps; every copy within -15.0 to +13.6 ps
top_balance5,rast_top,ECO,0.0137,0,0.0077,,0,,cde22bb with the balance to the latest capture less 5 ps; every-copy FAIL +15.0 ps
top_balance6,rast_top,ECO,0.0137,0,0.0072,,0,,cde22bb with late leaves swapped (withdrawn); every-copy FAIL +17.5 ps
top_balance7,rast_top,ECO,0.0132,0,0.0081,,0,,cde22bb with the balance to the middle of the captures; every-copy FAIL +17.3 ps
top_balance8,rast_top,ECO,0.0137,0,0.0083,,0,,the ECO of d7f9162 on the routed database of cde22bb; every copy within -11.6 to +13.7 ps
rast_signoff_d7f9162,rast_tile,sign-off,0.0570,0,0.0084,0,0,4160.6,d7f9162 clean checkout; SIGNOFF PASS
rast_signoff_d7f9162,rast_top,placement,-0.0216,-0.149,0.0103,,,,d7f9162 clean checkout
rast_signoff_d7f9162,rast_top,clock tree,-0.0247,-0.025,0.0024,,,,d7f9162 clean checkout
rast_signoff_d7f9162,rast_top,global route,-0.0083,-0.054,-0.0783,58,,,d7f9162 clean checkout (hold before the ECO)
rast_signoff_d7f9162,rast_top,sign-off,0.0150,0,0.0083,,0,133489.5,d7f9162 clean checkout; SIGNOFF OPEN with rtl open (listed); every broadcast copy within 15 ps
rast_signoff_ce2a236,rast_tile,sign-off,0.0570,0,0.0084,0,0,4160.6,ce2a236 clean checkout (release 1.1); SIGNOFF PASS; --release PASS
rast_signoff_ce2a236,rast_top,placement,-0.0216,-0.149,0.0103,,,,ce2a236 clean checkout (release 1.1)
rast_signoff_ce2a236,rast_top,clock tree,-0.0247,-0.025,0.0024,,,,ce2a236 clean checkout (release 1.1)
rast_signoff_ce2a236,rast_top,global route,-0.0083,-0.054,-0.0783,58,,,ce2a236 clean checkout (release 1.1) (hold before the ECO)
rast_signoff_ce2a236,rast_top,sign-off,0.0150,0,0.0083,,0,133489.5,ce2a236 clean checkout (release 1.1); top sign-off rerun alone after an out-of-memory stop; SIGNOFF OPEN with rtl open (listed); hand-off SDC within 0.11 ps of sign-off
rast_signoff_ce2a236,rast_top,release,0.0150,0,0.0083,,0,133489.5,ce2a236 clean checkout (release 1.1); signoff run --release: SIGNOFF FAIL on rtl (29 passed; record 21 of 21)
rast_tile_live,rast_tile,sign-off,0.0568,0,0.0084,,0,4149.1,a4284ff with the live chain of 6e7113f uncommitted; SIGNOFF FAIL on record only (power 7.509 mW against the recorded 8.933)
rast_tile_rvt,rast_tile,sign-off,0.0400,0,0.0128,,0,4134.2,trial of RVT scan flops on the live chain (power 7.441 mW); not taken
rast_top_live_a,rast_top,sign-off slack and power,-0.0116,-0.0116,0.0082,,,133672.3,6e7113f state; tri_valid to the head gate enable misses; power 136.07 mW
rast_top_live_b,rast_top,sign-off slack,0.0093,0,0.0081,,,133706.9,9dfc755 state: ECO and final step again on the routed database of rast_top_live_a
rast_top_balance_spare,rast_top,final report,0.0113,0,0.0079,,,133704.1,98da4ef: ECO and final step on the routed database of rast_signoff_621f00d's flow; copies of u_tile_3 and u_tile_5 +15.5 and -16.4 ps against the 15 ps window
rast_signoff_621f00d,rast_tile,sign-off,0.0568,0,0.0084,,0,4149.1,621f00d clean checkout; SIGNOFF PASS (lock N/A outside the project's parent folder); signoff run --release SIGNOFF PASS; power 7.509 mW
rast_signoff_621f00d,rast_top,sign-off,0.0093,0,0.0081,,0,133706.9,621f00d clean checkout; SIGNOFF FAIL on clocks (port skew 51.6 ps; clock slew 81.9 ps at TT) with rtl open; copy window and flat hold fail; power 136.0 mW
rast_top_slots4_a,rast_top,final report,-0.0526,-2.1935,0.0059,189,0,,4e3d6db with ee2212e to 701b235 (four slots, four lines per cycle, span FIFO of 20): tri_valid to the queue's gate enables -52.6 ps, traverser to issue -37.3 ps with 60 to 80 ps of skew; area not kept
rast_tile_hold10,rast_tile,sign-off,0.0572,0,0.0119,,0,4179.0,74fba24: tile hold repaired with 10 ps of margin; SIGNOFF PASS; power 7.590 mW
rast_top_slots4_b,rast_top,sign-off slack,-0.0072,-0.0097,0.0080,384,0,136282.6,949f028 and 74fba24: queue gates from registers; 3 endpoints from the head registers to setup's vertex differences after the ECO's hold repair; copies of group A +19.2 to +28.3 ps
rast_top_slots4_c,rast_top,final report,0.0031,0,0.0050,384,0,136304.0,4b866a6: ECO and final step again on the routed database of rast_top_slots4_b; the head gate one level up; clone check 0 faults (2 rebuilt copies of the same function); copies of group A up to +28 ps
rast_top_gate_trial_a,rast_top,final report,0.0108,0,0.0080,,0,134901.2,05a2bed: gate lift and copy balance unchanged; port skew 84.1 ps at SS and clock slew 81.0 ps at TT by the project's measurement; copies -19.0 to +18.3 ps
rast_top_gate_trial_b,rast_top,final report,0.0136,0,0.0081,,0,,05a2bed with the gate lift limit and the copy balance's slew at every copy within 40 ps: skew 27.1 ps; slew 68.5 ps; copies -60.6 to +3.7 ps; area not kept
rast_top_gate_trial_c,rast_top,final report,0.0106,0,0.0064,,0,,as b with delay chains ending in a BUFx12f: skew 27.2 ps; slew 70.0 ps; copies -62.1 to +3.7 ps; area not kept
rast_top_gate_trial_d,rast_top,final report,0.0135,0,0.0080,,0,,gate lift limit with the copy balance of 05a2bed: skew 27.8 ps; slew 114.4 ps; copies -37.3 to +20.4 ps; area not kept
rast_signoff_7eeb782,rast_top,sign-off,0.0099,0,0.0080,,0,135049.6,7eeb782 clean checkout; SIGNOFF FAIL on clocks (clock slew 75.0 ps at TT on 14 pins; port skew 27.9 ps) with rtl open; size 59,910 cells; copies -37.1 to +23.3 ps; power 139.1 mW
rast_top_eco_g2,rast_top,ECO,0.0131,0,0.0072,,,,6773ac5 in progress on the routed database of rast_signoff_7eeb782: group pin trim and legalized trials; group A's latest copy 28.4 ps after its first capture (ECO report)
rast_top_eco_g3,rast_top,ECO,0.0113,0,0.0081,,,,as g2 with the clock tree held and driver sizes: copies -10.4 to +10.3 ps; slew 42.5 ps TT; skew 41.7 ps SS; tile pins u_tile_1 and u_tile_3 84 ps at SS
rast_top_eco_g4,rast_top,ECO,0.0109,0,0.0081,,,,as g3 with tile pin slew within 40 ps on the trial: copies -9.8 to +14.5 ps; slew 41.5 ps; skew 26.9 ps
rast_top_eco_g5,rast_top,ECO,,,,,,,as g3 with tile pin slew within 60 ps: stopped in round 3 on a resized driver that a pin move had removed
rast_top_eco_g6,rast_top,ECO,0.0116,0,0.0075,,,,as g4 with a stronger leaf driver tried in every group: group D's copies 19.5 ps before its last capture (ECO report)
rast_top_eco_g7,rast_top,ECO,0.0070,0,0.0080,,,,6773ac5: as g4 with a stronger leaf driver only where pins cannot serve; copies -10.7 to +11.6 ps; slew 41.1 ps; skew 41.1 ps; ECO log equal with a2f6da6 (g8)
rast_signoff_6773ac5,rast_top,sign-off,0.0070,0,0.0080,,0,135074.3,6773ac5 clean checkout; SIGNOFF OPEN with rtl open (clocks pass: slew 41.1 ps at TT; port skew 41.1 ps at SS); copies -10.7 to +11.6 ps; power 138.9 mW
