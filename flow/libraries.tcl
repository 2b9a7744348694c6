# Liberty files of one corner. Standard cells come first, since the first library sets the units of the SDC
# (ps, fF). The SRAM has a typical view only, so every corner takes it.
proc liberty_files {platform corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  set macro fakeram_256x128
  if {[info exists ::env(MACRO_MASTER)]} {
    set macro $::env(MACRO_MASTER)
  }
  lappend files $platform/lib/NLDM/$macro.lib
  return $files
}
