stage,WNS,TNS,hold,overflow,DRC count,area
placement-1,-0.231,-770.5,-0.010,,,93144
placement-2,-0.391,-1059.0,-0.010,,,93481
placement-3,-0.403,-1185.8,-0.010,,,93088
