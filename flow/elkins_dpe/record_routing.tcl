# The global router blocks every routing layer over a block macro, Metal5
# included, although the record macros obstruct only Metal1 to Metal4. The
# band under them then has to carry every net that passes them, and a strip
# of 64 rows overflowed there by about 18,000. While the router builds its
# grid, the record macros are typed as plain cells, so that their own
# obstructions alone block the layers under them, and they are typed back as
# blocks before anything else reads the database.
proc with_record_macros_open { body } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq $::env(RECORD_SRAM) && [lsearch -exact $masters $master] < 0 } {
      lappend masters $master
    }
  }
  if { ![llength $masters] } {
    error "no instance of $::env(RECORD_SRAM)"
  }
  foreach master $masters {
    $master setType CORE
  }
  set status [catch { uplevel 1 $body } result options]
  foreach master $masters {
    $master setType BLOCK
  }
  return -options $options $result
}
