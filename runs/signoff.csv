name,figure,value
kamet_ntl,bench_credit_return_cycles,7
kamet_ntl,bench_segment_cycles,32
kamet_ntl,bench_tx_lane_busy_pct,100
kamet_ntl,cell_area_um2,10654
kamet_ntl,core_area_um2,57567.9
kamet_ntl,die_area_um2,60207.7
kamet_ntl,excepted_endpoints,952
kamet_ntl,exceptions,8
kamet_ntl,hold_slack_ns,0.010735
kamet_ntl,max_delays_ns,0.847
kamet_ntl,period_ns,0.847
kamet_ntl,power_mw,238.198
kamet_ntl,setup_slack_ns,0.014992
kamet_ntl,synth_cells,51619
kamet_ntl,timed_endpoints,69786
kamet_ntl,wire_length_um,693658
kamet_ntl_1300,bench_credit_return_cycles,7
kamet_ntl_1300,bench_segment_cycles,32
kamet_ntl_1300,bench_tx_lane_busy_pct,100
kamet_ntl_1300,cell_area_um2,10383.4
kamet_ntl_1300,core_area_um2,57567.9
kamet_ntl_1300,die_area_um2,60207.7
kamet_ntl_1300,excepted_endpoints,952
kamet_ntl_1300,exceptions,8
kamet_ntl_1300,hold_slack_ns,0.009131
kamet_ntl_1300,max_delays_ns,0.769
kamet_ntl_1300,period_ns,0.769
kamet_ntl_1300,power_mw,261.744
kamet_ntl_1300,setup_slack_ns,0.02807
kamet_ntl_1300,synth_cells,51871
kamet_ntl_1300,timed_endpoints,69798
kamet_ntl_1300,wire_length_um,686310
kamet_ntl_1300_fix,bench_credit_return_cycles,7
kamet_ntl_1300_fix,bench_segment_cycles,33
kamet_ntl_1300_fix,bench_tx_lane_busy_pct,100
kamet_ntl_1300_fix,cell_area_um2,11084.4
kamet_ntl_1300_fix,core_area_um2,57567.9
kamet_ntl_1300_fix,die_area_um2,60207.7
kamet_ntl_1300_fix,excepted_endpoints,952
kamet_ntl_1300_fix,exceptions,8
kamet_ntl_1300_fix,hold_slack_ns,0.013681
kamet_ntl_1300_fix,max_delays_ns,0.769
kamet_ntl_1300_fix,period_ns,0.769
kamet_ntl_1300_fix,power_mw,125.058
kamet_ntl_1300_fix,setup_slack_ns,0.030531
kamet_ntl_1300_fix,synth_cells,56263
kamet_ntl_1300_fix,timed_endpoints,72286
kamet_ntl_1300_fix,wire_length_um,726653
kamet_ntl_1300_lp,bench_credit_return_cycles,7
kamet_ntl_1300_lp,bench_segment_cycles,32
kamet_ntl_1300_lp,bench_tx_lane_busy_pct,100
kamet_ntl_1300_lp,cell_area_um2,10426.7
kamet_ntl_1300_lp,core_area_um2,57567.9
kamet_ntl_1300_lp,die_area_um2,60207.7
kamet_ntl_1300_lp,excepted_endpoints,952
kamet_ntl_1300_lp,exceptions,8
kamet_ntl_1300_lp,hold_slack_ns,0.008949
kamet_ntl_1300_lp,max_delays_ns,0.769
kamet_ntl_1300_lp,period_ns,0.769
kamet_ntl_1300_lp,power_mw,122.294
kamet_ntl_1300_lp,setup_slack_ns,0.024746
kamet_ntl_1300_lp,synth_cells,51826
kamet_ntl_1300_lp,timed_endpoints,69878
kamet_ntl_1300_lp,wire_length_um,709538
kamet_ntl_1300_spare,bench_credit_return_cycles,7
kamet_ntl_1300_spare,bench_segment_cycles,32
kamet_ntl_1300_spare,bench_tx_lane_busy_pct,100
kamet_ntl_1300_spare,cell_area_um2,10500.9
kamet_ntl_1300_spare,core_area_um2,57567.9
kamet_ntl_1300_spare,die_area_um2,60207.7
kamet_ntl_1300_spare,excepted_endpoints,952
kamet_ntl_1300_spare,exceptions,8
kamet_ntl_1300_spare,hold_slack_ns,0.014041
kamet_ntl_1300_spare,max_delays_ns,0.769
kamet_ntl_1300_spare,period_ns,0.769
kamet_ntl_1300_spare,power_mw,122.407
kamet_ntl_1300_spare,setup_slack_ns,0.020057
kamet_ntl_1300_spare,synth_cells,51826
kamet_ntl_1300_spare,timed_endpoints,70034
kamet_ntl_1300_spare,wire_length_um,694922
kamet_ntl_1300_spare_rehearsal,bench_credit_return_cycles,7
kamet_ntl_1300_spare_rehearsal,bench_segment_cycles,32
kamet_ntl_1300_spare_rehearsal,bench_tx_lane_busy_pct,100
kamet_ntl_1300_spare_rehearsal,cell_area_um2,10500.9
kamet_ntl_1300_spare_rehearsal,core_area_um2,57567.9
kamet_ntl_1300_spare_rehearsal,die_area_um2,60207.7
kamet_ntl_1300_spare_rehearsal,excepted_endpoints,952
kamet_ntl_1300_spare_rehearsal,exceptions,8
kamet_ntl_1300_spare_rehearsal,hold_slack_ns,0.014042
kamet_ntl_1300_spare_rehearsal,max_delays_ns,0.769
kamet_ntl_1300_spare_rehearsal,period_ns,0.769
kamet_ntl_1300_spare_rehearsal,power_mw,122.407
kamet_ntl_1300_spare_rehearsal,setup_slack_ns,0.001756
kamet_ntl_1300_spare_rehearsal,synth_cells,51950
kamet_ntl_1300_spare_rehearsal,timed_endpoints,70038
kamet_ntl_1300_spare_rehearsal,wire_length_um,695747
kamet_ntl_c16,bench_credit_return_cycles,7
kamet_ntl_c16,bench_segment_cycles,33
kamet_ntl_c16,bench_tx_lane_busy_pct,100
kamet_ntl_c16,cell_area_um2,9644.55
kamet_ntl_c16,core_area_um2,47072.8
kamet_ntl_c16,die_area_um2,49455.3
kamet_ntl_c16,excepted_endpoints,952
kamet_ntl_c16,exceptions,8
kamet_ntl_c16,hold_slack_ns,0.014127
kamet_ntl_c16,max_delays_ns,0.769
kamet_ntl_c16,period_ns,0.769
kamet_ntl_c16,power_mw,102.415
kamet_ntl_c16,setup_slack_ns,0.010598
kamet_ntl_c16,synth_cells,47035
kamet_ntl_c16,timed_endpoints,63394
kamet_ntl_c16,wire_length_um,591586
kamet_ntl_eco1,bench_credit_return_cycles,7
kamet_ntl_eco1,bench_segment_cycles,32
kamet_ntl_eco1,bench_tx_lane_busy_pct,100
kamet_ntl_eco1,cell_area_um2,10656.1
kamet_ntl_eco1,core_area_um2,57567.9
kamet_ntl_eco1,die_area_um2,60207.7
kamet_ntl_eco1,excepted_endpoints,952
kamet_ntl_eco1,exceptions,8
kamet_ntl_eco1,hold_slack_ns,0.010735
kamet_ntl_eco1,max_delays_ns,0.847
kamet_ntl_eco1,period_ns,0.847
kamet_ntl_eco1,power_mw,238.204
kamet_ntl_eco1,setup_slack_ns,0.014992
kamet_ntl_eco1,synth_cells,51724
kamet_ntl_eco1,timed_endpoints,69794
kamet_ntl_eco1,wire_length_um,694083
