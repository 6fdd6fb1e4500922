set stages_dir $env(STAGES_DIR)

# Wrap synthesize so that each call also writes its inner stages. The flow's script runs unchanged,
# and its netlist comes out the same as without the stages.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}

source tools/synth.tcl
write_hints $stages_dir
