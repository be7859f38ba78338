# Release 1.2 synthesis constraints: the functional mode's, with the asynchronous inputs left untimed

source [file join [file dirname [info script]] bindura_func.sdc]

# Synthesis only: with clock gates in the design, synthesis times the bound on RESET_N and HO_READY from
# the wrong clock edge (0.7 ns instead of 10 ns), takes the clock for out of reach and builds slow logic
# everywhere. Their paths are short, and the layout and sign-off still hold them to the 10 ns bound.
set_false_path -setup -from [get_ports {RESET_N HO_READY}]
