# ---------------------------------------------------------------
# extract.tcl : parasitics of a stage, as sign-off extracts them
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
load_stage $stage

# The platform's set_layer_rc leaves 2 ohm on each cut in the database, a
# tenth of the technology LEF's figure, so the cuts get the LEF's back.
# The kit's rules are nominal, so capacitance is scaled by 1.12 for the
# slow corner and 0.88 for the fast one, as sign-off does.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

file mkdir $result_dir/parasitics
set nominal $result_dir/parasitics/$stage.spef
write_spef $nominal
set raw [open $nominal]
set text [read $raw]
close $raw
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "no C_UNIT line in the extracted parasitics"
}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set scaled [open $result_dir/parasitics/$stage.$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $scaled
}
file delete $nominal
