run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
001,18ad0d8,place,0,0,,,,118168,16624,51.5,001_first_synthesis_and_placement.rst
002,94f6e99,place,0,0,,,,119541,16778,51.7,002_placement_after_fixes.rst
005,dbb8f54,route,18.6,0,1.9,0,0,,,53.5,005_routed_layout.rst
006,31b123e,route,0.8,0,9.0,0,0,136321,,52.9,006_strips_removed_and_slew_repair.rst
007,839ef28,route,7.0,0,9.3,0,0,137410,,53.0,007_port_buffers_and_setup_margin.rst
008,7c9f211,signoff,5.1,0,8.7,,0,137410,,53.0,008_whole_signoff_run.rst
009,cf467e0,eco,15.0,0,12.4,0,0,138088,,53.1,009_eco_stage.rst
010,b93dfc2,global route,,,,0,,,,,010_bus_placements_at_global_route.rst
011,556b922,eco,36.1,0,12.4,0,0,138520,,53.1,011_fixed_outline_and_neighbor_table_grid.rst
012,dd26625,eco,41.9,0,12.3,0,0,137837,,53.1,012_ingress_write_stations_and_near_loads.rst
013,1737803,signoff,42.0,0,12.0,0,0,137837,19988,53.1,013_closing_signoff_run.rst
014,d184066,signoff,42.0,0,12.0,0,0,137837,19988,53.1,014_release_run.rst
015,73187fd,eco,17.0,0,12.5,0,0,141811,,53.5,015_bus_plan_guides.rst
016,b058a6e,signoff,13.5,0,12.0,,0,141811,20293,53.5,016_closing_signoff_run.rst
017,dc48ecc,signoff,13.5,0,12.0,,0,141811,20293,53.5,017_release_run.rst
018,d4a419e,eco,17.5,0,12.6,0,0,156339,,57.0,018_port_mends.rst
019,e076891,signoff,13.0,0,12.0,,0,156339,22554,57.0,019_closing_signoff_run.rst
020,e453f7d,signoff,16.7,0,12.0,,0,160624,22853,57.5,020_urgent_write_streams.rst
021,dd9b7e2,signoff,9.0,0,11.7,,0,169425,24406,59.9,021_line_rate_mends.rst
023,c8926a2,final,2.9,0,12.4,0,,174571,24962,60.7,023_header_path.rst
