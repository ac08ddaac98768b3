# Trial on the top of release 1.3: two spare inverters in series take the
# place of the buffer rebuffer2595 on net2597, in the result buffer's write
# data. The function stays as it is.
remove   rebuffer2595
spare    first   inv  near rebuffer2595
spare    second  inv  near first
net      eco_pair_middle
connect  first/A   net2597
connect  first/Y   eco_pair_middle
connect  second/A  eco_pair_middle
connect  second/Y  net2595
