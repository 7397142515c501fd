# Before placement's repair: scan chains, then the constant nets split
# Scan stitching comes first, since until then the scan pins hang on tie cells of their own.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Constant nets are split here, where the cells have places and before repair_design, so
# that the tie cells are legalized with everything else and no later stage meets such a
# net. On run 015 the split was left to the ECO after routing, where its 265 nets and some
# 3,000 changed cells cost the detailed router over an hour of rounds (run 016).
# The SDC holds test_mode by case analysis, which the timing graph reads as a constant too:
# it is taken off for the search, so that only the tie cells' constants count.
source [file join [file dirname [info script]] constants.tcl]
unset_case_analysis [all_inputs]
lassign [split_constant_nets [ord::get_db_block] const_tie] ties removed split
if {$split == 0} {
    utl::error FLW 968 "placement: no constant net with more than one load was found; the radix-4 units' tied mode inputs give some"
}
utl::info FLW 969 "placement: $split constant nets split, $ties tie cells, $removed cells left without a load removed"

# The case analysis stays off for the rest of this step, which is repair_design alone and
# writes no SDC: repair skips a net that the timing graph holds constant, and on run 015
# the test_mode port's net (8 loads) reached 1.3 ns of slew at ss in sign-off. The next
# step reads the SDC again.
