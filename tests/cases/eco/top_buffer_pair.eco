# Trial on the top: two spare inverters in series take the place of the
# buffer rebuffer7685 on g_pair[2].word[45], a converter sample bit of pair 2.
# The function stays as it is.
remove   rebuffer7685
spare    first   inv  near rebuffer7685
spare    second  inv  near first
net      eco_pair_middle
connect  first/A   g_pair[2].word[45]
connect  first/Y   eco_pair_middle
connect  second/A  eco_pair_middle
connect  second/Y  net7685
