# Trial on the partition: two spare inverters in series take the place of
# the buffer rebuffer954, which drives four loads of u_readout.part_valid.
# The function stays as it is.
remove   rebuffer954
spare    first   inv  near rebuffer954
spare    second  inv  near first
net      eco_pair_middle
connect  first/A   u_readout.part_valid
connect  first/Y   eco_pair_middle
connect  second/A  eco_pair_middle
connect  second/Y  net954
