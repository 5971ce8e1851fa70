name,figure,value
fescue_rdp,bench_busy_cycles,66080
fescue_rdp,bench_drain_cycles,3958
fescue_rdp,bench_frame_cycles,15360
fescue_rdp,bench_input_overflows,0
fescue_rdp,cell_area_um2,1.31045e+06
fescue_rdp,core_area_um2,3.27686e+06
fescue_rdp,die_area_um2,3.3574e+06
fescue_rdp,excepted_endpoints,4038
fescue_rdp,exceptions,16
fescue_rdp,hold_slack_ns,0.116019
fescue_rdp,max_delays_ns,8.33
fescue_rdp,period_ns,8.33
fescue_rdp,power_mw,47.1624
fescue_rdp,setup_slack_ns,0.17492
fescue_rdp,synth_cells,53425
fescue_rdp,timed_endpoints,40777
fescue_rdp,wire_length_um,4.8347e+06
