# Layout picture

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_def $::env(DEF)

# Drop the supply wiring from this copy, since it hides the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(IMAGE)
puts "picture written to $::env(IMAGE)"
