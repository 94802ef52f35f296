name,figure,value
amur_rlb,bench_release_gbps,398.4
amur_rlb,cell_area_um2,13729.7
amur_rlb,core_area_um2,128587
amur_rlb,die_area_um2,130173
amur_rlb,excepted_endpoints,96
amur_rlb,exceptions,4
amur_rlb,hold_slack_ns,-0.080432
amur_rlb,max_delays_ns,0.853
amur_rlb,period_ns,0.853
amur_rlb,power_mw,194.278
amur_rlb,setup_slack_ns,-0.305999
amur_rlb,synth_cells,61386
amur_rlb,timed_endpoints,74742
amur_rlb,wire_length_um,2.0332e+06
rlb_plane,bench_release_gbps,398.4
rlb_plane,cell_area_um2,4047.06
rlb_plane,core_area_um2,6513.82
rlb_plane,die_area_um2,6874.35
rlb_plane,excepted_endpoints,644
rlb_plane,exceptions,8
rlb_plane,hold_slack_ns,0.008051
rlb_plane,max_delays_ns,0.853
rlb_plane,period_ns,0.853
rlb_plane,power_mw,13.6026
rlb_plane,setup_slack_ns,0.002566
rlb_plane,synth_cells,20529
rlb_plane,timed_endpoints,21496
rlb_plane,wire_length_um,139218
