# Neutral proof of the spare clusters

# Every splice below is a buffer or a pair of inversions, so the logic is
# unchanged and equivalence must prove it. Each cluster uses one spare of
# every kind. The nets come from make metal-eco-candidates on release 1.2's
# layout, with at least 415 ps of setup and 30 ps of hold slack in every
# scene. Release 1.1's proof used clusters r4c1, r2c4 and r0c8 of its own
# lattice, and stays in that release's commit.

# North, under the media port (r4c1)
eco_splice_buffer spare_r4c1_buf_0/A _049772_ {u_media_port.media_wrdata\[220\]$_DFF_P_/D}
eco_splice_inverter_pair spare_r4c1_inv_0/A spare_r4c1_inv_1/A _060711_ {u_media_port.media_wrdata\[241\]$_DFF_P_/D}

eco_tie spare_r4c1_nand2_0/B high
eco_tie spare_r4c1_nor2_0/B low
eco_splice_inverter_pair spare_r4c1_nand2_0/A spare_r4c1_nor2_0/A _060648_ {u_media_port.media_wrdata\[154\]$_DFF_P_/D}

eco_tie spare_r4c1_aoi21_0/A2 high
eco_tie spare_r4c1_aoi21_0/B low
eco_tie spare_r4c1_oai21_0/A2 low
eco_tie spare_r4c1_oai21_0/B high
eco_splice_inverter_pair spare_r4c1_aoi21_0/A1 spare_r4c1_oai21_0/A1 _060713_ {u_media_port.media_wrdata\[243\]$_DFF_P_/D}

eco_tie spare_r4c1_ao22_0/A2 high
eco_tie spare_r4c1_ao22_0/B1 low
eco_tie spare_r4c1_ao22_0/B2 low
eco_splice_buffer spare_r4c1_ao22_0/A1 _060715_ {u_media_port.media_wrdata\[245\]$_DFF_P_/D}

eco_connect spare_r4c1_flop_0/D net1568

# Centre, among the windows and the divider (r2c4)
eco_splice_buffer spare_r2c4_buf_0/A _029510_ remap10927/B1
eco_splice_inverter_pair spare_r2c4_inv_0/A spare_r2c4_inv_1/A _029140_ _092748_/B

eco_tie spare_r2c4_nand2_0/B high
eco_tie spare_r2c4_nor2_0/B low
eco_splice_inverter_pair spare_r2c4_nand2_0/A spare_r2c4_nor2_0/A _029505_ remap12751/B1

eco_tie spare_r2c4_aoi21_0/A2 high
eco_tie spare_r2c4_aoi21_0/B low
eco_tie spare_r2c4_oai21_0/A2 low
eco_tie spare_r2c4_oai21_0/B high
eco_splice_inverter_pair spare_r2c4_aoi21_0/A1 spare_r2c4_oai21_0/A1 _029490_ _111602_/A1

eco_tie spare_r2c4_ao22_0/A2 high
eco_tie spare_r2c4_ao22_0/B1 low
eco_tie spare_r2c4_ao22_0/B2 low
eco_splice_buffer spare_r2c4_ao22_0/A1 _028285_ _081530_/B

eco_connect spare_r2c4_flop_0/D _024283_

# South, by the line match (r0c7)
eco_splice_buffer spare_r0c7_buf_0/A _039484_ _093376_/B2 _093364_/A1
eco_splice_inverter_pair spare_r0c7_inv_0/A spare_r0c7_inv_1/A _049449_ _103309_/B2 _103298_/A1

eco_tie spare_r0c7_nand2_0/B high
eco_tie spare_r0c7_nor2_0/B low
eco_splice_inverter_pair spare_r0c7_nand2_0/A spare_r0c7_nor2_0/A _039467_ _093370_/B2 _093347_/A1

eco_tie spare_r0c7_aoi21_0/A2 high
eco_tie spare_r0c7_aoi21_0/B low
eco_tie spare_r0c7_oai21_0/A2 low
eco_tie spare_r0c7_oai21_0/B high
eco_splice_inverter_pair spare_r0c7_aoi21_0/A1 spare_r0c7_oai21_0/A1 _039423_ _093326_/B2 _093303_/A1

eco_tie spare_r0c7_ao22_0/A2 high
eco_tie spare_r0c7_ao22_0/B1 low
eco_tie spare_r0c7_ao22_0/B2 low
eco_splice_buffer spare_r0c7_ao22_0/A1 _039417_ _093320_/B2 _093297_/A1

eco_connect spare_r0c7_flop_0/D _038245_
