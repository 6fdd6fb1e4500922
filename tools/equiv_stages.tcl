# The flow's own script runs unchanged, with each synthesize call also writing the inner stages.
# The netlist comes out the same as without them, so the stages guide the proof of the flow's netlist.
set stages_dir $env(STAGES_DIR)
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}

source tools/synth.tcl
write_hints $stages_dir
