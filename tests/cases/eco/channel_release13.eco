# Trial on the partition of release 1.3: two spare inverters in series take
# the place of the buffer rebuffer1833 on u_readout.q_re[4], a bit of the
# readout's real part. The function stays as it is.
remove   rebuffer1833
spare    first   inv  near rebuffer1833
spare    second  inv  near first
net      eco_pair_middle
connect  first/A   u_readout.q_re[4]
connect  first/Y   eco_pair_middle
connect  second/A  eco_pair_middle
connect  second/Y  net1833
