set part $::env(PART)
set out $::env(PART_DIR)
set platform $::env(PLATFORM_DIR)

source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(PART_SEQ_LIBS) $::env(PART_LIBS) $::env(PART_REPAIR_LIBS) $::env(PART_MACRO_LIBS)] {
  read_liberty $lib
}

proc design_settings {} {
  # wire resistance and capacitance fitted to this level's extracted layout
  source flow/rc_$::part.tcl
  # no flop without a scan twin, and the kit's own bars
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# the repair after the clock tree may swap to SLVT, still never to the bars
proc free_repair_vt {} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
}

proc open_stage {name} {
  read_db $::out/$name.odb
  design_settings
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a constraint that matches nothing only warns in the timer, so any warning
# while the SDC is read stops the stage
proc read_mode_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^.*WARNING.*$} $text line]} {
    error "$file: $line"
  }
}

# every check of check_setup, unconstrained endpoints among them, must be silent
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    error "check_setup: [string trim $text]"
  }
}
