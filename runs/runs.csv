stage,WNS,TNS,hold,overflow,DRC count,area
placement-1,-0.231,-770.5,-0.010,,,93144
placement-2,-0.391,-1059.0,-0.010,,,93481
placement-3,-0.403,-1185.8,-0.010,,,93088
cts-1-builder,-0.081,-66.2,0.004,,,
cts-1-trunk,-0.067,-1.3,0.005,,,95681
cts-1-trunk-port15,-0.127,-9.4,0.001,,,
route-1-builder,-0.125,-124.1,0.002,1484,0,95323
route-1-trunk,-0.093,-99.4,-0.005,1977,0,95825
cts-1-trunk-macros,-0.130,-0.3,0.005,,,
route-1-trunk-extracted,-0.034,-13.5,0.005,3196,0,95901
placement-s8,-0.392,-400.6,-0.010,,,
route-2-run2,-0.296,-164.9,0.000,4610,0,
route-2-run3,-0.129,-153.1,0.003,1790,0,93950
route-2-run4,-0.126,-167.2,-0.075,,0,93950
placement-4-start,-0.346,-453.0,,,,
placement-4-run1,-0.303,-349.8,,,,
placement-4-run2,-0.111,-3.9,,,,
placement-4-run3,0.050,0.0,0.010,,,87674
route-3,0.000,0.0,0.006,10,0,88745
signoff-2,0.038,0.0,0.003,,,
signoff-4,0.038,0.0,0.003,,0,88745
route-4-l5,0.000,0.0,0.004,1402,0,89063
route-4-l6,0.000,0.0,0.006,119,0,89098
signoff-5,0.030,0.0,0.006,1402,0,89063
route-4-cache-region,-0.067,-4635.0,0.005,432629,,88434
route-4-m6-over-macros-gr,-0.067,-1722.1,-0.017,6831,,
release-1,0.030,0.0,0.006,1402,0,89063
eco-1,0.000,0.0,0.007,,0,89072
signoff-6,0.030,0.0,0.006,1402,0,89072
release-2,0.030,0.0,0.006,1402,0,89072
route-5-routability-gr,-0.051,-1697.0,-0.013,1215,,
route-5-routability,0.000,0.0,0.003,1095,0,88764
route-5-vertical-m5m7-gr,-0.113,-5829.0,-0.015,716,,
route-5-vertical-m3m5m7-gr,-0.094,-11804.5,-0.014,620,,
route-5-both-gr,-0.049,-5284.4,-0.016,417,,
route-5-store-regions-place,-1.931,-3347449.8,0.009,,,88404
release-3,0.030,0.0,0.006,1402,0,89072
eco-1,0.030,0.0,0.006,,0,89073
release-4,0.030,0.0,0.006,,0,89073
route-6-l7a,0.000,0.0,0.005,955,0,88975
route-6-l7,0.000,0.0,0.006,1542,0,89147
signoff-8,0.007,0.0,0.003,1542,0,89170
release-5,0.007,0.0,0.003,1542,0,89170
route-7-l8,0.000,0.0,0.006,1542,0,89172
signoff-9,0.007,0.0,0.003,1542,0,89172
release-6,0.007,0.0,0.003,1542,0,89172
