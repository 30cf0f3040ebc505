name,figure,value
vdp,bench_sad_cycles_per_candidate,64
vdp,cell_area_um2,941124
vdp,core_area_um2,2.58811e+06
vdp,die_area_um2,2.66256e+06
vdp,die_aspect,1.6
vdp,excepted_endpoints,10
vdp,exceptions,4
vdp,hold_slack_ns,0.025889
vdp,max_delays_ns,7.14
vdp,period_ns,7.14
vdp,power_mw,41.2539
vdp,setup_slack_ns,0.007923
vdp,synth_cells,90827
vdp,timed_endpoints,25192
vdp,wire_length_um,4.75347e+06
