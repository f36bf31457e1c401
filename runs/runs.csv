date,state,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
2026-12-19,936022b+work tree,mdp_subch,synth,-,-,-,-,-,2786.5,16506
2026-12-19,936022b+work tree,mdp_subch,place,-195.0,-1627.5,18.9,-,-,3594.2,21910
2026-12-19,work tree,mdp_subch,synth ALIGN_DEPTH 3,-,-,-,-,-,2536.3,15111
2026-12-19,work tree,mdp_subch,synth ALIGN_DEPTH 4,-,-,-,-,-,2690.3,16173
2026-12-19,work tree,mdp_subch,synth ALIGN_DEPTH 5,-,-,-,-,-,2789.8,16438
2026-12-19,work tree,mdp_subch,synth ALIGN_DEPTH 6,-,-,-,-,-,2901.0,16564
2026-12-19,322f864+work tree,mdp_subch,place,-184.6,-184.6,16.4,-,-,3800.4,22167
2026-12-19,322f864+work tree,bracken_mdp,place,-63.9,-167.2,24.1,-,-,1408.5,11306
2026-12-19,322f864+work tree,bracken_mdp,place,36.7,0.0,20.3,0,-,1417.2,11419
2026-12-19,322f864+work tree,mdp_subch,scan (stopped in the stage checks),-,-,-,-,-,-,-
2026-12-19,322f864+work tree with rp_hold registered outside it,mdp_subch,place,97.9,0.0,17.5,0,-,3869.1,21993
2026-12-19,322f864+work tree,mdp_subch,place,76.5,0.0,18.8,0,-,3863.0,22107
2026-12-19,322f864+work tree,bracken_mdp,place,-3.0,-3.0,30.0,0,-,1446.0,11784
2026-12-20,5f437ca+work tree with scan_en at 0 ps,mdp_subch,place,66.0,0.0,18.5,0,-,3857.2,21935
2026-12-20,5f437ca+work tree,mdp_subch,place,46.8,0.0,19.0,0,-,3864.2,22195
2026-12-20,6e55b25+work tree,mdp_subch,route (one marker between the stacked macros),-,-,-,0,1,-,-
2026-12-20,6e55b25+work tree,mdp_subch,final,45.9,0.0,8.5,0,0,4214.7,25920
2026-12-20,6e55b25+work tree,mdp_subch,sign-off (all but record),51.1,0.0,8.1,-,0,4214.7,25920
2026-12-20,6e55b25+work tree,bracken_mdp,route (stopped: overflow after repair on global routes),-,-,-,204,-,-,-
2026-12-20,6e55b25+work tree,bracken_mdp,route (stopped: no access to the turned logs' pins),-,-,-,0,-,-,-
2026-12-20,6e55b25+work tree,bracken_mdp,route (hold padded at zero margin),23.2,0.0,4.7,0,0,-,16481
2026-12-20,6e55b25+work tree,bracken_mdp,sign-off slack electrical ir (trunk nets unannotated),-26.7,-252.9,-22.8,-,-,-,-
2026-12-20,6e55b25+work tree,bracken_mdp,sign-off ir (every strap fed),-,-,-,-,-,-,-
2026-12-20,6e55b25+work tree,mdp_subch,final (chains evened out),37.0,0.0,7.6,0,0,4185.4,25384
2026-12-20,6e55b25+work tree,mdp_subch,sign-off (recorded),51.9,0.0,6.0,-,0,4185.4,25384
2026-12-20,6e55b25+work tree,bracken_mdp,final,33.4,0.0,6.9,0,0,1620.3,13379
2026-12-20,6e55b25+work tree,bracken_mdp,sign-off (recorded; equiv rtl ir failed),33.0,0.0,7.1,-,0,1620.3,13379
2026-12-20,4784f0b+work tree,bracken_mdp,flat timing func (whole hierarchy),-26.2,-40.5,7.1,-,-,18361.9,114915
2026-12-20,4784f0b+work tree,bracken_mdp,flat timing shift (whole hierarchy),4562.2,0.0,7.1,-,-,18361.9,114915
2026-12-20,9bac435+work tree,mdp_subch,sign-off by make signoff (pass),51.9,0.0,6.0,-,0,4185.4,25384
2026-12-20,9bac435+work tree,bracken_mdp,sign-off by make signoff (stopped: stale pending rows),-,-,-,-,-,1620.3,13379
2026-12-20,9bac435+work tree,bracken_mdp,sign-off (pass),33.0,0.0,7.1,-,0,1620.3,13379
2026-12-20,27f5e43+work tree (copy of an earlier A0 build),mdp_subch,B0 ECO,37.0,0.0,5.1,-,0,4188.6,25427
2026-12-20,27f5e43+work tree (copy of an earlier A0 build),bracken_mdp,B0 ECO,32.3,0.0,5.1,-,0,1623.8,13408
2026-12-20,27f5e43+work tree (copy of an earlier A0 build),mdp_subch,B0 sign-off groups (pass),51.9,0.0,4.3,-,-,4188.6,25427
2026-12-20,27f5e43+work tree (copy of an earlier A0 build),bracken_mdp,B0 sign-off groups (goals fail: 11.1% touched),32.3,0.0,4.2,-,-,1623.8,13408
2026-12-20,ee9b3b8,bracken_mdp,final (launch delay line),33.2,0.0,9.2,-,0,1985.7,15273
2026-12-20,6b39962,mdp_subch,sign-off (pass),51.9,0.0,6.0,-,0,4185.4,25384
2026-12-20,6b39962,bracken_mdp,sign-off (fail: record only),35.2,0.0,9.0,-,0,1985.7,-
2026-12-20,6b39962,bracken_mdp,flat timing func slow (fail),-13.0,-13.0,6.8,-,-,-,-
2026-12-20,7f7a86d,bracken_mdp,flat timing func slow (pass; parasitics by sign-off --only),24.5,0.0,0.8,-,-,-,-
2026-12-20,7f7a86d,bracken_mdp,sign-off (fail: levels only),23.3,0.0,7.4,-,0,1953.3,15049
2026-12-20,f225037+work tree,bracken_mdp,final (port drivers for B0),35.1,0.0,4.1,-,0,2187.3,16722
2026-12-20,f225037,bracken_mdp,B0 ECO (48 added 25 resized),26.0,0.0,5.0,-,0,2190.9,16770
2026-12-20,f225037,mdp_subch,B0 ECO (43 added 344 resized),37.0,0.0,5.1,-,0,4188.6,25427
2026-12-20,e812876,mdp_subch,sign-off by make signoff (pass),51.9,0.0,6.0,-,0,4185.4,25384
2026-12-20,e812876,bracken_mdp,sign-off by make signoff (pass),37.9,0.0,3.4,-,0,2187.3,16722
2026-12-20,e812876,bracken_mdp,flat timing by make signoff (pass),18.0,0.0,3.4,-,-,-,-
2026-12-20,e812876,mdp_subch,B0 sign-off by make signoff (fail: no record row),51.9,0.0,4.3,-,0,4188.6,25427
2026-12-20,d33fa6f,mdp_subch,B0 sign-off with --record (pass),51.9,0.0,4.3,-,0,4188.6,25427
2026-12-20,d33fa6f,bracken_mdp,B0 sign-off with --record (pass),39.4,0.0,4.7,-,0,2190.9,16770
2026-12-20,d33fa6f,bracken_mdp,B0 flat timing func slow (fail),-7.6,-7.6,-1.2,-,-,-,-
2026-12-20,e0ea36b,mdp_subch,sign-off by make signoff from a clean clone (pass),58.5,0.0,8.3,-,0,4257.5,26300
2026-12-20,e0ea36b,bracken_mdp,sign-off by make signoff from a clean clone (pass),29.8,0.0,8.0,-,0,2142.2,16443
2026-12-20,e0ea36b,bracken_mdp,flat timing by make signoff (pass),18.4,0.0,8.0,-,-,-,-
2026-12-20,e0ea36b,mdp_subch,B0 sign-off by make signoff (pass),58.6,0.0,3.2,-,0,4259.3,26326
2026-12-20,e0ea36b,bracken_mdp,B0 sign-off by make signoff (fail: s_axi_rdata[19] 82.2 ps over 80),29.7,0.0,4.3,-,0,2145.3,16477
2026-12-20,e0ea36b,bracken_mdp,B0 flat timing by make signoff (pass),18.5,0.0,4.4,-,-,-,-
2026-12-20,531c525,mdp_subch,B0 sign-off after the ECO fix (pass),58.6,0.0,3.2,-,0,4259.3,26326
2026-12-20,531c525,bracken_mdp,B0 sign-off after the ECO fix (pass),30.8,0.0,4.3,-,0,2144.5,16468
2026-12-20,531c525,bracken_mdp,B0 flat timing after the ECO fix (pass),19.8,0.0,4.4,-,-,-,-
2026-12-20,c9117fc,mdp_subch,release sign-off (pass),58.5,0.0,8.3,-,0,4257.5,26300
2026-12-20,c9117fc,mdp_subch,B0 release sign-off (pass),58.6,0.0,3.2,-,0,4259.3,26326
2026-12-20,d146cd7,mdp_subch,sign-off by make signoff from a clean clone (pass),58.5,0.0,8.3,-,0,4257.5,26300
2026-12-20,d146cd7,bracken_mdp,sign-off by make signoff from a clean clone (pass),29.8,0.0,8.0,-,0,2142.2,16443
2026-12-20,d146cd7,bracken_mdp,flat timing by make signoff (pass),18.4,0.0,8.0,-,-,-,-
2026-12-20,d146cd7,mdp_subch,B0 sign-off by make signoff (pass),58.6,0.0,3.2,-,0,4259.3,26326
2026-12-20,d146cd7,bracken_mdp,B0 sign-off by make signoff (pass),30.8,0.0,4.3,-,0,2144.5,16468
2026-12-20,d146cd7,bracken_mdp,B0 flat timing by make signoff (pass),19.8,0.0,4.4,-,-,-,-
2026-12-20,d146cd7,bracken_mdp,top tree balance with the estimate's offset: flat timing (pass; not taken),24.1,0.0,8.3,-,-,-,-
2026-12-20,7daebea,mdp_subch,release sign-off (pass),58.5,0.0,8.3,-,0,4257.5,26300
2026-12-20,7daebea,bracken_mdp,release sign-off (pass),29.8,0.0,8.0,-,0,2142.2,16443
2026-12-20,7daebea,mdp_subch,B0 release sign-off (pass),58.6,0.0,3.2,-,0,4259.3,26326
2026-12-20,7daebea,bracken_mdp,B0 release sign-off (pass),30.8,0.0,4.3,-,0,2144.5,16468
2026-12-21,C0 run 1 settings,mdp_subch C0,final,48.8,0.0,6.1,-,0,4458.4,27492
2026-12-21,C0 run 4 settings,mdp_subch C0,final,68.0,0.0,2.0,-,0,4257.9,23773
2026-12-21,C0 run 8 settings,mdp_subch C0,final,35.9,0.0,-0.7,-,0,4141.4,24546
2026-12-21,C0 run 9 settings,mdp_subch C0,final,42.0,0.0,0.8,-,0,4144.4,24548
2026-12-21,C0 top run 3 on partition run 9,bracken_mdp C0,final,-13.0,-17.2,2.9,-,0,2473.2,19916
2026-12-21,C0 run 10 settings,mdp_subch C0,final,56.4,0.0,5.0,-,0,4158.3,24708
2026-12-21,C0 run 12 settings,mdp_subch C0,final,54.7,0.0,-0.7,-,0,4130.2,24299
2026-12-21,1b23720 (C0 run 17),mdp_subch C0,final,65.7,0.0,3.3,-,0,4136.2,24405
2026-12-21,1b23720 (C0 run 17),mdp_subch C0,sign-off (pass),76.5,0.0,1.2,-,0,4136.2,24405
2026-12-21,C0 top run 6 on partition run 16,bracken_mdp C0,final,12.2,0.0,5.4,-,0,2259.8,17710
2026-12-21,1b23720 (C0 top run 14),bracken_mdp C0,final,11.9,0.0,4.4,-,0,2248.9,17313
2026-12-21,1b23720 (C0 top run 14),bracken_mdp C0,sign-off (pass),32.0,0.0,2.5,-,0,2248.9,17313
2026-12-21,C0 top run 15 on partition run 17,bracken_mdp C0,final,28.9,0.0,5.2,-,0,2215.3,17151
2026-12-21,C0 top run 15 on partition run 17,bracken_mdp C0,sign-off (fail: electrical),30.8,0.0,4.9,-,0,2215.3,17151
2026-12-21,e82607a (C0 top run 16),bracken_mdp C0,final,29.4,0.0,5.2,-,0,2215.4,17151
2026-12-21,e82607a (C0 top run 16),bracken_mdp C0,sign-off (pass),30.3,0.0,4.9,-,0,2215.4,17151
2026-12-21,6262d3f (C0 top run 17),bracken_mdp C0,final,29.1,0.0,5.2,-,0,2215.6,17151
2026-12-21,6262d3f (C0 top run 17),bracken_mdp C0,sign-off (pass),30.6,0.0,4.9,-,0,2215.6,17151
