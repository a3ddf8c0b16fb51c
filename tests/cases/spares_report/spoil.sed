s/( spare_u_acc_0_NAND2xp5_1 A )/( spare_u_acc_0_NAND2xp5_1 Y )/
/^ *- spare_u_foot_2_XOR2xp5_1 /d
