name,figure,value
vdp,hold_slack_ns,0.015238
vdp,period_ns,7.14
vdp,setup_slack_ns,-0.77137
vdp,synth_cells,90937
