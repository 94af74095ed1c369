# Synthesis settings

set synth_corner SS

# ABC target
set abc_delay_target 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Macro models left to Liberty
set synth_skip_files {rtl/macros/*}

# Slice black box at the top
if {$design eq "swz_top"} {
    set synth_blackboxes {swz_slice}
} else {
    set synth_blackboxes {}
}
