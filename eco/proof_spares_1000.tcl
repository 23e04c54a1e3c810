# Neutral proof of the spare clusters, 1000 MHz grade

# The spare names follow the lattice, but the nets and loads below are those
# of one layout, as make metal-eco-candidates GRADE=1000 SPARE_SETUP_PS=300
# listed them (at least 300 ps of setup and 30 ps of hold slack in every
# scene). Take them anew from the same three clusters whenever the layout is
# rebuilt.

# Splice the north cluster under the media port (r4c1)
eco_splice_buffer spare_r4c1_buf_0/A _053527_ {u_media_port.media_wrdata\[220\]$_DFF_P_/D}
eco_splice_inverter_pair spare_r4c1_inv_0/A spare_r4c1_inv_1/A _053504_ {u_media_port.media_wrdata\[69\]$_DFF_P_/D}

eco_tie spare_r4c1_nand2_0/B high
eco_tie spare_r4c1_nor2_0/B low
eco_splice_inverter_pair spare_r4c1_nand2_0/A spare_r4c1_nor2_0/A _053515_ {u_media_port.media_wrdata\[150\]$_DFF_P_/D}

eco_tie spare_r4c1_aoi21_0/A2 high
eco_tie spare_r4c1_aoi21_0/B low
eco_tie spare_r4c1_oai21_0/A2 low
eco_tie spare_r4c1_oai21_0/B high
eco_splice_inverter_pair spare_r4c1_aoi21_0/A1 spare_r4c1_oai21_0/A1 _053521_ {u_media_port.media_wrdata\[184\]$_DFF_P_/D}

eco_tie spare_r4c1_ao22_0/A2 high
eco_tie spare_r4c1_ao22_0/B1 low
eco_tie spare_r4c1_ao22_0/B2 low
eco_splice_buffer spare_r4c1_ao22_0/A1 _055875_ {u_media_port.media_wrdata\[130\]$_DFF_P_/D}

eco_connect spare_r4c1_flop_0/D _053806_

# Splice the centre cluster among the write window (r2c4)
eco_splice_buffer spare_r2c4_buf_0/A _034126_ {u_write_queue.sent_check$_DFF_P_/D}
eco_splice_inverter_pair spare_r2c4_inv_0/A spare_r2c4_inv_1/A _027070_ _120057_/B1

eco_tie spare_r2c4_nand2_0/B high
eco_tie spare_r2c4_nor2_0/B low
eco_splice_inverter_pair spare_r2c4_nand2_0/A spare_r2c4_nor2_0/A net3558 rebuffer3559/A

eco_tie spare_r2c4_aoi21_0/A2 high
eco_tie spare_r2c4_aoi21_0/B low
eco_tie spare_r2c4_oai21_0/A2 low
eco_tie spare_r2c4_oai21_0/B high
eco_splice_inverter_pair spare_r2c4_aoi21_0/A1 spare_r2c4_oai21_0/A1 _026439_ _078442_/A1 _078441_/B

eco_tie spare_r2c4_ao22_0/A2 high
eco_tie spare_r2c4_ao22_0/B1 low
eco_tie spare_r2c4_ao22_0/B2 low
eco_splice_buffer spare_r2c4_ao22_0/A1 _026688_ _090796_/A3 _078442_/B

eco_connect spare_r2c4_flop_0/D net17282

# Splice the south cluster by the line match (r0c6)
eco_splice_buffer spare_r0c6_buf_0/A _027429_ _100325_/B1
eco_splice_inverter_pair spare_r0c6_inv_0/A spare_r0c6_inv_1/A _026456_ _088681_/A1

eco_tie spare_r0c6_nand2_0/B high
eco_tie spare_r0c6_nor2_0/B low
eco_splice_inverter_pair spare_r0c6_nand2_0/A spare_r0c6_nor2_0/A _025516_ _088111_/B1

eco_tie spare_r0c6_aoi21_0/A2 high
eco_tie spare_r0c6_aoi21_0/B low
eco_tie spare_r0c6_oai21_0/A2 low
eco_tie spare_r0c6_oai21_0/B high
eco_splice_inverter_pair spare_r0c6_aoi21_0/A1 spare_r0c6_oai21_0/A1 _026455_ _089410_/A1

eco_tie spare_r0c6_ao22_0/A2 high
eco_tie spare_r0c6_ao22_0/B1 low
eco_tie spare_r0c6_ao22_0/B2 low
eco_splice_buffer spare_r0c6_ao22_0/A1 _026482_ _089177_/A1

eco_connect spare_r0c6_flop_0/D _028547_
