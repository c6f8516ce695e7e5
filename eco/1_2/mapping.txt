# instance pin net; a net that the release 1.1 netlist lacks is new
spare_32_nor2_0 A _030149_
spare_32_nor2_0 B _028083_
spare_32_nor2_0 Y nak_wait_pending
spare_32_nand2_0 A _060237_
spare_32_nand2_0 B nak_wait_pending
spare_32_nand2_0 Y nak_wait_held_n
spare_32_aoi21_0 A1 _025867_
spare_32_aoi21_0 A2 _025866_
spare_32_aoi21_0 B nak_wait_held_n
spare_32_aoi21_0 Y nak_wait_fire
spare_32_nor2_1 A _063314_
spare_32_nor2_1 B nak_wait_fire
spare_32_nor2_1 Y credit_timeout_next_n
spare_32_inv_0 A credit_timeout_next_n
spare_32_inv_0 Y credit_timeout_next
u_link_tx.credit_timeout$_DFF_P_ D credit_timeout_next
