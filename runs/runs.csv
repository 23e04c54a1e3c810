run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow-5fd0dee-1,5fd0dee,synth,-0.055,-0.708,,,,18895.4
flow-5fd0dee-1,5fd0dee,place_gp,-0.011,-0.020,-0.014,,,21223
flow-5fd0dee-1,5fd0dee,place_dp,0.007,0.000,-0.014,,,21288
flow-5fd0dee-1,5fd0dee,cts,0.025,0.000,0.005,,,
flow-5fd0dee-1,5fd0dee,route,0.026,0.000,,1595,0,22003
flow-5fd0dee-1,5fd0dee,final,0.056,0.000,0.005,,0,22003
closure-625df70-1,625df70,synth,,,,,,18781.7
closure-625df70-1,625df70,place_dp,-0.063,-0.218,-0.014,,,
closure-625df70-1,625df70,cts,0.031,0.000,0.006,,,
closure-625df70-1,625df70,route,,,,1294,0,21950
closure-625df70-1,625df70,final,0.088,0.000,0.001,,0,21950
closure-625df70-1,625df70,eco,0.088,0.000,0.006,,0,22075
closure-625df70-1,625df70,signoff,0.101,0.000,0.006,,,22075
closure-c8d5256-2,c8d5256,synth,-0.117,,,,,18782.2
closure-c8d5256-2,c8d5256,place_gp,0.010,0.000,-0.014,,,21128
closure-c8d5256-2,c8d5256,place_dp,0.061,0.000,-0.014,,,21174
closure-c8d5256-2,c8d5256,cts,0.049,0.000,0.005,,,
closure-c8d5256-2,c8d5256,route,,,,2002,0,22003
closure-c8d5256-2,c8d5256,final,0.058,0.000,-0.003,,0,22009
closure-c8d5256-2,c8d5256,eco,0.058,0.000,0.005,,0,22139
closure-c8d5256-2,c8d5256,signoff,0.070,0.000,0.002,,0,22139
closure-ea79ed0-3,ea79ed0,synth,-0.071,,,,,19065.3
closure-ea79ed0-3,ea79ed0,place_gp,-0.105,-0.934,-0.016,,,21521
closure-ea79ed0-3,ea79ed0,place_dp,-0.048,-0.232,-0.016,,,21571
closure-ea79ed0-3,ea79ed0,cts,0.049,0.000,0.005,,,
closure-ea79ed0-3,ea79ed0,route,,,,2277,0,22359
closure-ea79ed0-3,ea79ed0,final,0.070,0.000,0.003,,0,22369
closure-ea79ed0-3,ea79ed0,eco,0.070,0.000,0.008,,0,22504
closure-ea79ed0-3,ea79ed0,signoff,0.086,0.000,0.008,,0,22504
closure-b7ec81b-4,b7ec81b,synth,-0.015,,,,,19067.3
closure-b7ec81b-4,b7ec81b,place_gp,0.042,0.000,-0.014,,,21439
closure-b7ec81b-4,b7ec81b,place_dp,0.063,0.000,-0.014,,,21486
closure-b7ec81b-4,b7ec81b,cts,0.062,0.000,0.005,,,
closure-b7ec81b-4,b7ec81b,route,,,,2118,0,22289
closure-b7ec81b-4,b7ec81b,final,0.130,0.000,0.007,,0,22306
closure-b7ec81b-4,b7ec81b,eco,0.130,0.000,0.010,,0,22389
closure-b7ec81b-4,b7ec81b,signoff,0.142,0.000,0.009,,0,22389
signoff-08726ae,08726ae,signoff,0.057,0.000,0.008,,0,22414
hold-0c3229e,0c3229e,synth,-0.026,-0.051,,,,19121.6
hold-0c3229e,0c3229e,eco,0.036,,0.008,,0,
hold-0e43a64,0e43a64,synth,-0.026,-0.051,,,,19121.6
hold-0e43a64,0e43a64,eco,0.045,,0.011,,0,
timing-2afaeeb,2afaeeb,synth,-0.106,-0.885,,,,19210.0
timing-2afaeeb,2afaeeb,eco,0.049,,0.010,,0,
timing-2afaeeb,2afaeeb,signoff,0.066,0.000,0.009,,0,
closure-9f8c2d5,9f8c2d5,eco,0.049,,0.010,,0,
closure-9f8c2d5,9f8c2d5,signoff,0.066,0.000,0.009,,0,
signoff-d1a0421,d1a0421,synth,-0.106,-0.885,,,,19210.0
signoff-d1a0421,d1a0421,eco,0.075,,0.010,,0,
signoff-d1a0421,d1a0421,signoff,0.091,0.000,0.010,,0,
spares-b1a7fdc,b1a7fdc,eco,0.148,,0.009,,0,22210
spares-b1a7fdc,b1a7fdc,signoff,0.157,0.000,0.006,,,
signoff-0bcd151,0bcd151,eco,0.148,,0.009,,0,22210
signoff-0bcd151,0bcd151,signoff,0.157,0.000,0.006,,0,
metal-eco-0bcd151,0bcd151,signoff,0.157,0.000,0.006,,0,
release-9b7e057,9b7e057,signoff,0.157,0.000,0.006,,0,
signoff-6613cd6,6613cd6,signoff,0.060,0.000,0.010,,0,
release-51b9100,51b9100,signoff,0.060,0.000,0.010,,0,
metal-eco-51b9100,51b9100,signoff,0.060,0.000,0.010,,0,
trial-1000-68872e2,68872e2,place_dp,0.0447,0.000,-0.0159,,,
trial-1000-68872e2,68872e2,cts,0.0281,0.000,0.0080,,,
signoff-1000-0efb15e,0efb15e,signoff,0.0763,0.000,0.0081,,0,
signoff-89c4db8,89c4db8,signoff,0.0746,0.000,0.0082,,0,
signoff-1000-ca8b1cd,ca8b1cd,signoff,0.0373,0.000,0.0094,,0,
place-e03bf28,e03bf28,place_dp,0.0242,0.000,-0.0100,,,19131
picker-region-c0f33ea,c0f33ea,place_dp,-0.0509,-0.2025,-0.0100,,,19156
signoff-e03bf28,e03bf28,signoff,0.1367,0.000,0.0047,,0,
signoff-1000-a06bfcd,a06bfcd,signoff,0.0892,0.000,0.0082,,0,
release-4178cb2,4178cb2,signoff,0.1367,0.000,0.0047,,0,
release-1000-4178cb2,4178cb2,signoff,0.0892,0.000,0.0082,,0,
metal-eco-dbbf3e0,dbbf3e0,signoff,0.1367,0.000,0.0047,,0,
metal-eco-1000-dbbf3e0,dbbf3e0,signoff,0.0892,0.000,0.0082,,0,
flow-eb197f8,eb197f8,eco,0.1120,0.000,0.0083,,0,
flow-1000-eb197f8,eb197f8,eco,0.0351,0.000,0.0089,,0,
signoff-0dc19db,0dc19db,signoff,0.1165,0.000,0.0078,,0,13215.5
signoff-1ee40fa,1ee40fa,signoff,0.1387,0.000,0.0088,,0,13377.3
signoff-1000-1ee40fa,1ee40fa,signoff,0.0652,0.000,0.0090,,0,13417.9
signoff-tall-1ee40fa,1ee40fa,signoff,0.1151,0.000,0.0085,,0,13382.4
