set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the SRAM's Liberty, in ns and pF, comes last. SYNTH_SRAM names
# another macro of the kit (the four-macro derivative's).
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
set sram fakeram_256x128
if {[info exists env(SYNTH_SRAM)] && $env(SYNTH_SRAM) ne ""} {
    set sram $env(SYNTH_SRAM)
}
read_liberty $lib_dir/$sram.lib

# DFFHQx4 is the only rising-edge flop with no scan twin, and scan swaps every flop later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set includes {}
foreach dir $env(SYNTH_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top eag {*}$includes {*}$sources
set sdc constraints/eag.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Cells and nets that every stage keeps, such as the derivative's revision tie pairs and their bit nets
if {[info exists env(SYNTH_DONT_TOUCH)] && $env(SYNTH_DONT_TOUCH) ne ""} {
    set_dont_touch $env(SYNTH_DONT_TOUCH)
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/eag.v
