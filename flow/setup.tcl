# Medellin-GE flow setup

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a length down to a multiple of a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Read the side of the bounding square from the die
proc outline_side {} {
  return [microns [[[ord::get_db_block] getDieArea] xMax]]
}

# List the instances of a master whose names match a regular expression, sorted by name
proc instances_of {master {pattern .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Give a master's width and height in microns
proc master_size {master} {
  set found [[ord::get_db] findMaster $master]
  return [list [microns [$found getWidth]] [microns [$found getHeight]]]
}

# Give a port's net, creating it when the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Y pitch that keeps rows (0.27 um) and macro M4 pins (0.048 um) on their grids
set ::row_pitch 2.16

# Keep the core this far inside the die, so that the edge rails join the grid
set ::core_margin 2.16
