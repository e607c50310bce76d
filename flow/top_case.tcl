# runs a script with the case analysis that the mode's constraints put on the
# named ports lifted, since the resizer passes over nets that a mode holds
# constant and sign-off reads their slew all the same: 250 of the 286 pins
# over the limit on top-final-10's first ECO route were scan enable pins
proc with_ports_free {mode ports script} {
  set file [open flow/sdc/${::top}_$mode.sdc]
  set text [read $file]
  close $file
  set held {}
  foreach name $ports {
    if {![regexp -line "^set_case_analysis (\\S+) \\\[get_ports $name\\\]" $text -> value]} {
      error "the $mode constraints hold no case analysis on $name"
    }
    lappend held [get_ports $name] $value
    unset_case_analysis [get_ports $name]
  }
  set failed [catch {uplevel 1 $script} result]
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  if {$failed} {
    error $result
  }
  return $result
}
