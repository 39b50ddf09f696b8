# Spare cells that the release 2.1 change connects, as the ECO stage chooses them by distance
spare_regs_03_inv_1
spare_regs_03_nor2_1
spare_regs_03_inv_0
spare_regs_03_nor2_0
spare_estimator_04_inv_1
spare_estimator_04_nor2_0
