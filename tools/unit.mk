# unit tests whose scripts call the simulator or name it
DATAPATH_UNIT_TEST = sh tools/datapath_unit_test.sh
TRAINER_UNIT_TEST = sh tools/trainer_unit.sh
SPEED_GRADE_DEPTH3_TEST = sh tools/speed_grade_depth3.sh
RING_FOUR_STATE_TEST = sh tools/ring_test_poppy.sh
FRAME_UNIT_TEST = sh tools/frame_unit_test.sh
PRODUCT_UNIT_TEST = sh tools/product_unit_test.sh
REGFILE_1G2_UNIT_TEST = sh tools/regfile_1g2_unit_test.sh
