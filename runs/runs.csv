run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-first,5a59535,synthesis,-5.5,-30.6,,,,16430,synth-first.rst
place-first,3c6c52e,placement,-69.7,-35702,-9.6,0,,18133,place-first.rst
place-timing,adc8b6f,placement,-21.2,-29.7,-9.6,0,,18438,place-timing.rst
place-head,c5f34e5,placement,-10.6,-16.5,-9.6,0,,18440,place-timing.rst
route-first,a15fe02,route,14.5,0,-3.3,0,15176,,route-first.rst
