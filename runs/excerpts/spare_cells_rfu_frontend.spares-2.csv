# spare cells of build/signoff/rfu_frontend_spare_cells/layout/final.def (sha256 3580284dd7612284), written by signoff/own/spare_cells.py
name,cell,cluster,x_um,y_um,orientation
spare_frontend_c00_aoi21_0,AOI21x1_ASAP7_75t_R,c00,26.8920,79.5150,N
spare_frontend_c00_buf_0,BUFx2_ASAP7_75t_R,c00,28.3230,79.5150,N
spare_frontend_c00_inv_0,INVx1_ASAP7_75t_R,c00,24.9750,79.5150,N
spare_frontend_c00_inv_1,INVx1_ASAP7_75t_R,c00,25.1370,79.5150,N
spare_frontend_c00_nand2_0,NAND2x1_ASAP7_75t_R,c00,25.3800,79.5150,N
spare_frontend_c00_nand2_1,NAND2x1_ASAP7_75t_R,c00,25.7040,79.5150,N
spare_frontend_c00_nor2_0,NOR2x1_ASAP7_75t_R,c00,26.0280,79.5150,N
spare_frontend_c00_nor2_1,NOR2x1_ASAP7_75t_R,c00,26.5140,79.5150,N
spare_frontend_c00_oai21_0,OAI21x1_ASAP7_75t_R,c00,27.3240,79.5150,N
spare_frontend_c00_sdff_0,SDFHx1_ASAP7_75t_R,c00,23.8950,68.1750,N
spare_frontend_c00_sdff_1,SDFHx1_ASAP7_75t_R,c00,25.2450,68.1750,N
spare_frontend_c00_tielo_0,TIELOx1_ASAP7_75t_R,c00,26.2710,79.5150,N
spare_frontend_c00_xnor2_0,XNOR2x1_ASAP7_75t_R,c00,27.8640,79.5150,N
spare_frontend_c01_aoi21_0,AOI21x1_ASAP7_75t_R,c01,22.8420,43.8750,N
spare_frontend_c01_buf_0,BUFx2_ASAP7_75t_R,c01,24.2730,43.8750,N
spare_frontend_c01_inv_0,INVx1_ASAP7_75t_R,c01,20.9250,43.8750,N
spare_frontend_c01_inv_1,INVx1_ASAP7_75t_R,c01,21.0870,43.8750,N
spare_frontend_c01_nand2_0,NAND2x1_ASAP7_75t_R,c01,21.3300,43.8750,N
spare_frontend_c01_nand2_1,NAND2x1_ASAP7_75t_R,c01,21.6540,43.8750,N
spare_frontend_c01_nor2_0,NOR2x1_ASAP7_75t_R,c01,21.9780,43.8750,N
spare_frontend_c01_nor2_1,NOR2x1_ASAP7_75t_R,c01,22.4640,43.8750,N
spare_frontend_c01_oai21_0,OAI21x1_ASAP7_75t_R,c01,23.2740,43.8750,N
spare_frontend_c01_sdff_0,SDFHx1_ASAP7_75t_R,c01,21.5190,44.1450,FS
spare_frontend_c01_sdff_1,SDFHx1_ASAP7_75t_R,c01,22.8690,44.1450,FS
spare_frontend_c01_tielo_0,TIELOx1_ASAP7_75t_R,c01,22.2210,43.8750,N
spare_frontend_c01_xnor2_0,XNOR2x1_ASAP7_75t_R,c01,23.8140,43.8750,N
spare_frontend_c02_aoi21_0,AOI21x1_ASAP7_75t_R,c02,27.5940,117.0450,FS
spare_frontend_c02_buf_0,BUFx2_ASAP7_75t_R,c02,29.0250,117.0450,FS
spare_frontend_c02_inv_0,INVx1_ASAP7_75t_R,c02,25.6770,117.0450,FS
spare_frontend_c02_inv_1,INVx1_ASAP7_75t_R,c02,25.8390,117.0450,FS
spare_frontend_c02_nand2_0,NAND2x1_ASAP7_75t_R,c02,26.0820,117.0450,FS
spare_frontend_c02_nand2_1,NAND2x1_ASAP7_75t_R,c02,26.4060,117.0450,FS
spare_frontend_c02_nor2_0,NOR2x1_ASAP7_75t_R,c02,26.7300,117.0450,FS
spare_frontend_c02_nor2_1,NOR2x1_ASAP7_75t_R,c02,27.2160,117.0450,FS
spare_frontend_c02_oai21_0,OAI21x1_ASAP7_75t_R,c02,28.0260,117.0450,FS
spare_frontend_c02_sdff_0,SDFHx1_ASAP7_75t_R,c02,27.1350,116.7750,N
spare_frontend_c02_sdff_1,SDFHx1_ASAP7_75t_R,c02,28.4850,116.7750,N
spare_frontend_c02_tielo_0,TIELOx1_ASAP7_75t_R,c02,26.9730,117.0450,FS
spare_frontend_c02_xnor2_0,XNOR2x1_ASAP7_75t_R,c02,28.5660,117.0450,FS
spare_frontend_c03_aoi21_0,AOI21x1_ASAP7_75t_R,c03,57.9960,111.9150,N
spare_frontend_c03_buf_0,BUFx2_ASAP7_75t_R,c03,59.4270,111.9150,N
spare_frontend_c03_inv_0,INVx1_ASAP7_75t_R,c03,56.0790,111.9150,N
spare_frontend_c03_inv_1,INVx1_ASAP7_75t_R,c03,56.2410,111.9150,N
spare_frontend_c03_nand2_0,NAND2x1_ASAP7_75t_R,c03,56.4840,111.9150,N
spare_frontend_c03_nand2_1,NAND2x1_ASAP7_75t_R,c03,56.8080,111.9150,N
spare_frontend_c03_nor2_0,NOR2x1_ASAP7_75t_R,c03,57.1320,111.9150,N
spare_frontend_c03_nor2_1,NOR2x1_ASAP7_75t_R,c03,57.6180,111.9150,N
spare_frontend_c03_oai21_0,OAI21x1_ASAP7_75t_R,c03,58.4280,111.9150,N
spare_frontend_c03_sdff_0,SDFHx1_ASAP7_75t_R,c03,57.1050,112.1850,FS
spare_frontend_c03_sdff_1,SDFHx1_ASAP7_75t_R,c03,58.4550,112.1850,FS
spare_frontend_c03_tielo_0,TIELOx1_ASAP7_75t_R,c03,57.3750,111.9150,N
spare_frontend_c03_xnor2_0,XNOR2x1_ASAP7_75t_R,c03,58.9680,111.9150,N
spare_frontend_c04_aoi21_0,AOI21x1_ASAP7_75t_R,c04,17.0640,98.4150,N
spare_frontend_c04_buf_0,BUFx2_ASAP7_75t_R,c04,18.4950,98.4150,N
spare_frontend_c04_inv_0,INVx1_ASAP7_75t_R,c04,15.1470,98.4150,N
spare_frontend_c04_inv_1,INVx1_ASAP7_75t_R,c04,15.3090,98.4150,N
spare_frontend_c04_nand2_0,NAND2x1_ASAP7_75t_R,c04,15.5520,98.4150,N
spare_frontend_c04_nand2_1,NAND2x1_ASAP7_75t_R,c04,15.8760,98.4150,N
spare_frontend_c04_nor2_0,NOR2x1_ASAP7_75t_R,c04,16.2000,98.4150,N
spare_frontend_c04_nor2_1,NOR2x1_ASAP7_75t_R,c04,16.6860,98.4150,N
spare_frontend_c04_oai21_0,OAI21x1_ASAP7_75t_R,c04,17.4960,98.4150,N
spare_frontend_c04_sdff_0,SDFHx1_ASAP7_75t_R,c04,11.2050,98.4150,N
spare_frontend_c04_sdff_1,SDFHx1_ASAP7_75t_R,c04,12.5550,98.4150,N
spare_frontend_c04_tielo_0,TIELOx1_ASAP7_75t_R,c04,16.4430,98.4150,N
spare_frontend_c04_xnor2_0,XNOR2x1_ASAP7_75t_R,c04,18.0360,98.4150,N
spare_frontend_c05_aoi21_0,AOI21x1_ASAP7_75t_R,c05,60.2640,78.1650,FS
spare_frontend_c05_buf_0,BUFx2_ASAP7_75t_R,c05,61.6950,78.1650,FS
spare_frontend_c05_inv_0,INVx1_ASAP7_75t_R,c05,58.3470,78.1650,FS
spare_frontend_c05_inv_1,INVx1_ASAP7_75t_R,c05,58.5090,78.1650,FS
spare_frontend_c05_nand2_0,NAND2x1_ASAP7_75t_R,c05,58.7520,78.1650,FS
spare_frontend_c05_nand2_1,NAND2x1_ASAP7_75t_R,c05,59.0760,78.1650,FS
spare_frontend_c05_nor2_0,NOR2x1_ASAP7_75t_R,c05,59.4000,78.1650,FS
spare_frontend_c05_nor2_1,NOR2x1_ASAP7_75t_R,c05,59.8860,78.1650,FS
spare_frontend_c05_oai21_0,OAI21x1_ASAP7_75t_R,c05,60.6960,78.1650,FS
spare_frontend_c05_sdff_0,SDFHx1_ASAP7_75t_R,c05,59.3730,86.2650,FS
spare_frontend_c05_sdff_1,SDFHx1_ASAP7_75t_R,c05,60.7230,86.2650,FS
spare_frontend_c05_tielo_0,TIELOx1_ASAP7_75t_R,c05,59.6430,78.1650,FS
spare_frontend_c05_xnor2_0,XNOR2x1_ASAP7_75t_R,c05,61.2360,78.1650,FS
spare_frontend_c06_aoi21_0,AOI21x1_ASAP7_75t_R,c06,28.1340,90.8550,N
spare_frontend_c06_buf_0,BUFx2_ASAP7_75t_R,c06,29.5650,90.8550,N
spare_frontend_c06_inv_0,INVx1_ASAP7_75t_R,c06,26.2170,90.8550,N
spare_frontend_c06_inv_1,INVx1_ASAP7_75t_R,c06,26.3790,90.8550,N
spare_frontend_c06_nand2_0,NAND2x1_ASAP7_75t_R,c06,26.6220,90.8550,N
spare_frontend_c06_nand2_1,NAND2x1_ASAP7_75t_R,c06,26.9460,90.8550,N
spare_frontend_c06_nor2_0,NOR2x1_ASAP7_75t_R,c06,27.2700,90.8550,N
spare_frontend_c06_nor2_1,NOR2x1_ASAP7_75t_R,c06,27.7560,90.8550,N
spare_frontend_c06_oai21_0,OAI21x1_ASAP7_75t_R,c06,28.5660,90.8550,N
spare_frontend_c06_sdff_0,SDFHx1_ASAP7_75t_R,c06,26.0550,83.2950,N
spare_frontend_c06_sdff_1,SDFHx1_ASAP7_75t_R,c06,27.4050,83.2950,N
spare_frontend_c06_tielo_0,TIELOx1_ASAP7_75t_R,c06,27.5130,90.8550,N
spare_frontend_c06_xnor2_0,XNOR2x1_ASAP7_75t_R,c06,29.1060,90.8550,N
spare_frontend_c07_aoi21_0,AOI21x1_ASAP7_75t_R,c07,28.1340,92.4750,N
spare_frontend_c07_buf_0,BUFx2_ASAP7_75t_R,c07,29.5650,92.4750,N
spare_frontend_c07_inv_0,INVx1_ASAP7_75t_R,c07,26.2170,92.4750,N
spare_frontend_c07_inv_1,INVx1_ASAP7_75t_R,c07,26.3790,92.4750,N
spare_frontend_c07_nand2_0,NAND2x1_ASAP7_75t_R,c07,26.6220,92.4750,N
spare_frontend_c07_nand2_1,NAND2x1_ASAP7_75t_R,c07,26.9460,92.4750,N
spare_frontend_c07_nor2_0,NOR2x1_ASAP7_75t_R,c07,27.2700,92.4750,N
spare_frontend_c07_nor2_1,NOR2x1_ASAP7_75t_R,c07,27.7560,92.4750,N
spare_frontend_c07_oai21_0,OAI21x1_ASAP7_75t_R,c07,28.5660,92.4750,N
spare_frontend_c07_sdff_0,SDFHx1_ASAP7_75t_R,c07,20.8170,93.5550,N
spare_frontend_c07_sdff_1,SDFHx1_ASAP7_75t_R,c07,22.1670,93.5550,N
spare_frontend_c07_tielo_0,TIELOx1_ASAP7_75t_R,c07,27.5130,92.4750,N
spare_frontend_c07_xnor2_0,XNOR2x1_ASAP7_75t_R,c07,29.1060,92.4750,N
spare_frontend_c08_aoi21_0,AOI21x1_ASAP7_75t_R,c08,40.3920,98.1450,FS
spare_frontend_c08_buf_0,BUFx2_ASAP7_75t_R,c08,41.8230,98.1450,FS
spare_frontend_c08_inv_0,INVx1_ASAP7_75t_R,c08,38.4750,98.1450,FS
spare_frontend_c08_inv_1,INVx1_ASAP7_75t_R,c08,38.6370,98.1450,FS
spare_frontend_c08_nand2_0,NAND2x1_ASAP7_75t_R,c08,38.8800,98.1450,FS
spare_frontend_c08_nand2_1,NAND2x1_ASAP7_75t_R,c08,39.2040,98.1450,FS
spare_frontend_c08_nor2_0,NOR2x1_ASAP7_75t_R,c08,39.5280,98.1450,FS
spare_frontend_c08_nor2_1,NOR2x1_ASAP7_75t_R,c08,40.0140,98.1450,FS
spare_frontend_c08_oai21_0,OAI21x1_ASAP7_75t_R,c08,40.8240,98.1450,FS
spare_frontend_c08_sdff_0,SDFHx1_ASAP7_75t_R,c08,39.6090,103.5450,FS
spare_frontend_c08_sdff_1,SDFHx1_ASAP7_75t_R,c08,40.9590,103.5450,FS
spare_frontend_c08_tielo_0,TIELOx1_ASAP7_75t_R,c08,39.7710,98.1450,FS
spare_frontend_c08_xnor2_0,XNOR2x1_ASAP7_75t_R,c08,41.3640,98.1450,FS
spare_frontend_c09_aoi21_0,AOI21x1_ASAP7_75t_R,c09,57.4020,107.8650,FS
spare_frontend_c09_buf_0,BUFx2_ASAP7_75t_R,c09,58.8330,107.8650,FS
spare_frontend_c09_inv_0,INVx1_ASAP7_75t_R,c09,55.4850,107.8650,FS
spare_frontend_c09_inv_1,INVx1_ASAP7_75t_R,c09,55.6470,107.8650,FS
spare_frontend_c09_nand2_0,NAND2x1_ASAP7_75t_R,c09,55.8900,107.8650,FS
spare_frontend_c09_nand2_1,NAND2x1_ASAP7_75t_R,c09,56.2140,107.8650,FS
spare_frontend_c09_nor2_0,NOR2x1_ASAP7_75t_R,c09,56.5380,107.8650,FS
spare_frontend_c09_nor2_1,NOR2x1_ASAP7_75t_R,c09,57.0240,107.8650,FS
spare_frontend_c09_oai21_0,OAI21x1_ASAP7_75t_R,c09,57.8340,107.8650,FS
spare_frontend_c09_sdff_0,SDFHx1_ASAP7_75t_R,c09,56.5110,98.9550,N
spare_frontend_c09_sdff_1,SDFHx1_ASAP7_75t_R,c09,57.8610,98.9550,N
spare_frontend_c09_tielo_0,TIELOx1_ASAP7_75t_R,c09,56.7810,107.8650,FS
spare_frontend_c09_xnor2_0,XNOR2x1_ASAP7_75t_R,c09,58.3740,107.8650,FS
spare_frontend_c10_aoi21_0,AOI21x1_ASAP7_75t_R,c10,48.6540,100.8450,FS
spare_frontend_c10_buf_0,BUFx2_ASAP7_75t_R,c10,50.0850,100.8450,FS
spare_frontend_c10_inv_0,INVx1_ASAP7_75t_R,c10,46.7370,100.8450,FS
spare_frontend_c10_inv_1,INVx1_ASAP7_75t_R,c10,46.8990,100.8450,FS
spare_frontend_c10_nand2_0,NAND2x1_ASAP7_75t_R,c10,47.1420,100.8450,FS
spare_frontend_c10_nand2_1,NAND2x1_ASAP7_75t_R,c10,47.4660,100.8450,FS
spare_frontend_c10_nor2_0,NOR2x1_ASAP7_75t_R,c10,47.7900,100.8450,FS
spare_frontend_c10_nor2_1,NOR2x1_ASAP7_75t_R,c10,48.2760,100.8450,FS
spare_frontend_c10_oai21_0,OAI21x1_ASAP7_75t_R,c10,49.0860,100.8450,FS
spare_frontend_c10_sdff_0,SDFHx1_ASAP7_75t_R,c10,48.9510,103.0050,FS
spare_frontend_c10_sdff_1,SDFHx1_ASAP7_75t_R,c10,50.3010,103.0050,FS
spare_frontend_c10_tielo_0,TIELOx1_ASAP7_75t_R,c10,48.0330,100.8450,FS
spare_frontend_c10_xnor2_0,XNOR2x1_ASAP7_75t_R,c10,49.6260,100.8450,FS
spare_frontend_c11_aoi21_0,AOI21x1_ASAP7_75t_R,c11,22.8420,43.3350,N
spare_frontend_c11_buf_0,BUFx2_ASAP7_75t_R,c11,24.2730,43.3350,N
spare_frontend_c11_inv_0,INVx1_ASAP7_75t_R,c11,20.9250,43.3350,N
spare_frontend_c11_inv_1,INVx1_ASAP7_75t_R,c11,21.0870,43.3350,N
spare_frontend_c11_nand2_0,NAND2x1_ASAP7_75t_R,c11,21.3300,43.3350,N
spare_frontend_c11_nand2_1,NAND2x1_ASAP7_75t_R,c11,21.6540,43.3350,N
spare_frontend_c11_nor2_0,NOR2x1_ASAP7_75t_R,c11,21.9780,43.3350,N
spare_frontend_c11_nor2_1,NOR2x1_ASAP7_75t_R,c11,22.4640,43.3350,N
spare_frontend_c11_oai21_0,OAI21x1_ASAP7_75t_R,c11,23.2740,43.3350,N
spare_frontend_c11_sdff_0,SDFHx1_ASAP7_75t_R,c11,21.5190,43.6050,FS
spare_frontend_c11_sdff_1,SDFHx1_ASAP7_75t_R,c11,22.8690,43.6050,FS
spare_frontend_c11_tielo_0,TIELOx1_ASAP7_75t_R,c11,22.2210,43.3350,N
spare_frontend_c11_xnor2_0,XNOR2x1_ASAP7_75t_R,c11,23.8140,43.3350,N
spare_frontend_c12_aoi21_0,AOI21x1_ASAP7_75t_R,c12,55.3500,78.9750,N
spare_frontend_c12_buf_0,BUFx2_ASAP7_75t_R,c12,56.7810,78.9750,N
spare_frontend_c12_inv_0,INVx1_ASAP7_75t_R,c12,53.4330,78.9750,N
spare_frontend_c12_inv_1,INVx1_ASAP7_75t_R,c12,53.5950,78.9750,N
spare_frontend_c12_nand2_0,NAND2x1_ASAP7_75t_R,c12,53.8380,78.9750,N
spare_frontend_c12_nand2_1,NAND2x1_ASAP7_75t_R,c12,54.1620,78.9750,N
spare_frontend_c12_nor2_0,NOR2x1_ASAP7_75t_R,c12,54.4860,78.9750,N
spare_frontend_c12_nor2_1,NOR2x1_ASAP7_75t_R,c12,54.9720,78.9750,N
spare_frontend_c12_oai21_0,OAI21x1_ASAP7_75t_R,c12,55.7820,78.9750,N
spare_frontend_c12_sdff_0,SDFHx1_ASAP7_75t_R,c12,54.7830,86.2650,FS
spare_frontend_c12_sdff_1,SDFHx1_ASAP7_75t_R,c12,56.1330,86.2650,FS
spare_frontend_c12_tielo_0,TIELOx1_ASAP7_75t_R,c12,54.7290,78.9750,N
spare_frontend_c12_xnor2_0,XNOR2x1_ASAP7_75t_R,c12,56.3220,78.9750,N
spare_frontend_c13_aoi21_0,AOI21x1_ASAP7_75t_R,c13,9.4500,108.9450,FS
spare_frontend_c13_buf_0,BUFx2_ASAP7_75t_R,c13,10.8810,108.9450,FS
spare_frontend_c13_inv_0,INVx1_ASAP7_75t_R,c13,7.5330,108.9450,FS
spare_frontend_c13_inv_1,INVx1_ASAP7_75t_R,c13,7.6950,108.9450,FS
spare_frontend_c13_nand2_0,NAND2x1_ASAP7_75t_R,c13,7.9380,108.9450,FS
spare_frontend_c13_nand2_1,NAND2x1_ASAP7_75t_R,c13,8.2620,108.9450,FS
spare_frontend_c13_nor2_0,NOR2x1_ASAP7_75t_R,c13,8.5860,108.9450,FS
spare_frontend_c13_nor2_1,NOR2x1_ASAP7_75t_R,c13,9.0720,108.9450,FS
spare_frontend_c13_oai21_0,OAI21x1_ASAP7_75t_R,c13,9.8820,108.9450,FS
spare_frontend_c13_sdff_0,SDFHx1_ASAP7_75t_R,c13,9.6390,109.2150,N
spare_frontend_c13_sdff_1,SDFHx1_ASAP7_75t_R,c13,10.9890,109.2150,N
spare_frontend_c13_tielo_0,TIELOx1_ASAP7_75t_R,c13,8.8290,108.9450,FS
spare_frontend_c13_xnor2_0,XNOR2x1_ASAP7_75t_R,c13,10.4220,108.9450,FS
spare_frontend_c14_aoi21_0,AOI21x1_ASAP7_75t_R,c14,25.7040,45.2250,FS
spare_frontend_c14_buf_0,BUFx2_ASAP7_75t_R,c14,27.1350,45.2250,FS
spare_frontend_c14_inv_0,INVx1_ASAP7_75t_R,c14,23.7870,45.2250,FS
spare_frontend_c14_inv_1,INVx1_ASAP7_75t_R,c14,23.9490,45.2250,FS
spare_frontend_c14_nand2_0,NAND2x1_ASAP7_75t_R,c14,24.1920,45.2250,FS
spare_frontend_c14_nand2_1,NAND2x1_ASAP7_75t_R,c14,24.5160,45.2250,FS
spare_frontend_c14_nor2_0,NOR2x1_ASAP7_75t_R,c14,24.8400,45.2250,FS
spare_frontend_c14_nor2_1,NOR2x1_ASAP7_75t_R,c14,25.3260,45.2250,FS
spare_frontend_c14_oai21_0,OAI21x1_ASAP7_75t_R,c14,26.1360,45.2250,FS
spare_frontend_c14_sdff_0,SDFHx1_ASAP7_75t_R,c14,24.8130,45.4950,N
spare_frontend_c14_sdff_1,SDFHx1_ASAP7_75t_R,c14,26.1630,45.4950,N
spare_frontend_c14_tielo_0,TIELOx1_ASAP7_75t_R,c14,25.0830,45.2250,FS
spare_frontend_c14_xnor2_0,XNOR2x1_ASAP7_75t_R,c14,26.6760,45.2250,FS
spare_frontend_c15_aoi21_0,AOI21x1_ASAP7_75t_R,c15,34.8840,94.9050,FS
spare_frontend_c15_buf_0,BUFx2_ASAP7_75t_R,c15,36.3150,94.9050,FS
spare_frontend_c15_inv_0,INVx1_ASAP7_75t_R,c15,32.9670,94.9050,FS
spare_frontend_c15_inv_1,INVx1_ASAP7_75t_R,c15,33.1290,94.9050,FS
spare_frontend_c15_nand2_0,NAND2x1_ASAP7_75t_R,c15,33.3720,94.9050,FS
spare_frontend_c15_nand2_1,NAND2x1_ASAP7_75t_R,c15,33.6960,94.9050,FS
spare_frontend_c15_nor2_0,NOR2x1_ASAP7_75t_R,c15,34.0200,94.9050,FS
spare_frontend_c15_nor2_1,NOR2x1_ASAP7_75t_R,c15,34.5060,94.9050,FS
spare_frontend_c15_oai21_0,OAI21x1_ASAP7_75t_R,c15,35.3160,94.9050,FS
spare_frontend_c15_sdff_0,SDFHx1_ASAP7_75t_R,c15,33.8850,93.8250,FS
spare_frontend_c15_sdff_1,SDFHx1_ASAP7_75t_R,c15,35.2350,93.8250,FS
spare_frontend_c15_tielo_0,TIELOx1_ASAP7_75t_R,c15,34.2630,94.9050,FS
spare_frontend_c15_xnor2_0,XNOR2x1_ASAP7_75t_R,c15,35.8560,94.9050,FS
