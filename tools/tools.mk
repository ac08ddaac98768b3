# THREADS
THREADS ?= 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr -exit -no_splash -threads $(THREADS)

# HOOKS
POST_TRACKS_TCL := tools/align_tracks.tcl

# PICTURES
# laypnr draws no picture, so OpenROAD's GUI takes the DEF offscreen.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_JOBS := -j $(THREADS)

# ROUTED LAYOUT AND EQUIVALENCE
# The ECO uses the router's own commands.
CHANNEL_ECO_TCL := tools/channel_eco.tcl
CHANNEL_EQUIVALENCE := tools/channel_equivalence.sh

# METAL-ONLY CHANGES
# The router's hook routes the touched nets and counts its own violations and
# open wiring. The changed netlist is proved against its start, register by
# register.
ECO_ROUTE_TCL := tools/eco_route.tcl
ECO_EQUIVALENCE := tools/eco_equivalence.sh
