# Trunk repair window and passes
# The window stays well inside the rules check's reach of one global-routing
# cell (0.57 um).
set trunk_repair_window 0.27
set trunk_repair_iterations 12
