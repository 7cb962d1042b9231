# layers of build/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.gds and build/rfu_bank/pnr/results/asap7/rfu_bank/error_source/6_final.gds compared by compare_layers.py
layer,datatype,name,shapes_before,shapes_after,changed_area_um2
1,0,well drawing,256,256,0.0000
1,251,well pin,0,0,0.0000
2,0,fin drawing,5140,5140,0.0000
3,251,P_SUB pin,0,0,0.0000
7,0,Gate drawing,2017,2017,0.0000
10,0,GCut drawing,42516,42516,0.0000
11,0,Active drawing,103259,103259,0.0000
12,0,Nselect drawing,2,2,0.0000
13,0,Pselect drawing,1,1,0.0000
16,0,LIG drawing,151740,151740,0.0000
17,0,LISD drawing,436255,436255,0.0000
18,0,V0 drawing,805721,805721,0.0000
19,0,M1 drawing,196270,196270,0.0000
19,251,M1 pin,0,0,0.0000
20,0,M2 drawing,88919,88941,0.4752
20,251,M2 pin,0,0,0.0000
21,0,V1 drawing,712956,712960,0.0227
25,0,V2 drawing,91684,91714,0.0486
30,0,M3 drawing,46825,46851,1.5647
35,0,V3 drawing,32644,32671,0.0428
40,0,M4 drawing,20883,20895,1.6423
45,0,V4 drawing,21470,21465,0.0225
50,0,M5 drawing,5492,5489,1.3089
50,2,M5 label,0,0,0.0000
50,251,M5 pin,126,126,0.0000
55,0,V5 drawing,14667,14668,0.0069
60,0,M6 drawing,1533,1533,0.3791
60,2,M6 label,0,0,0.0000
60,251,M6 pin,25,25,0.0000
88,0,SDT drawing,477882,477882,0.0000
97,0,SLVT drawing,257,257,0.0000
98,0,LVT drawing,219,219,0.0000
100,0,BOUNDARY drawing,1,1,0.0000
235,0,,1,1,0.0000
