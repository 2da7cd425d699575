# standard cells in the design's Vt flavours at one process corner (SS, TT or FF)
proc read_libraries {process args} {
  suppress_msg 1212
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    read_liberty {*}$args $folder/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $folder/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty {*}$args $folder/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty {*}$args $folder/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  }
}

# the SRAMs have a typical view only, which serves every corner
proc read_memories {} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty $folder/fakeram_256x64.lib
  read_liberty $folder/fakeram7_64x256.lib
}
