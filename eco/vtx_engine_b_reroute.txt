# Generated: the nets in violation after the first pass of eco/vtx_engine_b_route.tcl in run b_3
# (runs/b_3.rst), taken from the router's report by the parse of that script's route_violation_nets,
# and the cell at whose pin that run's router stopped with DRT-1231. The route stage writes such a list
# as reports/b_1_reroute_pass1.txt.
cell solver.captured\[0\]\[22\]$_DFF_P_
net _017776_
net _097980_
net solver.group_add\[1\].cofactor_shifted\[15\]
net net11907
net clknet_3_3_0_solver.cofactor_clk
net net12384
net clknet_leaf_60_ingest.convert.clk
net net11825
net _052176_
net net12383
net net3958
net net12424
net VDD
net net12282
net _080394_
net net12284
net net2791
net net11717
net net5556
net net12605
net _016723_
net net12506
net clknet_leaf_79_ingest.convert.clk
net net12249
net _097008_
net net11670
net _003117_
net net12410
net VSS
net net7992
net solver.cofactor_next\[8\]
net net12361
net _094656_
net net11672
net net6281
net net12164
net _021545_
net net11761
net _001026_
net net11627
net clknet_leaf_81_ingest.convert.clk
net net12176
net _057300_
net net12240
net clknet_leaf_3_ingest.gen_gate\[1\].sum_gate.gclk
net net11556
net _077903_
net net11689
net _097658_
net net12390
net _080340_
net _003540_
net net12386
net net3675
net _079023_
net net3742
net net11994
net clknet_leaf_116_solver.multiplier\[0\].unit.clk
net net12325
net _086536_
net net12028
net _086586_
net net12039
net _000175_
net net12040
net net2419
net net11831
net net4195
net net12637
net net5783
net net12606
net net5735
net net5733
net _000835_
net net12582
net clknet_leaf_14_ingest.convert.clk
net net12549
net net4757
net net12182
net split_net_263
net net12601
net _096814_
net net12511
net _009453_
net net12563
net _007829_
net net7448
net net7798
net net12655
net solver.group_add\[0\].cofactor_shifted\[16\]
net net11562
net clknet_leaf_25_solver.multiplier\[0\].unit.clk
net net11561
net _096591_
net net9493
net net12281
net clknet_leaf_11_solver.normal_clk
net net12002
net _094621_
net net11985
net _097921_
net eco_split_net11503
net accum.row_1\[156\]
net net12188
net _003329_
net _079002_
net _078736_
net net12398
net _076792_
net net11943
net _008991_
net _071458_
net _095315_
net net11928
net net1777
net eco_split_net11495
net _020332_
net net11699
net _057982_
net net11791
net _002846_
net net12105
net clknet_leaf_22_lane\[0\].chi2_lane.pipe_clk
net net12483
net _073544_
net net12457
net _056186_
net net12588
net net8526
net net12602
net _079186_
net net2045
net clknet_leaf_1_accum.sums_clk
net net12296
net clknet_leaf_20_accum.sums_clk
net net12266
net _081735_
net net12230
net _077870_
net net12419
net net3985
net net12426
net _000156_
net eco_split_net11475
net accum.fit_sums\[211\]
net net11622
net clknet_3_1_0_solver.cofactor_clk
net eco_split_net11478
net net2387
net net12389
net _003333_
net net12348
net _003192_
net net12347
net net2879
net net2508
net _080298_
net net12259
net _093122_
net net11979
net _017196_
net _098235_
net _018242_
net _097978_
net clknet_leaf_15_solver.normal_clk
net net11964
net clknet_3_6__leaf_solver.mantissa_clk
net net11736
net net3192
net eco_split_net11483
net solver.cofactor_next\[45\]
net net11963
net solver.group_add\[2\].cofactor_shifted\[16\]
net net11629
net net8508
net net11776
net _079007_
net _079021_
net net3260
net net11958
net _009231_
net _003214_
net net12408
net _095190_
net net12400
net _008882_
net net3250
net net2362
net net11635
net split_net_265
net net11578
net _014562_
net net11918
net net8246
net net11671
net _000193_
net net11839
net ingest.buffer\[0\]\[3\]
net net11829
net _024760_
net net11663
net _043859_
net net11698
net split_net_364
net net12016
net _045296_
net net12116
net clknet_leaf_12_ring.core.snapshot_clk
net net12019
net clknet_0_lane\[4\].chi2_lane.pipe_clk
net clknet_0_solver.normal_clk
net clk
net clknet_0_lane\[1\].chi2_lane.pipe_clk
net accum.row_clk
net clknet_0_accum.row_clk
net _078902_
net ring_clk
net clknet_0_ring_clk
net net5282
net lane\[0\].chi2_lane.pipe_clk
net solver.normal_clk
net clknet_2_1_0_solver.multiplier\[0\].unit.clk
net net12379
net _008989_
net _095349_
net net1314
net clknet_0_clk
net net11923
net delaynet_21_core_clk
net clknet_0_ring.committed_clk
net ring.committed_clk
net clknet_0_lane\[7\].chi2_lane.pipe_clk
net clknet_0_lane\[3\].chi2_lane.pipe_clk
net lane\[5\].chi2_lane.pipe_clk
net clknet_0_lane\[5\].chi2_lane.pipe_clk
net clknet_0_ingest.convert.clk
net clknet_0_solver.seed_clk
net solver.seed_clk
net delaynet_25_core_clk
net _014434_
net clknet_2_3_0_solver.multiplier\[0\].unit.clk
net clknet_1_1_0_clk_regs
net ring_clk_regs
net delaynet_0_ring_clk
net clknet_0_ring_clk_regs
net clknet_0_ring.working_clk
net lane\[7\].chi2_lane.pipe_clk
net sequencer.vertex_output.record\[0\].gate.gclk
net clknet_0_lane\[0\].chi2_lane.pipe_clk
net net6842
net lane\[1\].chi2_lane.pipe_clk
net net7266
net clknet_0_accum.sums_clk
net clknet_0_clk_regs
net net8555
net clknet_2_2_0_solver.multiplier\[0\].unit.clk
net ingest.gen_gate\[1\].sum_gate.gclk
net ingest.gen_gate\[0\].sum_gate.gclk
net _077865_
net net3159
net net11652
net clknet_1_0_0_clk_regs
net _077593_
net net11587
net clknet_0_solver.multiplier\[0\].unit.clk
net net7373
net net11984
net _003300_
net clknet_0_solver.cofactor_clk
net solver.cofactor_next\[32\]
net net12382
net delaynet_26_core_clk
net delaynet_24_core_clk
net net11722
net _095394_
net net11655
net delaynet_22_core_clk
net net5913
net clknet_0_ring.core.staging_clk
net net4224
net clknet_0_ring.core.snapshot_clk
net clknet_0_solver.result_clk
net lane\[2\].chi2_lane.pipe_clk
net clknet_0_lane\[2\].chi2_lane.pipe_clk
net clknet_0_sequencer.vertex_output.record\[0\].gate.gclk
net clknet_0_sequencer.vertex_output.record\[2\].gate.gclk
net clknet_0_sequencer.vertex_output.record\[3\].gate.gclk
net lane\[4\].chi2_lane.pipe_clk
net clknet_3_3_0_lane\[0\].chi2_lane.pipe_clk
net ingest.convert.clk
net _012293_
net clknet_2_0_0_solver.multiplier\[0\].unit.clk
net _012292_
net net3837
net _097288_
net accum.sums_clk
net accum.read_clk
net clknet_0_ingest.gen_gate\[1\].sum_gate.gclk
net _003331_
net delaynet_23_core_clk
net solver.mantissa_clk
net clknet_0_solver.mantissa_clk
net clk_regs
net clknet_3_4_0_solver.cofactor_clk
net clknet_0_accum.read_clk
net clknet_0_lane\[6\].chi2_lane.pipe_clk
net lane\[6\].chi2_lane.pipe_clk
net solver.result_clk
net _085722_
net _025697_
net ring.working_clk
net ring.core.snapshot_clk
net split_net_537
net sequencer.vertex_output.record\[1\].gate.gclk
net sequencer.vertex_output.record\[3\].gate.gclk
net clknet_0_sequencer.vertex_output.record\[1\].gate.gclk
net lane\[3\].chi2_lane.pipe_clk
net _079181_
net net12206
net lane\[4\].chi2_lane.memory.wr_en
net split_net_576
net _003502_
net net12340
net net12591
net _003528_
net _023513_
net ingest.convert.nzy_3\[1\]
net net12583
net _093532_
net net11667
net _077823_
net net1416
net net2537
net _097868_
net _081181_
net net11618
net net3842
net _075814_
net _025452_
net _038173_
net _034358_
net net11820
net _028462_
net net11849
net net2518
net net2504
net split_net_582
net split_net_546
