# the stages from the clock tree on repair and report the slow and fast
# corners in one session; the shared loader reads each view without a
# corner, so its reads go to the slow corner here and the fast views follow
define_corners slow fast
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner slow $file
}
source flow/load.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

# the macros have one view, which serves both corners
foreach lib [concat $::env(PART_FAST_LIBS) $::env(PART_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
