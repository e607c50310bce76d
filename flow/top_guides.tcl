# The global route's guides, as each session reads them, are written to the
# database again on top of those that it holds: in run top-final-12 the
# database went from 535,684 guides after the first round's route to
# 10,166,389 after the third round's functional session, 231,155 of them
# distinct, and the fourth round's capture session ran out of memory at
# 37 GB. Each session drops a guide that repeats another of its net before
# it saves.
proc drop_repeated_guides {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set key [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
      # the box is a copy that the caller owns: 20 million of them filled
      # 40 GB in the finishing stage of top-final-12
      odb::delete_Rect $box
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
        incr dropped
      } else {
        dict set seen $key 1
      }
    }
  }
  return $dropped
}
