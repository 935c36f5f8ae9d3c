read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set swapped 0

# The twin of another threshold has the same pins, so the routed wires still reach them.
foreach inst [$block getInsts] {
  if {![string match $::env(FAULT_INSTANCES) [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$::env(FAULT_THRESHOLD)" twin
  set master [[ord::get_db] findMaster $twin]
  if {$master == "NULL" || ![$inst swapMaster $master]} {
    error "cannot swap [$inst getName] from $name to $twin"
  }
  incr swapped
}
if {!$swapped} {
  error "no instance matches $::env(FAULT_INSTANCES)"
}
puts "fault: $swapped instances matching $::env(FAULT_INSTANCES) swapped to threshold $::env(FAULT_THRESHOLD)"

write_db $::env(FAULT_OUT)
