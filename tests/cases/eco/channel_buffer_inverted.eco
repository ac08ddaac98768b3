# Faulty change for the equivalence check: one spare inverter takes the
# place of the buffer rebuffer954, so its loads see u_readout.part_valid
# inverted and the proof must fail.
remove   rebuffer954
spare    only   inv  near rebuffer954
connect  only/A   u_readout.part_valid
connect  only/Y   net954
