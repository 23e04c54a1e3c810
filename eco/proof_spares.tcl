# Neutral proof of the spare clusters

# Every splice below is a buffer or a pair of inversions, so the logic is
# unchanged and equivalence must prove it. Each cluster uses one spare of
# every kind. The nets come from make metal-eco-candidates, with at least
# 500 ps of setup and 35 ps of hold slack in every scene.

# North, under the media port (r4c1)
eco_splice_buffer spare_r4c1_buf_0/A _053006_ {u_media_port.media_wrdata\[161\]$_DFF_P_/D}
eco_splice_inverter_pair spare_r4c1_inv_0/A spare_r4c1_inv_1/A _053001_ {u_media_port.media_wrdata\[154\]$_DFF_P_/D}

eco_tie spare_r4c1_nand2_0/B high
eco_tie spare_r4c1_nor2_0/B low
eco_splice_inverter_pair spare_r4c1_nand2_0/A spare_r4c1_nor2_0/A _053003_ {u_media_port.media_wrdata\[158\]$_DFF_P_/D}

eco_tie spare_r4c1_aoi21_0/A2 high
eco_tie spare_r4c1_aoi21_0/B low
eco_tie spare_r4c1_oai21_0/A2 low
eco_tie spare_r4c1_oai21_0/B high
eco_splice_inverter_pair spare_r4c1_aoi21_0/A1 spare_r4c1_oai21_0/A1 _053015_ {u_media_port.media_wrdata\[172\]$_DFF_P_/D}

eco_tie spare_r4c1_ao22_0/A2 high
eco_tie spare_r4c1_ao22_0/B1 low
eco_tie spare_r4c1_ao22_0/B2 low
eco_splice_buffer spare_r4c1_ao22_0/A1 _053028_ {u_media_port.media_wrdata\[194\]$_DFF_P_/D}

eco_connect spare_r4c1_flop_0/D _045895_

# Centre, among the windows (r2c4)
eco_splice_buffer spare_r2c4_buf_0/A _025837_ _145145_/B1 _116705_/A
eco_splice_inverter_pair spare_r2c4_inv_0/A spare_r2c4_inv_1/A _073937_ {u_write_window.entry_slot\[83\]$_DFFE_PP_/D}

eco_tie spare_r2c4_nand2_0/B high
eco_tie spare_r2c4_nor2_0/B low
eco_splice_inverter_pair spare_r2c4_nand2_0/A spare_r2c4_nor2_0/A _073959_ {u_write_window.entry_slot\[77\]$_DFFE_PP_/D}

eco_tie spare_r2c4_aoi21_0/A2 high
eco_tie spare_r2c4_aoi21_0/B low
eco_tie spare_r2c4_oai21_0/A2 low
eco_tie spare_r2c4_oai21_0/B high
eco_splice_inverter_pair spare_r2c4_aoi21_0/A1 spare_r2c4_oai21_0/A1 _073763_ {u_write_window.entry_slot\[78\]$_DFFE_PP_/D}

eco_tie spare_r2c4_ao22_0/A2 high
eco_tie spare_r2c4_ao22_0/B1 low
eco_tie spare_r2c4_ao22_0/B2 low
eco_splice_buffer spare_r2c4_ao22_0/A1 _024469_ _145123_/B1 _096095_/A1

eco_connect spare_r2c4_flop_0/D _020333_

# South, by the host link (r0c8)
eco_splice_buffer spare_r0c8_buf_0/A _061061_ _141291_/B2 _141290_/A1
eco_splice_inverter_pair spare_r0c8_inv_0/A spare_r0c8_inv_1/A _053178_ _140742_/A1 _140735_/B1

eco_tie spare_r0c8_nand2_0/B high
eco_tie spare_r0c8_nor2_0/B low
eco_splice_inverter_pair spare_r0c8_nand2_0/A spare_r0c8_nor2_0/A _053179_ _140737_/B2 _140736_/A1

eco_tie spare_r0c8_aoi21_0/A2 high
eco_tie spare_r0c8_aoi21_0/B low
eco_tie spare_r0c8_oai21_0/A2 low
eco_tie spare_r0c8_oai21_0/B high
eco_splice_inverter_pair spare_r0c8_aoi21_0/A1 spare_r0c8_oai21_0/A1 _061057_ _141292_/A1 _141278_/B1

eco_tie spare_r0c8_ao22_0/A2 high
eco_tie spare_r0c8_ao22_0/B1 low
eco_tie spare_r0c8_ao22_0/B2 low
eco_splice_buffer spare_r0c8_ao22_0/A1 _069535_ _150506_/A1 _149835_/B1

eco_connect spare_r0c8_flop_0/D _052699_
