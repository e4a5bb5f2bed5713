# kilgore_rfo macros, written by flow/views/placement.tcl (make views) from build/acks/final/kilgore_rfo.odb
instance	macro	orientation	x_um	y_um	width_um	height_um
u_filter/g_half\[0\].g_way\[0\].u_way/g_256x64.u_macro	fakeram_256x64	MY	37.206	127.440	16.720	42.000
u_filter/g_half\[0\].g_way\[1\].u_way/g_256x64.u_macro	fakeram_256x64	MY	80.730	127.440	16.720	42.000
u_filter/g_half\[0\].g_way\[2\].u_way/g_256x64.u_macro	fakeram_256x64	MY	138.672	127.440	16.720	42.000
u_filter/g_half\[0\].g_way\[3\].u_way/g_256x64.u_macro	fakeram_256x64	MY	182.196	127.440	16.720	42.000
u_filter/g_half\[0\].g_way\[4\].u_way/g_256x64.u_macro	fakeram_256x64	R180	35.802	1.080	16.720	42.000
u_filter/g_half\[0\].g_way\[5\].u_way/g_256x64.u_macro	fakeram_256x64	R180	79.326	1.080	16.720	42.000
u_filter/g_half\[0\].g_way\[6\].u_way/g_256x64.u_macro	fakeram_256x64	R180	146.394	1.080	16.720	42.000
u_filter/g_half\[0\].g_way\[7\].u_way/g_256x64.u_macro	fakeram_256x64	R180	189.918	1.080	16.720	42.000
u_filter/g_half\[0\].u_replacement/g_256x32.u_macro	fakeram7_256x32	R0	130.302	127.440	8.360	42.000
u_filter/g_half\[1\].g_way\[0\].u_way/g_256x64.u_macro	fakeram_256x64	R0	63.990	127.440	16.720	42.000
u_filter/g_half\[1\].g_way\[1\].u_way/g_256x64.u_macro	fakeram_256x64	R0	107.514	127.440	16.720	42.000
u_filter/g_half\[1\].g_way\[2\].u_way/g_256x64.u_macro	fakeram_256x64	R0	165.456	127.440	16.720	42.000
u_filter/g_half\[1\].g_way\[3\].u_way/g_256x64.u_macro	fakeram_256x64	R0	208.980	127.440	16.720	42.000
u_filter/g_half\[1\].g_way\[4\].u_way/g_256x64.u_macro	fakeram_256x64	MX	62.586	1.080	16.720	42.000
u_filter/g_half\[1\].g_way\[5\].u_way/g_256x64.u_macro	fakeram_256x64	MX	106.110	1.080	16.720	42.000
u_filter/g_half\[1\].g_way\[6\].u_way/g_256x64.u_macro	fakeram_256x64	MX	173.178	1.080	16.720	42.000
u_filter/g_half\[1\].g_way\[7\].u_way/g_256x64.u_macro	fakeram_256x64	MX	216.702	1.080	16.720	42.000
u_filter/g_half\[1\].u_replacement/g_256x32.u_macro	fakeram7_256x32	MX	138.024	1.080	8.360	42.000
u_hint_queue/storage/g_64x64.u_macro	fakeregfile_64x64	R0	28.836	140.400	8.360	28.000
u_tracker/u_payload/g_64x28.u_macro	fakeram7_64x28	MX	21.168	1.080	14.630	6.000
