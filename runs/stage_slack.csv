run,level,commit,stage,stage_setup_ns,signoff_setup_ns
R7,hopacq_corr,bed7d41,5_place,0.102,0.22578
R7,hopacq_corr,bed7d41,6_cts,0.361,0.22578
R7,hopacq_corr,bed7d41,7_groute,0.265,0.22578
R7,hopacq_corr,bed7d41,8_droute,0.333,0.22578
R7,hopacq,da2678b,5_place,0.275,0.26008
R7,hopacq,da2678b,6_cts,0.370,0.26008
R7,hopacq,da2678b,7_groute,0.239,0.26008
R7,hopacq,da2678b,8_droute,0.372,0.26008
R8,hopacq_corr,fecd440,5_place,0.094,0.23925
R8,hopacq_corr,fecd440,6_cts,0.365,0.23925
R8,hopacq_corr,fecd440,7_groute,0.277,0.23925
R8,hopacq_corr,fecd440,8_droute,0.303,0.23925
R8,hopacq_corr,fecd440,8_eco,0.303,0.23925
R8,hopacq,fecd440,5_place,0.268,0.3703
R8,hopacq,fecd440,6_cts,0.034,0.3703
R8,hopacq,fecd440,7_groute,-0.129,0.3703
R8,hopacq,fecd440,8_droute,0.460,0.3703
R8,hopacq,fecd440,8_eco,0.460,0.3703
R9,hopacq_corr,4d569a7,5_place,0.094,0.23925
R9,hopacq_corr,4d569a7,6_cts,0.365,0.23925
R9,hopacq_corr,4d569a7,7_groute,0.277,0.23925
R9,hopacq_corr,4d569a7,8_droute,0.303,0.23925
R9,hopacq_corr,4d569a7,8_eco,0.303,0.23925
R9,hopacq,4d569a7,5_place,0.237,0.46936
R9,hopacq,4d569a7,6_cts,0.034,0.46936
R9,hopacq,4d569a7,7_groute,-0.892,0.46936
R9,hopacq,4d569a7,8_droute,0.491,0.46936
R9,hopacq,4d569a7,8_eco,0.491,0.46936
R10,hopacq_corr,54bdfa6,5_place,0.094,0.23925
R10,hopacq_corr,54bdfa6,6_cts,0.365,0.23925
R10,hopacq_corr,54bdfa6,7_groute,0.277,0.23925
R10,hopacq_corr,54bdfa6,8_droute,0.303,0.23925
R10,hopacq_corr,54bdfa6,8_eco,0.303,0.23925
R10,hopacq,54bdfa6,5_place,0.237,0.32499
R10,hopacq,54bdfa6,6_cts,0.602,0.32499
R10,hopacq,54bdfa6,7_groute,0.291,0.32499
R10,hopacq,54bdfa6,8_droute,0.426,0.32499
R10,hopacq,54bdfa6,8_eco,0.492,0.32499
R11,hopacq_corr,1dd35ec,5_place,0.094,0.29977
R11,hopacq_corr,1dd35ec,6_cts,0.384,0.29977
R11,hopacq_corr,1dd35ec,7_groute,0.349,0.29977
R11,hopacq_corr,1dd35ec,8_droute,0.400,0.29977
R11,hopacq_corr,1dd35ec,8_eco,0.400,0.29977
R11,hopacq,1dd35ec,5_place,0.264,0.35196
R11,hopacq,1dd35ec,6_cts,0.407,0.35196
R11,hopacq,1dd35ec,7_groute,0.269,0.35196
R11,hopacq,1dd35ec,8_droute,0.344,0.35196
R11,hopacq,1dd35ec,8_eco,0.344,0.35196
R13,hopacq_corr,b6adb26,5_place,0.288,0.22068
R13,hopacq_corr,b6adb26,6_cts,0.472,0.22068
R13,hopacq_corr,b6adb26,7_groute,0.224,0.22068
R13,hopacq_corr,b6adb26,8_droute,0.268,0.22068
R13,hopacq_corr,b6adb26,8_eco,0.268,0.22068
R13,hopacq,b6adb26,5_place,0.426,0.42868
R13,hopacq,b6adb26,6_cts,0.699,0.42868
R13,hopacq,b6adb26,7_groute,0.688,0.42868
R13,hopacq,b6adb26,8_droute,0.457,0.42868
R13,hopacq,b6adb26,8_eco,0.457,0.42868
R14,hopacq_corr,bbf2bc4,5_place,-0.284,0.085191
R14,hopacq_corr,bbf2bc4,6_cts,0.093,0.085191
R14,hopacq_corr,bbf2bc4,7_groute,0.131,0.085191
R14,hopacq_corr,bbf2bc4,8_droute,0.104,0.085191
R14,hopacq_corr,bbf2bc4,8_eco,0.104,0.085191
R14,hopacq,bbf2bc4,5_place,-0.281,0.019887
R14,hopacq,bbf2bc4,6_cts,0.152,0.019887
R14,hopacq,bbf2bc4,7_groute,0.185,0.019887
R14,hopacq,bbf2bc4,8_droute,0.150,0.019887
R14,hopacq,bbf2bc4,8_eco,0.150,0.019887
R15,hopacq_corr,b1a9853,5_place,-0.437,0.016907
R15,hopacq_corr,b1a9853,6_cts,0.021,0.016907
R15,hopacq_corr,b1a9853,7_groute,0.022,0.016907
R15,hopacq_corr,b1a9853,8_droute,0.039,0.016907
R15,hopacq_corr,b1a9853,8_eco,-0.021,0.016907
R15,hopacq,b1a9853,5_place,-0.284,0.10971
R15,hopacq,b1a9853,6_cts,0.069,0.10971
R15,hopacq,b1a9853,7_groute,0.132,0.10971
R15,hopacq,b1a9853,8_droute,0.110,0.10971
R15,hopacq,b1a9853,8_eco,0.111,0.10971
R16,hopacq_corr,8b01a5c,5_place,-0.280,0.066064
R16,hopacq_corr,8b01a5c,6_cts,0.165,0.066064
R16,hopacq_corr,8b01a5c,7_groute,0.126,0.066064
R16,hopacq_corr,8b01a5c,8_droute,0.092,0.066064
R16,hopacq_corr,8b01a5c,8_eco,0.024,0.066064
R16,hopacq,8b01a5c,5_place,-0.276,0.15395
R16,hopacq,8b01a5c,6_cts,0.146,0.15395
R16,hopacq,8b01a5c,7_groute,0.124,0.15395
R16,hopacq,8b01a5c,8_droute,0.159,0.15395
R16,hopacq,8b01a5c,8_eco,0.141,0.15395
R17,hopacq_corr,3a93207,5_place,-0.433,0.021702
R17,hopacq_corr,3a93207,6_cts,0.199,0.021702
R17,hopacq_corr,3a93207,7_groute,0.123,0.021702
R17,hopacq_corr,3a93207,8_droute,0.085,0.021702
R17,hopacq_corr,3a93207,8_eco,-0.020,0.021702
R17,hopacq,3a93207,5_place,-0.284,0.058826
R17,hopacq,3a93207,6_cts,0.143,0.058826
R17,hopacq,3a93207,7_groute,0.064,0.058826
R17,hopacq,3a93207,8_droute,-0.394,0.058826
R17,hopacq,3a93207,8_eco,0.060,0.058826
R18,hopacq_corr,1c9b5de,5_place,-0.433,0.077111
R18,hopacq_corr,1c9b5de,6_cts,0.199,0.077111
R18,hopacq_corr,1c9b5de,7_groute,0.123,0.077111
R18,hopacq_corr,1c9b5de,8_droute,0.085,0.077111
R18,hopacq_corr,1c9b5de,8_eco,0.037,0.077111
R18,hopacq,1c9b5de,5_place,-0.284,0.13896
R18,hopacq,1c9b5de,6_cts,0.171,0.13896
R18,hopacq,1c9b5de,7_groute,0.149,0.13896
R18,hopacq,1c9b5de,8_droute,-0.957,0.13896
R18,hopacq,1c9b5de,8_eco,0.040,0.13896
