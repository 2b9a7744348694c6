source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set name $::env(FLIP_NET)

# FLIP
# The bit net leaves its tie cell for the other cell of the pair. No cell is
# placed, moved or resized, and the fill stays as it is.
set net [$block findNet $name]
if {$net eq "NULL"} {
  error "flip: net $name is not in the database"
}
set high [[$block findInst ${name}_high] findITerm H]
set low [[$block findInst ${name}_low] findITerm L]
if {[$low getNet] eq $net && [$high getNet] eq "NULL"} {
  set from $low
  set to $high
} elseif {[$high getNet] eq $net && [$low getNet] eq "NULL"} {
  set from $high
  set to $low
} else {
  error "flip: $name is not on exactly one cell of its pair"
}
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ROUTE
# Only the flipped net is routed again. The pair abuts its gate's row, so the
# router keeps the net on M2, and sign-off's frozen check shows that V2 and
# every layer above it stay as they were.
global_route -start_incremental
$from disconnect
$to connect $net
odb::dbWire_destroy [$net getWire]
global_route -end_incremental -congestion_report_file $reports/flip_congestion.rpt
detailed_route -output_drc $reports/flip_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
puts "flip: $name moved from [[$from getInst] getName] to [[$to getInst] getName]"

# CELLS KEPT
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$after ne $cells} {
  error "flip: the cells changed"
}
check_placement -verbose
check_antennas -report_file $reports/metal_final_antennas.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
