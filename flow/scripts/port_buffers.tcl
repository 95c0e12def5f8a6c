# Timing-driven placement can rebuffer a port's net and drop its port buffer, and timing repair can
# rebuild logic onto the port's net. Each input port gets a buffer that drives all its loads again,
# each output port a buffer of its own, and the nets between ports and buffers are kept from later
# changes. Clock ports are left to the tree.

set block [ord::get_db_block]
set skipped $::env(HACC_CLOCK_PORTS)
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in $skipped} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell $::env(HACC_PORT_BUFFER) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_buffer
    incr added
  }
  [$bterm getNet] setDoNotTouch 1
}
utl::info FLW 985 "$added port buffers put back"
