# Procedures shared by the ECO's database checks. A check sets ::check, the prefix of its report
# lines (such as "eco hold"), before it sources this file.

# Stop the check as failed
proc abort {message} {
  puts "$::check: $message"
  puts "$::check: FAIL"
  exit 1
}

# An environment input that must be given
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
  return $::env($name)
}

# The block of a database file, in a database of its own
proc open_block {path} {
  if {![file readable $path]} {
    abort "missing file $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    abort "can't read $path: $message"
  }
  if {[$db getChip] eq "NULL"} {
    abort "no design in $path"
  }
  return [[$db getChip] getBlock]
}
