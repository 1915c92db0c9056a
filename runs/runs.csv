run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
bg-place-01,2026-12-23,a54f7ec,lds_bank_group,place,-0.113,-3.515,-0.007,0,,6928,27783
bg-place-02,2026-12-23,896c3c9,lds_bank_group,place,-0.107,-11.155,-0.007,,,,
bg-place-03,2026-12-23,896c3c9,lds_bank_group,place,-0.042,-2.123,-0.007,0,,6926,27674
bg-place-04,2026-12-23,896c3c9,lds_bank_group,place,-0.058,-3.051,-0.007,0,,6944,27977
bg-place-05,2026-12-23,87f5f12,lds_bank_group,place,-0.011,-0.020,-0.007,0,,6932,27911
bg-signoff-01,2026-12-23,d8951ca,lds_bank_group,route,0.017,0.000,-0.060,0,0,7425,32103
bg-signoff-02,2026-12-23,7f50c84,lds_bank_group,route,-0.001,-0.001,0.010,0,0,7556,34268
