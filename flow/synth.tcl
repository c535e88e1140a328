# ---------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level
# ---------------------------------------------------------------

yosys -import

set top        $::env(DESIGN)
source $::env(FLOW_DIR)/$top.settings.tcl

set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set liberty    $::env(SYNTH_LIBERTY)
set macro_libs $::env(SYNTH_MACRO_LIBERTY)

# Kit cells and macros as black boxes
foreach lib [concat $liberty $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten {*}$synth_options -run :fine
synth -top $top {*}$synth_options -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Register names: one wire per bit, flops named after their outputs
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Flops and logic
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $liberty {*}$dont_use \
    -D [expr {round($clock_period * 1000)}]
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Checks and reports
tee -o $report_dir/1_synth_check.rpt check
tee -o $report_dir/1_synth_stat.rpt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v
