# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so every tie cell keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flow's detailed placement runs improve_placement after legalizing, and that pass does not
# keep the tie cells' padding: on the netlist of commit 3be4147 it left one tie cell against its
# neighbour and the stage's placement check stopped the run (DPL-0033). Legalizing again after the
# pass restores the padding and moves nothing on a placement that is already legal.
if {[info procs ::improve_placement] ne "" && [info procs ::swr_improve_placement] eq ""} {
  rename ::improve_placement ::swr_improve_placement
  proc ::improve_placement {args} {
    ::swr_improve_placement {*}$args
    detailed_placement
  }
}
