# Trunk layer stage (12_trunk_layers)
# Pin window round each pin of a rerouted trunk net, as in the trunk repair
# (well inside the rules check's reach of one global-routing cell, 0.57 um).
set trunk_layers_window 0.27
# Router passes in each round
set trunk_layers_iterations 12
# Routing rounds in a pass, each in a session of its own: the first routes
# every net, the later ones route again, a group each, the nets that the
# first left with wire below their layers or with a violation. A group left
# over at the limit keeps the first round's routing: on run r34's top the
# fourth pass made 11 groups, and the four past a limit of eight rounds left
# 11 segments below M6. The fault queue's gated clocks each take a group of
# their own, since their pin boxes overlap.
set trunk_layers_rounds 16
# Nets whose pin windows lie within this distance of another net's pins are
# not routed in the same later round.
set trunk_layers_spacing 1.0
# Passes of the stage: route, splice, check. With no clean pass the input
# stands; run r34's top was clean in its fourth.
set trunk_layers_passes 6
