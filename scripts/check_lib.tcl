# the layout named by CHECK_DEF, read with the level's views
proc read_checked_def {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc verdict {name} {
  if {$::failures} {
    puts "$name: $::failures failed"
    exit 1
  }
  puts "$name: all passed"
}
