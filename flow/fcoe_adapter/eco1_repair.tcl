# ROUTED REPAIR
# Margins of the ECO's repair on its extraction, in ps. Repair held to the release's 5 ps left
# the configuration unit's read path at +2.69 ps once its nets were routed again; the aim is
# release 1.0's +8.65 ps with room for the router. Any register pin whose hold slack stays
# under the floor then gets a buffer ahead of it, standing nets too: standing paths lost up to
# 0.08 ps of hold to the new loads on the clock leaves and the rerouted neighbours (+5.04 ps
# against release 1.0's +5.07 ps).
set eco_setup_margin 15
set eco_hold_margin 5
set eco_hold_floor 5.5
