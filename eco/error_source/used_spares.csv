# used spares of release 1.3
spare,constant_inputs
spare_bank_c14_nand2_0,
spare_bank_c14_nand2_1,
spare_bank_c14_oai21_0,
spare_bank_c08_sdff_0,
spare_bank_c08_inv_0,
spare_bank_c08_aoi21_0,
spare_bank_c08_inv_1,
