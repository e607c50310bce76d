set top $::env(TOP)
set part $::env(PART)
set out $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)

source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(TOP_SEQ_LIBS) $::env(TOP_LIBS) $::env(TOP_PART_LIB)] {
  read_liberty $lib
}

# SLVT, given to the ECO stages and every stage after them
set repair_vt [info exists ::env(TOP_REPAIR_LIBS)]
if {$repair_vt} {
  foreach lib $::env(TOP_REPAIR_LIBS) {
    read_liberty $lib
  }
}

proc design_settings {} {
  # wire resistance and capacitance fitted to this level's extracted layout
  source flow/rc_$::top.tcl
  # the kit gives M8 and M9 no resistance, which stops the grid analysis
  # (PSM-0021); these are the extraction rules' values, and no signal uses
  # either layer
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # no flop without a scan twin, and the kit's own bars
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
  # SLVT only where a repair asks for it
  if {$::repair_vt} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

proc open_stage {name} {
  read_db $::out/$name.odb
  # the SLVT cells join the database in its first ECO stage
  if {$::repair_vt} {
    foreach lef $::env(TOP_REPAIR_LEFS) {
      if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
      }
    }
  }
  design_settings
  # signals stay below M8, which with M9 carries the supply mesh
  set_routing_layers -signal M2-M7 -clock M2-M7
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

# REPORT PASSES VIOLATIONS: up to TOP_ROUTE_RETRY_MAX violations that the
# router's passes leave are routed again, twice at most, with the wires of the
# nets that the report names taken out; gives the violations left and the
# retries
proc route_again {report passes violations} {
  set block [ord::get_db_block]
  set retries 0
  while {$violations > 0 && $violations <= $::env(TOP_ROUTE_RETRY_MAX) && $retries < 2} {
    set file [open $report]
    set sources [regexp -all -inline {net:\S+} [read $file]]
    close $file
    set nets {}
    foreach source [lsort -unique $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "$report names $name, which is not a net of the database"
      }
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
    if {![llength $nets]} {
      break
    }
    incr retries
    file copy -force $report [file rootname $report]_before_retry$retries.rpt
    puts "retry $retries: $violations violations, the wires of [llength $nets] nets taken out: [lrange $nets 0 9]"
    detailed_route -output_drc $report -verbose 1 {*}$passes
    set violations [drt::detailed_route_num_drvs]
  }
  return [list $violations $retries]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# floorplan figures kept in the database by the floorplan stage
proc plan {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the floorplan stage left no $name"
  }
  return [$property getValue]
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

  # hold repair reads the partitions' arcs early, as the flow's setting says
  if {[info exists ::env(TOP_PART_EARLY_DERATE)]} {
    set_timing_derate -early -cell_delay $::env(TOP_PART_EARLY_DERATE) \
      [get_cells -filter "ref_name == $::part" *]
  }
}

# endpoints without a check
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    error "check_setup: [string trim $text]"
  }
}
