source $::env(FLOW_DIR)/chautauqua/geometry.tcl

# PARTITIONS
dict for {name place} $plan {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
