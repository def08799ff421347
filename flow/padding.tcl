# PLACEMENT PADDING
# conb_1 next to some cells breaks the npc.2 rule, so it keeps one site clear
# on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
