# Spare cells that the release 1.3 change uses, with every signal pin and its net. Copied from the list
# that eco/full_irq.tcl writes in the change's build folder; the target check holds the layout to it.
spare_d7_buf0 A eco_cfg_edge_next_1
spare_d7_buf0 Y eco_cfg_edge_next_2
spare_d9_ao0 A1 net32687
spare_d9_ao0 A2 spare_d9_high
spare_d9_ao0 B1 eco_full_status_next
spare_d9_ao0 B2 eco_full_enable_next
spare_d9_ao0 Y eco_irq_next
spare_d9_buf0 A eco_read_full_2
spare_d9_buf0 Y eco_read_full_3
spare_d9_buf1 A eco_read_full_3
spare_d9_buf1 Y eco_read_full_4
spare_d9_inv0 A eco_full_status_hold
spare_d9_inv0 Y eco_not_full_status_hold
spare_d9_nor0 A eco_not_full_status_write
spare_d9_nor0 B _07287_
spare_d9_nor0 Y eco_full_status_clear
spare_d9_nor1 A net1737
spare_d9_nor1 B eco_not_full_status_hold
spare_d9_nor1 Y eco_full_status_next
spare_d9_oai0 A1 spare_regs_flop1_QN
spare_d9_oai0 A2 eco_full_status_clear
spare_d9_oai0 B1 eco_not_full_pending_1
spare_d9_oai0 B2 spare_d9_low
spare_d9_oai0 Y eco_full_status_hold
spare_e5_buf0 A eco_not_status_256_1
spare_e5_buf0 Y eco_not_status_256_2
spare_f5_buf0 A _00257_
spare_f5_buf0 Y eco_not_status_256_1
spare_fill4_buf0 A u_bridge._007_
spare_fill4_buf0 Y eco_cfg_edge_next_1
spare_hazard_buf0 A spare_hazard_flop1_QN
spare_hazard_buf0 Y eco_not_full_pending_1
spare_hazard_flop0 CLK spare_hazard_clock
spare_hazard_flop0 D eco_sent_full_next
spare_hazard_flop0 QN spare_hazard_flop0_QN
spare_hazard_flop0 SE net19266
spare_hazard_flop0 SI _01974_
spare_hazard_flop1 CLK spare_hazard_clock
spare_hazard_flop1 D eco_full_pending_next
spare_hazard_flop1 QN spare_hazard_flop1_QN
spare_hazard_flop1 SE net19266
spare_hazard_flop1 SI spare_hazard_flop0_QN
spare_hazard_gate0 CLK clknet_leaf_24_core_clk
spare_hazard_gate0 ENA spare_hazard_high
spare_hazard_gate0 GCLK spare_hazard_clock
spare_hazard_gate0 SE net19266
spare_hazard_inv0 A eco_full_pending_hold
spare_hazard_inv0 Y eco_not_full_pending_hold
spare_hazard_nor0 A _00264_
spare_hazard_nor0 B eco_not_status_256_2
spare_hazard_nor0 Y eco_sent_full_next
spare_hazard_nor1 A net7761
spare_hazard_nor1 B eco_not_full_pending_hold
spare_hazard_nor1 Y eco_full_pending_next
spare_hazard_oai0 A1 net1751
spare_hazard_oai0 A2 spare_hazard_flop0_QN
spare_hazard_oai0 B1 spare_hazard_flop1_QN
spare_hazard_oai0 B2 eco_cfg_edge_next_2
spare_hazard_oai0 Y eco_full_pending_hold
spare_regs_ao0 A1 u_regs._234_
spare_regs_ao0 A2 _07287_
spare_regs_ao0 B1 u_regs._235_
spare_regs_ao0 B2 spare_regs_flop0_QN
spare_regs_ao0 Y eco_not_full_enable_hold
spare_regs_aoi0 A1 net32723
spare_regs_aoi0 A2 spare_regs_high
spare_regs_aoi0 B1 eco_read_full_4
spare_regs_aoi0 B2 spare_regs_high
spare_regs_aoi0 Y eco_not_read_next
spare_regs_buf0 A eco_read_full
spare_regs_buf0 Y eco_read_full_1
spare_regs_buf1 A eco_read_full_1
spare_regs_buf1 Y eco_read_full_2
spare_regs_flop0 CLK clknet_0_spare_regs_clock
spare_regs_flop0 D eco_full_enable_next
spare_regs_flop0 QN spare_regs_flop0_QN
spare_regs_flop0 SE net19262
spare_regs_flop0 SI _08797_
spare_regs_flop1 CLK clknet_0_spare_regs_clock
spare_regs_flop1 D eco_full_status_next
spare_regs_flop1 QN spare_regs_flop1_QN
spare_regs_flop1 SE net19262
spare_regs_flop1 SI spare_regs_flop0_QN
spare_regs_gate0 CLK clknet_leaf_0_cfg_clk
spare_regs_gate0 ENA spare_regs_high
spare_regs_gate0 GCLK spare_regs_clock
spare_regs_gate0 SE net19262
spare_regs_inv0 A u_regs._240_
spare_regs_inv0 Y eco_not_full_status_write
spare_regs_inv1 A eco_not_read_next
spare_regs_inv1 Y eco_read_next
spare_regs_nand0 A net5554
spare_regs_nand0 B eco_read_full_word
spare_regs_nand0 Y eco_not_read_full_taken
spare_regs_nor0 A net1737
spare_regs_nor0 B eco_not_full_enable_hold
spare_regs_nor0 Y eco_full_enable_next
spare_regs_nor1 A eco_not_read_full_taken
spare_regs_nor1 B u_regs._059_
spare_regs_nor1 Y eco_read_full
spare_regs_oai0 A1 u_regs._044_
spare_regs_oai0 A2 spare_regs_flop1_QN
spare_regs_oai0 B1 u_regs._041_
spare_regs_oai0 B2 spare_regs_flop0_QN
spare_regs_oai0 Y eco_read_full_word
