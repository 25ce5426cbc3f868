# gatesyn tools/synth.tcl TOP OUT [NAME=VALUE ..] [CONSTRAINTS.sdc] FILES..
set top [lindex $argv 0]
set out [lindex $argv 1]
set parameters {}
set files {}
set constraints constraints/$top.flow.sdc
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend parameters $word
    } elseif {[string match *.sdc $word]} {
        set constraints $word
    } else {
        lappend files $word
    }
}
file mkdir $out
set_thread_count 4

# libraries, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach ram $rams {
    read_lef -library $kit/sg13g2_sram/lef/$ram.lef
}

# pads, antenna diodes, fill and decap are placed by the flow, and the bus keeper has no logic function
set_dont_use -quiet {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold}

# Registers stay as written, constant and equal ones too, because sign-off pairs the netlist's registers with the
# RTL's by name and polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
if {$top eq "mbf_top"} {
    set_reset_inputs {rst_n reg_rst_n}
} else {
    set_reset_inputs rst_n
}
set options [list -top $top]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {$top eq "mbf_top"} {
    lappend options -blackbox mbf_tile
}
read_rtl {*}$options {*}$files

# constraints
read_sdc -read_dir /opt/signoff $constraints

# an always-open gate would be removed otherwise
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The test bypass muxes stay as instantiated, because synthesis otherwise merges the raw reset pin into the
# synchronized reset, where it reaches the flops in functional mode.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_mux2_1" *bypass.u_mux]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
write_netlist $out/synth.v
