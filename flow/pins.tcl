source flow/setup.tcl
read_db $place_dir/2_macros.odb
set block [ord::get_db_block]

# Every signal pin stands where release 1.1 put it, so that the partition's abstract and the
# top's ports stay pin-compatible with that release. The list was taken from its final DEF;
# the scripts that first placed the pins are those of commit 4b97cdf.
set source [open flow/$level/pin_places.txt]
set placed {}
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height status
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin list: $name is not a port of $level"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    {*}[expr {$status eq "placed" ? "-placed_status" : ""}]
  dict set placed $name 1
}
close $source

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "pin list: no place for port [$bterm getName]"
  }
}
puts "pins placed from the list: [dict size $placed]"

write_db $place_dir/3_pins.odb
exit
