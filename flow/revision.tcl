# layout revision in ID[7:0]: each bit's response register takes a tie-high or tie-low of its own
# pair through a mux, selected while an ID read is answered, so that a later metal-only change
# moves one wire. Both ties of every pair are placed. flow/revision.patch gives the RTL copy that the
# layout is proved against the same value.
set layout_revision 0x07

set bridge_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_bridge\.[^$]+)\$} $name -> register]} {
    dict set bridge_registers $register $inst
  }
}
proc bridge_register {name} {
  if {![dict exists $::bridge_registers $name]} {
    error "no register $name"
  }
  dict get $::bridge_registers $name
}

set access_net [[pin_of [bridge_register u_bridge.reg_access] Q] getNet]
set address_nets {}
for {set bit 0} {[dict exists $bridge_registers "u_bridge.reg_addr\[$bit\]"]} {incr bit} {
  lappend address_nets [[pin_of [bridge_register "u_bridge.reg_addr\[$bit\]"] Q] getNet]
}
if {[llength $address_nets] != 10} {
  error "the ID decode is built for a 10-bit word address, and the bridge has [llength $address_nets] address registers"
}

# decode of word address 0 during an access, beside the response register of bit 0
lassign [center_um [bridge_register "u_bridge.response_rdata\[0\]"]] x y
set decode_low [new_cell sg13g2_nor4_1 revision_decode_low $x $y]
set decode_mid [new_cell sg13g2_nor4_1 revision_decode_mid $x $y]
set decode_high [new_cell sg13g2_nor2_1 revision_decode_high $x $y]
set select [new_cell sg13g2_and4_1 revision_select $x $y]
foreach pin {A B C D} net [lrange $address_nets 0 3] {
  [pin_of $decode_low $pin] connect $net
}
foreach pin {A B C D} net [lrange $address_nets 4 7] {
  [pin_of $decode_mid $pin] connect $net
}
foreach pin {A B} net [lrange $address_nets 8 9] {
  [pin_of $decode_high $pin] connect $net
}
set revision_cells [list $decode_low $decode_mid $decode_high $select]
foreach stage {low mid high} pin {A B C} {
  set net [new_net revision_net_decode_$stage]
  [pin_of [set decode_$stage] Y] connect $net
  [pin_of $select $pin] connect $net
}
[pin_of $select D] connect $access_net
set select_net [new_net revision_net_select]
[pin_of $select X] connect $select_net
set tie_nets {}

for {set bit 0} {$bit < 8} {incr bit} {
  set register [bridge_register "u_bridge.response_rdata\[$bit\]"]
  lassign [center_um $register] x y
  set high [new_cell sg13g2_tiehi revision_high_$bit $x $y]
  set low [new_cell sg13g2_tielo revision_low_$bit $x $y]
  set high_net [new_net revision_net_high_$bit]
  set low_net [new_net revision_net_low_$bit]
  [pin_of $high L_HI] connect $high_net
  [pin_of $low L_LO] connect $low_net

  set mux [new_cell sg13g2_mux2_1 revision_mux_$bit $x $y]
  set data [pin_of $register D]
  set read_net [$data getNet]
  $data disconnect
  set mux_net [new_net revision_net_data_$bit]
  [pin_of $mux A0] connect $read_net
  [pin_of $mux S] connect $select_net
  [pin_of $mux X] connect $mux_net
  $data connect $mux_net
  [pin_of $mux A1] connect [expr {($layout_revision >> $bit) & 1 ? $high_net : $low_net}]
  lappend revision_cells $high $low $mux
  lappend tie_nets $high_net $low_net
}

# the repairs of later stages keep the revision cells and the tie wires as they are, so that the
# constant is never folded into the read logic and each bit stays one wire from its other tie
foreach inst $revision_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [format "revision: ID\[7:0\] = 0x%02x from %d cells" $layout_revision [llength $revision_cells]]
