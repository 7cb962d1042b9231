# spare cells of build/signoff/rfu_bank_spare_cells/layout/final.def (sha256 976928128a09e51c), written by signoff/own/spare_cells.py
name,cell,cluster,x_um,y_um,orientation
spare_bank_c00_aoi21_0,AOI21x1_ASAP7_75t_R,c00,61.8840,26.3250,FS
spare_bank_c00_buf_0,BUFx2_ASAP7_75t_R,c00,63.3150,26.3250,FS
spare_bank_c00_inv_0,INVx1_ASAP7_75t_R,c00,59.9670,26.3250,FS
spare_bank_c00_inv_1,INVx1_ASAP7_75t_R,c00,60.1290,26.3250,FS
spare_bank_c00_nand2_0,NAND2x1_ASAP7_75t_R,c00,60.3720,26.3250,FS
spare_bank_c00_nand2_1,NAND2x1_ASAP7_75t_R,c00,60.6960,26.3250,FS
spare_bank_c00_nor2_0,NOR2x1_ASAP7_75t_R,c00,61.0200,26.3250,FS
spare_bank_c00_nor2_1,NOR2x1_ASAP7_75t_R,c00,61.5060,26.3250,FS
spare_bank_c00_oai21_0,OAI21x1_ASAP7_75t_R,c00,62.3160,26.3250,FS
spare_bank_c00_sdff_0,SDFHx1_ASAP7_75t_R,c00,60.1830,32.2650,FS
spare_bank_c00_sdff_1,SDFHx1_ASAP7_75t_R,c00,61.5330,32.2650,FS
spare_bank_c00_tielo_0,TIELOx1_ASAP7_75t_R,c00,61.2630,26.3250,FS
spare_bank_c00_xnor2_0,XNOR2x1_ASAP7_75t_R,c00,62.8560,26.3250,FS
spare_bank_c01_aoi21_0,AOI21x1_ASAP7_75t_R,c01,106.0560,54.6750,N
spare_bank_c01_buf_0,BUFx2_ASAP7_75t_R,c01,107.4870,54.6750,N
spare_bank_c01_inv_0,INVx1_ASAP7_75t_R,c01,104.1390,54.6750,N
spare_bank_c01_inv_1,INVx1_ASAP7_75t_R,c01,104.3010,54.6750,N
spare_bank_c01_nand2_0,NAND2x1_ASAP7_75t_R,c01,104.5440,54.6750,N
spare_bank_c01_nand2_1,NAND2x1_ASAP7_75t_R,c01,104.8680,54.6750,N
spare_bank_c01_nor2_0,NOR2x1_ASAP7_75t_R,c01,105.1920,54.6750,N
spare_bank_c01_nor2_1,NOR2x1_ASAP7_75t_R,c01,105.6780,54.6750,N
spare_bank_c01_oai21_0,OAI21x1_ASAP7_75t_R,c01,106.4880,54.6750,N
spare_bank_c01_sdff_0,SDFHx1_ASAP7_75t_R,c01,105.0570,47.1150,N
spare_bank_c01_sdff_1,SDFHx1_ASAP7_75t_R,c01,106.4070,47.1150,N
spare_bank_c01_tielo_0,TIELOx1_ASAP7_75t_R,c01,105.4350,54.6750,N
spare_bank_c01_xnor2_0,XNOR2x1_ASAP7_75t_R,c01,107.0280,54.6750,N
spare_bank_c02_aoi21_0,AOI21x1_ASAP7_75t_R,c02,25.0020,59.8050,FS
spare_bank_c02_buf_0,BUFx2_ASAP7_75t_R,c02,26.4330,59.8050,FS
spare_bank_c02_inv_0,INVx1_ASAP7_75t_R,c02,23.0850,59.8050,FS
spare_bank_c02_inv_1,INVx1_ASAP7_75t_R,c02,23.2470,59.8050,FS
spare_bank_c02_nand2_0,NAND2x1_ASAP7_75t_R,c02,23.4900,59.8050,FS
spare_bank_c02_nand2_1,NAND2x1_ASAP7_75t_R,c02,23.8140,59.8050,FS
spare_bank_c02_nor2_0,NOR2x1_ASAP7_75t_R,c02,24.1380,59.8050,FS
spare_bank_c02_nor2_1,NOR2x1_ASAP7_75t_R,c02,24.6240,59.8050,FS
spare_bank_c02_oai21_0,OAI21x1_ASAP7_75t_R,c02,25.4340,59.8050,FS
spare_bank_c02_sdff_0,SDFHx1_ASAP7_75t_R,c02,23.5170,55.7550,N
spare_bank_c02_sdff_1,SDFHx1_ASAP7_75t_R,c02,24.8670,55.7550,N
spare_bank_c02_tielo_0,TIELOx1_ASAP7_75t_R,c02,24.3810,59.8050,FS
spare_bank_c02_xnor2_0,XNOR2x1_ASAP7_75t_R,c02,25.9740,59.8050,FS
spare_bank_c03_aoi21_0,AOI21x1_ASAP7_75t_R,c03,89.1540,12.2850,FS
spare_bank_c03_buf_0,BUFx2_ASAP7_75t_R,c03,90.5850,12.2850,FS
spare_bank_c03_inv_0,INVx1_ASAP7_75t_R,c03,87.2370,12.2850,FS
spare_bank_c03_inv_1,INVx1_ASAP7_75t_R,c03,87.3990,12.2850,FS
spare_bank_c03_nand2_0,NAND2x1_ASAP7_75t_R,c03,87.6420,12.2850,FS
spare_bank_c03_nand2_1,NAND2x1_ASAP7_75t_R,c03,87.9660,12.2850,FS
spare_bank_c03_nor2_0,NOR2x1_ASAP7_75t_R,c03,88.2900,12.2850,FS
spare_bank_c03_nor2_1,NOR2x1_ASAP7_75t_R,c03,88.7760,12.2850,FS
spare_bank_c03_oai21_0,OAI21x1_ASAP7_75t_R,c03,89.5860,12.2850,FS
spare_bank_c03_sdff_0,SDFHx1_ASAP7_75t_R,c03,88.2630,3.9150,N
spare_bank_c03_sdff_1,SDFHx1_ASAP7_75t_R,c03,89.6130,3.9150,N
spare_bank_c03_tielo_0,TIELOx1_ASAP7_75t_R,c03,88.5330,12.2850,FS
spare_bank_c03_xnor2_0,XNOR2x1_ASAP7_75t_R,c03,90.1260,12.2850,FS
spare_bank_c04_aoi21_0,AOI21x1_ASAP7_75t_R,c04,21.8700,8.2350,N
spare_bank_c04_buf_0,BUFx2_ASAP7_75t_R,c04,23.3010,8.2350,N
spare_bank_c04_inv_0,INVx1_ASAP7_75t_R,c04,19.9530,8.2350,N
spare_bank_c04_inv_1,INVx1_ASAP7_75t_R,c04,20.1150,8.2350,N
spare_bank_c04_nand2_0,NAND2x1_ASAP7_75t_R,c04,20.3580,8.2350,N
spare_bank_c04_nand2_1,NAND2x1_ASAP7_75t_R,c04,20.6820,8.2350,N
spare_bank_c04_nor2_0,NOR2x1_ASAP7_75t_R,c04,21.0060,8.2350,N
spare_bank_c04_nor2_1,NOR2x1_ASAP7_75t_R,c04,21.4920,8.2350,N
spare_bank_c04_oai21_0,OAI21x1_ASAP7_75t_R,c04,22.3020,8.2350,N
spare_bank_c04_sdff_0,SDFHx1_ASAP7_75t_R,c04,22.7610,6.6150,N
spare_bank_c04_sdff_1,SDFHx1_ASAP7_75t_R,c04,24.1110,6.6150,N
spare_bank_c04_tielo_0,TIELOx1_ASAP7_75t_R,c04,21.2490,8.2350,N
spare_bank_c04_xnor2_0,XNOR2x1_ASAP7_75t_R,c04,22.8420,8.2350,N
spare_bank_c05_aoi21_0,AOI21x1_ASAP7_75t_R,c05,70.4160,62.7750,N
spare_bank_c05_buf_0,BUFx2_ASAP7_75t_R,c05,71.8470,62.7750,N
spare_bank_c05_inv_0,INVx1_ASAP7_75t_R,c05,68.4990,62.7750,N
spare_bank_c05_inv_1,INVx1_ASAP7_75t_R,c05,68.6610,62.7750,N
spare_bank_c05_nand2_0,NAND2x1_ASAP7_75t_R,c05,68.9040,62.7750,N
spare_bank_c05_nand2_1,NAND2x1_ASAP7_75t_R,c05,69.2280,62.7750,N
spare_bank_c05_nor2_0,NOR2x1_ASAP7_75t_R,c05,69.5520,62.7750,N
spare_bank_c05_nor2_1,NOR2x1_ASAP7_75t_R,c05,70.0380,62.7750,N
spare_bank_c05_oai21_0,OAI21x1_ASAP7_75t_R,c05,70.8480,62.7750,N
spare_bank_c05_sdff_0,SDFHx1_ASAP7_75t_R,c05,69.5250,62.5050,FS
spare_bank_c05_sdff_1,SDFHx1_ASAP7_75t_R,c05,70.8750,62.5050,FS
spare_bank_c05_tielo_0,TIELOx1_ASAP7_75t_R,c05,69.7950,62.7750,N
spare_bank_c05_xnor2_0,XNOR2x1_ASAP7_75t_R,c05,71.3880,62.7750,N
spare_bank_c06_aoi21_0,AOI21x1_ASAP7_75t_R,c06,82.5660,24.4350,N
spare_bank_c06_buf_0,BUFx2_ASAP7_75t_R,c06,83.9970,24.4350,N
spare_bank_c06_inv_0,INVx1_ASAP7_75t_R,c06,80.6490,24.4350,N
spare_bank_c06_inv_1,INVx1_ASAP7_75t_R,c06,80.8110,24.4350,N
spare_bank_c06_nand2_0,NAND2x1_ASAP7_75t_R,c06,81.0540,24.4350,N
spare_bank_c06_nand2_1,NAND2x1_ASAP7_75t_R,c06,81.3780,24.4350,N
spare_bank_c06_nor2_0,NOR2x1_ASAP7_75t_R,c06,81.7020,24.4350,N
spare_bank_c06_nor2_1,NOR2x1_ASAP7_75t_R,c06,82.1880,24.4350,N
spare_bank_c06_oai21_0,OAI21x1_ASAP7_75t_R,c06,82.9980,24.4350,N
spare_bank_c06_sdff_0,SDFHx1_ASAP7_75t_R,c06,85.4550,32.8050,FS
spare_bank_c06_sdff_1,SDFHx1_ASAP7_75t_R,c06,86.8050,32.8050,FS
spare_bank_c06_tielo_0,TIELOx1_ASAP7_75t_R,c06,81.9450,24.4350,N
spare_bank_c06_xnor2_0,XNOR2x1_ASAP7_75t_R,c06,83.5380,24.4350,N
spare_bank_c07_aoi21_0,AOI21x1_ASAP7_75t_R,c07,11.2860,25.5150,N
spare_bank_c07_buf_0,BUFx2_ASAP7_75t_R,c07,12.7170,25.5150,N
spare_bank_c07_inv_0,INVx1_ASAP7_75t_R,c07,9.3690,25.5150,N
spare_bank_c07_inv_1,INVx1_ASAP7_75t_R,c07,9.5310,25.5150,N
spare_bank_c07_nand2_0,NAND2x1_ASAP7_75t_R,c07,9.7740,25.5150,N
spare_bank_c07_nand2_1,NAND2x1_ASAP7_75t_R,c07,10.0980,25.5150,N
spare_bank_c07_nor2_0,NOR2x1_ASAP7_75t_R,c07,10.4220,25.5150,N
spare_bank_c07_nor2_1,NOR2x1_ASAP7_75t_R,c07,10.9080,25.5150,N
spare_bank_c07_oai21_0,OAI21x1_ASAP7_75t_R,c07,11.7180,25.5150,N
spare_bank_c07_sdff_0,SDFHx1_ASAP7_75t_R,c07,16.4430,25.7850,FS
spare_bank_c07_sdff_1,SDFHx1_ASAP7_75t_R,c07,17.7930,25.7850,FS
spare_bank_c07_tielo_0,TIELOx1_ASAP7_75t_R,c07,10.6650,25.5150,N
spare_bank_c07_xnor2_0,XNOR2x1_ASAP7_75t_R,c07,12.2580,25.5150,N
spare_bank_c08_aoi21_0,AOI21x1_ASAP7_75t_R,c08,30.7800,43.8750,N
spare_bank_c08_buf_0,BUFx2_ASAP7_75t_R,c08,32.2110,43.8750,N
spare_bank_c08_inv_0,INVx1_ASAP7_75t_R,c08,28.8630,43.8750,N
spare_bank_c08_inv_1,INVx1_ASAP7_75t_R,c08,29.0250,43.8750,N
spare_bank_c08_nand2_0,NAND2x1_ASAP7_75t_R,c08,29.2680,43.8750,N
spare_bank_c08_nand2_1,NAND2x1_ASAP7_75t_R,c08,29.5920,43.8750,N
spare_bank_c08_nor2_0,NOR2x1_ASAP7_75t_R,c08,29.9160,43.8750,N
spare_bank_c08_nor2_1,NOR2x1_ASAP7_75t_R,c08,30.4020,43.8750,N
spare_bank_c08_oai21_0,OAI21x1_ASAP7_75t_R,c08,31.2120,43.8750,N
spare_bank_c08_sdff_0,SDFHx1_ASAP7_75t_R,c08,31.9410,39.2850,FS
spare_bank_c08_sdff_1,SDFHx1_ASAP7_75t_R,c08,33.2910,39.2850,FS
spare_bank_c08_tielo_0,TIELOx1_ASAP7_75t_R,c08,30.1590,43.8750,N
spare_bank_c08_xnor2_0,XNOR2x1_ASAP7_75t_R,c08,31.7520,43.8750,N
spare_bank_c09_aoi21_0,AOI21x1_ASAP7_75t_R,c09,102.2760,28.2150,N
spare_bank_c09_buf_0,BUFx2_ASAP7_75t_R,c09,103.7070,28.2150,N
spare_bank_c09_inv_0,INVx1_ASAP7_75t_R,c09,100.3590,28.2150,N
spare_bank_c09_inv_1,INVx1_ASAP7_75t_R,c09,100.5210,28.2150,N
spare_bank_c09_nand2_0,NAND2x1_ASAP7_75t_R,c09,100.7640,28.2150,N
spare_bank_c09_nand2_1,NAND2x1_ASAP7_75t_R,c09,101.0880,28.2150,N
spare_bank_c09_nor2_0,NOR2x1_ASAP7_75t_R,c09,101.4120,28.2150,N
spare_bank_c09_nor2_1,NOR2x1_ASAP7_75t_R,c09,101.8980,28.2150,N
spare_bank_c09_oai21_0,OAI21x1_ASAP7_75t_R,c09,102.7080,28.2150,N
spare_bank_c09_sdff_0,SDFHx1_ASAP7_75t_R,c09,103.5450,22.0050,FS
spare_bank_c09_sdff_1,SDFHx1_ASAP7_75t_R,c09,104.8950,22.0050,FS
spare_bank_c09_tielo_0,TIELOx1_ASAP7_75t_R,c09,101.6550,28.2150,N
spare_bank_c09_xnor2_0,XNOR2x1_ASAP7_75t_R,c09,103.2480,28.2150,N
spare_bank_c10_aoi21_0,AOI21x1_ASAP7_75t_R,c10,58.1040,4.7250,FS
spare_bank_c10_buf_0,BUFx2_ASAP7_75t_R,c10,59.5350,4.7250,FS
spare_bank_c10_inv_0,INVx1_ASAP7_75t_R,c10,56.1870,4.7250,FS
spare_bank_c10_inv_1,INVx1_ASAP7_75t_R,c10,56.3490,4.7250,FS
spare_bank_c10_nand2_0,NAND2x1_ASAP7_75t_R,c10,56.5920,4.7250,FS
spare_bank_c10_nand2_1,NAND2x1_ASAP7_75t_R,c10,56.9160,4.7250,FS
spare_bank_c10_nor2_0,NOR2x1_ASAP7_75t_R,c10,57.2400,4.7250,FS
spare_bank_c10_nor2_1,NOR2x1_ASAP7_75t_R,c10,57.7260,4.7250,FS
spare_bank_c10_oai21_0,OAI21x1_ASAP7_75t_R,c10,58.5360,4.7250,FS
spare_bank_c10_sdff_0,SDFHx1_ASAP7_75t_R,c10,50.0310,4.9950,N
spare_bank_c10_sdff_1,SDFHx1_ASAP7_75t_R,c10,51.3810,4.9950,N
spare_bank_c10_tielo_0,TIELOx1_ASAP7_75t_R,c10,57.4830,4.7250,FS
spare_bank_c10_xnor2_0,XNOR2x1_ASAP7_75t_R,c10,59.0760,4.7250,FS
spare_bank_c11_aoi21_0,AOI21x1_ASAP7_75t_R,c11,72.3600,12.8250,FS
spare_bank_c11_buf_0,BUFx2_ASAP7_75t_R,c11,73.7910,12.8250,FS
spare_bank_c11_inv_0,INVx1_ASAP7_75t_R,c11,70.4430,12.8250,FS
spare_bank_c11_inv_1,INVx1_ASAP7_75t_R,c11,70.6050,12.8250,FS
spare_bank_c11_nand2_0,NAND2x1_ASAP7_75t_R,c11,70.8480,12.8250,FS
spare_bank_c11_nand2_1,NAND2x1_ASAP7_75t_R,c11,71.1720,12.8250,FS
spare_bank_c11_nor2_0,NOR2x1_ASAP7_75t_R,c11,71.4960,12.8250,FS
spare_bank_c11_nor2_1,NOR2x1_ASAP7_75t_R,c11,71.9820,12.8250,FS
spare_bank_c11_oai21_0,OAI21x1_ASAP7_75t_R,c11,72.7920,12.8250,FS
spare_bank_c11_sdff_0,SDFHx1_ASAP7_75t_R,c11,71.7930,14.4450,FS
spare_bank_c11_sdff_1,SDFHx1_ASAP7_75t_R,c11,73.1430,14.4450,FS
spare_bank_c11_tielo_0,TIELOx1_ASAP7_75t_R,c11,71.7390,12.8250,FS
spare_bank_c11_xnor2_0,XNOR2x1_ASAP7_75t_R,c11,73.3320,12.8250,FS
spare_bank_c12_aoi21_0,AOI21x1_ASAP7_75t_R,c12,45.8460,18.7650,FS
spare_bank_c12_buf_0,BUFx2_ASAP7_75t_R,c12,47.2770,18.7650,FS
spare_bank_c12_inv_0,INVx1_ASAP7_75t_R,c12,43.9290,18.7650,FS
spare_bank_c12_inv_1,INVx1_ASAP7_75t_R,c12,44.0910,18.7650,FS
spare_bank_c12_nand2_0,NAND2x1_ASAP7_75t_R,c12,44.3340,18.7650,FS
spare_bank_c12_nand2_1,NAND2x1_ASAP7_75t_R,c12,44.6580,18.7650,FS
spare_bank_c12_nor2_0,NOR2x1_ASAP7_75t_R,c12,44.9820,18.7650,FS
spare_bank_c12_nor2_1,NOR2x1_ASAP7_75t_R,c12,45.4680,18.7650,FS
spare_bank_c12_oai21_0,OAI21x1_ASAP7_75t_R,c12,46.2780,18.7650,FS
spare_bank_c12_sdff_0,SDFHx1_ASAP7_75t_R,c12,40.3110,17.4150,N
spare_bank_c12_sdff_1,SDFHx1_ASAP7_75t_R,c12,41.6610,17.4150,N
spare_bank_c12_tielo_0,TIELOx1_ASAP7_75t_R,c12,45.2250,18.7650,FS
spare_bank_c12_xnor2_0,XNOR2x1_ASAP7_75t_R,c12,46.8180,18.7650,FS
spare_bank_c13_aoi21_0,AOI21x1_ASAP7_75t_R,c13,66.6900,34.1550,N
spare_bank_c13_buf_0,BUFx2_ASAP7_75t_R,c13,68.1210,34.1550,N
spare_bank_c13_inv_0,INVx1_ASAP7_75t_R,c13,64.7730,34.1550,N
spare_bank_c13_inv_1,INVx1_ASAP7_75t_R,c13,64.9350,34.1550,N
spare_bank_c13_nand2_0,NAND2x1_ASAP7_75t_R,c13,65.1780,34.1550,N
spare_bank_c13_nand2_1,NAND2x1_ASAP7_75t_R,c13,65.5020,34.1550,N
spare_bank_c13_nor2_0,NOR2x1_ASAP7_75t_R,c13,65.8260,34.1550,N
spare_bank_c13_nor2_1,NOR2x1_ASAP7_75t_R,c13,66.3120,34.1550,N
spare_bank_c13_oai21_0,OAI21x1_ASAP7_75t_R,c13,67.1220,34.1550,N
spare_bank_c13_sdff_0,SDFHx1_ASAP7_75t_R,c13,61.5330,39.0150,N
spare_bank_c13_sdff_1,SDFHx1_ASAP7_75t_R,c13,62.8830,39.0150,N
spare_bank_c13_tielo_0,TIELOx1_ASAP7_75t_R,c13,66.0690,34.1550,N
spare_bank_c13_xnor2_0,XNOR2x1_ASAP7_75t_R,c13,67.6620,34.1550,N
spare_bank_c14_aoi21_0,AOI21x1_ASAP7_75t_R,c14,31.3200,30.6450,FS
spare_bank_c14_buf_0,BUFx2_ASAP7_75t_R,c14,32.7510,30.6450,FS
spare_bank_c14_inv_0,INVx1_ASAP7_75t_R,c14,29.4030,30.6450,FS
spare_bank_c14_inv_1,INVx1_ASAP7_75t_R,c14,29.5650,30.6450,FS
spare_bank_c14_nand2_0,NAND2x1_ASAP7_75t_R,c14,29.8080,30.6450,FS
spare_bank_c14_nand2_1,NAND2x1_ASAP7_75t_R,c14,30.1320,30.6450,FS
spare_bank_c14_nor2_0,NOR2x1_ASAP7_75t_R,c14,30.4560,30.6450,FS
spare_bank_c14_nor2_1,NOR2x1_ASAP7_75t_R,c14,30.9420,30.6450,FS
spare_bank_c14_oai21_0,OAI21x1_ASAP7_75t_R,c14,31.7520,30.6450,FS
spare_bank_c14_sdff_0,SDFHx1_ASAP7_75t_R,c14,22.0590,34.4250,FS
spare_bank_c14_sdff_1,SDFHx1_ASAP7_75t_R,c14,23.4090,34.4250,FS
spare_bank_c14_tielo_0,TIELOx1_ASAP7_75t_R,c14,30.6990,30.6450,FS
spare_bank_c14_xnor2_0,XNOR2x1_ASAP7_75t_R,c14,32.2920,30.6450,FS
spare_bank_c15_aoi21_0,AOI21x1_ASAP7_75t_R,c15,32.1300,23.8950,N
spare_bank_c15_buf_0,BUFx2_ASAP7_75t_R,c15,33.5610,23.8950,N
spare_bank_c15_inv_0,INVx1_ASAP7_75t_R,c15,30.2130,23.8950,N
spare_bank_c15_inv_1,INVx1_ASAP7_75t_R,c15,30.3750,23.8950,N
spare_bank_c15_nand2_0,NAND2x1_ASAP7_75t_R,c15,30.6180,23.8950,N
spare_bank_c15_nand2_1,NAND2x1_ASAP7_75t_R,c15,30.9420,23.8950,N
spare_bank_c15_nor2_0,NOR2x1_ASAP7_75t_R,c15,31.2660,23.8950,N
spare_bank_c15_nor2_1,NOR2x1_ASAP7_75t_R,c15,31.7520,23.8950,N
spare_bank_c15_oai21_0,OAI21x1_ASAP7_75t_R,c15,32.5620,23.8950,N
spare_bank_c15_sdff_0,SDFHx1_ASAP7_75t_R,c15,28.8090,23.0850,FS
spare_bank_c15_sdff_1,SDFHx1_ASAP7_75t_R,c15,30.1590,23.0850,FS
spare_bank_c15_tielo_0,TIELOx1_ASAP7_75t_R,c15,31.5090,23.8950,N
spare_bank_c15_xnor2_0,XNOR2x1_ASAP7_75t_R,c15,33.1020,23.8950,N
spare_bank_c16_aoi21_0,AOI21x1_ASAP7_75t_R,c16,83.2140,16.0650,FS
spare_bank_c16_buf_0,BUFx2_ASAP7_75t_R,c16,84.6450,16.0650,FS
spare_bank_c16_inv_0,INVx1_ASAP7_75t_R,c16,81.2970,16.0650,FS
spare_bank_c16_inv_1,INVx1_ASAP7_75t_R,c16,81.4590,16.0650,FS
spare_bank_c16_nand2_0,NAND2x1_ASAP7_75t_R,c16,81.7020,16.0650,FS
spare_bank_c16_nand2_1,NAND2x1_ASAP7_75t_R,c16,82.0260,16.0650,FS
spare_bank_c16_nor2_0,NOR2x1_ASAP7_75t_R,c16,82.3500,16.0650,FS
spare_bank_c16_nor2_1,NOR2x1_ASAP7_75t_R,c16,82.8360,16.0650,FS
spare_bank_c16_oai21_0,OAI21x1_ASAP7_75t_R,c16,83.6460,16.0650,FS
spare_bank_c16_sdff_0,SDFHx1_ASAP7_75t_R,c16,82.3230,19.3050,FS
spare_bank_c16_sdff_1,SDFHx1_ASAP7_75t_R,c16,83.6730,19.3050,FS
spare_bank_c16_tielo_0,TIELOx1_ASAP7_75t_R,c16,82.5930,16.0650,FS
spare_bank_c16_xnor2_0,XNOR2x1_ASAP7_75t_R,c16,84.1860,16.0650,FS
spare_bank_c17_aoi21_0,AOI21x1_ASAP7_75t_R,c17,70.9560,34.4250,FS
spare_bank_c17_buf_0,BUFx2_ASAP7_75t_R,c17,72.3870,34.4250,FS
spare_bank_c17_inv_0,INVx1_ASAP7_75t_R,c17,69.0390,34.4250,FS
spare_bank_c17_inv_1,INVx1_ASAP7_75t_R,c17,69.2010,34.4250,FS
spare_bank_c17_nand2_0,NAND2x1_ASAP7_75t_R,c17,69.4440,34.4250,FS
spare_bank_c17_nand2_1,NAND2x1_ASAP7_75t_R,c17,69.7680,34.4250,FS
spare_bank_c17_nor2_0,NOR2x1_ASAP7_75t_R,c17,70.0920,34.4250,FS
spare_bank_c17_nor2_1,NOR2x1_ASAP7_75t_R,c17,70.5780,34.4250,FS
spare_bank_c17_oai21_0,OAI21x1_ASAP7_75t_R,c17,71.3880,34.4250,FS
spare_bank_c17_sdff_0,SDFHx1_ASAP7_75t_R,c17,74.1150,34.1550,N
spare_bank_c17_sdff_1,SDFHx1_ASAP7_75t_R,c17,75.4650,34.1550,N
spare_bank_c17_tielo_0,TIELOx1_ASAP7_75t_R,c17,70.3350,34.4250,FS
spare_bank_c17_xnor2_0,XNOR2x1_ASAP7_75t_R,c17,71.9280,34.4250,FS
spare_bank_c18_aoi21_0,AOI21x1_ASAP7_75t_R,c18,102.2220,30.3750,N
spare_bank_c18_buf_0,BUFx2_ASAP7_75t_R,c18,103.6530,30.3750,N
spare_bank_c18_inv_0,INVx1_ASAP7_75t_R,c18,100.3050,30.3750,N
spare_bank_c18_inv_1,INVx1_ASAP7_75t_R,c18,100.4670,30.3750,N
spare_bank_c18_nand2_0,NAND2x1_ASAP7_75t_R,c18,100.7100,30.3750,N
spare_bank_c18_nand2_1,NAND2x1_ASAP7_75t_R,c18,101.0340,30.3750,N
spare_bank_c18_nor2_0,NOR2x1_ASAP7_75t_R,c18,101.3580,30.3750,N
spare_bank_c18_nor2_1,NOR2x1_ASAP7_75t_R,c18,101.8440,30.3750,N
spare_bank_c18_oai21_0,OAI21x1_ASAP7_75t_R,c18,102.6540,30.3750,N
spare_bank_c18_sdff_0,SDFHx1_ASAP7_75t_R,c18,101.3310,41.9850,FS
spare_bank_c18_sdff_1,SDFHx1_ASAP7_75t_R,c18,102.6810,41.9850,FS
spare_bank_c18_tielo_0,TIELOx1_ASAP7_75t_R,c18,101.6010,30.3750,N
spare_bank_c18_xnor2_0,XNOR2x1_ASAP7_75t_R,c18,103.1940,30.3750,N
spare_bank_c19_aoi21_0,AOI21x1_ASAP7_75t_R,c19,34.0740,17.1450,FS
spare_bank_c19_buf_0,BUFx2_ASAP7_75t_R,c19,35.5050,17.1450,FS
spare_bank_c19_inv_0,INVx1_ASAP7_75t_R,c19,32.1570,17.1450,FS
spare_bank_c19_inv_1,INVx1_ASAP7_75t_R,c19,32.3190,17.1450,FS
spare_bank_c19_nand2_0,NAND2x1_ASAP7_75t_R,c19,32.5620,17.1450,FS
spare_bank_c19_nand2_1,NAND2x1_ASAP7_75t_R,c19,32.8860,17.1450,FS
spare_bank_c19_nor2_0,NOR2x1_ASAP7_75t_R,c19,33.2100,17.1450,FS
spare_bank_c19_nor2_1,NOR2x1_ASAP7_75t_R,c19,33.6960,17.1450,FS
spare_bank_c19_oai21_0,OAI21x1_ASAP7_75t_R,c19,34.5060,17.1450,FS
spare_bank_c19_sdff_0,SDFHx1_ASAP7_75t_R,c19,23.1930,16.8750,N
spare_bank_c19_sdff_1,SDFHx1_ASAP7_75t_R,c19,24.5430,16.8750,N
spare_bank_c19_tielo_0,TIELOx1_ASAP7_75t_R,c19,33.4530,17.1450,FS
spare_bank_c19_xnor2_0,XNOR2x1_ASAP7_75t_R,c19,35.0460,17.1450,FS
spare_bank_c20_aoi21_0,AOI21x1_ASAP7_75t_R,c20,69.0660,51.9750,N
spare_bank_c20_buf_0,BUFx2_ASAP7_75t_R,c20,70.4970,51.9750,N
spare_bank_c20_inv_0,INVx1_ASAP7_75t_R,c20,67.1490,51.9750,N
spare_bank_c20_inv_1,INVx1_ASAP7_75t_R,c20,67.3110,51.9750,N
spare_bank_c20_nand2_0,NAND2x1_ASAP7_75t_R,c20,67.5540,51.9750,N
spare_bank_c20_nand2_1,NAND2x1_ASAP7_75t_R,c20,67.8780,51.9750,N
spare_bank_c20_nor2_0,NOR2x1_ASAP7_75t_R,c20,68.2020,51.9750,N
spare_bank_c20_nor2_1,NOR2x1_ASAP7_75t_R,c20,68.6880,51.9750,N
spare_bank_c20_oai21_0,OAI21x1_ASAP7_75t_R,c20,69.4980,51.9750,N
spare_bank_c20_sdff_0,SDFHx1_ASAP7_75t_R,c20,74.0070,52.7850,FS
spare_bank_c20_sdff_1,SDFHx1_ASAP7_75t_R,c20,75.3570,52.7850,FS
spare_bank_c20_tielo_0,TIELOx1_ASAP7_75t_R,c20,68.4450,51.9750,N
spare_bank_c20_xnor2_0,XNOR2x1_ASAP7_75t_R,c20,70.0380,51.9750,N
spare_bank_c21_aoi21_0,AOI21x1_ASAP7_75t_R,c21,63.5580,61.6950,N
spare_bank_c21_buf_0,BUFx2_ASAP7_75t_R,c21,64.9890,61.6950,N
spare_bank_c21_inv_0,INVx1_ASAP7_75t_R,c21,61.6410,61.6950,N
spare_bank_c21_inv_1,INVx1_ASAP7_75t_R,c21,61.8030,61.6950,N
spare_bank_c21_nand2_0,NAND2x1_ASAP7_75t_R,c21,62.0460,61.6950,N
spare_bank_c21_nand2_1,NAND2x1_ASAP7_75t_R,c21,62.3700,61.6950,N
spare_bank_c21_nor2_0,NOR2x1_ASAP7_75t_R,c21,62.6940,61.6950,N
spare_bank_c21_nor2_1,NOR2x1_ASAP7_75t_R,c21,63.1800,61.6950,N
spare_bank_c21_oai21_0,OAI21x1_ASAP7_75t_R,c21,63.9900,61.6950,N
spare_bank_c21_sdff_0,SDFHx1_ASAP7_75t_R,c21,62.5590,52.5150,N
spare_bank_c21_sdff_1,SDFHx1_ASAP7_75t_R,c21,63.9090,52.5150,N
spare_bank_c21_tielo_0,TIELOx1_ASAP7_75t_R,c21,62.9370,61.6950,N
spare_bank_c21_xnor2_0,XNOR2x1_ASAP7_75t_R,c21,64.5300,61.6950,N
spare_bank_c22_aoi21_0,AOI21x1_ASAP7_75t_R,c22,103.0320,55.2150,N
spare_bank_c22_buf_0,BUFx2_ASAP7_75t_R,c22,104.4630,55.2150,N
spare_bank_c22_inv_0,INVx1_ASAP7_75t_R,c22,101.1150,55.2150,N
spare_bank_c22_inv_1,INVx1_ASAP7_75t_R,c22,101.2770,55.2150,N
spare_bank_c22_nand2_0,NAND2x1_ASAP7_75t_R,c22,101.5200,55.2150,N
spare_bank_c22_nand2_1,NAND2x1_ASAP7_75t_R,c22,101.8440,55.2150,N
spare_bank_c22_nor2_0,NOR2x1_ASAP7_75t_R,c22,102.1680,55.2150,N
spare_bank_c22_nor2_1,NOR2x1_ASAP7_75t_R,c22,102.6540,55.2150,N
spare_bank_c22_oai21_0,OAI21x1_ASAP7_75t_R,c22,103.4640,55.2150,N
spare_bank_c22_sdff_0,SDFHx1_ASAP7_75t_R,c22,102.1410,34.6950,N
spare_bank_c22_sdff_1,SDFHx1_ASAP7_75t_R,c22,103.4910,34.6950,N
spare_bank_c22_tielo_0,TIELOx1_ASAP7_75t_R,c22,102.4110,55.2150,N
spare_bank_c22_xnor2_0,XNOR2x1_ASAP7_75t_R,c22,104.0040,55.2150,N
spare_bank_c23_aoi21_0,AOI21x1_ASAP7_75t_R,c23,35.5860,61.9650,FS
spare_bank_c23_buf_0,BUFx2_ASAP7_75t_R,c23,37.0170,61.9650,FS
spare_bank_c23_inv_0,INVx1_ASAP7_75t_R,c23,33.6690,61.9650,FS
spare_bank_c23_inv_1,INVx1_ASAP7_75t_R,c23,33.8310,61.9650,FS
spare_bank_c23_nand2_0,NAND2x1_ASAP7_75t_R,c23,34.0740,61.9650,FS
spare_bank_c23_nand2_1,NAND2x1_ASAP7_75t_R,c23,34.3980,61.9650,FS
spare_bank_c23_nor2_0,NOR2x1_ASAP7_75t_R,c23,34.7220,61.9650,FS
spare_bank_c23_nor2_1,NOR2x1_ASAP7_75t_R,c23,35.2080,61.9650,FS
spare_bank_c23_oai21_0,OAI21x1_ASAP7_75t_R,c23,36.0180,61.9650,FS
spare_bank_c23_sdff_0,SDFHx1_ASAP7_75t_R,c23,34.8030,53.0550,N
spare_bank_c23_sdff_1,SDFHx1_ASAP7_75t_R,c23,36.1530,53.0550,N
spare_bank_c23_tielo_0,TIELOx1_ASAP7_75t_R,c23,34.9650,61.9650,FS
spare_bank_c23_xnor2_0,XNOR2x1_ASAP7_75t_R,c23,36.5580,61.9650,FS
spare_bank_c24_aoi21_0,AOI21x1_ASAP7_75t_R,c24,47.6280,30.3750,N
spare_bank_c24_buf_0,BUFx2_ASAP7_75t_R,c24,49.0590,30.3750,N
spare_bank_c24_inv_0,INVx1_ASAP7_75t_R,c24,45.7110,30.3750,N
spare_bank_c24_inv_1,INVx1_ASAP7_75t_R,c24,45.8730,30.3750,N
spare_bank_c24_nand2_0,NAND2x1_ASAP7_75t_R,c24,46.1160,30.3750,N
spare_bank_c24_nand2_1,NAND2x1_ASAP7_75t_R,c24,46.4400,30.3750,N
spare_bank_c24_nor2_0,NOR2x1_ASAP7_75t_R,c24,46.7640,30.3750,N
spare_bank_c24_nor2_1,NOR2x1_ASAP7_75t_R,c24,47.2500,30.3750,N
spare_bank_c24_oai21_0,OAI21x1_ASAP7_75t_R,c24,48.0600,30.3750,N
spare_bank_c24_sdff_0,SDFHx1_ASAP7_75t_R,c24,45.8730,31.4550,N
spare_bank_c24_sdff_1,SDFHx1_ASAP7_75t_R,c24,47.2230,31.4550,N
spare_bank_c24_tielo_0,TIELOx1_ASAP7_75t_R,c24,47.0070,30.3750,N
spare_bank_c24_xnor2_0,XNOR2x1_ASAP7_75t_R,c24,48.6000,30.3750,N
spare_bank_c25_aoi21_0,AOI21x1_ASAP7_75t_R,c25,88.7760,17.6850,FS
spare_bank_c25_buf_0,BUFx2_ASAP7_75t_R,c25,90.2070,17.6850,FS
spare_bank_c25_inv_0,INVx1_ASAP7_75t_R,c25,86.8590,17.6850,FS
spare_bank_c25_inv_1,INVx1_ASAP7_75t_R,c25,87.0210,17.6850,FS
spare_bank_c25_nand2_0,NAND2x1_ASAP7_75t_R,c25,87.2640,17.6850,FS
spare_bank_c25_nand2_1,NAND2x1_ASAP7_75t_R,c25,87.5880,17.6850,FS
spare_bank_c25_nor2_0,NOR2x1_ASAP7_75t_R,c25,87.9120,17.6850,FS
spare_bank_c25_nor2_1,NOR2x1_ASAP7_75t_R,c25,88.3980,17.6850,FS
spare_bank_c25_oai21_0,OAI21x1_ASAP7_75t_R,c25,89.2080,17.6850,FS
spare_bank_c25_sdff_0,SDFHx1_ASAP7_75t_R,c25,89.5050,26.5950,N
spare_bank_c25_sdff_1,SDFHx1_ASAP7_75t_R,c25,90.8550,26.5950,N
spare_bank_c25_tielo_0,TIELOx1_ASAP7_75t_R,c25,88.1550,17.6850,FS
spare_bank_c25_xnor2_0,XNOR2x1_ASAP7_75t_R,c25,89.7480,17.6850,FS
spare_bank_c26_aoi21_0,AOI21x1_ASAP7_75t_R,c26,76.6800,10.1250,FS
spare_bank_c26_buf_0,BUFx2_ASAP7_75t_R,c26,78.1110,10.1250,FS
spare_bank_c26_inv_0,INVx1_ASAP7_75t_R,c26,74.7630,10.1250,FS
spare_bank_c26_inv_1,INVx1_ASAP7_75t_R,c26,74.9250,10.1250,FS
spare_bank_c26_nand2_0,NAND2x1_ASAP7_75t_R,c26,75.1680,10.1250,FS
spare_bank_c26_nand2_1,NAND2x1_ASAP7_75t_R,c26,75.4920,10.1250,FS
spare_bank_c26_nor2_0,NOR2x1_ASAP7_75t_R,c26,75.8160,10.1250,FS
spare_bank_c26_nor2_1,NOR2x1_ASAP7_75t_R,c26,76.3020,10.1250,FS
spare_bank_c26_oai21_0,OAI21x1_ASAP7_75t_R,c26,77.1120,10.1250,FS
spare_bank_c26_sdff_0,SDFHx1_ASAP7_75t_R,c26,76.8690,3.9150,N
spare_bank_c26_sdff_1,SDFHx1_ASAP7_75t_R,c26,78.2190,3.9150,N
spare_bank_c26_tielo_0,TIELOx1_ASAP7_75t_R,c26,76.0590,10.1250,FS
spare_bank_c26_xnor2_0,XNOR2x1_ASAP7_75t_R,c26,77.6520,10.1250,FS
spare_bank_c27_aoi21_0,AOI21x1_ASAP7_75t_R,c27,99.3060,15.5250,FS
spare_bank_c27_buf_0,BUFx2_ASAP7_75t_R,c27,100.7370,15.5250,FS
spare_bank_c27_inv_0,INVx1_ASAP7_75t_R,c27,97.3890,15.5250,FS
spare_bank_c27_inv_1,INVx1_ASAP7_75t_R,c27,97.5510,15.5250,FS
spare_bank_c27_nand2_0,NAND2x1_ASAP7_75t_R,c27,97.7940,15.5250,FS
spare_bank_c27_nand2_1,NAND2x1_ASAP7_75t_R,c27,98.1180,15.5250,FS
spare_bank_c27_nor2_0,NOR2x1_ASAP7_75t_R,c27,98.4420,15.5250,FS
spare_bank_c27_nor2_1,NOR2x1_ASAP7_75t_R,c27,98.9280,15.5250,FS
spare_bank_c27_oai21_0,OAI21x1_ASAP7_75t_R,c27,99.7380,15.5250,FS
spare_bank_c27_sdff_0,SDFHx1_ASAP7_75t_R,c27,99.0090,10.3950,N
spare_bank_c27_sdff_1,SDFHx1_ASAP7_75t_R,c27,100.3590,10.3950,N
spare_bank_c27_tielo_0,TIELOx1_ASAP7_75t_R,c27,98.6850,15.5250,FS
spare_bank_c27_xnor2_0,XNOR2x1_ASAP7_75t_R,c27,100.2780,15.5250,FS
spare_bank_c28_aoi21_0,AOI21x1_ASAP7_75t_R,c28,48.6000,24.9750,N
spare_bank_c28_buf_0,BUFx2_ASAP7_75t_R,c28,50.0310,24.9750,N
spare_bank_c28_inv_0,INVx1_ASAP7_75t_R,c28,46.6830,24.9750,N
spare_bank_c28_inv_1,INVx1_ASAP7_75t_R,c28,46.8450,24.9750,N
spare_bank_c28_nand2_0,NAND2x1_ASAP7_75t_R,c28,47.0880,24.9750,N
spare_bank_c28_nand2_1,NAND2x1_ASAP7_75t_R,c28,47.4120,24.9750,N
spare_bank_c28_nor2_0,NOR2x1_ASAP7_75t_R,c28,47.7360,24.9750,N
spare_bank_c28_nor2_1,NOR2x1_ASAP7_75t_R,c28,48.2220,24.9750,N
spare_bank_c28_oai21_0,OAI21x1_ASAP7_75t_R,c28,49.0320,24.9750,N
spare_bank_c28_sdff_0,SDFHx1_ASAP7_75t_R,c28,45.8730,22.0050,FS
spare_bank_c28_sdff_1,SDFHx1_ASAP7_75t_R,c28,47.2230,22.0050,FS
spare_bank_c28_tielo_0,TIELOx1_ASAP7_75t_R,c28,47.9790,24.9750,N
spare_bank_c28_xnor2_0,XNOR2x1_ASAP7_75t_R,c28,49.5720,24.9750,N
spare_bank_c29_aoi21_0,AOI21x1_ASAP7_75t_R,c29,65.3400,16.3350,N
spare_bank_c29_buf_0,BUFx2_ASAP7_75t_R,c29,66.7710,16.3350,N
spare_bank_c29_inv_0,INVx1_ASAP7_75t_R,c29,63.4230,16.3350,N
spare_bank_c29_inv_1,INVx1_ASAP7_75t_R,c29,63.5850,16.3350,N
spare_bank_c29_nand2_0,NAND2x1_ASAP7_75t_R,c29,63.8280,16.3350,N
spare_bank_c29_nand2_1,NAND2x1_ASAP7_75t_R,c29,64.1520,16.3350,N
spare_bank_c29_nor2_0,NOR2x1_ASAP7_75t_R,c29,64.4760,16.3350,N
spare_bank_c29_nor2_1,NOR2x1_ASAP7_75t_R,c29,64.9620,16.3350,N
spare_bank_c29_oai21_0,OAI21x1_ASAP7_75t_R,c29,65.7720,16.3350,N
spare_bank_c29_sdff_0,SDFHx1_ASAP7_75t_R,c29,63.8550,9.3150,N
spare_bank_c29_sdff_1,SDFHx1_ASAP7_75t_R,c29,65.2050,9.3150,N
spare_bank_c29_tielo_0,TIELOx1_ASAP7_75t_R,c29,64.7190,16.3350,N
spare_bank_c29_xnor2_0,XNOR2x1_ASAP7_75t_R,c29,66.3120,16.3350,N
spare_bank_c30_aoi21_0,AOI21x1_ASAP7_75t_R,c30,26.1900,62.7750,N
spare_bank_c30_buf_0,BUFx2_ASAP7_75t_R,c30,27.6210,62.7750,N
spare_bank_c30_inv_0,INVx1_ASAP7_75t_R,c30,24.2730,62.7750,N
spare_bank_c30_inv_1,INVx1_ASAP7_75t_R,c30,24.4350,62.7750,N
spare_bank_c30_nand2_0,NAND2x1_ASAP7_75t_R,c30,24.6780,62.7750,N
spare_bank_c30_nand2_1,NAND2x1_ASAP7_75t_R,c30,25.0020,62.7750,N
spare_bank_c30_nor2_0,NOR2x1_ASAP7_75t_R,c30,25.3260,62.7750,N
spare_bank_c30_nor2_1,NOR2x1_ASAP7_75t_R,c30,25.8120,62.7750,N
spare_bank_c30_oai21_0,OAI21x1_ASAP7_75t_R,c30,26.6220,62.7750,N
spare_bank_c30_sdff_0,SDFHx1_ASAP7_75t_R,c30,25.2990,43.3350,N
spare_bank_c30_sdff_1,SDFHx1_ASAP7_75t_R,c30,26.6490,43.3350,N
spare_bank_c30_tielo_0,TIELOx1_ASAP7_75t_R,c30,25.5690,62.7750,N
spare_bank_c30_xnor2_0,XNOR2x1_ASAP7_75t_R,c30,27.1620,62.7750,N
spare_bank_c31_aoi21_0,AOI21x1_ASAP7_75t_R,c31,32.1300,8.7750,N
spare_bank_c31_buf_0,BUFx2_ASAP7_75t_R,c31,33.5610,8.7750,N
spare_bank_c31_inv_0,INVx1_ASAP7_75t_R,c31,30.2130,8.7750,N
spare_bank_c31_inv_1,INVx1_ASAP7_75t_R,c31,30.3750,8.7750,N
spare_bank_c31_nand2_0,NAND2x1_ASAP7_75t_R,c31,30.6180,8.7750,N
spare_bank_c31_nand2_1,NAND2x1_ASAP7_75t_R,c31,30.9420,8.7750,N
spare_bank_c31_nor2_0,NOR2x1_ASAP7_75t_R,c31,31.2660,8.7750,N
spare_bank_c31_nor2_1,NOR2x1_ASAP7_75t_R,c31,31.7520,8.7750,N
spare_bank_c31_oai21_0,OAI21x1_ASAP7_75t_R,c31,32.5620,8.7750,N
spare_bank_c31_sdff_0,SDFHx1_ASAP7_75t_R,c31,31.8870,8.2350,N
spare_bank_c31_sdff_1,SDFHx1_ASAP7_75t_R,c31,33.2370,8.2350,N
spare_bank_c31_tielo_0,TIELOx1_ASAP7_75t_R,c31,31.5090,8.7750,N
spare_bank_c31_xnor2_0,XNOR2x1_ASAP7_75t_R,c31,33.1020,8.7750,N
spare_bank_c32_aoi21_0,AOI21x1_ASAP7_75t_R,c32,61.7220,17.4150,N
spare_bank_c32_buf_0,BUFx2_ASAP7_75t_R,c32,63.1530,17.4150,N
spare_bank_c32_inv_0,INVx1_ASAP7_75t_R,c32,59.8050,17.4150,N
spare_bank_c32_inv_1,INVx1_ASAP7_75t_R,c32,59.9670,17.4150,N
spare_bank_c32_nand2_0,NAND2x1_ASAP7_75t_R,c32,60.2100,17.4150,N
spare_bank_c32_nand2_1,NAND2x1_ASAP7_75t_R,c32,60.5340,17.4150,N
spare_bank_c32_nor2_0,NOR2x1_ASAP7_75t_R,c32,60.8580,17.4150,N
spare_bank_c32_nor2_1,NOR2x1_ASAP7_75t_R,c32,61.3440,17.4150,N
spare_bank_c32_oai21_0,OAI21x1_ASAP7_75t_R,c32,62.1540,17.4150,N
spare_bank_c32_sdff_0,SDFHx1_ASAP7_75t_R,c32,61.3710,21.1950,N
spare_bank_c32_sdff_1,SDFHx1_ASAP7_75t_R,c32,62.7210,21.1950,N
spare_bank_c32_tielo_0,TIELOx1_ASAP7_75t_R,c32,61.1010,17.4150,N
spare_bank_c32_xnor2_0,XNOR2x1_ASAP7_75t_R,c32,62.6940,17.4150,N
