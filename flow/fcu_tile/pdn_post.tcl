# STATE RAM SUPPLY VIAS
# pdngen draws the M4 of every via on a RAM's M4 supply pin at the pin's
# 0.096 um, an even multiple of M4's minimum width, which the kit's deck
# refuses (M4.W.3). Two kinds are drawn: the RAM grid's vias under the M5
# straps (two cut rows, 486 markers inside the tiles in the top's drc of
# top_r11) and the core grid's vias where the leftmost strap over the RAMs
# covers the pin only in part (two cuts side by side, 80 markers in the top's
# drc of clean_3 taken on). The tile's own drc draws 36 windows and none fell
# on these vias. Each via whose M4 is 0.096 um high keeps one cut row and
# 24 nm of M4 enclosure, 0.072 um in all.
set block [ord::get_db_block]
set changed {}
foreach via [$block getVias] {
  set params [$via getViaParams]
  if { [[$params getBottomLayer] getName] ne "M4" } {
    continue
  }
  set rows [$params getNumCutRows]
  set height [expr { $rows * [$params getYCutSize] \
    + ($rows - 1) * [$params getYCutSpacing] \
    + 2 * [$params getYBottomEnclosure] }]
  if { $height != 96 } {
    continue
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr { (72 - [$params getYCutSize]) / 2 }]
  $via setViaParams $params
  lappend changed [$via getName]
}
if { [llength $changed] < 2 } {
  error "expected both kinds of RAM supply via, found: $changed"
}
puts "RAM supply vias with one cut row and 0.072 um of M4: [join $changed {, }]"
