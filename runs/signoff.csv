name,figure,value
pimc,cell_area_um2,1.64205e+06
pimc,core_area_um2,3.27281e+06
pimc,die_area_um2,3.35206e+06
pimc,excepted_endpoints,260
pimc,exceptions,7
pimc,hold_slack_ns,-0.022025
pimc,max_delays_ns,8.138
pimc,multicycles,3
pimc,period_ns,8.138
pimc,power_mw,89.8514
pimc,setup_slack_ns,-3.51354
pimc,timed_endpoints,37286
pimc,wire_length_um,6.17319e+06
