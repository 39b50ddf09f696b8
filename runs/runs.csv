run,commit,stage,prefix_offsets,cells,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01,ef7748a,synthesis,8,64429,-301,-50214,,,,21781,synthesis estimate with ideal clocks before repair
01,ef7748a,synthesis,4,60928,-354,-70994,,,,21296,synthesis estimate with ideal clocks before repair
02,pre-2bdcda9,placement,8,64222,-2.8,-2.8,9.4,,,21761,first placement; worst path from pilot store c0 read data
03,2bdcda9,placement,4,61205,28.4,0.0,10.4,,,23067,placement at N = 4; worst path in the derotator product stage
