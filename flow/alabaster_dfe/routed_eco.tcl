# ----------------------------------------------------------------------------
# routed_eco.tcl  Settings of the top's routed ECO that only its stage reads
# ----------------------------------------------------------------------------
# Sourced by flow/lib/eco.tcl after closure.tcl. Kept apart from closure.tcl,
# which every stage from the clock tree on reads, so that a change here
# redoes the ECO stage and what follows it, and no earlier stage.
#
# The ECO's detailed route (eco_route.tcl): the router's first three passes
# keep every net that still has its wire and route only the nets without
# one, but each pass still visits the whole top (22 minutes each on 12
# threads in the rebuild of 3bbc7d9).
#
# Markers: the detailed route of that rebuild left 5 markers after its 24th
# pass, in one spot of 2.1 x 1.6 um in the band. Three of them are an M3
# signal wire against the VDD via stack from the M2 rail to the M5 strap at
# x = 228.372 um (rails at y = 123.93, 124.47 and 125.01 um), in a spot where
# the memory interface's staging inverters and the decoder's copy registers
# are packed around the strap. The ECO removes those three stacks (each rail
# is still fed by the straps 5.4 um on either side, and sign-off's IR-drop
# check judges the grid as built) and routes afresh every signal net with a
# wire within eco_marker_radius (um) of a marker, so that the two markers
# between signal nets can clear too: 0.5 um is about 14 M3 tracks on each
# side of the spot.
set eco_marker_radius 0.5
