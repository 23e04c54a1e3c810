# Neutral proof of the spare clusters, tall derivative

# The spare names follow the lattice, but the nets and loads below are those
# of one layout, as make metal-eco-candidates OUTLINE=tall SPARE_SETUP_PS=400
# listed them (at least 400 ps of setup and 30 ps of hold slack in every
# scene). Take them anew from the same three clusters whenever the layout is
# rebuilt.

# Splice the north cluster by the partition state and the read window (r8c2)
eco_splice_buffer spare_r8c2_buf_0/A _029496_ _107845_/A
eco_splice_inverter_pair spare_r8c2_inv_0/A spare_r8c2_inv_1/A _029497_ _112748_/A

eco_tie spare_r8c2_nand2_0/B high
eco_tie spare_r8c2_nor2_0/B low
eco_splice_inverter_pair spare_r8c2_nand2_0/A spare_r8c2_nor2_0/A _048407_ _100496_/A

eco_tie spare_r8c2_aoi21_0/A2 high
eco_tie spare_r8c2_aoi21_0/B low
eco_tie spare_r8c2_oai21_0/A2 low
eco_tie spare_r8c2_oai21_0/B high
eco_splice_inverter_pair spare_r8c2_aoi21_0/A1 spare_r8c2_oai21_0/A1 _030490_ _109047_/B

eco_tie spare_r8c2_ao22_0/A2 high
eco_tie spare_r8c2_ao22_0/B1 low
eco_tie spare_r8c2_ao22_0/B2 low
eco_splice_buffer spare_r8c2_ao22_0/A1 _029437_ _100494_/B

eco_connect spare_r8c2_flop_0/D _044936_

# Splice the centre cluster by the windows and the queue macros (r4c2)
eco_splice_buffer spare_r4c2_buf_0/A net10145 rebuffer10146/A
eco_splice_inverter_pair spare_r4c2_inv_0/A spare_r4c2_inv_1/A net10147 rebuffer10148/A

eco_tie spare_r4c2_nand2_0/B high
eco_tie spare_r4c2_nor2_0/B low
eco_splice_inverter_pair spare_r4c2_nand2_0/A spare_r4c2_nor2_0/A _006925_ _120538_/A2

eco_tie spare_r4c2_aoi21_0/A2 high
eco_tie spare_r4c2_aoi21_0/B low
eco_tie spare_r4c2_oai21_0/A2 low
eco_tie spare_r4c2_oai21_0/B high
eco_splice_inverter_pair spare_r4c2_aoi21_0/A1 spare_r4c2_oai21_0/A1 _006973_ _120480_/B2

eco_tie spare_r4c2_ao22_0/A2 high
eco_tie spare_r4c2_ao22_0/B1 low
eco_tie spare_r4c2_ao22_0/B2 low
eco_splice_buffer spare_r4c2_ao22_0/A1 _055033_ rebuffer5998/A

eco_connect spare_r4c2_flop_0/D net10544

# Splice the south cluster in the line match (r0c2)
eco_splice_buffer spare_r0c2_buf_0/A _023184_ _085769_/B1
eco_splice_inverter_pair spare_r0c2_inv_0/A spare_r0c2_inv_1/A _023185_ _085771_/B1

eco_tie spare_r0c2_nand2_0/B high
eco_tie spare_r0c2_nor2_0/B low
eco_splice_inverter_pair spare_r0c2_nand2_0/A spare_r0c2_nor2_0/A _023186_ _085765_/B1

eco_tie spare_r0c2_aoi21_0/A2 high
eco_tie spare_r0c2_aoi21_0/B low
eco_tie spare_r0c2_oai21_0/A2 low
eco_tie spare_r0c2_oai21_0/B high
eco_splice_inverter_pair spare_r0c2_aoi21_0/A1 spare_r0c2_oai21_0/A1 _023187_ _085767_/B1

eco_tie spare_r0c2_ao22_0/A2 high
eco_tie spare_r0c2_ao22_0/B1 low
eco_tie spare_r0c2_ao22_0/B2 low
eco_splice_buffer spare_r0c2_ao22_0/A1 _023248_ _085541_/B1

eco_connect spare_r0c2_flop_0/D net11762
