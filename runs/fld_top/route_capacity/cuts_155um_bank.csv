cut_x,slot_bus,read_data,register_bus,sector_interface,clock,other_partition,other,total,capacity
250,0,0,0,0,5,0,108,113,462
500,0,1,4,0,1,0,327,333,462
750,0,1,5,0,2,2,323,333,462
1000,0,28,24,2,2,2,275,333,462
1250,25,17,38,6,6,4,263,359,462
1500,23,0,36,3,3,3,265,333,462
1750,0,0,12,2,3,5,308,330,462
2000,0,0,2,1,3,3,317,326,462
2250,0,1,3,0,3,3,317,327,462
2500,0,15,18,0,3,3,287,326,462
2750,21,20,40,11,4,3,253,352,462
3000,67,0,40,5,4,3,214,333,462
3250,67,0,36,4,4,5,218,334,462
3500,9,0,6,1,7,3,337,363,462
3750,16,0,6,1,2,3,295,323,462
4000,58,3,6,2,2,3,247,321,462
4250,57,25,30,4,2,3,191,312,462
4500,0,0,40,2,1,1,141,185,462
4750,0,0,40,2,1,2,140,185,462
5000,0,0,41,2,1,3,136,183,462
5250,0,0,41,3,1,3,135,183,462
5500,51,0,41,4,1,3,84,184,462
5750,52,31,39,5,1,3,48,179,462
6000,0,0,0,0,0,0,2,2,462
6250,0,0,0,0,0,0,2,2,462
