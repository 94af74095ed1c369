# Trunk layer stage (12_trunk_layers)
# Pin window round each pin of a rerouted trunk net, as in the trunk repair
# (well inside the rules check's reach of one global-routing cell, 0.57 um).
set trunk_layers_window 0.27
# Router passes in each round
set trunk_layers_iterations 12
# Routing rounds in a pass, each in a session of its own: the first routes
# every net, the later ones route again, a group each, the nets that the
# first left with wire below their layers or with a violation.
set trunk_layers_rounds 8
# Nets whose pin windows lie within this distance of another net's pins are
# not routed in the same later round.
set trunk_layers_spacing 1.0
# Passes of the stage: route, splice, check
set trunk_layers_passes 4
