source [file join [file dirname [info script]] .. scan_swap.tcl]

# the reset bypass muxes stay as synthesized, so that repair cannot merge the
# raw reset pins back into the synchronized resets
set_dont_touch [get_cells -filter "ref_name == sg13g2_mux2_1" *bypass.u_mux]
