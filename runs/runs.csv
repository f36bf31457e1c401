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
