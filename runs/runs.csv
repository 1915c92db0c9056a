run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
bg-place-01,2026-12-23,a54f7ec,lds_bank_group,place,-0.113,-3.515,-0.007,0,,6928,27783
bg-place-02,2026-12-23,896c3c9,lds_bank_group,place,-0.107,-11.155,-0.007,,,,
bg-place-03,2026-12-23,896c3c9,lds_bank_group,place,-0.042,-2.123,-0.007,0,,6926,27674
bg-place-04,2026-12-23,896c3c9,lds_bank_group,place,-0.058,-3.051,-0.007,0,,6944,27977
bg-place-05,2026-12-23,87f5f12,lds_bank_group,place,-0.011,-0.020,-0.007,0,,6932,27911
bg-signoff-01,2026-12-23,d8951ca,lds_bank_group,route,0.017,0.000,-0.060,0,0,7425,32103
bg-signoff-02,2026-12-23,7f50c84,lds_bank_group,route,-0.001,-0.001,0.010,0,0,7556,34268
top-place-01,2026-12-23,,taurage_lds,place,-0.367,-201.468,-0.007,106892,,19706,175456
top-place-02,2026-12-23,9c30142,taurage_lds,place,-0.442,-344.419,-0.007,159645,,16790,148384
top-place-03,2026-12-23,,taurage_lds,place,,,,,,,
top-place-04,2026-12-23,5739139,taurage_lds,place,-0.050,-2.919,-0.007,181750,,21272,178249
top-place-05,2026-12-23,,taurage_lds,place,0.037,0.000,-0.007,19395,,21025,175189
top-place-06,2026-12-23,,taurage_lds,place,-0.562,-998.898,,,,,
top-place-07,2026-12-23,,taurage_lds,place,-0.052,-10.128,-0.004,29824,,,
top-place-08,2026-12-23,,taurage_lds,place,-0.066,-15.330,-0.007,11091,,20713,171122
top-place-09,2026-12-23,,taurage_lds,place,,,,,,,
top-place-10,2026-12-23,29fb5d6,taurage_lds,place,-0.053,-0.803,-0.007,9300,,20319,170350
top-place-11,2026-12-23,,taurage_lds,place,-0.450,-393.229,-0.007,394463,,21940,189166
top-place-12,2026-12-23,c6ba715,taurage_lds,place,-0.501,-404.290,-0.007,373925,,21266,186243
top-cts-01,2026-12-23,cb5ba69,taurage_lds,cts,-0.479,-518.508,0.016,,,117188,
top-place-13,2026-12-23,7ad6819,taurage_lds,place,-0.001,-0.001,-0.007,27294,,20346,166300
top-cts-02,2026-12-23,7ad6819,taurage_lds,cts,-0.006,-0.010,-0.033,,,116586,
top-place-14,2026-12-23,bf760de,taurage_lds,place,-0.007,-0.048,-0.007,55484,,115964,156692
bg-eco-01,2026-12-23,c73f88d,lds_bank_group,eco,0.0287,0.000,0.0061,0,0,7590,35234
top-congestion-01,2026-12-23,7ad6819,taurage_lds,place,-0.069,,,34084,,,
top-congestion-02,2026-12-23,7ad6819,taurage_lds,place,0.027,,,234,,114182,
top-congestion-03,2026-12-23,7ad6819,taurage_lds,place,-0.104,,,,,,
top-route-01,2026-12-23,2ca9622,taurage_lds,cts,-0.022,-0.047,-0.014,1589,,,
top-route-02,2026-12-23,2ca9622,taurage_lds,cts,-0.011,-0.016,-0.019,734,,,
top-route-03,2026-12-23,2ca9622,taurage_lds,cts,-0.011,-0.011,-0.021,1173,,,
top-route-04,2026-12-23,2ca9622,taurage_lds,cts,-0.049,-0.286,-0.007,11,,,
top-route-05,2026-12-23,f98faf3,taurage_lds,cts,-0.0003,-0.0003,0.0068,591,,,
top-route-06,2026-12-23,f98faf3,taurage_lds,cts,0.0067,0.000,0.0076,8,,113469,
bg-signoff-04,2026-12-23,91d769b,lds_bank_group,signoff,0.000036,0.000,0.0082,0,0,4726,25451
bg-signoff-05,2026-12-24,f5134a6,lds_bank_group,signoff,0.000036,0.000,0.0082,0,0,4726,25451
top-gr-01,2026-12-24,b2bc331,taurage_lds,groute,-0.265,-65.776,0.0049,0,,,68590
top-gr-02,2026-12-24,b2bc331,taurage_lds,place,-0.156,,,,,,68590
top-gr-03,2026-12-24,b2bc331,taurage_lds,cts,-0.131,,0.0074,,,,68590
top-gr-04,2026-12-24,b2bc331,taurage_lds,place,-0.154,,,,,,68590
top-gr-05,2026-12-24,59cfb63,taurage_lds,groute,-0.768,,0.0016,0,,,68590
top-route-07,2026-12-24,c8a9bf0,taurage_lds,droute,-0.269,-65.951,0.0064,0,1768,,71859
top-gr-06,2026-12-24,c8a9bf0,taurage_lds,groute,-0.188,,0.0121,1,,,71859
top-route-08,2026-12-24,52e44ba,taurage_lds,droute,-0.157,-47.824,-0.0021,0,1944,,76793
bg-eco105-01,2026-12-24,0f18036,lds_bank_group,eco,-0.0235,-2.892,0.0084,0,0,7591,35298
bg-eco105-02,2026-12-24,23eece9,lds_bank_group,eco,-0.0215,-0.077,0.0082,0,0,7595,35294
top-route-09,2026-12-24,386053a,taurage_lds,groute,-0.469,,,1371,,,76793
top-place-10,2026-12-24,386053a,taurage_lds,place,-0.307,-383.470,-0.0066,,,,76793
top-route-11,2026-12-24,8187706,taurage_lds,droute,,,,0,1921,,76793
top-route-12,2026-12-24,8187706,taurage_lds,droute,-0.075,-3.749,0.0034,0,689,,76793
top-route-13,2026-12-24,7eb6061,taurage_lds,droute,-0.192,,0.0012,0,465,,76793
top-place-14,2026-12-24,7eb6061,taurage_lds,groute,-0.241,,0.0080,,,,76793
top-route-15,2026-12-24,5d4d899,taurage_lds,eco,-0.218,-19.908,0.0080,0,113,117262,76793
bg-eco105-03,2026-12-24,5d4d899,lds_bank_group,eco,0.0004,0.000,0.0084,0,0,,37231
top-route-16,2026-12-24,d14ea3b,taurage_lds,route,-0.093,-4.477,0.0080,0,214,117746,76793
top-route-17,2026-12-24,e0c8547,taurage_lds,eco,-0.092,-3.253,0.0109,0,1,118475,77078
bg-signoff-06,2026-12-24,b8e1c6f,lds_bank_group,signoff,0.022811,0.000,0.0085,0,0,4690,25451
bg-signoff-07,2026-12-24,8221027,lds_bank_group,signoff,0.020940,0.000,0.0078,0,0,4688,25451
top-route-18,2026-12-24,b07a536,taurage_lds,route,-0.101,-8.618,0.0067,0,1602,,76881
top-route-19,2026-12-24,b07a536+32eef79,taurage_lds,route,-0.091,-2.418,0.0116,0,804,,75266
top-route-20,2026-12-24,73f9745,taurage_lds,eco,-0.123,-6.831,0.0092,0,52606,,76881
top-route-21,2026-12-24,73f9745+32eef79,taurage_lds,eco,-0.103,-4.983,0.0084,0,,,75266
top-route-22,2026-12-24,9179117,taurage_lds,eco,-0.0559,-4.506,0.0091,0,0,118202,76881
top-eco-01,2026-12-25,4ca5614+scratch,taurage_lds,eco,-0.1012,-4.734,0.0092,0,0,,76881
top-eco-02,2026-12-25,c08b491,taurage_lds,eco,-0.0560,-4.590,0.0091,0,0,,76881
bg-eco105-04,2026-12-25,8221027,lds_bank_group,signoff,0.010388,0.000,0.0077,0,0,4688,25451
top-eco-03,2026-12-25,c08b491+scratch,taurage_lds,eco,-0.0560,-4.590,0.0091,0,0,,76881
top-eco-04,2026-12-25,c08b491+scratch,taurage_lds,eco,,,,0,134,,76881
top-signoff-06,2026-12-25,9179117,taurage_lds,signoff,-0.056382,-3.893,0.0072,0,0,,
top-eco-05,2026-12-25,c0cafad+scratch,taurage_lds,eco,-0.0677,-2.856,0.0124,0,0,118277,76881
top-eco-06,2026-12-25,c0cafad+scratch,taurage_lds,eco,-0.0080,-0.019,0.0126,0,0,118483,76881
top-eco-07,2026-12-25,ab40d1d,taurage_lds,eco,-0.0400,-2.779,0.0089,0,0,118209,76881
top-eco-08,2026-12-25,ab40d1d+scratch,taurage_lds,eco,-0.0057,-0.009,0.0091,0,0,118286,76881
top-eco-09,2026-12-25,ab40d1d+scratch,taurage_lds,eco,-0.0100,-0.039,0.0091,0,0,118284,76881
top-eco-10,2026-12-25,ab40d1d+scratch,taurage_lds,eco,-0.0008,-0.001,0.0063,0,0,118219,76881
top-eco-11,2026-12-25,ab40d1d+scratch,taurage_lds,eco,0.0002,0.000,0.0063,0,0,118310,76881
top-eco-12,2026-12-25,ab40d1d+scratch,taurage_lds,eco,0.0002,0.000,0.0063,0,0,118219,76881
top-eco-13,2026-12-25,ab40d1d+scratch,taurage_lds,eco,0.0000,0.000,0.0063,0,0,118317,76881
top-eco-14,2026-12-25,370454b,taurage_lds,eco,0.0031,0.000,0.0063,0,0,118219,76881
top-eco-20,2026-12-25,acf5d96,taurage_lds,eco,-0.0509,-2.599,0.0091,0,0,118107,76881
top-eco-21,2026-12-25,acf5d96+c08b491,taurage_lds,eco,-0.0506,-2.645,0.0092,0,0,118111,76881
top-eco-23,2026-12-25,c116cd0,taurage_lds,eco,0.0056,0.000,0.0081,0,0,118209,76881
top-eco-24,2026-12-25,c116cd0+dd81f09,taurage_lds,eco,0.0010,0.000,0.0077,0,0,117620,76881
top-eco-22,2026-12-25,4016fdd+dd81f09,taurage_lds,eco,0.0032,0.000,0.0077,0,0,117620,76881
top-route-23,2026-12-25,67c06d6,taurage_lds,eco,0.0032,0.000,0.0077,0,0,117620,76881
top-layout-23,2026-12-25,67c06d6,taurage_lds,signoff,,,,0,0,,
top-eco105-01,2026-12-25,d4bbbf1,taurage_lds,eco,-0.0293,-0.213,0.0077,0,0,117553,76881
top-eco105-02,2026-12-25,3f72b80+scratch,taurage_lds,eco,,,,0,5,,76881
top-eco105-03,2026-12-25,3f72b80+scratch,taurage_lds,eco,-0.0153,-0.050,0.0064,0,0,117663,76881
top-eco105-04,2026-12-25,cb6fcd4,taurage_lds,eco,-0.0154,-0.048,0.0065,0,0,117679,76881
top-eco105-05,2026-12-25,3852113,taurage_lds,eco,-0.0154,-0.040,0.0065,0,0,117681,76881
top-eco105-06,2026-12-25,3852113+scratch,taurage_lds,eco,,,,0,7,,76881
top-eco105-07,2026-12-25,cf548cb,taurage_lds,eco,-0.0133,-0.015,0.0063,0,0,117667,76881
top-eco105-08,2026-12-25,cf548cb,taurage_lds,eco,-0.0133,-0.015,0.0063,0,0,117667,76881
top-timing-23,2026-12-25,67c06d6,taurage_lds,signoff,0.001955,0.000,0.0065,0,0,,
top-signoff-07,2026-12-25,9179117,taurage_lds,signoff,-0.056382,-3.893,0.0072,0,0,,
top-eco-25,2026-12-25,dec9f08,taurage_lds,eco,-0.0026,-0.003,0.0057,0,0,,76881
top-eco-26,2026-12-25,7c0ba74,taurage_lds,eco,0.00192,0.000,0.0077,0,0,117622,76881
top-timing-24,2026-12-25,7c0ba74,taurage_lds,signoff,-0.000248,0.000,0.0066,0,0,,
top-eco-27,2026-12-25,86ff98f+scratch,taurage_lds,eco,0.00317,0.000,0.0077,0,0,117621,76881
top-eco-28,2026-12-25,86ff98f+scratch,taurage_lds,eco,0.00317,0.000,0.0077,0,0,117620,76881
top-eco-29,2026-12-25,86ff98f,taurage_lds,eco,0.00318,0.000,0.0077,0,0,117622,76881
top-route-24,2026-12-25,86ff98f,taurage_lds,eco,0.00318,0.000,0.0077,0,0,117622,76881
top-timing-25,2026-12-25,86ff98f,taurage_lds,signoff,0.001943,0.000,0.0065,0,0,,
top-eco105-09,2026-12-25,86ff98f,taurage_lds,eco,-0.0127,-0.019,0.0064,0,0,117777,76881
top-eco105-10,2026-12-25,e7c55f6,taurage_lds,eco,-0.0124,-0.020,0.0063,0,0,117668,76881
top-signoff-08,2026-12-25,7d7dad7,taurage_lds,signoff,0.001955,0.000,0.0065,0,0,,
top-layout-24,2026-12-25,e7c55f6,taurage_lds,signoff,,,,0,,,
top-ir-24,2026-12-25,e7c55f6,taurage_lds,signoff,,,,,,,
bg-signoff-08,2026-12-26,66b58bd,lds_bank_group,signoff,0.020940,0.000,0.0078,0,0,4688,25451
top-eco105-timing-01,2026-12-26,66b58bd,taurage_lds,signoff,-0.011933,,0.0059,0,,,
top-eco105-12,2026-12-26,66b58bd+scratch,taurage_lds,eco,-0.0263,-0.062,0.0061,0,0,117673,76881
top-eco105-13,2026-12-26,66b58bd+scratch,taurage_lds,eco,-0.0207,-0.028,0.0063,0,0,117670,76881
top-eco105-14,2026-12-26,11a9867,taurage_lds,eco,-0.0349,-0.160,0.0063,0,0,117675,76881
bg-eco105-timing-01,2026-12-26,4112fb5,lds_bank_group,signoff,0.010388,,0.0077,0,,,
