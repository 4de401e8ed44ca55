# ----------------------------------------------------------------------
# synth.tcl    Synthesis of quarter and correlator
# ----------------------------------------------------------------------
lassign $argv top file_list sdc_file out_dir box_liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {$box_liberty ne ""} {
    read_liberty $box_liberty
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Scan twins come in after the floorplan, clock gates only where instantiated
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------
# Registers as written
# ----------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file

if {$box_liberty ne ""} {
    read_rtl -top $top -blackbox quarter {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top

# An always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
