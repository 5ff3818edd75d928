name,figure,value
cdfa,hold_slack_ns,0.003426
cdfa,period_ns,0.952
cdfa,power_mw,349.321
cdfa,setup_slack_ns,0.038081
cdfa,wire_length_um,2.32227e+06
