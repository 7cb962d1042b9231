# spare cells of build/signoff/rfu_top_spare_cells/layout/final.def (sha256 4425c1491f915def), written by signoff/own/spare_cells.py
name,cell,cluster,x_um,y_um,orientation
spare_top_c00_aoi21_0,AOI21x1_ASAP7_75t_R,c00,196.1280,108.1350,N
spare_top_c00_buf_0,BUFx2_ASAP7_75t_R,c00,197.5590,108.1350,N
spare_top_c00_inv_0,INVx1_ASAP7_75t_R,c00,194.2110,108.1350,N
spare_top_c00_inv_1,INVx1_ASAP7_75t_R,c00,194.3730,108.1350,N
spare_top_c00_nand2_0,NAND2x1_ASAP7_75t_R,c00,194.6160,108.1350,N
spare_top_c00_nand2_1,NAND2x1_ASAP7_75t_R,c00,194.9400,108.1350,N
spare_top_c00_nor2_0,NOR2x1_ASAP7_75t_R,c00,195.2640,108.1350,N
spare_top_c00_nor2_1,NOR2x1_ASAP7_75t_R,c00,195.7500,108.1350,N
spare_top_c00_oai21_0,OAI21x1_ASAP7_75t_R,c00,196.5600,108.1350,N
spare_top_c00_sdff_0,SDFHx1_ASAP7_75t_R,c00,195.2370,106.7850,FS
spare_top_c00_sdff_1,SDFHx1_ASAP7_75t_R,c00,196.5870,106.7850,FS
spare_top_c00_tielo_0,TIELOx1_ASAP7_75t_R,c00,195.5070,108.1350,N
spare_top_c00_xnor2_0,XNOR2x1_ASAP7_75t_R,c00,197.1000,108.1350,N
spare_top_c01_aoi21_0,AOI21x1_ASAP7_75t_R,c01,79.2180,80.0550,N
spare_top_c01_buf_0,BUFx2_ASAP7_75t_R,c01,80.6490,80.0550,N
spare_top_c01_inv_0,INVx1_ASAP7_75t_R,c01,77.3010,80.0550,N
spare_top_c01_inv_1,INVx1_ASAP7_75t_R,c01,77.4630,80.0550,N
spare_top_c01_nand2_0,NAND2x1_ASAP7_75t_R,c01,77.7060,80.0550,N
spare_top_c01_nand2_1,NAND2x1_ASAP7_75t_R,c01,78.0300,80.0550,N
spare_top_c01_nor2_0,NOR2x1_ASAP7_75t_R,c01,78.3540,80.0550,N
spare_top_c01_nor2_1,NOR2x1_ASAP7_75t_R,c01,78.8400,80.0550,N
spare_top_c01_oai21_0,OAI21x1_ASAP7_75t_R,c01,79.6500,80.0550,N
spare_top_c01_sdff_0,SDFHx1_ASAP7_75t_R,c01,78.3270,80.3250,FS
spare_top_c01_sdff_1,SDFHx1_ASAP7_75t_R,c01,79.6770,80.3250,FS
spare_top_c01_tielo_0,TIELOx1_ASAP7_75t_R,c01,78.5970,80.0550,N
spare_top_c01_xnor2_0,XNOR2x1_ASAP7_75t_R,c01,80.1900,80.0550,N
spare_top_c02_aoi21_0,AOI21x1_ASAP7_75t_R,c02,285.1740,91.1250,FS
spare_top_c02_buf_0,BUFx2_ASAP7_75t_R,c02,286.6050,91.1250,FS
spare_top_c02_inv_0,INVx1_ASAP7_75t_R,c02,283.2570,91.1250,FS
spare_top_c02_inv_1,INVx1_ASAP7_75t_R,c02,283.4190,91.1250,FS
spare_top_c02_nand2_0,NAND2x1_ASAP7_75t_R,c02,283.6620,91.1250,FS
spare_top_c02_nand2_1,NAND2x1_ASAP7_75t_R,c02,283.9860,91.1250,FS
spare_top_c02_nor2_0,NOR2x1_ASAP7_75t_R,c02,284.3100,91.1250,FS
spare_top_c02_nor2_1,NOR2x1_ASAP7_75t_R,c02,284.7960,91.1250,FS
spare_top_c02_oai21_0,OAI21x1_ASAP7_75t_R,c02,285.6060,91.1250,FS
spare_top_c02_sdff_0,SDFHx1_ASAP7_75t_R,c02,284.4990,91.3950,N
spare_top_c02_sdff_1,SDFHx1_ASAP7_75t_R,c02,285.8490,91.3950,N
spare_top_c02_tielo_0,TIELOx1_ASAP7_75t_R,c02,284.5530,91.1250,FS
spare_top_c02_xnor2_0,XNOR2x1_ASAP7_75t_R,c02,286.1460,91.1250,FS
spare_top_c03_aoi21_0,AOI21x1_ASAP7_75t_R,c03,127.6560,120.8250,FS
spare_top_c03_buf_0,BUFx2_ASAP7_75t_R,c03,129.0870,120.8250,FS
spare_top_c03_inv_0,INVx1_ASAP7_75t_R,c03,125.7390,120.8250,FS
spare_top_c03_inv_1,INVx1_ASAP7_75t_R,c03,125.9010,120.8250,FS
spare_top_c03_nand2_0,NAND2x1_ASAP7_75t_R,c03,126.1440,120.8250,FS
spare_top_c03_nand2_1,NAND2x1_ASAP7_75t_R,c03,126.4680,120.8250,FS
spare_top_c03_nor2_0,NOR2x1_ASAP7_75t_R,c03,126.7920,120.8250,FS
spare_top_c03_nor2_1,NOR2x1_ASAP7_75t_R,c03,127.2780,120.8250,FS
spare_top_c03_oai21_0,OAI21x1_ASAP7_75t_R,c03,128.0880,120.8250,FS
spare_top_c03_sdff_0,SDFHx1_ASAP7_75t_R,c03,126.7650,121.0950,N
spare_top_c03_sdff_1,SDFHx1_ASAP7_75t_R,c03,128.1150,121.0950,N
spare_top_c03_tielo_0,TIELOx1_ASAP7_75t_R,c03,127.0350,120.8250,FS
spare_top_c03_xnor2_0,XNOR2x1_ASAP7_75t_R,c03,128.6280,120.8250,FS
spare_top_c04_aoi21_0,AOI21x1_ASAP7_75t_R,c04,236.4120,121.3650,FS
spare_top_c04_buf_0,BUFx2_ASAP7_75t_R,c04,237.8430,121.3650,FS
spare_top_c04_inv_0,INVx1_ASAP7_75t_R,c04,234.4950,121.3650,FS
spare_top_c04_inv_1,INVx1_ASAP7_75t_R,c04,234.6570,121.3650,FS
spare_top_c04_nand2_0,NAND2x1_ASAP7_75t_R,c04,234.9000,121.3650,FS
spare_top_c04_nand2_1,NAND2x1_ASAP7_75t_R,c04,235.2240,121.3650,FS
spare_top_c04_nor2_0,NOR2x1_ASAP7_75t_R,c04,235.5480,121.3650,FS
spare_top_c04_nor2_1,NOR2x1_ASAP7_75t_R,c04,236.0340,121.3650,FS
spare_top_c04_oai21_0,OAI21x1_ASAP7_75t_R,c04,236.8440,121.3650,FS
spare_top_c04_sdff_0,SDFHx1_ASAP7_75t_R,c04,235.5210,121.0950,N
spare_top_c04_sdff_1,SDFHx1_ASAP7_75t_R,c04,236.8710,121.0950,N
spare_top_c04_tielo_0,TIELOx1_ASAP7_75t_R,c04,235.7910,121.3650,FS
spare_top_c04_xnor2_0,XNOR2x1_ASAP7_75t_R,c04,237.3840,121.3650,FS
spare_top_c05_aoi21_0,AOI21x1_ASAP7_75t_R,c05,235.4400,80.5950,N
spare_top_c05_buf_0,BUFx2_ASAP7_75t_R,c05,236.8710,80.5950,N
spare_top_c05_inv_0,INVx1_ASAP7_75t_R,c05,233.5230,80.5950,N
spare_top_c05_inv_1,INVx1_ASAP7_75t_R,c05,233.6850,80.5950,N
spare_top_c05_nand2_0,NAND2x1_ASAP7_75t_R,c05,233.9280,80.5950,N
spare_top_c05_nand2_1,NAND2x1_ASAP7_75t_R,c05,234.2520,80.5950,N
spare_top_c05_nor2_0,NOR2x1_ASAP7_75t_R,c05,234.5760,80.5950,N
spare_top_c05_nor2_1,NOR2x1_ASAP7_75t_R,c05,235.0620,80.5950,N
spare_top_c05_oai21_0,OAI21x1_ASAP7_75t_R,c05,235.8720,80.5950,N
spare_top_c05_sdff_0,SDFHx1_ASAP7_75t_R,c05,234.5490,80.3250,FS
spare_top_c05_sdff_1,SDFHx1_ASAP7_75t_R,c05,235.8990,80.3250,FS
spare_top_c05_tielo_0,TIELOx1_ASAP7_75t_R,c05,234.8190,80.5950,N
spare_top_c05_xnor2_0,XNOR2x1_ASAP7_75t_R,c05,236.4120,80.5950,N
spare_top_c06_aoi21_0,AOI21x1_ASAP7_75t_R,c06,130.6800,80.8650,FS
spare_top_c06_buf_0,BUFx2_ASAP7_75t_R,c06,132.1110,80.8650,FS
spare_top_c06_inv_0,INVx1_ASAP7_75t_R,c06,128.7630,80.8650,FS
spare_top_c06_inv_1,INVx1_ASAP7_75t_R,c06,128.9250,80.8650,FS
spare_top_c06_nand2_0,NAND2x1_ASAP7_75t_R,c06,129.1680,80.8650,FS
spare_top_c06_nand2_1,NAND2x1_ASAP7_75t_R,c06,129.4920,80.8650,FS
spare_top_c06_nor2_0,NOR2x1_ASAP7_75t_R,c06,129.8160,80.8650,FS
spare_top_c06_nor2_1,NOR2x1_ASAP7_75t_R,c06,130.3020,80.8650,FS
spare_top_c06_oai21_0,OAI21x1_ASAP7_75t_R,c06,131.1120,80.8650,FS
spare_top_c06_sdff_0,SDFHx1_ASAP7_75t_R,c06,129.7890,80.5950,N
spare_top_c06_sdff_1,SDFHx1_ASAP7_75t_R,c06,131.1390,80.5950,N
spare_top_c06_tielo_0,TIELOx1_ASAP7_75t_R,c06,130.0590,80.8650,FS
spare_top_c06_xnor2_0,XNOR2x1_ASAP7_75t_R,c06,131.6520,80.8650,FS
spare_top_c07_aoi21_0,AOI21x1_ASAP7_75t_R,c07,278.2080,108.9450,FS
spare_top_c07_buf_0,BUFx2_ASAP7_75t_R,c07,279.6390,108.9450,FS
spare_top_c07_inv_0,INVx1_ASAP7_75t_R,c07,276.2910,108.9450,FS
spare_top_c07_inv_1,INVx1_ASAP7_75t_R,c07,276.4530,108.9450,FS
spare_top_c07_nand2_0,NAND2x1_ASAP7_75t_R,c07,276.6960,108.9450,FS
spare_top_c07_nand2_1,NAND2x1_ASAP7_75t_R,c07,277.0200,108.9450,FS
spare_top_c07_nor2_0,NOR2x1_ASAP7_75t_R,c07,277.3440,108.9450,FS
spare_top_c07_nor2_1,NOR2x1_ASAP7_75t_R,c07,277.8300,108.9450,FS
spare_top_c07_oai21_0,OAI21x1_ASAP7_75t_R,c07,278.6400,108.9450,FS
spare_top_c07_sdff_0,SDFHx1_ASAP7_75t_R,c07,277.3170,108.4050,FS
spare_top_c07_sdff_1,SDFHx1_ASAP7_75t_R,c07,278.6670,108.4050,FS
spare_top_c07_tielo_0,TIELOx1_ASAP7_75t_R,c07,277.5870,108.9450,FS
spare_top_c07_xnor2_0,XNOR2x1_ASAP7_75t_R,c07,279.1800,108.9450,FS
spare_top_c08_aoi21_0,AOI21x1_ASAP7_75t_R,c08,101.5200,119.7450,FS
spare_top_c08_buf_0,BUFx2_ASAP7_75t_R,c08,102.9510,119.7450,FS
spare_top_c08_inv_0,INVx1_ASAP7_75t_R,c08,99.6030,119.7450,FS
spare_top_c08_inv_1,INVx1_ASAP7_75t_R,c08,99.7650,119.7450,FS
spare_top_c08_nand2_0,NAND2x1_ASAP7_75t_R,c08,100.0080,119.7450,FS
spare_top_c08_nand2_1,NAND2x1_ASAP7_75t_R,c08,100.3320,119.7450,FS
spare_top_c08_nor2_0,NOR2x1_ASAP7_75t_R,c08,100.6560,119.7450,FS
spare_top_c08_nor2_1,NOR2x1_ASAP7_75t_R,c08,101.1420,119.7450,FS
spare_top_c08_oai21_0,OAI21x1_ASAP7_75t_R,c08,101.9520,119.7450,FS
spare_top_c08_sdff_0,SDFHx1_ASAP7_75t_R,c08,101.0610,119.4750,N
spare_top_c08_sdff_1,SDFHx1_ASAP7_75t_R,c08,102.4110,119.4750,N
spare_top_c08_tielo_0,TIELOx1_ASAP7_75t_R,c08,100.8990,119.7450,FS
spare_top_c08_xnor2_0,XNOR2x1_ASAP7_75t_R,c08,102.4920,119.7450,FS
spare_top_c09_aoi21_0,AOI21x1_ASAP7_75t_R,c09,115.6140,87.3450,FS
spare_top_c09_buf_0,BUFx2_ASAP7_75t_R,c09,117.0450,87.3450,FS
spare_top_c09_inv_0,INVx1_ASAP7_75t_R,c09,113.6970,87.3450,FS
spare_top_c09_inv_1,INVx1_ASAP7_75t_R,c09,113.8590,87.3450,FS
spare_top_c09_nand2_0,NAND2x1_ASAP7_75t_R,c09,114.1020,87.3450,FS
spare_top_c09_nand2_1,NAND2x1_ASAP7_75t_R,c09,114.4260,87.3450,FS
spare_top_c09_nor2_0,NOR2x1_ASAP7_75t_R,c09,114.7500,87.3450,FS
spare_top_c09_nor2_1,NOR2x1_ASAP7_75t_R,c09,115.2360,87.3450,FS
spare_top_c09_oai21_0,OAI21x1_ASAP7_75t_R,c09,116.0460,87.3450,FS
spare_top_c09_sdff_0,SDFHx1_ASAP7_75t_R,c09,114.3990,87.6150,N
spare_top_c09_sdff_1,SDFHx1_ASAP7_75t_R,c09,115.7490,87.6150,N
spare_top_c09_tielo_0,TIELOx1_ASAP7_75t_R,c09,114.9930,87.3450,FS
spare_top_c09_xnor2_0,XNOR2x1_ASAP7_75t_R,c09,116.5860,87.3450,FS
spare_top_c10_aoi21_0,AOI21x1_ASAP7_75t_R,c10,156.3840,98.9550,N
spare_top_c10_buf_0,BUFx2_ASAP7_75t_R,c10,157.8150,98.9550,N
spare_top_c10_inv_0,INVx1_ASAP7_75t_R,c10,154.4670,98.9550,N
spare_top_c10_inv_1,INVx1_ASAP7_75t_R,c10,154.6290,98.9550,N
spare_top_c10_nand2_0,NAND2x1_ASAP7_75t_R,c10,154.8720,98.9550,N
spare_top_c10_nand2_1,NAND2x1_ASAP7_75t_R,c10,155.1960,98.9550,N
spare_top_c10_nor2_0,NOR2x1_ASAP7_75t_R,c10,155.5200,98.9550,N
spare_top_c10_nor2_1,NOR2x1_ASAP7_75t_R,c10,156.0060,98.9550,N
spare_top_c10_oai21_0,OAI21x1_ASAP7_75t_R,c10,156.8160,98.9550,N
spare_top_c10_sdff_0,SDFHx1_ASAP7_75t_R,c10,155.4930,99.2250,FS
spare_top_c10_sdff_1,SDFHx1_ASAP7_75t_R,c10,156.8430,99.2250,FS
spare_top_c10_tielo_0,TIELOx1_ASAP7_75t_R,c10,155.7630,98.9550,N
spare_top_c10_xnor2_0,XNOR2x1_ASAP7_75t_R,c10,157.3560,98.9550,N
spare_top_c11_aoi21_0,AOI21x1_ASAP7_75t_R,c11,208.8180,108.6750,N
spare_top_c11_buf_0,BUFx2_ASAP7_75t_R,c11,210.2490,108.6750,N
spare_top_c11_inv_0,INVx1_ASAP7_75t_R,c11,206.9010,108.6750,N
spare_top_c11_inv_1,INVx1_ASAP7_75t_R,c11,207.0630,108.6750,N
spare_top_c11_nand2_0,NAND2x1_ASAP7_75t_R,c11,207.3060,108.6750,N
spare_top_c11_nand2_1,NAND2x1_ASAP7_75t_R,c11,207.6300,108.6750,N
spare_top_c11_nor2_0,NOR2x1_ASAP7_75t_R,c11,207.9540,108.6750,N
spare_top_c11_nor2_1,NOR2x1_ASAP7_75t_R,c11,208.4400,108.6750,N
spare_top_c11_oai21_0,OAI21x1_ASAP7_75t_R,c11,209.2500,108.6750,N
spare_top_c11_sdff_0,SDFHx1_ASAP7_75t_R,c11,207.9270,109.7550,N
spare_top_c11_sdff_1,SDFHx1_ASAP7_75t_R,c11,209.2770,109.7550,N
spare_top_c11_tielo_0,TIELOx1_ASAP7_75t_R,c11,208.1970,108.6750,N
spare_top_c11_xnor2_0,XNOR2x1_ASAP7_75t_R,c11,209.7900,108.6750,N
spare_top_c12_aoi21_0,AOI21x1_ASAP7_75t_R,c12,287.2800,109.7550,N
spare_top_c12_buf_0,BUFx2_ASAP7_75t_R,c12,288.7110,109.7550,N
spare_top_c12_inv_0,INVx1_ASAP7_75t_R,c12,285.3630,109.7550,N
spare_top_c12_inv_1,INVx1_ASAP7_75t_R,c12,285.5250,109.7550,N
spare_top_c12_nand2_0,NAND2x1_ASAP7_75t_R,c12,285.7680,109.7550,N
spare_top_c12_nand2_1,NAND2x1_ASAP7_75t_R,c12,286.0920,109.7550,N
spare_top_c12_nor2_0,NOR2x1_ASAP7_75t_R,c12,286.4160,109.7550,N
spare_top_c12_nor2_1,NOR2x1_ASAP7_75t_R,c12,286.9020,109.7550,N
spare_top_c12_oai21_0,OAI21x1_ASAP7_75t_R,c12,287.7120,109.7550,N
spare_top_c12_sdff_0,SDFHx1_ASAP7_75t_R,c12,286.3890,110.2950,N
spare_top_c12_sdff_1,SDFHx1_ASAP7_75t_R,c12,287.7390,110.2950,N
spare_top_c12_tielo_0,TIELOx1_ASAP7_75t_R,c12,286.6590,109.7550,N
spare_top_c12_xnor2_0,XNOR2x1_ASAP7_75t_R,c12,288.2520,109.7550,N
spare_top_c13_aoi21_0,AOI21x1_ASAP7_75t_R,c13,233.1180,108.9450,FS
spare_top_c13_buf_0,BUFx2_ASAP7_75t_R,c13,234.5490,108.9450,FS
spare_top_c13_inv_0,INVx1_ASAP7_75t_R,c13,231.2010,108.9450,FS
spare_top_c13_inv_1,INVx1_ASAP7_75t_R,c13,231.3630,108.9450,FS
spare_top_c13_nand2_0,NAND2x1_ASAP7_75t_R,c13,231.6060,108.9450,FS
spare_top_c13_nand2_1,NAND2x1_ASAP7_75t_R,c13,231.9300,108.9450,FS
spare_top_c13_nor2_0,NOR2x1_ASAP7_75t_R,c13,232.2540,108.9450,FS
spare_top_c13_nor2_1,NOR2x1_ASAP7_75t_R,c13,232.7400,108.9450,FS
spare_top_c13_oai21_0,OAI21x1_ASAP7_75t_R,c13,233.5500,108.9450,FS
spare_top_c13_sdff_0,SDFHx1_ASAP7_75t_R,c13,231.4710,111.1050,FS
spare_top_c13_sdff_1,SDFHx1_ASAP7_75t_R,c13,232.8210,111.1050,FS
spare_top_c13_tielo_0,TIELOx1_ASAP7_75t_R,c13,232.4970,108.9450,FS
spare_top_c13_xnor2_0,XNOR2x1_ASAP7_75t_R,c13,234.0900,108.9450,FS
spare_top_c14_aoi21_0,AOI21x1_ASAP7_75t_R,c14,207.0900,80.5950,N
spare_top_c14_buf_0,BUFx2_ASAP7_75t_R,c14,208.5210,80.5950,N
spare_top_c14_inv_0,INVx1_ASAP7_75t_R,c14,205.1730,80.5950,N
spare_top_c14_inv_1,INVx1_ASAP7_75t_R,c14,205.3350,80.5950,N
spare_top_c14_nand2_0,NAND2x1_ASAP7_75t_R,c14,205.5780,80.5950,N
spare_top_c14_nand2_1,NAND2x1_ASAP7_75t_R,c14,205.9020,80.5950,N
spare_top_c14_nor2_0,NOR2x1_ASAP7_75t_R,c14,206.2260,80.5950,N
spare_top_c14_nor2_1,NOR2x1_ASAP7_75t_R,c14,206.7120,80.5950,N
spare_top_c14_oai21_0,OAI21x1_ASAP7_75t_R,c14,207.5220,80.5950,N
spare_top_c14_sdff_0,SDFHx1_ASAP7_75t_R,c14,206.1990,80.3250,FS
spare_top_c14_sdff_1,SDFHx1_ASAP7_75t_R,c14,207.5490,80.3250,FS
spare_top_c14_tielo_0,TIELOx1_ASAP7_75t_R,c14,206.4690,80.5950,N
spare_top_c14_xnor2_0,XNOR2x1_ASAP7_75t_R,c14,208.0620,80.5950,N
spare_top_c15_aoi21_0,AOI21x1_ASAP7_75t_R,c15,187.4880,107.0550,N
spare_top_c15_buf_0,BUFx2_ASAP7_75t_R,c15,188.9190,107.0550,N
spare_top_c15_inv_0,INVx1_ASAP7_75t_R,c15,185.5710,107.0550,N
spare_top_c15_inv_1,INVx1_ASAP7_75t_R,c15,185.7330,107.0550,N
spare_top_c15_nand2_0,NAND2x1_ASAP7_75t_R,c15,185.9760,107.0550,N
spare_top_c15_nand2_1,NAND2x1_ASAP7_75t_R,c15,186.3000,107.0550,N
spare_top_c15_nor2_0,NOR2x1_ASAP7_75t_R,c15,186.6240,107.0550,N
spare_top_c15_nor2_1,NOR2x1_ASAP7_75t_R,c15,187.1100,107.0550,N
spare_top_c15_oai21_0,OAI21x1_ASAP7_75t_R,c15,187.9200,107.0550,N
spare_top_c15_sdff_0,SDFHx1_ASAP7_75t_R,c15,186.1110,108.4050,FS
spare_top_c15_sdff_1,SDFHx1_ASAP7_75t_R,c15,187.4610,108.4050,FS
spare_top_c15_tielo_0,TIELOx1_ASAP7_75t_R,c15,186.8670,107.0550,N
spare_top_c15_xnor2_0,XNOR2x1_ASAP7_75t_R,c15,188.4600,107.0550,N
spare_top_c16_aoi21_0,AOI21x1_ASAP7_75t_R,c16,251.2620,103.5450,FS
spare_top_c16_buf_0,BUFx2_ASAP7_75t_R,c16,252.6930,103.5450,FS
spare_top_c16_inv_0,INVx1_ASAP7_75t_R,c16,249.3450,103.5450,FS
spare_top_c16_inv_1,INVx1_ASAP7_75t_R,c16,249.5070,103.5450,FS
spare_top_c16_nand2_0,NAND2x1_ASAP7_75t_R,c16,249.7500,103.5450,FS
spare_top_c16_nand2_1,NAND2x1_ASAP7_75t_R,c16,250.0740,103.5450,FS
spare_top_c16_nor2_0,NOR2x1_ASAP7_75t_R,c16,250.3980,103.5450,FS
spare_top_c16_nor2_1,NOR2x1_ASAP7_75t_R,c16,250.8840,103.5450,FS
spare_top_c16_oai21_0,OAI21x1_ASAP7_75t_R,c16,251.6940,103.5450,FS
spare_top_c16_sdff_0,SDFHx1_ASAP7_75t_R,c16,251.2890,103.8150,N
spare_top_c16_sdff_1,SDFHx1_ASAP7_75t_R,c16,252.6390,103.8150,N
spare_top_c16_tielo_0,TIELOx1_ASAP7_75t_R,c16,250.6410,103.5450,FS
spare_top_c16_xnor2_0,XNOR2x1_ASAP7_75t_R,c16,252.2340,103.5450,FS
spare_top_c17_aoi21_0,AOI21x1_ASAP7_75t_R,c17,115.5060,107.8650,FS
spare_top_c17_buf_0,BUFx2_ASAP7_75t_R,c17,116.9370,107.8650,FS
spare_top_c17_inv_0,INVx1_ASAP7_75t_R,c17,113.5890,107.8650,FS
spare_top_c17_inv_1,INVx1_ASAP7_75t_R,c17,113.7510,107.8650,FS
spare_top_c17_nand2_0,NAND2x1_ASAP7_75t_R,c17,113.9940,107.8650,FS
spare_top_c17_nand2_1,NAND2x1_ASAP7_75t_R,c17,114.3180,107.8650,FS
spare_top_c17_nor2_0,NOR2x1_ASAP7_75t_R,c17,114.6420,107.8650,FS
spare_top_c17_nor2_1,NOR2x1_ASAP7_75t_R,c17,115.1280,107.8650,FS
spare_top_c17_oai21_0,OAI21x1_ASAP7_75t_R,c17,115.9380,107.8650,FS
spare_top_c17_sdff_0,SDFHx1_ASAP7_75t_R,c17,113.8590,107.5950,N
spare_top_c17_sdff_1,SDFHx1_ASAP7_75t_R,c17,115.2090,107.5950,N
spare_top_c17_tielo_0,TIELOx1_ASAP7_75t_R,c17,114.8850,107.8650,FS
spare_top_c17_xnor2_0,XNOR2x1_ASAP7_75t_R,c17,116.4780,107.8650,FS
