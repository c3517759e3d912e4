# Memory clock pins off the tree

# Take the memories' clock pins off their nets before the tree is built, or the tree builder
# gives them a macro tree of their own that clocks them far from the flops. After the tree is
# built, each one gets a buffer of its own, fed from above a leaf of the register tree.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } { continue }
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "macro clocks: [llength $::macro_clocks] memory clock pins taken off the tree"
