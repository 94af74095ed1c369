# Routing settings

# Global routing layer adjustments
set layer_adjustments {M2 0.50 M3 0.40 M4 0.30 M5 0.20 M6 0.20}

# Detailed routing passes
set detail_route_iterations 64

# Trunk routing window
# The clock trunk is routed first, with M2 to M4 open only near its pins. A
# few passes are enough, because the full route repairs the rest.
set trunk_window 0.27
set trunk_window_strip 0.036
set trunk_route_iterations 3

# Filler cells come in every Vt, because the placer fills a gap only with its
# neighbours' implant. Decaps are left out, because their M1 can break
# spacing to wires that are already routed.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction rules
set extraction_rules $platform_dir/rcx_patterns.rules

# Cut resistances (ohm)
set via_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
