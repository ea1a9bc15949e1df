order,port,layer,x_um,y_um
0,hdr0_data[0],M4,0.120,186.348
1,hdr0_data[1],M6,0.120,186.192
2,hdr0_data[2],M4,0.120,185.964
3,hdr0_data[3],M6,0.120,185.808
4,hdr0_data[4],M4,0.120,185.580
5,hdr0_data[5],M6,0.120,185.424
6,hdr0_data[6],M4,0.120,185.196
7,hdr0_data[7],M6,0.120,185.040
8,hdr0_data[8],M4,0.120,184.812
9,hdr0_data[9],M6,0.120,184.656
10,hdr0_data[10],M4,0.120,184.428
11,hdr0_data[11],M6,0.120,184.272
12,hdr0_data[12],M4,0.120,184.044
13,hdr0_data[13],M6,0.120,183.888
14,hdr0_data[14],M4,0.120,183.660
15,hdr0_data[15],M6,0.120,183.504
16,hdr0_data[16],M4,0.120,183.276
17,hdr0_data[17],M6,0.120,183.120
18,hdr0_data[18],M4,0.120,182.892
19,hdr0_data[19],M6,0.120,182.736
20,hdr0_data[20],M4,0.120,182.508
21,hdr0_data[21],M6,0.120,182.352
22,hdr0_data[22],M4,0.120,182.124
23,hdr0_data[23],M6,0.120,181.968
24,hdr0_data[24],M4,0.120,181.740
25,hdr0_data[25],M6,0.120,181.584
26,hdr0_data[26],M4,0.120,181.356
27,hdr0_data[27],M6,0.120,181.200
28,hdr0_data[28],M4,0.120,180.972
29,hdr0_data[29],M6,0.120,180.816
30,hdr0_data[30],M4,0.120,180.588
31,hdr0_data[31],M6,0.120,180.432
32,hdr0_data[32],M4,0.120,180.204
33,hdr0_data[33],M6,0.120,180.048
34,hdr0_data[34],M4,0.120,179.820
35,hdr0_data[35],M6,0.120,179.664
36,hdr0_data[36],M4,0.120,179.436
37,hdr0_data[37],M6,0.120,179.280
38,hdr0_data[38],M4,0.120,179.052
39,hdr0_data[39],M6,0.120,178.896
40,hdr0_data[40],M4,0.120,178.668
41,hdr0_data[41],M6,0.120,178.512
42,hdr0_data[42],M4,0.120,178.284
43,hdr0_data[43],M6,0.120,178.128
44,hdr0_data[44],M4,0.120,177.900
45,hdr0_data[45],M6,0.120,177.744
46,hdr0_data[46],M4,0.120,177.516
47,hdr0_data[47],M6,0.120,177.360
48,hdr0_data[48],M4,0.120,177.132
49,hdr0_data[49],M6,0.120,176.976
50,hdr0_data[50],M4,0.120,176.748
51,hdr0_data[51],M6,0.120,176.592
52,hdr0_data[52],M4,0.120,176.364
53,hdr0_data[53],M6,0.120,176.208
54,hdr0_data[54],M4,0.120,175.980
55,hdr0_data[55],M6,0.120,175.824
56,hdr0_data[56],M4,0.120,175.596
57,hdr0_data[57],M6,0.120,175.440
58,hdr0_data[58],M4,0.120,175.212
59,hdr0_data[59],M6,0.120,175.056
60,hdr0_data[60],M4,0.120,174.828
61,hdr0_data[61],M6,0.120,174.672
62,hdr0_data[62],M4,0.120,174.444
63,hdr0_data[63],M6,0.120,174.288
64,hdr0_frame,M4,0.120,174.060
65,rx_fclk0,M6,0.120,173.904
66,rx_rst_n0,M4,0.120,173.676
67,hdr0_data[64],M6,0.120,173.520
68,hdr0_data[65],M4,0.120,173.292
69,hdr0_data[66],M6,0.120,173.136
70,hdr0_data[67],M4,0.120,172.908
71,hdr0_data[68],M6,0.120,172.752
72,hdr0_data[69],M4,0.120,172.524
73,hdr0_data[70],M6,0.120,172.368
74,hdr0_data[71],M4,0.120,172.140
75,hdr0_data[72],M6,0.120,171.984
76,hdr0_data[73],M4,0.120,171.756
77,hdr0_data[74],M6,0.120,171.600
78,hdr0_data[75],M4,0.120,171.372
79,hdr0_data[76],M6,0.120,171.216
80,hdr0_data[77],M4,0.120,170.988
81,hdr0_data[78],M6,0.120,170.832
82,hdr0_data[79],M4,0.120,170.604
83,hdr0_data[80],M6,0.120,170.448
84,hdr0_data[81],M4,0.120,170.220
85,hdr0_data[82],M6,0.120,170.064
86,hdr0_data[83],M4,0.120,169.836
87,hdr0_data[84],M6,0.120,169.680
88,hdr0_data[85],M4,0.120,169.452
89,hdr0_data[86],M6,0.120,169.296
90,hdr0_data[87],M4,0.120,169.068
91,hdr0_data[88],M6,0.120,168.912
92,hdr0_data[89],M4,0.120,168.684
93,hdr0_data[90],M6,0.120,168.528
94,hdr0_data[91],M4,0.120,168.300
95,hdr0_data[92],M6,0.120,168.144
96,hdr0_data[93],M4,0.120,167.916
97,hdr0_data[94],M6,0.120,167.760
98,hdr0_data[95],M4,0.120,167.532
99,hdr0_data[96],M6,0.120,167.376
100,hdr0_data[97],M4,0.120,167.148
101,hdr0_data[98],M6,0.120,166.992
102,hdr0_data[99],M4,0.120,166.764
103,hdr0_data[100],M6,0.120,166.608
104,hdr0_data[101],M4,0.120,166.380
105,hdr0_data[102],M6,0.120,166.224
106,hdr0_data[103],M4,0.120,165.996
107,hdr0_data[104],M6,0.120,165.840
108,hdr0_data[105],M4,0.120,165.612
109,hdr0_data[106],M6,0.120,165.456
110,hdr0_data[107],M4,0.120,165.228
111,hdr0_data[108],M6,0.120,165.072
112,hdr0_data[109],M4,0.120,164.844
113,hdr0_data[110],M6,0.120,164.688
114,hdr0_data[111],M4,0.120,164.460
115,hdr0_data[112],M6,0.120,164.304
116,hdr0_data[113],M4,0.120,164.076
117,hdr0_data[114],M6,0.120,163.920
118,hdr0_data[115],M4,0.120,163.692
119,hdr0_data[116],M6,0.120,163.536
120,hdr0_data[117],M4,0.120,163.308
121,hdr0_data[118],M6,0.120,163.152
122,hdr0_data[119],M4,0.120,162.924
123,hdr0_data[120],M6,0.120,162.768
124,hdr0_data[121],M4,0.120,162.540
125,hdr0_data[122],M6,0.120,162.384
126,hdr0_data[123],M4,0.120,162.156
127,hdr0_data[124],M6,0.120,162.000
128,hdr0_data[125],M4,0.120,161.772
129,hdr0_data[126],M6,0.120,161.616
130,hdr0_data[127],M4,0.120,161.388
131,hdr1_data[0],M4,0.120,136.668
132,hdr1_data[1],M6,0.120,136.464
133,hdr1_data[2],M4,0.120,136.284
134,hdr1_data[3],M6,0.120,136.080
135,hdr1_data[4],M4,0.120,135.900
136,hdr1_data[5],M6,0.120,135.696
137,hdr1_data[6],M4,0.120,135.516
138,hdr1_data[7],M6,0.120,135.312
139,hdr1_data[8],M4,0.120,135.132
140,hdr1_data[9],M6,0.120,134.928
141,hdr1_data[10],M4,0.120,134.748
142,hdr1_data[11],M6,0.120,134.544
143,hdr1_data[12],M4,0.120,134.364
144,hdr1_data[13],M6,0.120,134.160
145,hdr1_data[14],M4,0.120,133.980
146,hdr1_data[15],M6,0.120,133.776
147,hdr1_data[16],M4,0.120,133.596
148,hdr1_data[17],M6,0.120,133.392
149,hdr1_data[18],M4,0.120,133.212
150,hdr1_data[19],M6,0.120,133.008
151,hdr1_data[20],M4,0.120,132.828
152,hdr1_data[21],M6,0.120,132.624
153,hdr1_data[22],M4,0.120,132.444
154,hdr1_data[23],M6,0.120,132.240
155,hdr1_data[24],M4,0.120,132.060
156,hdr1_data[25],M6,0.120,131.856
157,hdr1_data[26],M4,0.120,131.676
158,hdr1_data[27],M6,0.120,131.472
159,hdr1_data[28],M4,0.120,131.292
160,hdr1_data[29],M6,0.120,131.088
161,hdr1_data[30],M4,0.120,130.908
162,hdr1_data[31],M6,0.120,130.704
163,hdr1_data[32],M4,0.120,130.524
164,hdr1_data[33],M6,0.120,130.320
165,hdr1_data[34],M4,0.120,130.140
166,hdr1_data[35],M6,0.120,129.936
167,hdr1_data[36],M4,0.120,129.756
168,hdr1_data[37],M6,0.120,129.552
169,hdr1_data[38],M4,0.120,129.372
170,hdr1_data[39],M6,0.120,129.168
171,hdr1_data[40],M4,0.120,128.988
172,hdr1_data[41],M6,0.120,128.784
173,hdr1_data[42],M4,0.120,128.604
174,hdr1_data[43],M6,0.120,128.400
175,hdr1_data[44],M4,0.120,128.220
176,hdr1_data[45],M6,0.120,128.016
177,hdr1_data[46],M4,0.120,127.836
178,hdr1_data[47],M6,0.120,127.632
179,hdr1_data[48],M4,0.120,127.452
180,hdr1_data[49],M6,0.120,127.248
181,hdr1_data[50],M4,0.120,127.068
182,hdr1_data[51],M6,0.120,126.864
183,hdr1_data[52],M4,0.120,126.684
184,hdr1_data[53],M6,0.120,126.480
185,hdr1_data[54],M4,0.120,126.300
186,hdr1_data[55],M6,0.120,126.096
187,hdr1_data[56],M4,0.120,125.916
188,hdr1_data[57],M6,0.120,125.712
189,hdr1_data[58],M4,0.120,125.532
190,hdr1_data[59],M6,0.120,125.328
191,hdr1_data[60],M4,0.120,125.148
192,hdr1_data[61],M6,0.120,124.944
193,hdr1_data[62],M4,0.120,124.764
194,hdr1_data[63],M6,0.120,124.560
195,hdr1_frame,M4,0.120,124.380
196,rx_fclk1,M6,0.120,124.176
197,rx_rst_n1,M4,0.120,123.996
198,hdr1_data[64],M6,0.120,123.792
199,hdr1_data[65],M4,0.120,123.612
200,hdr1_data[66],M6,0.120,123.408
201,hdr1_data[67],M4,0.120,123.228
202,hdr1_data[68],M6,0.120,123.024
203,hdr1_data[69],M4,0.120,122.844
204,hdr1_data[70],M6,0.120,122.640
205,hdr1_data[71],M4,0.120,122.460
206,hdr1_data[72],M6,0.120,122.256
207,hdr1_data[73],M4,0.120,122.076
208,hdr1_data[74],M6,0.120,121.872
209,hdr1_data[75],M4,0.120,121.692
210,hdr1_data[76],M6,0.120,121.488
211,hdr1_data[77],M4,0.120,121.308
212,hdr1_data[78],M6,0.120,121.104
213,hdr1_data[79],M4,0.120,120.924
214,hdr1_data[80],M6,0.120,120.720
215,hdr1_data[81],M4,0.120,120.540
216,hdr1_data[82],M6,0.120,120.336
217,hdr1_data[83],M4,0.120,120.156
218,hdr1_data[84],M6,0.120,119.952
219,hdr1_data[85],M4,0.120,119.772
220,hdr1_data[86],M6,0.120,119.568
221,hdr1_data[87],M4,0.120,119.388
222,hdr1_data[88],M6,0.120,119.184
223,hdr1_data[89],M4,0.120,119.004
224,hdr1_data[90],M6,0.120,118.800
225,hdr1_data[91],M4,0.120,118.620
226,hdr1_data[92],M6,0.120,118.416
227,hdr1_data[93],M4,0.120,118.236
228,hdr1_data[94],M6,0.120,118.032
229,hdr1_data[95],M4,0.120,117.852
230,hdr1_data[96],M6,0.120,117.648
231,hdr1_data[97],M4,0.120,117.468
232,hdr1_data[98],M6,0.120,117.264
233,hdr1_data[99],M4,0.120,117.084
234,hdr1_data[100],M6,0.120,116.880
235,hdr1_data[101],M4,0.120,116.700
236,hdr1_data[102],M6,0.120,116.496
237,hdr1_data[103],M4,0.120,116.316
238,hdr1_data[104],M6,0.120,116.112
239,hdr1_data[105],M4,0.120,115.932
240,hdr1_data[106],M6,0.120,115.728
241,hdr1_data[107],M4,0.120,115.548
242,hdr1_data[108],M6,0.120,115.344
243,hdr1_data[109],M4,0.120,115.164
244,hdr1_data[110],M6,0.120,114.960
245,hdr1_data[111],M4,0.120,114.780
246,hdr1_data[112],M6,0.120,114.576
247,hdr1_data[113],M4,0.120,114.396
248,hdr1_data[114],M6,0.120,114.192
249,hdr1_data[115],M4,0.120,114.012
250,hdr1_data[116],M6,0.120,113.808
251,hdr1_data[117],M4,0.120,113.628
252,hdr1_data[118],M6,0.120,113.424
253,hdr1_data[119],M4,0.120,113.244
254,hdr1_data[120],M6,0.120,113.040
255,hdr1_data[121],M4,0.120,112.860
256,hdr1_data[122],M6,0.120,112.656
257,hdr1_data[123],M4,0.120,112.476
258,hdr1_data[124],M6,0.120,112.272
259,hdr1_data[125],M4,0.120,112.092
260,hdr1_data[126],M6,0.120,111.888
261,hdr1_data[127],M4,0.120,111.708
262,hdr2_data[0],M4,0.120,86.988
263,hdr2_data[1],M6,0.120,86.800
264,hdr2_data[2],M4,0.120,86.604
265,hdr2_data[3],M6,0.120,86.416
266,hdr2_data[4],M4,0.120,86.220
267,hdr2_data[5],M6,0.120,86.032
268,hdr2_data[6],M4,0.120,85.836
269,hdr2_data[7],M6,0.120,85.648
270,hdr2_data[8],M4,0.120,85.452
271,hdr2_data[9],M6,0.120,85.264
272,hdr2_data[10],M4,0.120,85.068
273,hdr2_data[11],M6,0.120,84.880
274,hdr2_data[12],M4,0.120,84.684
275,hdr2_data[13],M6,0.120,84.496
276,hdr2_data[14],M4,0.120,84.300
277,hdr2_data[15],M6,0.120,84.112
278,hdr2_data[16],M4,0.120,83.916
279,hdr2_data[17],M6,0.120,83.728
280,hdr2_data[18],M4,0.120,83.532
281,hdr2_data[19],M6,0.120,83.344
282,hdr2_data[20],M4,0.120,83.148
283,hdr2_data[21],M6,0.120,82.960
284,hdr2_data[22],M4,0.120,82.764
285,hdr2_data[23],M6,0.120,82.576
286,hdr2_data[24],M4,0.120,82.380
287,hdr2_data[25],M6,0.120,82.192
288,hdr2_data[26],M4,0.120,81.996
289,hdr2_data[27],M6,0.120,81.808
290,hdr2_data[28],M4,0.120,81.612
291,hdr2_data[29],M6,0.120,81.424
292,hdr2_data[30],M4,0.120,81.228
293,hdr2_data[31],M6,0.120,81.040
294,hdr2_data[32],M4,0.120,80.844
295,hdr2_data[33],M6,0.120,80.656
296,hdr2_data[34],M4,0.120,80.460
297,hdr2_data[35],M6,0.120,80.272
298,hdr2_data[36],M4,0.120,80.076
299,hdr2_data[37],M6,0.120,79.888
300,hdr2_data[38],M4,0.120,79.692
301,hdr2_data[39],M6,0.120,79.504
302,hdr2_data[40],M4,0.120,79.308
303,hdr2_data[41],M6,0.120,79.120
304,hdr2_data[42],M4,0.120,78.924
305,hdr2_data[43],M6,0.120,78.736
306,hdr2_data[44],M4,0.120,78.540
307,hdr2_data[45],M6,0.120,78.352
308,hdr2_data[46],M4,0.120,78.156
309,hdr2_data[47],M6,0.120,77.968
310,hdr2_data[48],M4,0.120,77.772
311,hdr2_data[49],M6,0.120,77.584
312,hdr2_data[50],M4,0.120,77.388
313,hdr2_data[51],M6,0.120,77.200
314,hdr2_data[52],M4,0.120,77.004
315,hdr2_data[53],M6,0.120,76.816
316,hdr2_data[54],M4,0.120,76.620
317,hdr2_data[55],M6,0.120,76.432
318,hdr2_data[56],M4,0.120,76.236
319,hdr2_data[57],M6,0.120,76.048
320,hdr2_data[58],M4,0.120,75.852
321,hdr2_data[59],M6,0.120,75.664
322,hdr2_data[60],M4,0.120,75.468
323,hdr2_data[61],M6,0.120,75.280
324,hdr2_data[62],M4,0.120,75.084
325,hdr2_data[63],M6,0.120,74.896
326,hdr2_frame,M4,0.120,74.700
327,rx_fclk2,M6,0.120,74.512
328,rx_rst_n2,M4,0.120,74.316
329,hdr2_data[64],M6,0.120,74.128
330,hdr2_data[65],M4,0.120,73.932
331,hdr2_data[66],M6,0.120,73.744
332,hdr2_data[67],M4,0.120,73.548
333,hdr2_data[68],M6,0.120,73.360
334,hdr2_data[69],M4,0.120,73.164
335,hdr2_data[70],M6,0.120,72.976
336,hdr2_data[71],M4,0.120,72.780
337,hdr2_data[72],M6,0.120,72.592
338,hdr2_data[73],M4,0.120,72.396
339,hdr2_data[74],M6,0.120,72.208
340,hdr2_data[75],M4,0.120,72.012
341,hdr2_data[76],M6,0.120,71.824
342,hdr2_data[77],M4,0.120,71.628
343,hdr2_data[78],M6,0.120,71.440
344,hdr2_data[79],M4,0.120,71.244
345,hdr2_data[80],M6,0.120,71.056
346,hdr2_data[81],M4,0.120,70.860
347,hdr2_data[82],M6,0.120,70.672
348,hdr2_data[83],M4,0.120,70.476
349,hdr2_data[84],M6,0.120,70.288
350,hdr2_data[85],M4,0.120,70.092
351,hdr2_data[86],M6,0.120,69.904
352,hdr2_data[87],M4,0.120,69.708
353,hdr2_data[88],M6,0.120,69.520
354,hdr2_data[89],M4,0.120,69.324
355,hdr2_data[90],M6,0.120,69.136
356,hdr2_data[91],M4,0.120,68.940
357,hdr2_data[92],M6,0.120,68.752
358,hdr2_data[93],M4,0.120,68.556
359,hdr2_data[94],M6,0.120,68.368
360,hdr2_data[95],M4,0.120,68.172
361,hdr2_data[96],M6,0.120,67.984
362,hdr2_data[97],M4,0.120,67.788
363,hdr2_data[98],M6,0.120,67.600
364,hdr2_data[99],M4,0.120,67.404
365,hdr2_data[100],M6,0.120,67.216
366,hdr2_data[101],M4,0.120,67.020
367,hdr2_data[102],M6,0.120,66.832
368,hdr2_data[103],M4,0.120,66.636
369,hdr2_data[104],M6,0.120,66.448
370,hdr2_data[105],M4,0.120,66.252
371,hdr2_data[106],M6,0.120,66.064
372,hdr2_data[107],M4,0.120,65.868
373,hdr2_data[108],M6,0.120,65.680
374,hdr2_data[109],M4,0.120,65.484
375,hdr2_data[110],M6,0.120,65.296
376,hdr2_data[111],M4,0.120,65.100
377,hdr2_data[112],M6,0.120,64.912
378,hdr2_data[113],M4,0.120,64.716
379,hdr2_data[114],M6,0.120,64.528
380,hdr2_data[115],M4,0.120,64.332
381,hdr2_data[116],M6,0.120,64.144
382,hdr2_data[117],M4,0.120,63.948
383,hdr2_data[118],M6,0.120,63.760
384,hdr2_data[119],M4,0.120,63.564
385,hdr2_data[120],M6,0.120,63.376
386,hdr2_data[121],M4,0.120,63.180
387,hdr2_data[122],M6,0.120,62.992
388,hdr2_data[123],M4,0.120,62.796
389,hdr2_data[124],M6,0.120,62.608
390,hdr2_data[125],M4,0.120,62.412
391,hdr2_data[126],M6,0.120,62.224
392,hdr2_data[127],M4,0.120,62.028
393,hdr3_data[0],M4,0.120,37.308
394,hdr3_data[1],M6,0.120,37.136
395,hdr3_data[2],M4,0.120,36.924
396,hdr3_data[3],M6,0.120,36.752
397,hdr3_data[4],M4,0.120,36.540
398,hdr3_data[5],M6,0.120,36.368
399,hdr3_data[6],M4,0.120,36.156
400,hdr3_data[7],M6,0.120,35.984
401,hdr3_data[8],M4,0.120,35.772
402,hdr3_data[9],M6,0.120,35.600
403,hdr3_data[10],M4,0.120,35.388
404,hdr3_data[11],M6,0.120,35.216
405,hdr3_data[12],M4,0.120,35.004
406,hdr3_data[13],M6,0.120,34.832
407,hdr3_data[14],M4,0.120,34.620
408,hdr3_data[15],M6,0.120,34.448
409,hdr3_data[16],M4,0.120,34.236
410,hdr3_data[17],M6,0.120,34.064
411,hdr3_data[18],M4,0.120,33.852
412,hdr3_data[19],M6,0.120,33.680
413,hdr3_data[20],M4,0.120,33.468
414,hdr3_data[21],M6,0.120,33.296
415,hdr3_data[22],M4,0.120,33.084
416,hdr3_data[23],M6,0.120,32.912
417,hdr3_data[24],M4,0.120,32.700
418,hdr3_data[25],M6,0.120,32.528
419,hdr3_data[26],M4,0.120,32.316
420,hdr3_data[27],M6,0.120,32.144
421,hdr3_data[28],M4,0.120,31.932
422,hdr3_data[29],M6,0.120,31.760
423,hdr3_data[30],M4,0.120,31.548
424,hdr3_data[31],M6,0.120,31.376
425,hdr3_data[32],M4,0.120,31.164
426,hdr3_data[33],M6,0.120,30.992
427,hdr3_data[34],M4,0.120,30.780
428,hdr3_data[35],M6,0.120,30.608
429,hdr3_data[36],M4,0.120,30.396
430,hdr3_data[37],M6,0.120,30.224
431,hdr3_data[38],M4,0.120,30.012
432,hdr3_data[39],M6,0.120,29.840
433,hdr3_data[40],M4,0.120,29.628
434,hdr3_data[41],M6,0.120,29.456
435,hdr3_data[42],M4,0.120,29.244
436,hdr3_data[43],M6,0.120,29.072
437,hdr3_data[44],M4,0.120,28.860
438,hdr3_data[45],M6,0.120,28.688
439,hdr3_data[46],M4,0.120,28.476
440,hdr3_data[47],M6,0.120,28.304
441,hdr3_data[48],M4,0.120,28.092
442,hdr3_data[49],M6,0.120,27.920
443,hdr3_data[50],M4,0.120,27.708
444,hdr3_data[51],M6,0.120,27.536
445,hdr3_data[52],M4,0.120,27.324
446,hdr3_data[53],M6,0.120,27.152
447,hdr3_data[54],M4,0.120,26.940
448,hdr3_data[55],M6,0.120,26.768
449,hdr3_data[56],M4,0.120,26.556
450,hdr3_data[57],M6,0.120,26.384
451,hdr3_data[58],M4,0.120,26.172
452,hdr3_data[59],M6,0.120,26.000
453,hdr3_data[60],M4,0.120,25.788
454,hdr3_data[61],M6,0.120,25.616
455,hdr3_data[62],M4,0.120,25.404
456,hdr3_data[63],M6,0.120,25.232
457,hdr3_frame,M4,0.120,25.020
458,rx_fclk3,M6,0.120,24.848
459,rx_rst_n3,M4,0.120,24.636
460,hdr3_data[64],M6,0.120,24.464
461,hdr3_data[65],M4,0.120,24.252
462,hdr3_data[66],M6,0.120,24.080
463,hdr3_data[67],M4,0.120,23.868
464,hdr3_data[68],M6,0.120,23.696
465,hdr3_data[69],M4,0.120,23.484
466,hdr3_data[70],M6,0.120,23.312
467,hdr3_data[71],M4,0.120,23.100
468,hdr3_data[72],M6,0.120,22.928
469,hdr3_data[73],M4,0.120,22.716
470,hdr3_data[74],M6,0.120,22.544
471,hdr3_data[75],M4,0.120,22.332
472,hdr3_data[76],M6,0.120,22.160
473,hdr3_data[77],M4,0.120,21.948
474,hdr3_data[78],M6,0.120,21.776
475,hdr3_data[79],M4,0.120,21.564
476,hdr3_data[80],M6,0.120,21.392
477,hdr3_data[81],M4,0.120,21.180
478,hdr3_data[82],M6,0.120,21.008
479,hdr3_data[83],M4,0.120,20.796
480,hdr3_data[84],M6,0.120,20.624
481,hdr3_data[85],M4,0.120,20.412
482,hdr3_data[86],M6,0.120,20.240
483,hdr3_data[87],M4,0.120,20.028
484,hdr3_data[88],M6,0.120,19.856
485,hdr3_data[89],M4,0.120,19.644
486,hdr3_data[90],M6,0.120,19.472
487,hdr3_data[91],M4,0.120,19.260
488,hdr3_data[92],M6,0.120,19.088
489,hdr3_data[93],M4,0.120,18.876
490,hdr3_data[94],M6,0.120,18.704
491,hdr3_data[95],M4,0.120,18.492
492,hdr3_data[96],M6,0.120,18.320
493,hdr3_data[97],M4,0.120,18.108
494,hdr3_data[98],M6,0.120,17.936
495,hdr3_data[99],M4,0.120,17.724
496,hdr3_data[100],M6,0.120,17.552
497,hdr3_data[101],M4,0.120,17.340
498,hdr3_data[102],M6,0.120,17.168
499,hdr3_data[103],M4,0.120,16.956
500,hdr3_data[104],M6,0.120,16.784
501,hdr3_data[105],M4,0.120,16.572
502,hdr3_data[106],M6,0.120,16.400
503,hdr3_data[107],M4,0.120,16.188
504,hdr3_data[108],M6,0.120,16.016
505,hdr3_data[109],M4,0.120,15.804
506,hdr3_data[110],M6,0.120,15.632
507,hdr3_data[111],M4,0.120,15.420
508,hdr3_data[112],M6,0.120,15.248
509,hdr3_data[113],M4,0.120,15.036
510,hdr3_data[114],M6,0.120,14.864
511,hdr3_data[115],M4,0.120,14.652
512,hdr3_data[116],M6,0.120,14.480
513,hdr3_data[117],M4,0.120,14.268
514,hdr3_data[118],M6,0.120,14.096
515,hdr3_data[119],M4,0.120,13.884
516,hdr3_data[120],M6,0.120,13.712
517,hdr3_data[121],M4,0.120,13.500
518,hdr3_data[122],M6,0.120,13.328
519,hdr3_data[123],M4,0.120,13.116
520,hdr3_data[124],M6,0.120,12.944
521,hdr3_data[125],M4,0.120,12.732
522,hdr3_data[126],M6,0.120,12.560
523,hdr3_data[127],M4,0.120,12.348
