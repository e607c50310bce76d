# planted fault: three more buffers ahead of the west strip's leaf, which
# bring its registers about 70 ps after the rest at SS
set input [[$block findInst clkbuf_leaf_west] findITerm A]
foreach index {0 1 2} {
  insert_before $input late_$index BUFx4_ASAP7_75t_L 3 [expr {32 + 2 * $index}]
  set input [[$block findInst clkbuf_late_$index] findITerm A]
}
