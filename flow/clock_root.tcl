# the tree's root buffer beside the clk pin, so that the port's driver sees a short wire whatever drives it
# and the long wire to the tree's first buffers starts from a sharp edge
proc place_clock_root { master } {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_root]
  set tree_net [odb::dbNet_create $block clock_root_net]
  $tree_net setSigType CLOCK
  foreach pin [$clock_net getITerms] {
    $pin disconnect
    $pin connect $tree_net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $tree_net
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  utl::info FLW 963 "clock_root placed beside clk"
}
