cut_x,slot_bus,read_data,register_bus,sector_interface,clock,other_partition,other,total,capacity
250,0,0,0,0,5,0,88,93,468
500,0,1,3,0,1,0,326,331,468
750,0,1,5,0,2,2,321,331,468
1000,0,29,23,2,2,2,272,330,468
1250,25,18,37,6,7,5,263,361,468
1500,49,0,37,4,3,3,236,332,468
1750,5,0,13,2,3,5,301,329,468
2000,0,0,4,1,3,3,316,327,468
2250,0,4,5,0,3,2,316,330,468
2500,0,13,20,0,3,3,288,327,468
2750,19,19,40,10,3,3,317,411,468
3000,33,0,39,3,6,3,280,364,468
3250,14,0,35,2,6,4,364,425,468
3500,11,0,6,1,2,3,417,440,468
3750,36,0,6,1,2,3,306,354,468
4000,54,4,6,1,2,3,253,323,468
4250,60,22,31,4,2,3,186,308,468
4500,0,0,40,2,1,1,142,186,468
4750,0,0,40,2,1,2,141,186,468
5000,0,0,41,2,1,3,136,183,468
5250,0,0,41,3,1,3,136,184,468
5500,12,0,41,3,1,3,125,185,468
5750,59,31,39,4,1,3,44,181,468
6000,0,0,0,0,0,0,2,2,468
6250,0,0,0,0,0,2,0,2,468
