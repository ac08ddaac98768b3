# The router's own command snaps the tracks just made to the cell grid.
align_tracks
