# Fault database helpers

# Read a database of the copied build
proc read_built {path} {
  if {![file exists $path]} {
    puts "FAIL: no database $path"
    exit 1
  }
  read_db $path
  return [ord::get_db_block]
}

# Write the damaged database over the built one. The new file is renamed into place, so that a build
# file that is a link is replaced and never written through, and it keeps the built file's date, so
# that the parasitics written beside it still count as current.
proc replace_built {path} {
  set damaged $path.fault
  write_db $damaged
  file mtime $damaged [file mtime $path]
  file rename -force $damaged $path
  puts "Wrote the damaged database over $path"
}

# Find the instance pin of a full pin name (u_gate/x_q\[3\]$_DFF_P_/D)
proc find_iterm {block name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return NULL
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin_name]
}
