run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow-5fd0dee-1,5fd0dee,synth,-0.055,-0.708,,,,18895.4
flow-5fd0dee-1,5fd0dee,place_gp,-0.011,-0.020,-0.014,,,21223
flow-5fd0dee-1,5fd0dee,place_dp,0.007,0.000,-0.014,,,21288
flow-5fd0dee-1,5fd0dee,cts,0.025,0.000,0.005,,,
flow-5fd0dee-1,5fd0dee,route,0.026,0.000,,1595,0,22003
flow-5fd0dee-1,5fd0dee,final,0.056,0.000,0.005,,0,22003
