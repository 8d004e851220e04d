run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice-place-1,5b73fd6,l2_slice,place,-212.1,-107406.5,-9.8,,,29254,
slice-place-2,49c6b4b,l2_slice,place,-34.8,-182.9,-8.7,325,,29157,27479
