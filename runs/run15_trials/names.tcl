source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
load_stage 4_cts {FF}
set block [ord::get_db_block]
set odb_names {}
set n_sdf 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr n_sdf; dict set odb_names [$inst getName]/SI 1 }
}
set matched 0; set si_sta 0; set prop 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match */SI $name]} { incr si_sta }
  if {[dict exists $odb_names $name]} { incr matched }
  if {[get_property $pin lib_pin_name] eq "SI"} { incr prop }
}
puts "names: SDF instances $n_sdf, SI data pins by STA name $si_sta, SI by lib_pin_name $prop, SI names matching odb names $matched"
set found 0; set nulls 0
foreach inst [lrange [$block getInsts] 0 end] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set p [sta::find_pin [$inst getName]/SI]
    if {$p eq "NULL" || $p eq ""} { incr nulls } else { incr found }
  }
}
puts "names: sta::find_pin on odb names found $found, not found $nulls"
