# ROWS
# Rows come anew over the whole core, since the rows of the start layout are
# cut around other macros.
set core_box {1.08 1.08 207.468 137.97}
make_rows -core_area $core_box -site $::env(PLACE_SITE)

# MACRO ROW
# Four macros along the north edge, in two pairs whose pin edges face a
# channel: bank 0 mirrored and bank 1 upright in the west pair, banks 2 and 3
# in the east pair.
set macro_x 7.344
set macro_y 54.0
set channel $::env(MACRO_CHANNEL_WIDTH)
set macro_width 33.25
set places [list \
  0 MY $macro_x \
  1 R0 [expr {$macro_x + $macro_width + $channel}] \
  2 MY [expr {$macro_x + 2 * $macro_width + $channel}] \
  3 R0 [expr {$macro_x + 3 * $macro_width + 2 * $channel}]]
foreach {bank orient x} $places {
  set inst [$block findInst "g_bank\[$bank\].u_bank.u_macro"]
  if {$inst eq "NULL"} {
    error "floorplan: no macro for bank $bank"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $macro_y]
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: channels %.3f um wide" $channel]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
