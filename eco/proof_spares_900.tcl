# Neutral proof of the spare clusters, 900 MHz grade

# The spare names follow the lattice, but the nets and loads below are those
# of one layout, as make metal-eco-candidates SPARE_SETUP_PS=400 listed them
# (at least 400 ps of setup and 30 ps of hold slack in every scene). Take
# them anew from the same three clusters whenever the layout is rebuilt.

# Splice the north cluster under the media port (r4c1)
eco_splice_buffer spare_r4c1_buf_0/A net17024 {u_media_port.media_wrdata\[140\]$_DFF_P_/D}
eco_splice_inverter_pair spare_r4c1_inv_0/A spare_r4c1_inv_1/A net16962 {u_media_port.media_wrdata\[150\]$_DFF_P_/D}

eco_tie spare_r4c1_nand2_0/B high
eco_tie spare_r4c1_nor2_0/B low
eco_splice_inverter_pair spare_r4c1_nand2_0/A spare_r4c1_nor2_0/A net17486 {u_media_port.media_wrdata\[179\]$_DFF_P_/D}

eco_tie spare_r4c1_aoi21_0/A2 high
eco_tie spare_r4c1_aoi21_0/B low
eco_tie spare_r4c1_oai21_0/A2 low
eco_tie spare_r4c1_oai21_0/B high
eco_splice_inverter_pair spare_r4c1_aoi21_0/A1 spare_r4c1_oai21_0/A1 net17585 {u_media_port.media_wrdata\[156\]$_DFF_P_/D}

eco_tie spare_r4c1_ao22_0/A2 high
eco_tie spare_r4c1_ao22_0/B1 low
eco_tie spare_r4c1_ao22_0/B2 low
eco_splice_buffer spare_r4c1_ao22_0/A1 net17054 {u_media_port.media_wrdata\[147\]$_DFF_P_/D}

eco_connect spare_r4c1_flop_0/D _055329_

# Splice the centre cluster by the write window and the line match (r2c4)
eco_splice_buffer spare_r2c4_buf_0/A _025488_ {u_write_queue.sent_check$_DFF_P_/D}
eco_splice_inverter_pair spare_r2c4_inv_0/A spare_r2c4_inv_1/A net6015 {u_line_match.write_ready\[47\]$_DFF_P_/D}

eco_tie spare_r2c4_nand2_0/B high
eco_tie spare_r2c4_nor2_0/B low
eco_splice_inverter_pair spare_r2c4_nand2_0/A spare_r2c4_nor2_0/A _027527_ _089059_/B _089057_/C

eco_tie spare_r2c4_aoi21_0/A2 high
eco_tie spare_r2c4_aoi21_0/B low
eco_tie spare_r2c4_oai21_0/A2 low
eco_tie spare_r2c4_oai21_0/B high
eco_splice_inverter_pair spare_r2c4_aoi21_0/A1 spare_r2c4_oai21_0/A1 net6176 {u_line_match.write_ready\[55\]$_DFF_P_/D}

eco_tie spare_r2c4_ao22_0/A2 high
eco_tie spare_r2c4_ao22_0/B1 low
eco_tie spare_r2c4_ao22_0/B2 low
eco_splice_buffer spare_r2c4_ao22_0/A1 _026268_ _106141_/A1

eco_connect spare_r2c4_flop_0/D _046982_

# Splice the south cluster by the host link (r0c6)
eco_splice_buffer spare_r0c6_buf_0/A _035407_ {u_host_link.hold_tag\[1\]$_DFFE_PP_/D}
eco_splice_inverter_pair spare_r0c6_inv_0/A spare_r0c6_inv_1/A _035413_ {u_host_link.hold_tag\[15\]$_DFFE_PP_/D}

eco_tie spare_r0c6_nand2_0/B high
eco_tie spare_r0c6_nor2_0/B low
eco_splice_inverter_pair spare_r0c6_nand2_0/A spare_r0c6_nor2_0/A _045435_ {u_host_link.hold_tag\[3\]$_DFFE_PP_/D}

eco_tie spare_r0c6_aoi21_0/A2 high
eco_tie spare_r0c6_aoi21_0/B low
eco_tie spare_r0c6_oai21_0/A2 low
eco_tie spare_r0c6_oai21_0/B high
eco_splice_inverter_pair spare_r0c6_aoi21_0/A1 spare_r0c6_oai21_0/A1 _035406_ {u_host_link.hold_tag\[0\]$_DFFE_PP_/D}

eco_tie spare_r0c6_ao22_0/A2 high
eco_tie spare_r0c6_ao22_0/B1 low
eco_tie spare_r0c6_ao22_0/B2 low
eco_splice_buffer spare_r0c6_ao22_0/A1 _045441_ {u_host_link.hold_tag\[14\]$_DFFE_PP_/D}

eco_connect spare_r0c6_flop_0/D net8700
