spare_53_and2_1
spare_53_inv_2
spare_54_inv_2
spare_54_mux2_1
spare_54_sdfrtp_1
spare_55_inv_2
spare_56_inv_2
spare_57_inv_2
spare_58_inv_2
spare_59_inv_2
spare_60_a21oi_1
spare_60_inv_2
spare_60_mux2_1
spare_60_nand2_1
spare_60_nor2_1
