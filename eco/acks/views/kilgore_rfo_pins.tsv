# kilgore_rfo pins, written by flow/views/placement.tcl (make views) from build/acks/final/kilgore_rfo.odb
# die 254.556 x 169.830 um, lower left at 0 0
pin	direction	edge	layer	x_um	y_um
ahb_haddr[0]	input	south	M5	125.052	0.042
ahb_haddr[10]	input	south	M5	125.148	0.042
ahb_haddr[11]	input	south	M5	125.244	0.042
ahb_haddr[12]	input	south	M5	125.340	0.042
ahb_haddr[13]	input	south	M5	125.436	0.042
ahb_haddr[14]	input	south	M5	125.532	0.042
ahb_haddr[15]	input	south	M5	125.628	0.042
ahb_haddr[16]	input	south	M5	125.724	0.042
ahb_haddr[17]	input	south	M5	125.820	0.042
ahb_haddr[18]	input	south	M5	125.916	0.042
ahb_haddr[19]	input	south	M5	126.012	0.042
ahb_haddr[1]	input	south	M5	126.108	0.042
ahb_haddr[20]	input	south	M5	126.204	0.042
ahb_haddr[21]	input	south	M5	126.300	0.042
ahb_haddr[22]	input	south	M5	126.396	0.042
ahb_haddr[23]	input	south	M5	126.492	0.042
ahb_haddr[24]	input	south	M5	126.588	0.042
ahb_haddr[25]	input	south	M5	126.684	0.042
ahb_haddr[26]	input	south	M5	126.780	0.042
ahb_haddr[27]	input	south	M5	126.876	0.042
ahb_haddr[28]	input	south	M5	126.972	0.042
ahb_haddr[29]	input	south	M5	127.068	0.042
ahb_haddr[2]	input	south	M5	129.372	0.042
ahb_haddr[30]	input	south	M5	127.164	0.042
ahb_haddr[31]	input	south	M5	127.260	0.042
ahb_haddr[3]	input	south	M5	131.100	0.042
ahb_haddr[4]	input	south	M5	131.292	0.042
ahb_haddr[5]	input	south	M5	134.364	0.042
ahb_haddr[6]	input	south	M5	132.636	0.042
ahb_haddr[7]	input	south	M5	133.308	0.042
ahb_haddr[8]	input	south	M5	127.356	0.042
ahb_haddr[9]	input	south	M5	127.452	0.042
ahb_hburst[0]	input	south	M5	127.548	0.042
ahb_hburst[1]	input	south	M5	127.644	0.042
ahb_hburst[2]	input	south	M5	127.740	0.042
ahb_hprot[0]	input	south	M5	127.836	0.042
ahb_hprot[1]	input	south	M5	127.932	0.042
ahb_hprot[2]	input	south	M5	128.028	0.042
ahb_hprot[3]	input	south	M5	128.124	0.042
ahb_hrdata[0]	output	south	M5	131.580	0.042
ahb_hrdata[10]	output	south	M5	129.756	0.042
ahb_hrdata[11]	output	south	M5	132.060	0.042
ahb_hrdata[12]	output	south	M5	129.660	0.042
ahb_hrdata[13]	output	south	M5	134.460	0.042
ahb_hrdata[14]	output	south	M5	129.564	0.042
ahb_hrdata[15]	output	south	M5	133.980	0.042
ahb_hrdata[16]	output	south	M5	133.020	0.042
ahb_hrdata[17]	output	south	M5	130.140	0.042
ahb_hrdata[18]	output	south	M5	129.948	0.042
ahb_hrdata[19]	output	south	M5	130.236	0.042
ahb_hrdata[1]	output	south	M5	130.716	0.042
ahb_hrdata[20]	output	south	M5	130.620	0.042
ahb_hrdata[21]	output	south	M5	131.868	0.042
ahb_hrdata[22]	output	south	M5	131.676	0.042
ahb_hrdata[23]	output	south	M5	132.156	0.042
ahb_hrdata[24]	output	south	M5	132.348	0.042
ahb_hrdata[25]	output	south	M5	131.484	0.042
ahb_hrdata[26]	output	south	M5	132.924	0.042
ahb_hrdata[27]	output	south	M5	131.772	0.042
ahb_hrdata[28]	output	south	M5	130.524	0.042
ahb_hrdata[29]	output	south	M5	130.908	0.042
ahb_hrdata[2]	output	south	M5	131.196	0.042
ahb_hrdata[30]	output	south	M5	129.852	0.042
ahb_hrdata[31]	output	south	M5	133.692	0.042
ahb_hrdata[3]	output	south	M5	133.884	0.042
ahb_hrdata[4]	output	south	M5	132.252	0.042
ahb_hrdata[5]	output	south	M5	133.404	0.042
ahb_hrdata[6]	output	south	M5	130.812	0.042
ahb_hrdata[7]	output	south	M5	130.332	0.042
ahb_hrdata[8]	output	south	M5	133.596	0.042
ahb_hrdata[9]	output	south	M5	130.044	0.042
ahb_hready	input	south	M5	132.732	0.042
ahb_hreadyout	output	south	M5	124.956	0.042
ahb_hresp	output	south	M5	123.996	0.042
ahb_hsel	input	south	M5	132.828	0.042
ahb_hsize[0]	input	south	M5	128.220	0.042
ahb_hsize[1]	input	south	M5	128.316	0.042
ahb_hsize[2]	input	south	M5	128.412	0.042
ahb_htrans[0]	input	south	M5	128.508	0.042
ahb_htrans[1]	input	south	M5	132.540	0.042
ahb_hwdata[0]	input	south	M5	134.556	0.042
ahb_hwdata[10]	input	south	M5	131.004	0.042
ahb_hwdata[11]	input	south	M5	134.652	0.042
ahb_hwdata[12]	input	south	M5	135.324	0.042
ahb_hwdata[13]	input	south	M5	135.612	0.042
ahb_hwdata[14]	input	south	M5	135.516	0.042
ahb_hwdata[15]	input	south	M5	135.420	0.042
ahb_hwdata[16]	input	south	M5	134.748	0.042
ahb_hwdata[17]	input	south	M5	135.900	0.042
ahb_hwdata[18]	input	south	M5	136.572	0.042
ahb_hwdata[19]	input	south	M5	135.804	0.042
ahb_hwdata[1]	input	south	M5	136.284	0.042
ahb_hwdata[20]	input	south	M5	136.092	0.042
ahb_hwdata[21]	input	south	M5	135.132	0.042
ahb_hwdata[22]	input	south	M5	134.076	0.042
ahb_hwdata[23]	input	south	M5	134.844	0.042
ahb_hwdata[24]	input	south	M5	135.036	0.042
ahb_hwdata[25]	input	south	M5	133.788	0.042
ahb_hwdata[26]	input	south	M5	134.172	0.042
ahb_hwdata[27]	input	south	M5	133.500	0.042
ahb_hwdata[28]	input	south	M5	133.116	0.042
ahb_hwdata[29]	input	south	M5	133.212	0.042
ahb_hwdata[2]	input	south	M5	136.668	0.042
ahb_hwdata[30]	input	south	M5	132.444	0.042
ahb_hwdata[31]	input	south	M5	136.764	0.042
ahb_hwdata[3]	input	south	M5	136.380	0.042
ahb_hwdata[4]	input	south	M5	136.188	0.042
ahb_hwdata[5]	input	south	M5	135.996	0.042
ahb_hwdata[6]	input	south	M5	135.708	0.042
ahb_hwdata[7]	input	south	M5	135.228	0.042
ahb_hwdata[8]	input	south	M5	136.476	0.042
ahb_hwdata[9]	input	south	M5	134.940	0.042
ahb_hwrite	input	south	M5	131.964	0.042
bist_done	output	south	M5	131.388	0.042
bist_fail	output	south	M5	134.268	0.042
bist_mode	input	south	M5	124.380	0.042
bist_start	input	south	M5	129.468	0.042
clk	input	south	M5	130.428	0.042
llc_req_data[0]	input	east	M4	254.514	85.500
llc_req_data[10]	input	east	M4	254.514	82.428
llc_req_data[11]	input	east	M4	254.514	83.004
llc_req_data[12]	input	east	M4	254.514	83.676
llc_req_data[13]	input	east	M4	254.514	83.772
llc_req_data[14]	input	east	M4	254.514	83.964
llc_req_data[15]	input	east	M4	254.514	93.180
llc_req_data[16]	input	east	M4	254.514	96.444
llc_req_data[17]	input	east	M4	254.514	95.196
llc_req_data[18]	input	east	M4	254.514	96.732
llc_req_data[19]	input	east	M4	254.514	95.772
llc_req_data[1]	input	east	M4	254.514	84.636
llc_req_data[20]	input	east	M4	254.514	99.228
llc_req_data[21]	input	east	M4	254.514	99.324
llc_req_data[22]	input	east	M4	254.514	100.860
llc_req_data[23]	input	east	M4	254.514	97.020
llc_req_data[24]	input	east	M4	254.514	102.108
llc_req_data[25]	input	east	M4	254.514	103.068
llc_req_data[26]	input	east	M4	254.514	99.132
llc_req_data[27]	input	east	M4	254.514	96.828
llc_req_data[28]	input	east	M4	254.514	103.644
llc_req_data[29]	input	east	M4	254.514	102.972
llc_req_data[2]	input	east	M4	254.514	82.716
llc_req_data[30]	input	east	M4	254.514	103.740
llc_req_data[31]	input	east	M4	254.514	96.252
llc_req_data[32]	input	east	M4	254.514	103.452
llc_req_data[33]	input	east	M4	254.514	103.548
llc_req_data[34]	input	east	M4	254.514	97.116
llc_req_data[35]	input	east	M4	254.514	103.356
llc_req_data[36]	input	east	M4	254.514	97.596
llc_req_data[37]	input	east	M4	254.514	103.260
llc_req_data[38]	input	east	M4	254.514	103.164
llc_req_data[39]	input	east	M4	254.514	99.036
llc_req_data[3]	input	east	M4	254.514	83.388
llc_req_data[40]	input	east	M4	254.514	96.924
llc_req_data[41]	input	east	M4	254.514	95.388
llc_req_data[42]	input	east	M4	254.514	91.356
llc_req_data[43]	input	east	M4	254.514	93.948
llc_req_data[44]	input	east	M4	254.514	94.044
llc_req_data[45]	input	east	M4	254.514	91.836
llc_req_data[46]	input	east	M4	254.514	89.244
llc_req_data[47]	input	east	M4	254.514	91.068
llc_req_data[48]	input	east	M4	254.514	88.956
llc_req_data[49]	input	east	M4	254.514	86.172
llc_req_data[4]	input	east	M4	254.514	83.292
llc_req_data[50]	input	east	M4	254.514	86.268
llc_req_data[51]	input	east	M4	254.514	45.084
llc_req_data[52]	input	east	M4	254.514	45.180
llc_req_data[53]	input	east	M4	254.514	45.276
llc_req_data[54]	input	east	M4	254.514	45.372
llc_req_data[55]	input	east	M4	254.514	45.468
llc_req_data[56]	input	east	M4	254.514	45.564
llc_req_data[57]	input	east	M4	254.514	45.660
llc_req_data[58]	input	east	M4	254.514	45.756
llc_req_data[59]	input	east	M4	254.514	45.852
llc_req_data[5]	input	east	M4	254.514	83.196
llc_req_data[60]	input	east	M4	254.514	45.948
llc_req_data[61]	input	east	M4	254.514	46.044
llc_req_data[62]	input	east	M4	254.514	46.140
llc_req_data[63]	input	east	M4	254.514	46.236
llc_req_data[6]	input	east	M4	254.514	83.580
llc_req_data[7]	input	east	M4	254.514	82.908
llc_req_data[8]	input	east	M4	254.514	82.620
llc_req_data[9]	input	east	M4	254.514	82.812
llc_req_ready	output	east	M4	254.514	96.156
llc_req_valid	input	east	M4	254.514	96.060
llc_res_data[0]	output	east	M4	254.514	82.524
llc_res_data[10]	output	east	M4	254.514	78.012
llc_res_data[11]	output	east	M4	254.514	78.876
llc_res_data[12]	output	east	M4	254.514	76.668
llc_res_data[13]	output	east	M4	254.514	72.060
llc_res_data[14]	output	east	M4	254.514	74.556
llc_res_data[15]	output	east	M4	254.514	72.444
llc_res_data[16]	output	east	M4	254.514	73.212
llc_res_data[17]	output	east	M4	254.514	73.116
llc_res_data[18]	output	east	M4	254.514	73.020
llc_res_data[19]	output	east	M4	254.514	72.828
llc_res_data[1]	output	east	M4	254.514	83.484
llc_res_data[20]	output	east	M4	254.514	74.076
llc_res_data[21]	output	east	M4	254.514	73.308
llc_res_data[22]	output	east	M4	254.514	73.404
llc_res_data[23]	output	east	M4	254.514	74.364
llc_res_data[24]	output	east	M4	254.514	72.348
llc_res_data[25]	output	east	M4	254.514	73.788
llc_res_data[26]	output	east	M4	254.514	73.884
llc_res_data[27]	output	east	M4	254.514	74.172
llc_res_data[28]	output	east	M4	254.514	73.692
llc_res_data[29]	output	east	M4	254.514	73.596
llc_res_data[2]	output	east	M4	254.514	82.332
llc_res_data[30]	output	east	M4	254.514	73.500
llc_res_data[31]	output	east	M4	254.514	73.980
llc_res_data[32]	output	east	M4	254.514	74.460
llc_res_data[33]	output	east	M4	254.514	72.924
llc_res_data[34]	output	east	M4	254.514	72.636
llc_res_data[35]	output	east	M4	254.514	72.252
llc_res_data[36]	output	east	M4	254.514	72.540
llc_res_data[37]	output	east	M4	254.514	72.732
llc_res_data[38]	output	east	M4	254.514	70.716
llc_res_data[39]	output	east	M4	254.514	70.908
llc_res_data[3]	output	east	M4	254.514	81.468
llc_res_data[40]	output	east	M4	254.514	71.964
llc_res_data[41]	output	east	M4	254.514	72.156
llc_res_data[42]	output	east	M4	254.514	74.268
llc_res_data[43]	output	east	M4	254.514	80.796
llc_res_data[44]	output	east	M4	254.514	80.316
llc_res_data[45]	output	east	M4	254.514	81.756
llc_res_data[46]	output	east	M4	254.514	81.564
llc_res_data[47]	output	east	M4	254.514	85.212
llc_res_data[48]	output	east	M4	254.514	85.116
llc_res_data[49]	output	east	M4	254.514	85.020
llc_res_data[4]	output	east	M4	254.514	80.412
llc_res_data[50]	output	east	M4	254.514	84.540
llc_res_data[51]	output	east	M4	254.514	84.732
llc_res_data[52]	output	east	M4	254.514	84.828
llc_res_data[53]	output	east	M4	254.514	85.596
llc_res_data[54]	output	east	M4	254.514	84.348
llc_res_data[55]	output	east	M4	254.514	85.308
llc_res_data[56]	output	east	M4	254.514	84.924
llc_res_data[57]	output	east	M4	254.514	84.444
llc_res_data[58]	output	east	M4	254.514	84.156
llc_res_data[59]	output	east	M4	254.514	84.252
llc_res_data[5]	output	east	M4	254.514	81.372
llc_res_data[60]	output	east	M4	254.514	83.868
llc_res_data[61]	output	east	M4	254.514	84.060
llc_res_data[62]	output	east	M4	254.514	85.404
llc_res_data[63]	output	east	M4	254.514	83.100
llc_res_data[6]	output	east	M4	254.514	80.700
llc_res_data[7]	output	east	M4	254.514	78.972
llc_res_data[8]	output	east	M4	254.514	79.932
llc_res_data[9]	output	east	M4	254.514	80.028
llc_res_ready	input	east	M4	254.514	85.692
llc_res_valid	output	east	M4	254.514	85.980
mesh_in_credit[0]	output	west	M4	0.042	109.212
mesh_in_credit[1]	output	west	M4	0.042	106.332
mesh_in_credit[2]	output	west	M4	0.042	115.164
mesh_in_credit[3]	output	west	M4	0.042	106.812
mesh_in_flit[0]	input	west	M4	0.042	108.924
mesh_in_flit[100]	input	west	M4	0.042	123.804
mesh_in_flit[101]	input	west	M4	0.042	124.092
mesh_in_flit[102]	input	west	M4	0.042	124.668
mesh_in_flit[103]	input	west	M4	0.042	124.764
mesh_in_flit[104]	input	west	M4	0.042	123.900
mesh_in_flit[105]	input	west	M4	0.042	115.932
mesh_in_flit[106]	input	west	M4	0.042	124.284
mesh_in_flit[107]	input	west	M4	0.042	124.380
mesh_in_flit[108]	input	west	M4	0.042	116.796
mesh_in_flit[109]	input	west	M4	0.042	123.420
mesh_in_flit[10]	input	west	M4	0.042	106.908
mesh_in_flit[110]	input	west	M4	0.042	123.132
mesh_in_flit[111]	input	west	M4	0.042	122.748
mesh_in_flit[112]	input	west	M4	0.042	122.844
mesh_in_flit[113]	input	west	M4	0.042	115.740
mesh_in_flit[114]	input	west	M4	0.042	123.036
mesh_in_flit[115]	input	west	M4	0.042	123.612
mesh_in_flit[116]	input	west	M4	0.042	122.940
mesh_in_flit[117]	input	west	M4	0.042	122.364
mesh_in_flit[118]	input	west	M4	0.042	115.836
mesh_in_flit[119]	input	west	M4	0.042	121.020
mesh_in_flit[11]	input	west	M4	0.042	108.444
mesh_in_flit[120]	input	west	M4	0.042	122.556
mesh_in_flit[121]	input	west	M4	0.042	122.076
mesh_in_flit[122]	input	west	M4	0.042	117.084
mesh_in_flit[123]	input	west	M4	0.042	123.228
mesh_in_flit[124]	input	west	M4	0.042	121.500
mesh_in_flit[125]	input	west	M4	0.042	122.460
mesh_in_flit[126]	input	west	M4	0.042	119.292
mesh_in_flit[127]	input	west	M4	0.042	116.316
mesh_in_flit[12]	input	west	M4	0.042	108.636
mesh_in_flit[13]	input	west	M4	0.042	108.348
mesh_in_flit[14]	input	west	M4	0.042	108.732
mesh_in_flit[15]	input	west	M4	0.042	105.756
mesh_in_flit[16]	input	west	M4	0.042	108.156
mesh_in_flit[17]	input	west	M4	0.042	105.948
mesh_in_flit[18]	input	west	M4	0.042	103.356
mesh_in_flit[19]	input	west	M4	0.042	111.900
mesh_in_flit[1]	input	west	M4	0.042	109.788
mesh_in_flit[20]	input	west	M4	0.042	117.180
mesh_in_flit[21]	input	west	M4	0.042	118.716
mesh_in_flit[22]	input	west	M4	0.042	117.948
mesh_in_flit[23]	input	west	M4	0.042	121.116
mesh_in_flit[24]	input	west	M4	0.042	121.884
mesh_in_flit[25]	input	west	M4	0.042	121.788
mesh_in_flit[26]	input	west	M4	0.042	119.580
mesh_in_flit[27]	input	west	M4	0.042	109.980
mesh_in_flit[28]	input	west	M4	0.042	124.860
mesh_in_flit[29]	input	west	M4	0.042	123.516
mesh_in_flit[2]	input	west	M4	0.042	109.404
mesh_in_flit[30]	input	west	M4	0.042	124.956
mesh_in_flit[31]	input	west	M4	0.042	125.340
mesh_in_flit[32]	input	west	M4	0.042	124.476
mesh_in_flit[33]	input	west	M4	0.042	123.324
mesh_in_flit[34]	input	west	M4	0.042	125.244
mesh_in_flit[35]	input	west	M4	0.042	125.052
mesh_in_flit[36]	input	west	M4	0.042	125.148
mesh_in_flit[37]	input	west	M4	0.042	125.436
mesh_in_flit[38]	input	west	M4	0.042	124.188
mesh_in_flit[39]	input	west	M4	0.042	123.708
mesh_in_flit[3]	input	west	M4	0.042	109.884
mesh_in_flit[40]	input	west	M4	0.042	122.652
mesh_in_flit[41]	input	west	M4	0.042	121.308
mesh_in_flit[42]	input	west	M4	0.042	120.060
mesh_in_flit[43]	input	west	M4	0.042	118.908
mesh_in_flit[44]	input	west	M4	0.042	119.388
mesh_in_flit[45]	input	west	M4	0.042	117.852
mesh_in_flit[46]	input	west	M4	0.042	117.276
mesh_in_flit[47]	input	west	M4	0.042	117.372
mesh_in_flit[48]	input	west	M4	0.042	112.572
mesh_in_flit[49]	input	west	M4	0.042	112.476
mesh_in_flit[4]	input	west	M4	0.042	116.700
mesh_in_flit[50]	input	west	M4	0.042	112.188
mesh_in_flit[51]	input	west	M4	0.042	111.516
mesh_in_flit[52]	input	west	M4	0.042	109.692
mesh_in_flit[53]	input	west	M4	0.042	109.308
mesh_in_flit[54]	input	west	M4	0.042	106.524
mesh_in_flit[55]	input	west	M4	0.042	121.692
mesh_in_flit[56]	input	west	M4	0.042	119.196
mesh_in_flit[57]	input	west	M4	0.042	116.988
mesh_in_flit[58]	input	west	M4	0.042	122.268
mesh_in_flit[59]	input	west	M4	0.042	122.172
mesh_in_flit[5]	input	west	M4	0.042	121.596
mesh_in_flit[60]	input	west	M4	0.042	121.980
mesh_in_flit[61]	input	west	M4	0.042	116.028
mesh_in_flit[62]	input	west	M4	0.042	116.124
mesh_in_flit[63]	input	west	M4	0.042	121.212
mesh_in_flit[64]	input	west	M4	0.042	116.604
mesh_in_flit[65]	input	west	M4	0.042	121.404
mesh_in_flit[66]	input	west	M4	0.042	119.772
mesh_in_flit[67]	input	west	M4	0.042	120.924
mesh_in_flit[68]	input	west	M4	0.042	120.828
mesh_in_flit[69]	input	west	M4	0.042	120.732
mesh_in_flit[6]	input	west	M4	0.042	106.044
mesh_in_flit[70]	input	west	M4	0.042	120.636
mesh_in_flit[71]	input	west	M4	0.042	120.540
mesh_in_flit[72]	input	west	M4	0.042	120.444
mesh_in_flit[73]	input	west	M4	0.042	120.348
mesh_in_flit[74]	input	west	M4	0.042	120.252
mesh_in_flit[75]	input	west	M4	0.042	120.156
mesh_in_flit[76]	input	west	M4	0.042	119.004
mesh_in_flit[77]	input	west	M4	0.042	119.964
mesh_in_flit[78]	input	west	M4	0.042	119.868
mesh_in_flit[79]	input	west	M4	0.042	116.220
mesh_in_flit[7]	input	west	M4	0.042	106.620
mesh_in_flit[80]	input	west	M4	0.042	119.676
mesh_in_flit[81]	input	west	M4	0.042	119.484
mesh_in_flit[82]	input	west	M4	0.042	116.412
mesh_in_flit[83]	input	west	M4	0.042	116.508
mesh_in_flit[84]	input	west	M4	0.042	119.100
mesh_in_flit[85]	input	west	M4	0.042	118.140
mesh_in_flit[86]	input	west	M4	0.042	118.812
mesh_in_flit[87]	input	west	M4	0.042	118.620
mesh_in_flit[88]	input	west	M4	0.042	118.524
mesh_in_flit[89]	input	west	M4	0.042	118.428
mesh_in_flit[8]	input	west	M4	0.042	106.716
mesh_in_flit[90]	input	west	M4	0.042	118.332
mesh_in_flit[91]	input	west	M4	0.042	118.236
mesh_in_flit[92]	input	west	M4	0.042	117.468
mesh_in_flit[93]	input	west	M4	0.042	118.044
mesh_in_flit[94]	input	west	M4	0.042	117.756
mesh_in_flit[95]	input	west	M4	0.042	117.660
mesh_in_flit[96]	input	west	M4	0.042	117.564
mesh_in_flit[97]	input	west	M4	0.042	116.892
mesh_in_flit[98]	input	west	M4	0.042	124.572
mesh_in_flit[99]	input	west	M4	0.042	123.996
mesh_in_flit[9]	input	west	M4	0.042	107.196
mesh_in_valid	input	west	M4	0.042	108.828
mesh_out_credit[0]	input	west	M4	0.042	56.028
mesh_out_credit[1]	input	west	M4	0.042	61.116
mesh_out_credit[2]	input	west	M4	0.042	55.452
mesh_out_flit[0]	output	west	M4	0.042	56.220
mesh_out_flit[100]	output	west	M4	0.042	46.620
mesh_out_flit[101]	output	west	M4	0.042	47.868
mesh_out_flit[102]	output	west	M4	0.042	46.716
mesh_out_flit[103]	output	west	M4	0.042	47.388
mesh_out_flit[104]	output	west	M4	0.042	45.660
mesh_out_flit[105]	output	west	M4	0.042	47.964
mesh_out_flit[106]	output	west	M4	0.042	46.428
mesh_out_flit[107]	output	west	M4	0.042	45.564
mesh_out_flit[108]	output	west	M4	0.042	48.156
mesh_out_flit[109]	output	west	M4	0.042	45.084
mesh_out_flit[10]	output	west	M4	0.042	59.004
mesh_out_flit[110]	output	west	M4	0.042	48.444
mesh_out_flit[111]	output	west	M4	0.042	48.252
mesh_out_flit[112]	output	west	M4	0.042	46.812
mesh_out_flit[113]	output	west	M4	0.042	47.772
mesh_out_flit[114]	output	west	M4	0.042	45.372
mesh_out_flit[115]	output	west	M4	0.042	47.580
mesh_out_flit[116]	output	west	M4	0.042	48.636
mesh_out_flit[117]	output	west	M4	0.042	45.852
mesh_out_flit[118]	output	west	M4	0.042	48.348
mesh_out_flit[119]	output	west	M4	0.042	46.524
mesh_out_flit[11]	output	west	M4	0.042	56.796
mesh_out_flit[120]	output	west	M4	0.042	46.044
mesh_out_flit[121]	output	west	M4	0.042	47.004
mesh_out_flit[122]	output	west	M4	0.042	48.060
mesh_out_flit[123]	output	west	M4	0.042	45.468
mesh_out_flit[124]	output	west	M4	0.042	46.332
mesh_out_flit[125]	output	west	M4	0.042	48.540
mesh_out_flit[126]	output	west	M4	0.042	45.756
mesh_out_flit[127]	output	west	M4	0.042	47.292
mesh_out_flit[12]	output	west	M4	0.042	58.620
mesh_out_flit[13]	output	west	M4	0.042	59.484
mesh_out_flit[14]	output	west	M4	0.042	58.812
mesh_out_flit[15]	output	west	M4	0.042	58.716
mesh_out_flit[16]	output	west	M4	0.042	60.636
mesh_out_flit[17]	output	west	M4	0.042	60.828
mesh_out_flit[18]	output	west	M4	0.042	59.580
mesh_out_flit[19]	output	west	M4	0.042	59.388
mesh_out_flit[1]	output	west	M4	0.042	58.428
mesh_out_flit[20]	output	west	M4	0.042	60.732
mesh_out_flit[21]	output	west	M4	0.042	57.756
mesh_out_flit[22]	output	west	M4	0.042	59.100
mesh_out_flit[23]	output	west	M4	0.042	60.156
mesh_out_flit[24]	output	west	M4	0.042	60.924
mesh_out_flit[25]	output	west	M4	0.042	56.412
mesh_out_flit[26]	output	west	M4	0.042	60.348
mesh_out_flit[27]	output	west	M4	0.042	56.508
mesh_out_flit[28]	output	west	M4	0.042	57.852
mesh_out_flit[29]	output	west	M4	0.042	57.084
mesh_out_flit[2]	output	west	M4	0.042	46.908
mesh_out_flit[30]	output	west	M4	0.042	60.540
mesh_out_flit[31]	output	west	M4	0.042	58.908
mesh_out_flit[32]	output	west	M4	0.042	59.196
mesh_out_flit[33]	output	west	M4	0.042	57.660
mesh_out_flit[34]	output	west	M4	0.042	56.604
mesh_out_flit[35]	output	west	M4	0.042	59.292
mesh_out_flit[36]	output	west	M4	0.042	56.988
mesh_out_flit[37]	output	west	M4	0.042	58.524
mesh_out_flit[38]	output	west	M4	0.042	59.676
mesh_out_flit[39]	output	west	M4	0.042	58.140
mesh_out_flit[3]	output	west	M4	0.042	47.676
mesh_out_flit[40]	output	west	M4	0.042	59.964
mesh_out_flit[41]	output	west	M4	0.042	58.236
mesh_out_flit[42]	output	west	M4	0.042	57.564
mesh_out_flit[43]	output	west	M4	0.042	56.316
mesh_out_flit[44]	output	west	M4	0.042	58.332
mesh_out_flit[45]	output	west	M4	0.042	57.948
mesh_out_flit[46]	output	west	M4	0.042	57.180
mesh_out_flit[47]	output	west	M4	0.042	56.892
mesh_out_flit[48]	output	west	M4	0.042	56.700
mesh_out_flit[49]	output	west	M4	0.042	58.044
mesh_out_flit[4]	output	west	M4	0.042	46.140
mesh_out_flit[50]	output	west	M4	0.042	57.468
mesh_out_flit[51]	output	west	M4	0.042	57.372
mesh_out_flit[52]	output	west	M4	0.042	57.276
mesh_out_flit[53]	output	west	M4	0.042	61.020
mesh_out_flit[54]	output	west	M4	0.042	60.060
mesh_out_flit[55]	output	west	M4	0.042	62.172
mesh_out_flit[56]	output	west	M4	0.042	63.420
mesh_out_flit[57]	output	west	M4	0.042	63.324
mesh_out_flit[58]	output	west	M4	0.042	63.132
mesh_out_flit[59]	output	west	M4	0.042	62.268
mesh_out_flit[5]	output	west	M4	0.042	47.196
mesh_out_flit[60]	output	west	M4	0.042	62.460
mesh_out_flit[61]	output	west	M4	0.042	62.364
mesh_out_flit[62]	output	west	M4	0.042	62.940
mesh_out_flit[63]	output	west	M4	0.042	45.276
mesh_out_flit[64]	output	west	M4	0.042	45.948
mesh_out_flit[65]	output	west	M4	0.042	47.484
mesh_out_flit[66]	output	west	M4	0.042	46.236
mesh_out_flit[67]	output	west	M4	0.042	45.180
mesh_out_flit[68]	output	west	M4	0.042	47.100
mesh_out_flit[69]	output	west	M4	0.042	51.612
mesh_out_flit[6]	output	west	M4	0.042	59.868
mesh_out_flit[70]	output	west	M4	0.042	48.732
mesh_out_flit[71]	output	west	M4	0.042	48.924
mesh_out_flit[72]	output	west	M4	0.042	49.020
mesh_out_flit[73]	output	west	M4	0.042	49.116
mesh_out_flit[74]	output	west	M4	0.042	49.308
mesh_out_flit[75]	output	west	M4	0.042	48.828
mesh_out_flit[76]	output	west	M4	0.042	49.404
mesh_out_flit[77]	output	west	M4	0.042	49.212
mesh_out_flit[78]	output	west	M4	0.042	49.500
mesh_out_flit[79]	output	west	M4	0.042	49.596
mesh_out_flit[7]	output	west	M4	0.042	60.444
mesh_out_flit[80]	output	west	M4	0.042	49.692
mesh_out_flit[81]	output	west	M4	0.042	49.884
mesh_out_flit[82]	output	west	M4	0.042	49.980
mesh_out_flit[83]	output	west	M4	0.042	50.076
mesh_out_flit[84]	output	west	M4	0.042	50.172
mesh_out_flit[85]	output	west	M4	0.042	50.364
mesh_out_flit[86]	output	west	M4	0.042	50.460
mesh_out_flit[87]	output	west	M4	0.042	49.788
mesh_out_flit[88]	output	west	M4	0.042	50.556
mesh_out_flit[89]	output	west	M4	0.042	50.652
mesh_out_flit[8]	output	west	M4	0.042	60.252
mesh_out_flit[90]	output	west	M4	0.042	50.844
mesh_out_flit[91]	output	west	M4	0.042	50.940
mesh_out_flit[92]	output	west	M4	0.042	50.268
mesh_out_flit[93]	output	west	M4	0.042	51.036
mesh_out_flit[94]	output	west	M4	0.042	51.132
mesh_out_flit[95]	output	west	M4	0.042	51.228
mesh_out_flit[96]	output	west	M4	0.042	51.324
mesh_out_flit[97]	output	west	M4	0.042	50.748
mesh_out_flit[98]	output	west	M4	0.042	51.420
mesh_out_flit[99]	output	west	M4	0.042	51.516
mesh_out_flit[9]	output	west	M4	0.042	59.772
mesh_out_valid	output	west	M4	0.042	63.036
rst_n	input	south	M5	136.956	0.042
scan_en	input	south	M5	136.860	0.042
scan_in[0]	input	south	M5	128.604	0.042
scan_in[1]	input	south	M5	128.700	0.042
scan_in[2]	input	south	M5	128.796	0.042
scan_in[3]	input	south	M5	128.892	0.042
scan_in[4]	input	south	M5	128.988	0.042
scan_in[5]	input	south	M5	129.084	0.042
scan_in[6]	input	south	M5	129.180	0.042
scan_in[7]	input	south	M5	129.276	0.042
scan_out[0]	output	south	M5	124.668	0.042
scan_out[1]	output	south	M5	124.188	0.042
scan_out[2]	output	south	M5	124.572	0.042
scan_out[3]	output	south	M5	124.284	0.042
scan_out[4]	output	south	M5	124.476	0.042
scan_out[5]	output	south	M5	124.860	0.042
scan_out[6]	output	south	M5	124.764	0.042
scan_out[7]	output	south	M5	124.092	0.042
test_mode	input	south	M5	123.900	0.042
