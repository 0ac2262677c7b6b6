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
004-context-tables-lowest/space-lowest/seed=1,c10907d,place,-251.2,-46019.3,-7.0,0,,7587.3,47355
004-context-tables-lowest/space-lowest/seed=2,c10907d,place,-145.6,-25616.9,-7.0,0,,7653.6,48161
004-context-tables-lowest/space-lowest/seed=3,c10907d,place,-154.2,-28724.6,-7.0,0,,7622.8,47669
004-context-tables-lowest/seed=1,a67d38e,place,-33.0,-33.0,-8.0,0,,7788.5,49051
004-context-tables-lowest/seed=2,a67d38e,place,-48.8,-125.1,-8.0,0,,7702.9,48445
004-context-tables-lowest/seed=3,a67d38e,place,-55.6,-159.7,-8.0,0,,7828.1,49259
005-static-ir-drop/m5-2.7/seed=1,e693dd9,place,-43.1,-108.8,-8.1,0,,7708.0,48270
005-static-ir-drop/m5-2.7/seed=2,e693dd9,place,-44.7,-162.7,-7.8,0,,7737.3,48874
005-static-ir-drop/m5-2.7/seed=3,e693dd9,place,-51.7,-79.9,-8.0,0,,7850.7,49342
006-narrow-outline/m5-5.4/seed=1,d7516e1,place,-63.3,-73.1,-7.9,4,,7753.1,49225
006-narrow-outline/m5-5.4/seed=2,d7516e1,place,-121.4,-8181.8,-8.0,0,,7692.7,48834
006-narrow-outline/m5-5.4/seed=3,d7516e1,place,-35.5,-67.6,-8.0,3,,7736.1,48388
006-narrow-outline/seed=1,e693dd9,place,-54.7,-54.7,-7.8,4,,7891.1,50329
006-narrow-outline/seed=2,e693dd9,place,-103.0,-6480.8,-8.1,0,,7709.4,49246
006-narrow-outline/seed=3,e693dd9,place,-32.2,-32.2,-8.1,7,,7735.3,48541
009-placement-final-rtl/seed=1,fd491ee,place,32.4,0.0,-8.0,2,,8075.0,50293
007-clock-tree,4b9214c,cts,15.0,0.0,10.0,0,,8410.4,55616
007-clock-tree/every-spread-gate-copied,ace5526,cts,2.9,0.0,10.0,0,,8465.4,55872
008-routing/every-spread-gate-copied,ace5526,route,-67.3,-8770.7,-13.9,0,4812,8465.4,55872
008-routing,4b9214c,route,-9.3,-49.6,-22.3,0,6,8410.4,55616
008-routing/eco-three-rounds,4b9214c,eco,1.1,0.0,4.6,0,9,8457.1,56303
010-signoff-routed-base/every-spread-gate-copied,ace5526,signoff,-51.6,-3655.0,-13.7,,,8465.4,55872
010-signoff-routed-base/one-eco-round,6540b14,signoff,9.5,0.0,-3.6,,5,8416.8,55702
010-signoff-routed-base,4b9214c,signoff,10.2,0.0,1.2,,6,8457.1,56303
011-global-route-east-column/east-14,1be0d38,global route,22.0,0.0,9.4,2,,8656.4,56898
011-global-route-east-column/east-16,1be0d38,global route,7.3,0.0,10.0,14,,8631.9,56651
011-global-route-east-column/m6-10.8,1be0d38,global route,8.7,0.0,10.0,7,,8631.3,56564
011-global-route-east-column/east-cap-50,1be0d38,eco,2.2,0.0,5.0,0,3,8732.3,57916
011-global-route-east-column/abutted,85ddefd,eco,1.1,0.0,0.2,0,0,8713.6,57180
011-global-route-east-column/abutted-signoff,85ddefd,signoff,3.4,0.0,1.5,,2,8713.6,57180
011-global-route-east-column/m2-m7-three-eco-rounds,0428e09,eco,1.4,0.0,4.9,0,0,8724.1,57329
012-signoff-make,daf4e92,signoff,7.0,0.0,2.1,0,0,8724.8,57334
013-narrow-outline-routing/as-committed,8fa5866,route,-79.5,-3214.7,-111.2,0,13118,8648.0,56851
013-narrow-outline-routing/no-cap,8fa5866,route,-57.5,-298.6,-11.0,0,3287,8640.1,56415
013-narrow-outline-routing/no-cap-m5-5.4,8fa5866,route,15.9,0.0,-8.0,0,0,8589.8,56138
013-narrow-outline-routing/no-cap-m5-m6-5.4,8fa5866,global route,20.7,0.0,10.0,3,,8692.2,56767
014-narrow-outline-signoff/A-small-tables-m5,35da78f,final,0.7,0.0,5.2,0,0,8757.4,57852
014-narrow-outline-signoff/B-west-channel-cap,35da78f,final,0.5,0.0,5.0,0,0,8664.4,56676
014-narrow-outline-signoff/D-north-vss-strap,cc3ca0a,final,-2.0,-6.8,4.7,0,0,8709.7,58020
014-narrow-outline-signoff/D-north-vss-strap,cc3ca0a,signoff,9.5,0.0,2.2,0,0,8709.7,58020
014-narrow-outline-signoff/E-context-tables-m5,cc3ca0a,final,-16.0,-75.0,5.1,0,0,8654.3,56716
015-clock-slew,2e6762f,eco,0.3,0.0,5.2,0,0,8894.5,58793
015-clock-slew/signoff-slack,2e6762f,signoff,4.6,0.0,2.2,,,8894.5,58793
016-base-signoff-arbitration-change,fd1bfda,place,35.0,0.0,11.0,0,,7226.9,46048
016-base-signoff-arbitration-change,fd1bfda,cts,3.1,0.0,10.0,,,7874.4,52215
016-base-signoff-arbitration-change,fd1bfda,route,-10.1,-59.2,-2.4,0,0,7874.4,52215
016-base-signoff-arbitration-change,fd1bfda,eco,1.9,0.0,5.1,0,0,7902.3,52596
016-base-signoff-arbitration-change,fd1bfda,signoff,6.3,0.0,2.0,0,0,7902.3,52596
014-narrow-outline-signoff/A-small-tables-m5,35da78f,final,0.7,0.0,5.2,0,0,8757.4,57852
014-narrow-outline-signoff/B-west-channel-cap,35da78f,final,0.5,0.0,5.0,0,0,8664.4,56676
014-narrow-outline-signoff/D-north-vss-strap,cc3ca0a,final,-2.0,-6.8,4.7,0,0,8709.7,58020
014-narrow-outline-signoff/D-north-vss-strap,cc3ca0a,signoff,9.5,0.0,2.2,0,0,8709.7,58020
014-narrow-outline-signoff/E-context-tables-m5,cc3ca0a,final,-16.0,-75.0,5.1,0,0,8654.3,56716
014-narrow-outline-signoff/D-rtl-7e98df4,9c86908,final,1.2,0.0,5.1,0,0,7901.9,52694
014-narrow-outline-signoff/E-rtl-7e98df4,fca2c79,final,0.5,0.0,5.1,0,0,7912.9,51528
014-narrow-outline-signoff/E-rtl-0784a69-eco-fixed,d89a0b0,final,-18.9,-157.0,5.1,0,0,7997.9,52777
014-narrow-outline-signoff/E-rtl-fd1bfda,d89a0b0,final,0.1,0.0,-0.6,0,0,7946.5,53340
014-narrow-outline-signoff/E-rtl-fd1bfda,d89a0b0,signoff (partial),1.0,0.0,1.5,0,0,7946.5,53340
017-narrow-signoff,bb69622,place,10.7,0.0,11.0,0,,7211.2,45898
017-narrow-signoff,bb69622,cts,-4.6,-4.6,10.0,,,7919.4,52909
017-narrow-signoff,bb69622,route,-40.4,-577.1,-9.3,0,0,7919.4,52909
017-narrow-signoff,bb69622,eco,0.0,0.0,5.2,0,0,7946.5,53340
017-narrow-signoff,bb69622,signoff,1.0,0.0,1.5,0,0,7946.5,53340
018-narrow-refit-keeps-logic,6db7bb5,place,-20.7,-56.2,12.6,0,,7382.7,49860
018-narrow-refit-keeps-logic,6db7bb5,cts,1.3,0.0,8.4,,,8190.7,57326
018-narrow-refit-keeps-logic,6db7bb5,route,-25.1,-209.6,-11.9,0,0,8190.7,57326
018-narrow-refit-keeps-logic,6db7bb5,eco,0.1,0.0,5.0,0,0,8198.2,57418
018-narrow-refit-keeps-logic,6db7bb5,signoff,5.8,0.0,1.2,0,0,8198.2,57418
019-one-signoff-both-outlines/base,3330e09,signoff,6.3,0.0,2.0,0,0,7902.3,52596
019-one-signoff-both-outlines/narrow,3330e09,signoff,5.8,0.0,1.2,0,0,8198.2,57418
020-signoff-compared-with-record/base,429c85c,signoff,6.3,0.0,2.0,0,0,7902.3,52596
020-signoff-compared-with-record/narrow,429c85c,signoff,5.8,0.0,1.2,0,0,8198.2,57418
021-admission-count/window-limit6-context-stop,b75241d,final,-25.8,-190.4,1.3,0,0,8037.0,54139
021-admission-count/exact-window-limit6-context-stop,b75241d,final,-28.2,-489.3,3.2,0,0,7915.7,52464
021-admission-count/unread-count-limit8-context-stop,b75241d,final,0.6,0.0,5.2,0,0,7968.5,53006
021-admission-count/unread-count-limit8,b75241d,final,0.2,0.0,5.2,0,0,7860.3,51657
021-admission-count/unread-count-limit7,0ce3a95,final,-27.1,-1298.6,-0.3,0,0,8085.9,55254
022-signoff-new-admission/base,844486d,place,41.3,0.0,10.9,0,,7177.9,45397
022-signoff-new-admission/base,844486d,cts,-6.0,-6.0,10.0,0,,7807.8,50916
022-signoff-new-admission/base,844486d,route,-20.9,-78.0,-2.7,0,0,7807.8,50916
022-signoff-new-admission/base,844486d,eco,3.7,0.0,5.2,0,0,7860.3,51657
022-signoff-new-admission/base,844486d,signoff,4.1,0.0,2.9,0,0,7860.3,51657
022-signoff-new-admission/narrow,844486d,place,39.8,0.0,12.7,0,,7243.0,47241
022-signoff-new-admission/narrow,844486d,cts,31.6,0.0,10.0,0,,8008.1,54536
022-signoff-new-admission/narrow,844486d,route,-0.5,-0.5,-8.9,0,0,8008.1,54536
022-signoff-new-admission/narrow,844486d,eco,2.4,0.0,5.1,0,0,8016.4,54670
022-signoff-new-admission/narrow,844486d,signoff,2.7,0.0,0.3,0,0,8016.4,54670
023-limit7-closure/base-as-committed,bf4a606,final,-27.1,-1298.6,-0.3,0,0,8085.9,55254
023-limit7-closure/base-region,bf4a606,final,-17.1,-447.0,5.1,0,0,8097.1,53051
023-limit7-closure/base-region-pclk-branch,bf4a606,final,-10.3,-38.3,5.2,0,0,8098.1,53063
023-limit7-closure/base-region-branches,bf4a606,final,-12.6,-18.9,5.2,0,0,8100.0,53074
023-limit7-closure/base-region-branches-skew,bf4a606,final,0.9,0.0,5.1,0,0,8101.5,53099
023-limit7-closure/narrow-region,bf4a606,final,-26.2,-725.7,5.0,0,0,8118.8,55423
023-limit7-closure/narrow-region-branches,bf4a606,final,-53.6,-3744.9,1.2,0,0,8181.6,57026
023-limit7-closure/narrow-region-branches-skew,bf4a606,final,-37.2,-2130.1,4.8,0,0,8223.0,57227
023-limit7-closure/base-region-branches-at-port-skew,bf4a606,final,0.7,0.0,5.2,0,0,8100.7,53091
023-limit7-closure/base-landed-flow,bf4a606,final,1.0,0.0,5.0,0,0,8116.5,53351
023-limit7-closure/narrow-region60-branches-at-port,bf4a606,final,-79.0,-5109.3,1.8,0,0,8105.3,55879
023-limit7-closure/narrow-no-region,bf4a606,final,-79.5,-18345.3,-0.7,0,0,8293.1,57886
023-limit7-closure/narrow-region20,bf4a606,final,-8.1,-8.1,5.1,0,0,8138.1,55951
023-limit7-closure/narrow-landed-flow,bf4a606,final,4.2,0.0,4.6,0,0,8219.5,56616
024-signoff-fourth-freeze/base,86ba9b6,place,-26.4,-410.6,10.9,0,,7207.5,46109
024-signoff-fourth-freeze/base,86ba9b6,cts,1.6,0.0,10.0,0,,8060.6,52476
024-signoff-fourth-freeze/base,86ba9b6,route,-15.5,-285.2,-4.3,0,0,8101.3,53124
024-signoff-fourth-freeze/base,86ba9b6,eco,1.0,0.0,5.0,0,0,8116.5,53351
024-signoff-fourth-freeze/base,86ba9b6,signoff,6.5,0.0,3.7,0,0,8116.5,53351
024-signoff-fourth-freeze/narrow,86ba9b6,place,9.5,0.0,11.1,0,,7336.8,48119
024-signoff-fourth-freeze/narrow,86ba9b6,cts,5.0,0.0,9.9,0,,8132.0,55660
024-signoff-fourth-freeze/narrow,86ba9b6,route,12.4,0.0,-3.8,0,0,8172.7,55989
024-signoff-fourth-freeze/narrow,86ba9b6,eco,1.3,0.0,9.2,0,0,8255.3,57211
024-signoff-fourth-freeze/narrow,86ba9b6,signoff,-8.5,-12.5,2.1,0,0,8255.3,57211
025-narrow-eco/narrow-split-once,86ba9b6,eco,1.4,0.0,10.1,0,0,,
025-narrow-eco/narrow-clock-buffer-in-place,86ba9b6,eco,2.7,0.0,10.1,0,0,8228.1,56860
025-narrow-eco/narrow-delay-cell-wire-buffer,86ba9b6,eco,1.3,0.0,10.1,0,0,8225.9,56837
025-narrow-eco/narrow-skew-at-port-bar,86ba9b6,eco,-25.4,-25.4,10.1,0,0,8225.8,56834
025-narrow-eco/narrow-landed,86ba9b6,eco,1.5,0.0,10.0,0,0,8225.9,56834
025-narrow-eco/base-landed,86ba9b6,eco,0.2,0.0,5.2,0,0,8116.4,53348
027-signoff-stopped/base,36d0ef8,cts,1.6,0.0,10.0,0,,8060.6,52476
027-signoff-stopped/base,36d0ef8,route,-15.5,-285.2,-4.3,0,0,8101.3,53124
027-signoff-stopped/base,36d0ef8,eco,0.2,0.0,5.2,0,0,8116.4,53348
027-signoff-stopped/narrow,36d0ef8,cts,6.1,0.0,10.0,0,,8080.0,55311
027-signoff-stopped/narrow,36d0ef8,route,-12.6,-58.6,-7.1,0,0,8111.5,55649
027-signoff-stopped/narrow,36d0ef8,eco,-18.0,-483.4,10.1,0,0,8161.8,56428
027-signoff-stopped/base,36d0ef8,signoff,4.5,0.0,3.8,0,0,8116.4,53348
027-signoff-stopped/narrow-eco-of-9476e38,9476e38,eco,0.9,0.0,10.1,0,0,8162.3,56423
029-signoff-both-outlines/base,9476e38,cts,1.6,0.0,10.0,0,,8060.6,52476
029-signoff-both-outlines/base,9476e38,route,-15.5,-285.2,-4.3,0,0,8101.3,53124
029-signoff-both-outlines/base,9476e38,eco,0.2,0.0,5.2,0,0,8116.4,53348
029-signoff-both-outlines/narrow,9476e38,cts,6.1,0.0,10.0,0,,8080.0,55311
029-signoff-both-outlines/narrow,9476e38,route,-12.6,-58.6,-7.1,0,0,8111.5,55649
029-signoff-both-outlines/narrow,9476e38,eco,0.9,0.0,10.1,0,0,8162.3,56423
029-signoff-both-outlines/base,9476e38,signoff,4.5,0.0,3.8,0,0,8116.4,53348
029-signoff-both-outlines/narrow,9476e38,signoff,3.9,0.0,6.6,0,0,8162.3,56423
031-arbiter-lane-yield-trial/base,4ec55aa+patch,cts,8.5,0.0,10.0,0,,8018.3,52731
031-arbiter-lane-yield-trial/base,4ec55aa+patch,route,-28.2,-266.5,-21.9,0,0,8036.1,52985
031-arbiter-lane-yield-trial/base,4ec55aa+patch,eco,2.3,0.0,5.1,0,0,8073.3,53542
031-arbiter-lane-yield-trial/narrow,4ec55aa+patch,cts,20.1,0.0,9.9,0,,8158.5,56132
031-arbiter-lane-yield-trial/narrow,4ec55aa+patch,route,-24.0,-245.3,-18.4,0,0,8189.8,56457
031-arbiter-lane-yield-trial/narrow,4ec55aa+patch,eco,0.3,0.0,10.1,0,0,8236.9,57154
030-narrow-signoff/narrow,d904329,eco,0.8,0.0,10.1,0,0,8162.7,56432
030-narrow-signoff/narrow,d904329,signoff,3.2,0.0,6.6,0,0,8162.7,56432
032-arbiter-fixed-point/first-state-base,119725f+patch,place,-10.8,-67.3,11.1,0,,7301.3,46980
032-arbiter-fixed-point/first-state-base,119725f+patch,route,-56.7,-1819.8,-12.8,0,0,8069.0,52812
032-arbiter-fixed-point/first-state-base,119725f+patch,eco,-50.0,-1272.6,5.2,0,0,8103.5,53340
032-arbiter-fixed-point/base,6aed7df,place,7.5,0.0,11.0,0,,7265.6,46339
032-arbiter-fixed-point/base,6aed7df,cts,6.5,0.0,9.8,0,,8030.9,53022
032-arbiter-fixed-point/base,6aed7df,route,10.5,0.0,-3.7,0,0,8074.4,53611
032-arbiter-fixed-point/base,6aed7df,eco,5.9,0.0,5.1,0,0,8091.5,53869
032-arbiter-fixed-point/narrow,6aed7df,place,50.4,0.0,11.6,0,,7444.6,49846
032-arbiter-fixed-point/narrow,6aed7df,cts,-17.3,-17.3,10.0,0,,8170.9,56847
032-arbiter-fixed-point/narrow,6aed7df,route,-15.7,-56.1,-11.8,0,0,8196.0,57065
032-arbiter-fixed-point/narrow,6aed7df,eco,0.4,0.0,10.0,0,0,8246.5,57850
033-signoff-fifth-freeze/base,47f8caf,signoff,10.8,0.0,0.5,0,0,8091.5,53869
033-signoff-fifth-freeze/narrow,47f8caf,signoff,2.9,0.0,5.2,0,0,8246.5,57850
034-narrow-signoff-port-buffers/narrow,f1fdb97,eco,0.8,0.0,10.1,0,0,8250.2,57902
034-narrow-signoff-port-buffers/narrow,f1fdb97,signoff,2.3,0.0,5.6,0,0,8250.2,57902
038-admission-charge-and-label-write-trials/trial-037-base,f654d45+patch,place,25.5,0.0,11.2,0,,7407.9,47746
038-admission-charge-and-label-write-trials/trial-037-base,f654d45+patch,route,-30.5,-968.5,-2.0,0,0,8246.8,55333
038-admission-charge-and-label-write-trials/trial-037-base,f654d45+patch,eco,-6.3,-35.1,4.5,0,0,8281.4,55825
038-admission-charge-and-label-write-trials/other-lane-charge-base,0ecfae6+patch,place,-13.6,-15.6,11.0,0,,7311.7,47202
038-admission-charge-and-label-write-trials/other-lane-charge-base,0ecfae6+patch,route,3.0,0.0,-6.6,0,0,8126.3,53676
038-admission-charge-and-label-write-trials/other-lane-charge-base,0ecfae6+patch,eco,0.9,0.0,5.1,0,0,8147.2,53967
038-admission-charge-and-label-write-trials/other-lane-charge-narrow,0ecfae6+patch,place,-5.2,-5.2,11.2,0,,7389.3,48705
038-admission-charge-and-label-write-trials/other-lane-charge-narrow,0ecfae6+patch,route,-12.3,-48.9,-18.0,0,0,8255.9,56835
038-admission-charge-and-label-write-trials/other-lane-charge-narrow,0ecfae6+patch,eco,0.7,0.0,10.1,0,0,8298.0,57454
038-admission-charge-and-label-write-trials/forwarded-write-base,0ecfae6+patch,place,7.7,0.0,11.0,0,,7418.3,48189
038-admission-charge-and-label-write-trials/forwarded-write-base,0ecfae6+patch,route,-17.7,-42.6,-0.6,0,0,8145.0,54992
038-admission-charge-and-label-write-trials/forwarded-write-base,0ecfae6+patch,eco,1.5,0.0,5.2,0,0,8171.1,55346
038-admission-charge-and-label-write-trials/forwarded-write-narrow,0ecfae6+patch,place,26.1,0.0,14.6,0,,7639.1,52136
038-admission-charge-and-label-write-trials/forwarded-write-narrow,0ecfae6+patch,route,-28.3,-1004.2,-17.6,0,0,8455.0,59044
038-admission-charge-and-label-write-trials/forwarded-write-narrow,0ecfae6+patch,eco,-25.5,-688.5,9.9,0,0,8505.5,59795
038-admission-charge-and-label-write-trials/base,0ecfae6,place,-0.3,-0.3,11.0,0,,7430.0,48162
038-admission-charge-and-label-write-trials/base,0ecfae6,route,11.6,0.0,-7.8,0,0,8133.3,53952
038-admission-charge-and-label-write-trials/base,0ecfae6,eco,1.6,0.0,5.2,0,0,8171.2,54454
038-admission-charge-and-label-write-trials/narrow,0ecfae6,place,56.1,0.0,11.5,0,,7421.7,48722
038-admission-charge-and-label-write-trials/narrow,0ecfae6,route,-8.9,-23.2,-7.5,0,0,8394.1,57835
038-admission-charge-and-label-write-trials/narrow,0ecfae6,eco,1.6,0.0,10.1,0,0,8447.4,58628
039-signoff-sixth-freeze/base,3321bae,eco,1.6,0.0,5.2,0,0,8171.2,54454
039-signoff-sixth-freeze/base,3321bae,signoff,0.2,0.0,2.6,0,0,8171.2,54454
039-signoff-sixth-freeze/narrow,3321bae,eco,1.6,0.0,10.1,0,0,8447.4,58628
039-signoff-sixth-freeze/narrow,3321bae,signoff,8.9,0.0,6.5,0,0,8447.4,58628
042-seventh-freeze-layouts/base,36ebc2b,eco,-25.2,-313.3,4.5,0,0,8643.0,58950
042-seventh-freeze-layouts/narrow,36ebc2b,eco,-20.7,-116.2,7.1,0,0,8672.2,60935
042-seventh-freeze-layouts/base,2c5a291,eco,1.1,0.0,5.3,0,0,8640.4,58900
042-seventh-freeze-layouts/narrow,2c5a291,eco,4.2,0.0,10.1,0,0,8685.7,61332
044-signoff-seventh-freeze/base,0d80a33,eco,4.3,0.0,5.2,0,0,8485.8,57264
044-signoff-seventh-freeze/base,0d80a33,signoff,3.5,0.0,2.2,0,0,8485.8,57264
044-signoff-seventh-freeze/narrow,0d80a33,eco,-3.3,-9.1,10.0,0,0,8620.4,60467
044-signoff-seventh-freeze/narrow,0d80a33,signoff,-3.7,-3.7,6.8,0,0,8620.4,60467
045-signoff-narrow-enable-copy/base,41e0235,signoff,3.5,0.0,2.2,0,0,8485.8,57264
045-signoff-narrow-enable-copy/narrow,41e0235,eco,-3.4,-7.7,9.9,0,0,8620.5,60470
046-narrow-signoff-enable-copy/narrow,b7da033,eco,-3.4,-7.7,9.9,0,0,8620.5,60470
046-narrow-signoff-enable-copy/narrow,b7da033,signoff,0.9,0.0,6.6,0,0,8620.5,60470
047-waits-trial/synth-registered,0d80a33+patch,synth,,,,,,6274.9,41013
048-one-lane-lane-load/synth-2-lanes,fd4c956,synth,,,,,,6045.9,38875
048-one-lane-lane-load/base,82b7f0a,signoff,3.5,0.0,2.2,0,0,8485.8,57264
048-one-lane-lane-load/narrow,82b7f0a,signoff,0.9,0.0,6.6,0,0,8620.5,60470
049-second-pass-load-trial/synth-load,09ad1ef,synth,,,,,,6024.7,38670
049-second-pass-load-trial/base-load,09ad1ef,eco,1.2,0.0,5.1,0,0,8628.2,56723
049-second-pass-load-trial/synth-load-count-11,91ddb26,synth,,,,,,6067.5,39197
049-second-pass-load-trial/base-load-count-11,91ddb26,eco,11.6,0.0,5.1,0,0,8723.0,57431
051-table-wait-and-clock-slew/narrow-clock-slew-aim,039214c,eco,-7.3,-11.1,9.7,0,0,8624.8,60525
052-narrow-clock-slew-and-one-lane-trials/narrow-aim-swap-margin-8,df1f260,eco,-7.3,-11.1,9.7,0,0,8624.8,60525
052-narrow-clock-slew-and-one-lane-trials/narrow-hold-buffers-from-round-1,df1f260,eco,-27.5,-43.7,9.7,0,0,8625.3,60522
052-narrow-clock-slew-and-one-lane-trials/narrow-hold-buffers-from-round-8-swap-margin-8,df1f260,eco,-2.5,-5.5,9.7,0,0,8624.6,60522
052-narrow-clock-slew-and-one-lane-trials/narrow,522b69c,eco,-2.5,-5.6,9.7,0,0,8624.6,60522
