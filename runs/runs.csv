run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-first,5a59535,synthesis,-5.5,-30.6,,,,16430,synth-first.rst
place-first,3c6c52e,placement,-69.7,-35702,-9.6,0,,18133,place-first.rst
place-timing,adc8b6f,placement,-21.2,-29.7,-9.6,0,,18438,place-timing.rst
place-head,c5f34e5,placement,-10.6,-16.5,-9.6,0,,18440,place-timing.rst
route-first,a15fe02,route,14.5,0,-3.3,0,15176,,route-first.rst
route-second-A,ce83721,route,-21.7,-59.8,6.6,0,3295,,route-second.rst
route-second-B,ce83721,eco,0.1,0,5.4,0,2099,,route-second.rst
route-second-C,7b67d30,eco,0.0,0,3.6,0,71,,route-second.rst
route-second-D,e55cb9e,eco,2.3,0,8.0,0,0,19684,route-second.rst
route-second-E,e55cb9e,eco,2.5,0,10.1,0,0,,route-second.rst
route-second-F,e55cb9e,eco,28.9,0,10.6,0,0,,route-second.rst
signoff-first,e55cb9e,signoff,-1.7,-14.2,1.2,0,0,19684,signoff-first.rst
signoff-second,3e3d927,signoff,37.8,0,4.9,0,0,19649,signoff-second.rst
signoff-third,f358b9e,signoff,37.8,0,4.9,0,0,19649,signoff-third.rst
clocks-A-P1,f2e0bfa,eco,21.8,0,4.6,0,0,,clocks-designed.rst
clocks-C-P1,f2e0bfa,eco,16.5,0,10.0,0,0,,clocks-designed.rst
clocks-C-P2,3ed2933,eco,24.8,0,10.0,0,0,,clocks-designed.rst
clocks-A-P2,3ed2933,eco,27.0,0,10.0,0,0,,clocks-designed.rst
release-1.0,b298135,signoff,,,,0,0,,release-1.0.rst
clocks-D-P3,cd6d557,eco,9.5,0,7.9,0,0,,clocks-designed.rst
clocks-E-P3,65aeed1,eco,26.5,0,-7.9,0,0,,clocks-designed.rst
release-second,0a9a73b,signoff,42.2,0,3.8,0,0,9928,release-second.rst
release-second-bars,0a9a73b,signoff --release,42.2,0,3.8,0,0,9928,release-second.rst
clocks-F-P3,eaaca78,eco,28.0,0,8.2,0,0,,clocks-designed.rst
clocks-EF-P3,eaaca78 with the settings of 65aeed1,route,4.9,0,4.2,0,,,clocks-designed.rst
clocks-F-P4,b1a0353,eco,33.3,0,10.0,0,0,,clocks-designed.rst
clocks-FB-P4,fe19d78 with one cfg_clk delay cell,eco,31.4,0,10.1,0,0,,clocks-designed.rst
clocks-FB2-P4,fe19d78,eco,29.3,0,10.1,0,0,,clocks-designed.rst
release-third,661d223,signoff,44.6,0,8.3,0,0,10076,release-third.rst
release-third-empty,4e1348b,signoff and signoff --release,44.6,0,8.3,0,0,10076,release-third.rst
clocks-G-P4,4e1348b with a trial clock top (no middle buffer),eco,13.1,0,9.9,,0,,clocks-designed.rst
clocks-G2-P4,4e1348b with a trial clock top (no middle buffer; western delay cells),route,0.5,0,-41.9,,,,clocks-designed.rst
clocks-H-P4,fc455d9 with clock_middle_buffer 0,eco,8.7,0,10.0,,0,,clocks-designed.rst
clocks-H2-P4,78fc52d,signoff,,,-21.6,0,0,,clocks-designed.rst
area-X1-P4,trial changes on 871cbf7 (distribution A),signoff slack,18.4,0,-1.5,,,,release-1.2.rst
area-X2-P4,trial changes on 871cbf7 (distribution H2),final,4.8,0,8.7,,0,,release-1.2.rst
area-X3,trial changes on 871cbf7 (X1 with the placer's repair passes off),final,25.1,0,10.0,,0,,release-1.2.rst
area-X7,trial changes on 871cbf7 (leaf balance and hold repair on global routes),eco (stopped),,,,,,,release-1.2.rst
area-X8,trial changes on 871cbf7 (hold on extracted wires and the finishing stage),signoff slack,26.8,0,-9.7,,0,,release-1.2.rst
release-1.2,ee18afa (built in steps from afd48b3),signoff,21.9,0,-6.2,0,0,9688,release-1.2.rst
