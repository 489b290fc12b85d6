# OUTLINE
# W = 0.432 k and H = 0.27 k keep the width on whole sites and M5 tracks and
# the height on whole rows at 1.6:1. k = 489 is the largest within 28,000 um2;
# S0_SCALE builds a trial of another k.
set outline_scale [expr {[info exists ::env(S0_SCALE)] ? $::env(S0_SCALE) : 489}]
set outline_width [expr {round(432.0 * $outline_scale) / 1000.0}]
set west_strip 0

# MACRO ARRANGEMENT
# stacked: the base's way columns flush south, both buffers in one column east
# of the table; row: every macro in one row along the south edge, the buffers
# above the tag pairs
set arrangement [expr {[info exists ::env(S0_ARRANGEMENT)] ? $::env(S0_ARRANGEMENT) : "stacked"}]
if {$arrangement ni {stacked row}} {
  error "S0_ARRANGEMENT must be stacked or row, not $arrangement"
}
set link_channel_width 25.92          ;# mem_req_ pins over it and spine B, 480 sites

# POWER GRID
# A denser vertical pitch than the base's 12.096 um, since about the same
# power flows through a core a quarter smaller.
set cell_strap_pitch 10.368           ;# 192 sites, 216 M5 tracks

# SPARE SETS
set spare_pitch 25.92                 ;# 12 row and M4 track steps
