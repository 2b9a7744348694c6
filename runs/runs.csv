run,rtl_commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
synth-1,d3b3f22,synthesis,-58,-744,,,,26073,15118,synth-1.rst
place-1,e6e4114,detailed placement,38.0,0,-7.2,0,,28656,,place-1.rst
place-2,2839a4d,detailed placement,60.0,0,-8.9,2,,28545,16238,place-2.rst
route-1,2839a4d,GDS,21.7,0,8.6,0,0,33038,5301,route-1.rst
signoff-1,2839a4d,sign-off,25.4,0,8.6,0,0,33038,5301,signoff-1.rst
signoff-2,2839a4d,sign-off (clean rebuild),25.4,0,8.6,0,0,33038,5301,signoff-2.rst
dr16-1,2839a4d,global route (overflow),18.3,,-2.0,8,,,,dr16-1.rst
signoff-3,2839a4d,sign-off (local straps),35.3,0,6.6,0,0,33178,5288,ir-2.rst
signoff-4,cd90ca7,sign-off (crossing fix),36.5,0,7.6,0,0,33190,5307,signoff-4.rst
