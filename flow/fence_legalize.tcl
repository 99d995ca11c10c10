# ------------------------------------------------------------------------------
# fence_legalize.tcl : fence membership ahead of every legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] domains.tcl]

# The stock clock tree step legalizes right after the tree is built, with
# no hook in between, and the tree's buffers belong to no group. Each
# detailed_placement of this session therefore first sorts new cells
# into or out of the fence, and then joins every supply pin.
if {[info commands ::fence_free_detailed_placement] eq ""} {
  rename ::detailed_placement ::fence_free_detailed_placement
  proc ::detailed_placement {args} {
    fence_new_cells
    set result [uplevel 1 [list ::fence_free_detailed_placement {*}$args]]
    connect_supplies
    return $result
  }
}
