run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice-place-1,5b73fd6,l2_slice,place,-212.1,-107406.5,-9.8,,,29254,
slice-place-2,49c6b4b,l2_slice,place,-34.8,-182.9,-8.7,325,,29157,27479
slice-route-1,d46f605,l2_slice,route,-0.8,-2.0,7.2,227,0,30275,38342
slice-place-3,d46f605,l2_slice,place,-65.6,-2757.9,-10.9,,,,
slice-place-4,dbb0d6a,l2_slice,place,49.3,0.0,-10.9,,,29622,30482
slice-route-2,dbb0d6a,l2_slice,route,21.2,0.0,5.3,130,0,30187,37168
cluster-place-1,8191066,l2_cluster,place,-410.0,-63736.1,7.6,,,9253,56720
cluster-place-2,aa237e4,l2_cluster,place,-164.4,-11946.6,0.7,,,9065,53913
cluster-route-1,ca4b2c1,l2_cluster,route,-435.3,-1047664.8,-394.3,686,1,12555,89926
slice-signoff-1,81e9e15,l2_slice,signoff,27.2,0.0,5.3,,0,30187,37168
slice-signoff-2,b5a36ca,l2_slice,signoff,44.0,0.0,6.5,,0,,36361
cluster-place-3,396abd0,l2_cluster,place,35.2,0.0,8.7,,,,54313
slice-signoff-3,0411a0e,l2_slice,signoff,34.5,0.0,5.5,,0,,38947
cluster-route-2,a3509c8,l2_cluster,route,-313.1,-462613.6,-13.0,,1,,
cluster-signoff-1,a3509c8,l2_cluster,signoff,-253.8,-274300.0,-44.0,,,,
slice-signoff-4,0411a0e,l2_slice,signoff,34.5,0.0,5.5,,0,,38947
cluster-signoff-2,978f703,l2_cluster,signoff,-256.8,-277400.0,3.2,,1,,95738
cluster-route-3,f5e9cb6,l2_cluster,final,-41.9,-238.9,-10.5,,1,,
cluster-route-4,d6b3295,l2_cluster,final,-28.8,-3487.0,-1.0,,0,,85063
cluster-signoff-4,d6b3295,l2_cluster,signoff,-28.8,-3487.0,-1.0,,88395,,85063
cluster-route-5,a787f8e,l2_cluster,final,-17.4,-149.2,-2.7,,0,,87194
bench-remote-1,29724fb,l2_cluster,bench,,,,,,,
slice-signoff-5,10e54ef,l2_slice,signoff,-25.8,,5.7,,0,54476,
remote-hit-rate,f40c898,l2_cluster,bench,,,,,,,
cluster-exceptions-1,cbe0e38,l2_cluster,final,-15.5,-73.6,12.7,,0,,
cluster-spine-1-present,f40c898,l2_cluster,groute,-31.1,-1721.5,12.6,256,,12080,
cluster-spine-1,db911e1,l2_cluster,groute,-111.9,-5093.9,0.8,517,,12205,
cluster-spine-1-96,db911e1,l2_cluster,groute,-102.2,-13430.1,10.2,78,,12123,
slice-signoff-6,25ecc98,l2_slice,signoff,11.5,,1.5,,0,54476,
slice-stepb-1,027cca6,l2_slice_b,stepping_b,14.2,0.0,0.0,,0,30432,
cluster-stepb-1,fc36ef2,l2_cluster_b,stepping_b,-354.5,-7273.2,13.7,,0,447647,
cluster-route-6,9bd11d6,l2_cluster,final,-6.8,-13.6,13.5,,0,447880,
slice-signoff-7,25ecc98,l2_slice,signoff,11.5,,1.5,,0,54476,
cluster-route-7,ef1c677,l2_cluster,final,-1.0,-1.9,15.4,,0,447190,
cluster-route-8,1ed56bd,l2_cluster,final,-9.5,-1279.5,14.3,,0,447178,
cluster-routing-1,1d86788,l2_cluster,final,-22.6,-128.7,10.7,,0,447489,
cluster-stepb-2-a,a177294,l2_cluster,final,-20.0,-65.5,13.7,,0,447571,
cluster-stepb-2,a177294,l2_cluster_b,stepping_b,-67.1,-945.9,13.8,,0,447571,
cluster-route-9,bcb1b4c,l2_cluster,final,-23.4,-4893.5,-2.6,,0,447408,
cluster-route-10,6d8537c,l2_cluster,final,-21.3,-3571.9,-4.2,,0,447448,
cluster-stepb-3,e40a902,l2_cluster_b,stepping_b,-26.8,-3625.5,-4.2,,0,447448,
cluster-signoff-6,6d8537c,l2_cluster,signoff,3.9,,5.4,,0,630086,
slice-stepb-2,49f24fb,l2_slice_b,signoff,3.5,,1.5,,0,54476,
cluster-stepb-4,7b8d51a,l2_cluster_b,stepping_b,-21.3,-3577.0,-4.2,,0,447448,
cluster-flat-1,aeb1891,l2_cluster,flat,-6.3,-304.6,,,0,,
slice-signoff-9,e660bc6,l2_slice,signoff,11.5,,1.5,,0,54476,
slice-stepb-3,e660bc6,l2_slice_b,signoff,3.5,,1.5,,0,54476,
cluster-signoff-7,aeb1891,l2_cluster,signoff,3.9,,5.4,,0,630086,
cluster-flat-2,4fce623,l2_cluster,flat,-1.1,-20.3,,,,,
cluster-stepb-5,d9585fd,l2_cluster_b,signoff,3.1,,5.2,,222,630086,
cluster-stepb-8,158fa4d,l2_slice_b,stepping_b,-196.1,-219.1,-0.9,,0,30377,
cluster-stepb-8,158fa4d,l2_cluster_b,stepping_b,-198.4,-6628.4,-4.0,,0,447292,
cluster-stepb-9,fade2a5,l2_slice_b,stepping_b,11.8,0.0,-0.9,,0,30377,
cluster-stepb-9,fade2a5,l2_slice_b,signoff,6.1,,2.3,,0,,
cluster-stepb-9,d292a2d,l2_cluster_b,stepping_b,-15.2,-5735.0,-4.0,,0,447292,
slice-signoff-11,e87156c,l2_slice,signoff,6.6,,2.3,,0,54476,
cluster-flat-3,f87336b,l2_cluster,flat,-4.1,-5.1,4.7,,,,
cluster-signoff-10,bebb779,l2_cluster,signoff,1.5,,4.7,,0,630086,
slice-stepb-4,6fa7052,l2_slice_b,signoff,6.1,,2.3,,0,54476,
cluster-stepb-10,57fca02,l2_cluster_b,stepping_b,-16.2,,,,0,,
cluster-stepb-10,57fca02,l2_cluster_b,signoff,1.5,,5.0,,,630086,
cluster-stepb-11,219a227,l2_cluster_b,signoff,1.5,,5.0,,0,630086,
cluster-retime-1,24afd97,l2_cluster,signoff,9.2,,3.5,,,630086,
cluster-retime-1,24afd97,l2_cluster,flat,5.5,0.0,3.5,,,,
cluster-flat-4,511bff9,l2_cluster,flat,5.5,0.0,3.5,,,,
cluster-signoff-11,8928f96,l2_cluster,signoff,9.2,,3.5,,0,630086,
cluster-rebuild-1,884292f,l2_cluster,final,,,,,,630086,
cluster-stepb-flat-1,48c76b5,l2_cluster_b,flat,2.2,0.0,4.6,,,,
cluster-stepb-12,884292f,l2_cluster_b,signoff,2.2,,4.6,,0,630086,
slice-signoff-12,1d23db4,l2_slice,signoff,19.3,,2.1,,0,54476,
slice-signoff-13,0995e86,l2_slice,signoff,20.1,,2.3,,0,54476,
cluster-stepb-13,b4193fc,l2_slice_b,stepping_b,0.9,0.0,1.8,,0,,
cluster-stepb-13,b4193fc,l2_cluster_b,stepping_b,-10.9,-37.7,2.4,,0,,
cluster-stepb-13,b4193fc,l2_cluster_b,slack,4.1,,1.0,,,,
cluster-signoff-12,0995e86,l2_cluster,signoff,3.7,,0.9,,0,630086,
slice-stepb-5,ea94d91,l2_slice_b,signoff,10.0,,2.4,,0,54476,
slice-signoff-14,ed744e6,l2_slice,signoff,20.1,,2.3,,0,54476,
cluster-signoff-13,ec7bc2a,l2_cluster,signoff,3.7,,0.9,,0,630086,
cluster-signoff-14,4906741,l2_cluster,signoff,10.8,,3.4,,0,630086,
slice-signoff-15,0fe433b,l2_slice,signoff,1.9,,2.4,,0,54476,
slice-stepb-6,49069f5,l2_slice_b,signoff,1.0,,0.5,,0,54476,
cluster-flat-5,5ae69a3,l2_cluster,flat,7.5,,3.4,,,,
cluster-stepb-flat-2,5ae69a3,l2_cluster_b,flat,7.1,,3.0,,,,
cluster-signoff-15,5df55f9,l2_cluster,signoff,10.8,,3.4,,0,630086,
cluster-flat-6,87e2499,l2_cluster,flat,7.5,,3.4,,,,
cluster-stepb-14,d2436cd,l2_cluster_b,signoff,10.5,,3.0,,0,630086,
