run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
flow_synthesis,synth,,,,,,35194
flow_synthesis_area_map,synth,,,,,,34219
place_probe_1,global_place,-491.3,-1499070.5,10.9,,,33469
place_probe_1,detail_place,-488.4,-1481561.0,11.1,,,33469
synth_lanes3,synth,,,,,,31374
place_lanes3,synth,,,,,,33645
place_lanes3,global_place,-1855.1,-5796736.3,10.9,,,36479
place_lanes3,detail_place,-1414.2,-3106316.4,10.9,,,37690
floorplan_lanes3,floorplan,,,,,,33633
flow_placement_a,global_place,-355.3,-1967263.2,10.9,,,39215
flow_placement_f,global_place,-406828.5,-3598736133.4,10.9,,,35220
flow_placement_f,detail_place,-2004.9,-7555119.3,10.8,,,38499
flow_placement_h,global_place,-1292.9,-704033.5,10.9,,,36197
flow_placement_h,detail_place,-550.3,-201977.6,10.8,,,37727
flow_ci,global_place,-1292.9,-704033.5,10.9,,,36197
flow_placement_h_repair,detail_place,-302.2,-77893.5,,,,
flow_placement_i,global_place,-1560.1,-1266259.8,10.9,,,36405
flow_placement_i,detail_place,-238.7,-100344.3,10.9,,,38095
flow_clock_trial,cts,-686.4,-547026.7,-213.2,,,38140
flow_clock_trial,global_route,,,,not converged,,
flow_congestion_i,global_route,,,,438340,,
flow_congestion_1,detail_place,-273.0,,,,,
flow_congestion_1,global_route,,,,351423,,
flow_congestion_2,detail_place,-242.3,,,,,
flow_congestion_2,global_route,,,,154722,,
flow_congestion_3,detail_place,-198.3,-123153.5,10.9,,,38032
flow_congestion_3,global_route,,,,277569,,
flow_congestion_4,detail_place,-293.3,-225657.0,10.9,,,38074
flow_congestion_4,global_route,,,,567377,,
flow_pass_1,cts_built,-482.4,-311405.3,-107.4,,,38760
flow_pass_1,global_route,,,,stopped after 115 min,,
flow_pass_1_study,global_route,,,,319053,,
flow_congestion_d,detail_place,-230.4,-108247.4,11.2,,,38417
flow_congestion_d,global_route,,,,145902,,
flow_pass_2,cts_built,-1108.0,-13937544.3,-106.2,,,39146
flow_pass_2,cts,-1108.0,-13946422.8,-87.4,,,39641
flow_pass_2,global_route_stock,,,,141218,,
flow_pass_2,global_route,-1539.8,-18332741.1,-198.2,210755,,39641
flow_pass_2,detail_route,,,,,stopped on DRT-0255,
flow_pass_3,detail_place,-257.1,-123573.7,11.1,,,38336
flow_pass_3_study,global_route,,,,360236,,
flow_pass_3,cts_built,-548.4,,,,,
flow_pass_3,cts,,,-84.1,,,
flow_pass_3,global_route,,,-290.8,418641,,
flow_pass_3,detail_route,,,,,cut off with no result,
flow_pass_4,detail_place,-257.1,-123573.7,11.1,,,38336
flow_pass_4,cts,-548.4,-332203.5,-84.1,,,39589
flow_pass_4,global_route,-700.0,-1458590.0,-290.8,418641,,39589
flow_pass_4,detail_route,,,,,stopped on DRT-0255 at 20 macro pins,
flow_pass_4_study_f,global_route,,,,282089,,
flow_pass_4_study_f_adjust,global_route,,,,123543,,
flow_pass_4_study_w1,global_route,,,,464694,,
flow_pass_5,detail_place,-209.9,-117252.4,10.9,,,38396
flow_pass_5,cts,-476.9,-341765.3,-77.0,,,39676
flow_pass_5,global_route,-656.9,-1081538.4,-190.9,425278,,39676
flow_pass_5,detail_route,,,,,stopped on DRT-0255 at 30 macro pins,
flow_pass_6,detail_place,-225.3,-98090.6,11.1,,,38191
flow_pass_6,cts,-490.8,-267845.0,-71.5,,,39435
flow_pass_6,global_route,-735.9,-780112.4,-250.6,363025,,39435
flow_pass_6,detail_route,,,,,705869,39435
flow_pass_7,detail_place,-225.3,-98090.6,11.1,,,38191
flow_pass_7,cts,-490.8,-267845.0,-71.5,,,39435
flow_pass_7,global_route,-735.9,-780112.4,-250.6,363025,,39435
flow_pass_7,signoff,-976.8,,-440.8,,22313,39435
revision_trial_1,synth,,,,,,33951
revision_trial_1,global_place,-1087.8,-1588753.0,11.0,,,36802
revision_trial_2,synth,,,,,,34057
revision_trial_3,global_place,-1260.0,-888718.0,8.5,,,36911
flow_pass_8,detail_place,-225.3,-98090.6,11.1,,,38191
flow_pass_8,cts,-490.8,-267845.0,-71.5,,,39435
flow_pass_8,global_route,-735.9,-780112.4,-250.6,363025,,39435
flow_pass_8,signoff,-976.8,,-440.8,,22313,39435
flow_pass_8_study_gp,global_route,,,,246754,,
flow_pass_8_study,global_route,,,,302607,,
revision_trial_A,global_place,-1081.4,-765508.7,11.1,,,36879
revision_trial_A_study_gp,global_route,,,,118287,,
revision_trial_B,global_place,-1035.8,-1400590.7,11.1,,,36879
revision_trial_C,global_place,-877.5,-687133.3,11.1,,,36911
revision_trial_C_study_gp,global_route,,,,175119,,
revision_trial_A,detail_place,-342.1,-212707.0,11.1,,,38845
revision_trial_A_study,global_route,,,,154017,,
flow_pass_9,signoff,-976.8,,-666.5,,22313,39435
flow_place_repeat,global_place,-1199.0,-1089544.4,11.1,,,36447
flow_place_repeat,detail_place,-225.3,-98090.6,11.1,,,38191
place_timing_driven_2,global_place,-2484.6,-1375504.4,11.2,,,37520
place_timing_driven_2,detail_place,-223.6,-127419.2,11.5,,,39024
rtl_names_4,synth,,,,,,33564
flow_pass_10_names,detail_place,-258.1,-142375.8,11.1,,,38343
flow_pass_10,global_place,-1051.1,-944102.8,11.1,,,36476
flow_pass_10,detail_place,-215.0,-111693.0,11.1,,,38062
flow_pass_10,cts,-360.5,-262832.2,-77.5,,,39312
place_tail,detail_place,-292.1,-150054.4,11.0,,,38556
flow_pass_10,global_route,-609.0,-956601.1,-257.1,309544,,39312
flow_pass_10,detail_route,,,,,591493,39312
place_gain_buffers,detail_place,-312.3,-207708.7,-7.7,,,39425
place_fanout,synth,,,,,,33836
place_fanout,global_place,-1495.5,-1411417.5,11.2,,,36764
place_fanout,detail_place,-202.7,-115095.0,11.1,,,38661
place_fanout_rest,synth,,,,,,34118
place_fanout_rest,global_place,-1238.7,-1719598.7,11.1,,,37064
place_fanout_rest,detail_place,-220.3,-143542.0,10.9,,,39145
signoff_pass_10,signoff,-820.7,,-401.8,,,39312
place_trees,global_place,-1251.3,-1273450.2,11.1,,,36505
place_trees,detail_place,-237.1,-94490.7,11.1,,,38466
place_done_last,synth,,,,,,33498
place_done_last,global_place,-1099.5,-1007224.8,11.1,,,36419
place_done_last,detail_place,-217.7,-38330.7,11.1,,,38276
place_prefix,synth,,,,,,33705
place_prefix,global_place,-2179.1,-1542281.3,11.2,,,36634
place_prefix,detail_place,-212.1,-67999.5,11.2,,,38307
place_prefix_digits,synth,,,,,,33586
place_prefix_digits,global_place,-1186.1,-988919.5,11.1,,,36507
place_prefix_digits,detail_place,-234.6,-45795.7,11.1,,,38279
signoff_pass_11,signoff,-820.7,,-401.8,,22529,39312
place_pipeline_1,global_place,-1776.7,-1498295.1,11.1,,,36860
place_pipeline_1,detail_place,-314.7,-72957.6,11.1,,,38984
place_pipeline_2,global_place,-1569.0,-1441870.5,11.1,,,37147
place_pipeline_2,detail_place,-395.3,-162937.4,11.2,,,39300
place_pipeline_4,global_place,-1296.8,-1304210.3,11.1,,,37728
place_pipeline_4,detail_place,-217.5,-32945.6,11.0,,,39870
place_pipeline_5,global_place,-1423.6,-960693.6,11.1,,,37481
place_pipeline_5,detail_place,-9.4,-153.7,11.1,,,39454
place_pipeline_6,global_place,-1293.2,-1143087.6,11.1,,,37489
place_pipeline_6,detail_place,-7.8,-81.4,11.2,,,39489
place_pipeline_7,synth,,,,,,34299
place_pipeline_7,global_place,-1433.3,-1378931.3,11.1,,,37438
place_pipeline_7,detail_place,-5.4,-66.9,11.0,,,39476
place_pipeline_7,cts,-195.3,-94575.3,-81.8,,,40813
place_pipeline_7,global_route,-593.3,-857927.9,-162.7,628705,,40813
beat_front_1,synth,,,,,,31581
beat_front_1,global_place,-2012.0,-1121325.3,5.1,,,34620
beat_front_1,detail_place,-133.3,-47929.4,4.0,,,36329
beat_front_1,study_global_route,,,,185872,,36329
beat_front_2,synth,,,,,,32717
beat_front_2,global_place,-2248.1,-3680539.3,11.1,,,35916
beat_front_2,detail_place,-292.9,-508601.3,11.0,,,37030
beat_front_2,study_global_route,,,,87117,,37030
beat_front_3,synth,,,,,,33481
beat_front_3,global_place,-1725.2,-1825484.3,11.1,,,36772
beat_front_3,detail_place,-96.3,-41989.3,11.0,,,38025
beat_front_3,study_global_route,,,,108739,,38025
flow_beat_1,synth,,,,,,35203
flow_beat_1,detail_place,-5.6,-102.6,8.6,,,40110
flow_beat_1,cts,-476.9,-309122.1,-93.4,,,41760
flow_beat_1,global_route,-715.6,-3591732.8,-430.3,293994,,41760
flow_beat_1,detail_route,,,,,456601,41760
