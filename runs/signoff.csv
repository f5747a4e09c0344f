name,figure,value
yapok_fe,bench_latency_cycles,20
yapok_fe,bench_slot_use_pct,93.56
yapok_fe,cell_area_um2,10658.9
yapok_fe,core_area_um2,39585.6
yapok_fe,die_area_um2,41334.5
yapok_fe,outline_aspect,1.25037
