# ============================================================================
# outline.tcl  Die and core of the 4:1 strip
# ============================================================================

# The outline is frozen at RTL freeze. It was sized from that synthesis at a
# starting utilization of 45%, counted as cells, taps and macros over the
# core, with every flip-flop at the area of its scan twin:
#
#   A_core = (A_cells + A_macros * (1 - f_tap)) / (0.45 - f_tap)
#   W = sqrt(4 * A_core), H = W / 4
#
# with A_cells = 644,828 um2, A_macros = 2,657,733 um2 and f_tap = 0.46/28,
# the share of row area that one 0.46 um tap every 28 um of row takes. W and
# H were then snapped to whole sites (0.46 um) and rows (2.72 um), and the die
# adds 22 sites and 4 rows of margin on each side for the pins' access.
#
#   core  5,483.20 x 1,370.88 um   (7.517 mm2)
#   die   5,503.44 x 1,392.64 um   (7.664 mm2)

set ::env(DIE_AREA)  "0 0 5503.44 1392.64"
set ::env(CORE_AREA) "10.12 10.88 5493.32 1381.76"

puts "outline: core 5483.20 x 1370.88 um, die $::env(DIE_AREA)"
