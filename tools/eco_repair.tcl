# Options of laypnr's timing repair for the release 1.1 ECO stage (flow/eco1.tcl), which sources this file when
# ECO_REPAIR_HOOK names it (tools/tools.mk). OpenROAD's repair_timing has none of them.

# Cells of release 1.0 stay where they stand, and the die is not placed again around the patch.
set repair_options {-skip_cell_moves -skip_placing_again}

# Hold repair pads only the ends that miss its margin.
set hold_options {-hold_missed_only}

# With the new registers on a clock leaf of their own, setup repair at the default price stopped with the patch's
# paths 11.2 ps short at SS on A0 (RSZ-9933: room not short, 16,681 um2 free; further steps gained less than they
# cost). The few cells of an ECO count for little against its free room, so period is priced higher.
set_opt_config -area_per_period 20
