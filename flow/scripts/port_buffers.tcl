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

# PORTS NEAR THEIR PINS
# The buffers of the ports that HACC_NEAR_PIN_PORTS names (the scan and test ports, and at the top the
# intensity inputs) start at their pins, and legalization moves them to the nearest free sites. Left where insertion put them, beside the loads, scan_in[9]'s buffer stood
# 1,686 um from its pin and left 0.27 pF of port wire on the pin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set near 0
  foreach pattern $::env(HACC_NEAR_PIN_PORTS) {
    if {[string match $pattern $name]} { set near 1 }
  }
  if {!$near} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { utl::error FLW 986 "port $name has [llength $iterms] cells on its net, not its one buffer" }
  set inst [[lindex $iterms 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 987 "$moved port buffers moved to their pins"
