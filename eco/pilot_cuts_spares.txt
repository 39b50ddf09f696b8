# spare cells that the release 3.1 ECO takes, as the ECO stage chooses them
spare_estimator_00_inv_0
spare_estimator_00_inv_1
spare_estimator_00_nor2_0
spare_estimator_01_inv_0
spare_estimator_01_inv_1
spare_estimator_01_nor2_0
spare_estimator_01_nor2_1
spare_pilot_08_inv_1
spare_pilot_08_nand2_1
