# ============================================================================
# saturation.eco : spare cell netlist of the SATURATION register
# ============================================================================
#
# cell   INSTANCE  OUTPUT=SIGNAL  INPUT=SOURCE ...
# move   INSTANCE/PIN  SOURCE     an existing cell's input onto a new signal
# scan   FLOP  before INSTANCE    the flop joins the chain ahead of INSTANCE
#
# A SOURCE is a signal of this file, net:NAME for a net of release 1.1 that
# eco/prove_nets.py proved equal to what is needed (polarity in the comment),
# or pin:INSTANCE/PIN for the net on that pin in release 1.1. Each output
# becomes a new net named eco_sat_SIGNAL.

# Address 13 decode and the access strobes
cell spare_54_inv_0    Y=address_1       A=pin:u_regport.hold_addr[1]_reg/QN
cell spare_54_nor2_0   Y=address_3_2     A=pin:u_regport.hold_addr[3]_reg/QN B=pin:u_regport.hold_addr[2]_reg/QN
cell spare_54_nor2_1   Y=address_1_0     A=address_1 B=pin:u_regport.hold_addr[0]_reg/QN
cell spare_54_nand2_0  Y=address_13_n    A=address_3_2 B=address_1_0
cell spare_54_inv_1    Y=address_13      A=address_13_n
# _19505_: access & hold_we
cell spare_54_nand2_1  Y=write_13_n      A=net:_19505_ B=address_13
# _19202_: access & ~hold_we, _19181_: ~rst
cell spare_56_nand2_0  Y=read_run_n      A=net:_19202_ B=net:_19181_
cell spare_56_nor2_0   Y=read_13         A=address_13_n B=read_run_n

# Sum clamp (bit 0)
# _24667_: ~(wave & positive clamp & ~rst), net1145: wave, _24839_: negative clamp
cell spare_20_nand2_0  Y=sum_negative_n  A=net:net1145 B=net:_24839_
cell spare_20_nand2_1  Y=sum_set         A=net:_24667_ B=sum_negative_n
cell spare_20_inv_1    Y=sum_set_n       A=sum_set

# Target clamp (bit 1)
# _14410_: ~positive clamp, _14308_: negative clamp, net1078: apply. The
# clamps come late in the cycle, so they are taken before their buffers and
# by the nearest cluster.
cell spare_34_muxsel_0 Y=target_negative_n A=net:_14308_
cell spare_34_nand2_0  Y=target_clamp    A=net:_14410_ B=target_negative_n
cell spare_34_nand2_1  Y=target_set_n    A=net:net1078 B=target_clamp

# Residual clamp (bit 2)
# net1048: residual_wide[39] == residual_wide[40], _23409_: bits 38:31 equal
# to bit 40, _45118_: update_shifted
cell spare_13_nand2_0  Y=residual_clamp  A=net:net1048 B=net:_23409_
cell spare_13_nand2_1  Y=residual_set_n  A=net:_45118_ B=residual_clamp

# Flag bits: s = set | (s & ~clear), cleared by the compute reset (net1114,
# net1117)
cell spare_54_muxsel_0 Y=sum_flag        A=sum_flag_n
cell spare_54_oai22_0  Y=sum_keep_n      A1=write_13_n A2=pin:u_regport.hold_wdata[0]_reg/QN B1=sum_flag B2=sum_flag
cell spare_54_aoi22_0  Y=sum_next        A1=sum_set_n A2=sum_keep_n B1=net:net1117 B2=net:net1117
cell spare_54_flop_0   QN=sum_flag_n     D=sum_next

cell spare_34_inv_0    Y=target_flag     A=target_flag_n
cell spare_34_oai22_0  Y=target_keep_n   A1=write_13_n A2=pin:u_regport.hold_wdata[1]_reg/QN B1=target_flag B2=target_flag
cell spare_34_aoi22_0  Y=target_next     A1=target_set_n A2=target_keep_n B1=net:net1117 B2=net:net1117
cell spare_34_flop_0   QN=target_flag_n  D=target_next

cell spare_56_inv_0    Y=residual_flag   A=residual_flag_n
cell spare_56_oai22_0  Y=residual_keep_n A1=write_13_n A2=pin:u_regport.hold_wdata[2]_reg/QN B1=residual_flag B2=residual_flag
cell spare_56_aoi22_0  Y=residual_next   A1=residual_set_n A2=residual_keep_n B1=net:net1114 B2=net:net1114
cell spare_56_flop_0   QN=residual_flag_n D=residual_next

# Read data: register 13 read 0 in release 1.1, so its bits are ORed in
cell spare_54_mux_0    Y=read_data_0     A1=read_13 A2=sum_flag B1=pin:u_regport.read_data[0]_reg/D B2=pin:u_regport.read_data[0]_reg/D
cell spare_34_mux_0    Y=read_data_1     A1=read_13 A2=target_flag B1=pin:u_regport.read_data[1]_reg/D B2=pin:u_regport.read_data[1]_reg/D
cell spare_56_mux_0    Y=read_data_2     A1=read_13 A2=residual_flag B1=pin:u_regport.read_data[2]_reg/D B2=pin:u_regport.read_data[2]_reg/D
move u_regport.read_data[0]_reg/D read_data_0
move u_regport.read_data[1]_reg/D read_data_1
move u_regport.read_data[2]_reg/D read_data_2

# Scan
scan spare_54_flop_0 nearest
scan spare_34_flop_0 nearest
scan spare_56_flop_0 nearest
