proc kit_dir {} {
  return $::env(FLOW_HOME)/platforms/asap7
}

# Standard-cell Liberty of one corner (SS, TT or FF), first Vt first
proc kit_liberty {corner vt_list} {
  set lib_dir [kit_dir]/lib/NLDM
  set files {}
  foreach vt $vt_list {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      lappend files $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_sequential_liberty {corner vt} {
  return [kit_dir]/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_lefs {vt_list} {
  set files [list [kit_dir]/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    set tag [string map {VT {}} $vt]
    lappend files [kit_dir]/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

proc kit_gds {vt_list} {
  set files {}
  foreach vt $vt_list {
    set tag [string map {VT {}} $vt]
    lappend files [kit_dir]/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  return $files
}

# The macros have a typical view only, which every corner reads
proc macro_liberty {name} {
  return [kit_dir]/lib/NLDM/$name.lib
}

proc macro_lef {name} {
  return [kit_dir]/lef/$name.lef
}
