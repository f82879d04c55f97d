name,figure,value
esc_tile,bench_tile_cell_interval,18
esc_tile,cell_area_um2,8933.02
esc_tile,core_area_um2,14730.9
esc_tile,die_area_um2,14999.7
esc_tile,excepted_endpoints,19814
esc_tile,exceptions,6
esc_tile,hold_slack_ns,0.01288
esc_tile,multicycles,19
esc_tile,period_ns,1
esc_tile,power_mw,33.0206
esc_tile,setup_slack_ns,0.027621
esc_tile,synth_cells,62216
esc_tile,timed_endpoints,49909
esc_tile,wire_length_um,264864
