# The functional constraints without the input drive. write_timing_model counts a driving cell
# into every arc of the model (25 ps on this kit), and the integrator gives the real drive anyway.
set functional [open constraints/bzura_func.sdc]
set text [read $functional]
close $functional
eval [regsub -all -line {^set_driving_cell .*$} $text {}]
