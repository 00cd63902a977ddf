name,figure,value
fbrx_align,bench_cycles,12293
fbrx_align,bench_samples_per_cycle,1
fbrx_align,bench_shift_end_ns,66620
fbrx_align,bench_shift_start_ns,58620
fbrx_align,bench_window_end_ns,105749
fbrx_align,bench_window_start_ns,4199.7
fbrx_align,cell_area_um2,718735
fbrx_align,core_area_um2,4.17125e+06
fbrx_align,die_area_um2,4.35538e+06
fbrx_align,excepted_endpoints,18250
fbrx_align,exceptions,18
fbrx_align,hold_slack_ns,0.087968
fbrx_align,max_delays_ns,28.695
fbrx_align,period_ns,8.695
fbrx_align,power_mw,52.7903
fbrx_align,setup_slack_ns,0.520489
fbrx_align,synth_cells,37847
fbrx_align,timed_endpoints,43116
fbrx_align,wire_length_um,2.69782e+06
fbrx_align_adapt_hold,bench_cycles,12293
fbrx_align_adapt_hold,bench_samples_per_cycle,1
fbrx_align_adapt_hold,bench_shift_end_ns,58740
fbrx_align_adapt_hold,bench_shift_start_ns,50620
fbrx_align_adapt_hold,bench_window_end_ns,105749
fbrx_align_adapt_hold,bench_window_start_ns,4199.7
fbrx_align_adapt_hold,synth_cells,38717
fbrx_align_capture_length,bench_cycles,12293
fbrx_align_capture_length,bench_samples_per_cycle,1
fbrx_align_capture_length,bench_shift_end_ns,58740
fbrx_align_capture_length,bench_shift_start_ns,50620
fbrx_align_capture_length,bench_window_end_ns,105749
fbrx_align_capture_length,bench_window_start_ns,4199.7
fbrx_align_capture_length,cell_area_um2,737626
fbrx_align_capture_length,core_area_um2,4.17125e+06
fbrx_align_capture_length,die_area_um2,4.35538e+06
fbrx_align_capture_length,excepted_endpoints,18892
fbrx_align_capture_length,exceptions,18
fbrx_align_capture_length,hold_slack_ns,0.08669
fbrx_align_capture_length,max_delays_ns,28.695
fbrx_align_capture_length,period_ns,8.695
fbrx_align_capture_length,power_mw,56.4848
fbrx_align_capture_length,setup_slack_ns,0.541898
fbrx_align_capture_length,synth_cells,38489
fbrx_align_capture_length,timed_endpoints,45015
fbrx_align_capture_length,wire_length_um,2.86967e+06
fbrx_align_spare_cells,bench_cycles,12293
fbrx_align_spare_cells,bench_samples_per_cycle,1
fbrx_align_spare_cells,bench_shift_end_ns,58740
fbrx_align_spare_cells,bench_shift_start_ns,50620
fbrx_align_spare_cells,bench_window_end_ns,105749
fbrx_align_spare_cells,bench_window_start_ns,4199.7
fbrx_align_spare_cells,cell_area_um2,757429
fbrx_align_spare_cells,core_area_um2,4.17125e+06
fbrx_align_spare_cells,die_area_um2,4.35538e+06
fbrx_align_spare_cells,excepted_endpoints,18892
fbrx_align_spare_cells,exceptions,18
fbrx_align_spare_cells,hold_slack_ns,0.086596
fbrx_align_spare_cells,max_delays_ns,28.695
fbrx_align_spare_cells,period_ns,8.695
fbrx_align_spare_cells,power_mw,56.8568
fbrx_align_spare_cells,setup_slack_ns,0.541828
fbrx_align_spare_cells,synth_cells,38489
fbrx_align_spare_cells,timed_endpoints,45015
fbrx_align_spare_cells,wire_length_um,2.8804e+06
