set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# LIBRARIES
# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN
read_db $::env(FINAL_DB)

# CONSTRAINTS
# The view is written without the boundary driver, which would otherwise count into every arc.
set handoff_view 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/eag_$corner.spef

# VIEWS
write_timing_model -library_name eag_$corner $views/eag_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eag.lef
  write_verilog $views/eag.v
}
