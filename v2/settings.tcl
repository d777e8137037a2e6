# Layout settings of tree_verifier_v2, by stage
#
# The stages run from a flow folder in the build, where this file stands as
# settings.tcl beside copies of the shared scripts. Make runs them from the
# repository's root. The settings of release 1.x hold unless set again here.

set repo_dir [pwd]
source $repo_dir/flow/settings.tcl

# Floorplan
# Frozen at RTL freeze from the three-engine netlist at 53% and 1.3:1 (die
# 229.77 x 177.12 um, runs/22). A trial core (make TRIAL_CORE="233 179")
# stands in for a fit test only.
set frozen_core {227.61 174.96}
if {[info exists ::env(TRIAL_CORE)] && $::env(TRIAL_CORE) ne ""} {
    set frozen_core $::env(TRIAL_CORE)
}

# Tag macros
# With 1.x's spacing of 4 um the top tag macro of the smaller band has a core
# M6 strap 0.4 um below its grid's halo, where the two grids' V6 cuts come
# too close (8 cut-spacing faults after routing). At 4.54 um every tag macro
# keeps 1.8 um or more of the strap pitch from its lower edge.
set tag_spacing 4.54

# Engine regions
# Each engine's cells, flops at scan size, take at most engine_density of
# their region. The band strip of the regions widens from
# engine_column_band until they do.
set engine_density 0.45

# Spare cells
# One group per spare_pitch x spare_pitch um of standard-cell area on a
# staggered grid, then more groups wherever a row lies further than
# spare_reach from one. ASAP7 has no OA21x1, so the group takes OA21x2.
set spare_pitch 30.0
set spare_reach 20.0
set spare_cells {inv_0 INVx1 inv_1 INVx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    ao21 AO21x1 oa21 OA21x2 xor2 XOR2x1 buf BUFx2 flop SDFHx1 tie_gates TIELOx1 tie_flop TIELOx1}
set spare_suffix _ASAP7_75t_L
