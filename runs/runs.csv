run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001-trial-synthesis/RECIRC_LANES=1,33e4fb7,synth,,,,,,4483.4,27433
001-trial-synthesis/RECIRC_LANES=2,33e4fb7,floorplan (no outline),,,,,,5351.8,34389
001-trial-synthesis/RECIRC_LANES=3,33e4fb7,synth,,,,,,6033.9,37697
002-first-structure-placed,8cf0159,place,15.4,0.0,-7.9,0,,6702.7,42742
002-first-structure-placed/seed=2,8cf0159,place,-27.7,-973.0,-6.9,0,,6667.5,42311
002-first-structure-placed/seed=3,8cf0159,place,-7.0,-82.4,-6.9,0,,6782.0,43261
003-channel-mouths/without/seed=1,40b1c12,place,-6.2,-16.7,-7.0,0,,6661.7,42345
003-channel-mouths/without/seed=2,40b1c12,place,-62.3,-11492.8,-7.0,0,,6663.1,42222
003-channel-mouths/without/seed=3,40b1c12,place,-109.1,-5649.2,-7.0,0,,6726.7,43127
