level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
lsq_slice,place,29.1,0.0,-21.2,19,,9961.1,71158,uncommitted
lsq_top,place,-747.9,-540267.1,-22.7,170709,,15705.3,108324,uncommitted
lsq_top,place,-595.1,-466981.9,-22.8,154764,,15720.4,108300,uncommitted
lsq_top,place,-495.7,-377315.9,-22.9,245488,,15528.6,109190,uncommitted
lsq_top,place,-764.1,-601935.1,-20.0,121964,,15834.1,113224,uncommitted
lsq_top,place,-874.6,-692584.8,-20.5,98182,,16127.6,115426,uncommitted
lsq_top,place,-797.7,-632295.4,-22.1,79633,,16255.3,116651,uncommitted
lsq_top,place,-1169.2,-785712.5,-21.0,75020,,16665.3,121116,uncommitted
lsq_top,place,-762.2,-124076.3,-18.0,68750,,17651.8,123138,92de77d
lsq_slice,place,5.3,0.0,-22.4,5,,11742.2,85068,3b73a08
lsq_top,place,-213.4,-1564.0,-19.6,71570,,17369.0,117927,37c2c1f
lsq_top,place,-240.7,-7802.5,-19.3,19588,,16664.7,111956,f337c90
lsq_slice,place,31.5,0.0,-22.4,4,,11324.8,80892,7a528bd
lsq_top,place,-327.1,-47724.7,-18.7,23065,,16753.0,112635,7a528bd
lsq_top,place,-51.7,-125.1,-19.1,7760,,16564.1,110874,7ddcb7d
lsq_top,place,-55.9,-86.6,-18.4,1478,,16627.2,111308,5129ab7
lsq_top,place,52.2,0.0,-21.5,1487,,16687.6,111180,559d261
lsq_top,place,37.5,0.0,-21.5,44,,16776.1,111309,8861dd5
lsq_slice,final,19.4,0.0,9.2,,0,12572.0,93314,2174a4b
lsq_top,final,-122.9,-23551.9,-5.2,,0,,,2174a4b
lsq_top,final,-71.9,-7433.4,0.0,,0,,,af29d69
lsq_slice,place,48.0,0.0,-5.0,8,,11636.7,83472,657ace5
lsq_top,place,6.7,0.0,-20.4,132,,16406.3,108284,657ace5
lsq_slice,final,5.1,0.0,8.5,,0,12500.4,91493,657ace5
lsq_top,final,-23.4,-340.9,1.3,,0,,,657ace5
lsq_top,place,20.8,0.0,-22.7,538,,16685.6,110252,9f3b052
lsq_top,final,-34.1,-1167.6,1.6,,0,,,9f3b052
lsq_top,place,14.6,0.0,-20.3,423,,16729.7,110611,4ebc09b
lsq_top,final,2.0,0.0,3.1,,0,,,4ebc09b
lsq_top,final,6.0,0.0,3.1,,0,,,cae2af4
lsq_top,place,17.0,0.0,-20.2,241,,16778.5,110890,4cb07e3
lsq_top,final,-40.9,-781.7,-8.5,,0,,,4cb07e3
lsq_top,place,2.4,0.0,-20.2,389,,16769.0,110933,uncommitted
lsq_top,final,-106.6,-3251.5,6.3,,0,,,uncommitted
lsq_top,place,28.4,0.0,-20.3,481,,16889.5,113510,49eea35
lsq_top,final,-99.6,-6011.5,5.2,,0,,,49eea35
lsq_top,place,17.0,0.0,-20.2,241,,16778.5,110890,0a443db
lsq_top,final,-40.8,-780.8,6.4,,0,,,0a443db
lsq_top,place,2.7,0.0,-21.9,392,,17003.9,112282,9a47538
lsq_top,final,1.7,0.0,5.9,,0,,,9a47538
