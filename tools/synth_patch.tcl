set out_dir [lindex $argv 0]
set source [lindex $argv 1]
set constraints [lindex $argv 2]
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# RVT alone: the added logic sits on paths with slack to spare.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_SS_nldm_*.lib*]]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* *_L *_SL}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top [expr {[info exists env(PATCH_TOP)] ? $env(PATCH_TOP) : "eag_eco1_logic"}] $source
read_sdc $constraints

# SYNTHESIS
synthesize -effort high
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/patch_logic.v
