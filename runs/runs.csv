run,rtl_commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,wns_func_ps,tns_func_ps,hold_func_ps,wns_shift_ps,tns_shift_ps,hold_shift_ps,wns_bist_ps,tns_bist_ps,hold_bist_ps,hold_buffers,record
synth-1,d3b3f22,synthesis,-58,-744,,,,26073,15118,,,,,,,,,,,synth-1.rst
place-1,e6e4114,detailed placement,38.0,0,-7.2,0,,28656,,,,,,,,,,,,place-1.rst
place-2,2839a4d,detailed placement,60.0,0,-8.9,2,,28545,16238,,,,,,,,,,,place-2.rst
route-1,2839a4d,GDS,21.7,0,8.6,0,0,33038,5301,,,,,,,,,,,route-1.rst
signoff-1,2839a4d,sign-off,25.4,0,8.6,0,0,33038,5301,,,,,,,,,,,signoff-1.rst
signoff-2,2839a4d,sign-off (clean rebuild),25.4,0,8.6,0,0,33038,5301,,,,,,,,,,,signoff-2.rst
dr16-1,2839a4d,global route (overflow),18.3,,-2.0,8,,,,,,,,,,,,,,dr16-1.rst
signoff-3,2839a4d,sign-off (local straps),35.3,0,6.6,0,0,33178,5288,,,,,,,,,,,ir-2.rst
signoff-4,cd90ca7,sign-off (crossing fix),36.5,0,7.6,0,0,33190,5307,36.5,0,7.6,5377.8,0,7.6,36.5,0,7.6,3819,signoff-4.rst
units-1,cd90ca7,"synthesis, module boundaries kept",,,,,,29512,,,,,,,,,,,,units-1.rst
dr16-2,cd90ca7,"sign-off timing, clocks and IR (closed layout)",34.4,0,7.1,0,,,,34.4,0,7.1,5383.8,0,7.1,34.4,0,7.1,1606,dr16-2.rst
hotspot-1,cd90ca7,sign-off (final layout),44.3,0,8.7,0,0,32308,5254,44.3,0,8.7,5396.7,0,8.7,44.3,0,8.7,2811,hotspot-1.rst
signoff-5,cd90ca7,"sign-off (clean rebuild, release 1.0)",44.3,0,8.7,0,0,32308,5254,44.3,0,8.7,5396.7,0,8.7,44.3,0,8.7,2811,signoff-5.rst
eco1-1,cd90ca7 + eco d9c6b63,"sign-off (release 1.1 ECO on the release 1.0 database)",38.4,0,8.8,0,0,32775,5319,38.4,0,8.8,5312.1,0,8.8,38.4,0,8.8,2823,eco1-1.rst
release-1.1,cd90ca7 + eco d9c6b63,"sign-off of both releases (clean rebuild of de1205f, release 1.1)",38.4,0,8.8,0,0,32775,5319,38.4,0,8.8,5312.1,0,8.8,38.4,0,8.8,2823,release-1.1.rst
grade-trial-1,cd90ca7 + eco d9c6b63,"placement with the tree, no repair (1.0 GHz trial)",-144.0,-502.0,,,,,,-144.0,,,,,,,,,,grade-trial-1.rst
grade-1,cd90ca7 + eco d9c6b63,"sign-off (release 1.2, the 1.0 GHz grade)",36.9,0,11.0,0,0,33110,5340,36.9,0,11.0,5091.3,0,11.0,36.9,0,11.0,2334,grade-1.rst
grade-ir-1,cd90ca7 + eco d9c6b63,"timing, power and IR of the grade without the hot-spot means",24.8,0,10.7,0,,,,24.8,0,10.7,5122.1,0,10.7,24.8,0,10.7,2154,grade-ir-1.rst
release-1.2,cd90ca7 + eco d9c6b63,"sign-off of the three databases (clean rebuild of 8f4e789, release 1.2)",36.9,0,11.0,0,0,33110,5340,36.9,0,11.0,5091.3,0,11.0,36.9,0,11.0,2334,release-1.2.rst
lp-1,cd90ca7 + eco d9c6b63,"sign-off (release 1.3, the power-recovered layout)",44.0,0,11.5,0,0,31457,5148,44.0,0,11.5,4959.2,0,11.5,44.0,0,11.5,1176,lp-1.rst
lp-steps-1,cd90ca7 + eco d9c6b63,"release 1.3 without chains by leaf and recovery (tree)",49.6,0,8.8,0,,32396,,49.6,0,8.8,4958.6,0,8.8,49.6,0,8.8,2024,lp-steps-1.rst
lp-steps-1,cd90ca7 + eco d9c6b63,"release 1.3 without the recovery in the ECO (scan)",50.0,0,11.3,0,,31459,,50.0,0,11.3,4957.3,0,11.3,50.0,0,11.3,1178,lp-steps-1.rst
lp-ir-1,cd90ca7 + eco d9c6b63,"release 1.3 without the hot-spot means (before)",36.7,0,10.4,0,,,,36.7,0,10.4,5016.6,0,10.4,36.7,0,10.4,1179,lp-ir-1.rst
release-1.3,cd90ca7 + eco d9c6b63,"sign-off of the four databases (clean rebuild of d18fab5, release 1.3)",44.0,0,11.5,0,0,31457,5148,44.0,0,11.5,4959.2,0,11.5,44.0,0,11.5,1176,release-1.3.rst
eco2-frozen-1,cd90ca7 + eco d9c6b63 + eco2 685ceba,"frozen alone on the first release 1.4 database (clock_tree listed the 26 spare flops)",,,,,,,,,,,,,,,,,,eco2-1.rst
eco2-1,cd90ca7 + eco d9c6b63 + eco2 685ceba,"sign-off (release 1.4, spare cells and the revision in metal)",44.0,0,11.5,,0,31606,5167,44.0,0,11.5,4959.3,0,11.5,44.0,0,11.5,1176,eco2-1.rst
metal-1,cd90ca7 + eco d9c6b63 + eco2 685ceba at REVISION 3,"sign-off of the metal-only rehearsal on release 1.4 (not a release)",44.0,0,11.5,,0,31606,5167,44.0,0,11.5,4959.3,0,11.5,44.0,0,11.5,1176,metal-1.rst
release-1.4,cd90ca7 + eco d9c6b63 + eco2 685ceba,"sign-off of the five databases and the rehearsal (clean rebuild of 21eb9d9, release 1.4)",44.0,0,11.5,,0,31606,5167,44.0,0,11.5,4959.3,0,11.5,44.0,0,11.5,1176,release-1.4.rst
w256-channel-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647,"global route of the channel trial (24, 27, 30 and 32 um; figures at 30 um)",22.5,0,,0,,,,,,,,,,,,,,w256-channel-1.rst
w256-ir-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647,"sign-off's timing, power and IR checks without the hot-spot means (release 1.5)",42.4,0,10.2,,,,,42.4,0,,5123.3,0,,42.4,0,,635,w256-ir-1.rst
w256-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647,"sign-off (release 1.5, the four-macro derivative)",42.6,0,11.7,,0,31280,5156,42.6,0,11.7,5064.6,0,11.7,42.6,0,11.7,877,w256-1.rst
release-1.5,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647,"sign-off of the six databases and the rehearsal (clean rebuild of a097abf, release 1.5)",42.6,0,11.7,,0,31280,5156,42.6,0,11.7,5064.6,0,11.7,42.6,0,11.7,877,release-1.5.rst
eco3-rehearsal-1,cd90ca7 + eco d9c6b63 + eco2 685ceba,"metal stage of release 1.6 on one spare connection (not signed off)",,,,,0,31606,5167,,,,,,,,,,1176,eco3-rehearsal-1.rst
eco3-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8,"sign-off (release 1.6, the metal-only change)",44.0,0,11.5,,0,31606,5167,44.0,0,11.5,4957.7,0,11.5,44.0,0,11.5,1176,eco3-1.rst
release-1.6,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647 + eco3 c0fe8a8,"sign-off of the seven databases and the rehearsal (clean rebuild of 5483e9e, release 1.6)",44.0,0,11.5,,0,31606,5167,44.0,0,11.5,4957.7,0,11.5,44.0,0,11.5,1176,release-1.6.rst
area-trial-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8 + area 7d22daf,"placement and global route of the outline trial (113.13, 110.97, 106.65 and 102.33 um; figures at 110.97 um, placed)",15.6,0,,0,,,5020,,,,,,,,,,,area-trial-1.rst
area-ir-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8 + area 7d22daf,"sign-off's timing, power and IR checks without the hot-spot means (release 1.7)",43.4,0,11.2,,,31359,,43.4,0,11.2,,,,43.4,0,11.2,1178,area-ir-1.rst
area-1,cd90ca7 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8 + area 7d22daf,"sign-off (release 1.7, the smaller outline)",37.8,0,10.2,,0,31399,5149,37.8,0,10.2,5057.7,0,10.2,37.8,0,10.2,1169,area-1.rst
ir-phases-1,cd90ca7,"IR estimate over 40,000 phases of the bump grid on the layouts of releases 1.0 and 1.7 (clean rebuild of 6d8318f)",,,,,,,,,,,,,,,,,,ir-phases-1.rst
repair-probe-1,4785bd8,"release 1.0's flow on the repaired RTL at four threads: placement with CI's checks, global route stopped at 1 overflowing edge",48.1,0,,1,,26411,,,,,,,,,,,,repair-probe-1.rst
mutants-3,523f3bd,"sign-off's coverage and mutants on the RTL with the early read (27 of 30, control 20 of 20)",,,,,,,,,,,,,,,,,,mutants-3.rst
area-repair-1,46999c6,"release 1.7's layout on the repaired RTL: stopped in the tree step at the scan-chain check",,,,,,,,,,,,,,,,,,area-repair-1.rst
release-1.7,cd90ca7 + eco d9c6b63 + eco2 685ceba + w256 a9c4647 + eco3 c0fe8a8 + area 7d22daf,"sign-off of the eight databases and the rehearsal (clean rebuild of 6d8318f, release 1.7)",37.8,0,10.2,,0,31399,5149,37.8,0,10.2,,,,37.8,0,10.2,1169,release-1.7.rst
ir-grid-1,6d8318f,"the router's IR estimate of the routed layouts of releases 1.7 and 1.0 regridded with four M8/M9 strap patterns, over one repeat of the bump grid",,,,,,,,,,,,,,,,,,ir-grid-1.rst
area-repair-2,4785bd8 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8 + area 2cdf3c5,"sign-off (release 1.8, the small outline, with --record)",44.2,0,9.5,,0,31437,5164,44.2,0,9.5,5080.9,0,9.5,44.2,0,9.5,1117,area-repair-2.rst
w256-repair-1,4785bd8 + eco d9c6b63 + eco2 685ceba + w256 af6b570,"sign-off (release 1.8, the four-macro derivative, with --record)",45.4,0,11.6,,0,31635,5183,45.4,0,11.6,5046.0,0,11.6,45.4,0,11.6,1033,w256-repair-1.rst
grade-repair-1,4785bd8 + eco d9c6b63,"sign-off (release 1.8, the 1.0 GHz grade, with --record)",32.3,0,9.4,,0,31974,5255,32.3,0,9.4,5077.1,0,9.4,32.3,0,9.4,1680,grade-repair-1.rst
full-repair-1,4785bd8 + eco d9c6b63 + eco2 685ceba + eco3 c0fe8a8 + area 2cdf3c5 + full 7784b74,"sign-off (release 1.8, the old outline, with --record)",44.8,0,11.2,,0,31772,5180,44.8,0,11.2,5113.5,0,11.2,44.8,0,11.2,1105,full-repair-1.rst
