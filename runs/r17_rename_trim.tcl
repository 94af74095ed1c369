# One-off repair of the r17 top databases: the clock trim of that run named
# its buffers and nets 9_cts_trim_R_N, which is no Verilog identifier, and
# signoff's netlist reader stopped on them. flow/scripts/clock_trim.tcl now
# names them clock_9_cts_trim_R_N from the start; this script gives the
# routed databases of r17 the same names, nothing else.
# Usage: RENAME_DB=in.odb RENAME_OUT=out.odb [RENAME_DEF=out.def] openroad -exit this
read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set nets 0
set insts 0
foreach net [$block getNets] {
    if {[regexp {^9_cts_trim_} [$net getName]]} {
        $net rename clock_[$net getName]
        incr nets
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^9_cts_trim_} [$inst getName]]} {
        $inst rename clock_[$inst getName]
        incr insts
    }
}
puts "renamed $nets nets and $insts instances"
if {$nets == 0 || $insts == 0} {
    error "nothing to rename in $::env(RENAME_DB)"
}
write_db $::env(RENAME_OUT)
if {[info exists ::env(RENAME_DEF)]} {
    write_def $::env(RENAME_DEF)
}
