# CORE GRID

# Straps of 0.544 um on M6 and M7 at a pitch of 5.4 um per pair take about
# 27% of the tracks on each layer, close to the 30% cap, because static
# drop from bumps 50 um apart needs most of that share. 0.544 um is the
# widest strap that the width table of M6 and M7 allows.
set strap_pitch 5.4
set strap_width 0.544
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# M5 has no track cap and carried 3.6% of the signal wire, so it takes two
# pairs of 0.408 um straps per M7 pair, the widest under the deck's 0.48 um
# limit. On the signoff_01 layout, with the SRAM clocks gated, this grid
# with single-cut stacks took the worst drop from 21.2 to 18.2 mV on VDD
# and from 18.4 to 13.7 mV on VSS (scripts/grid_trial.tcl and
# grid_drop.tcl).
set m5_width 0.408
set m5_pitch [expr {$strap_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M5 keep one cut a layer. Arrays as wide as
# the M5 strap put 0.39 um pads on M3 at every crossing, and detailed
# routing stalled at 10,451 violations, 6,325 of them shorts on M3.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, the deck asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID

# The core M5 straps run over the macros, whose obstructions stop at M4.
# The macro grid only drops vias onto the fakeram M4 supply pins, and the
# dense M5 straps give each pin stripe several.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -orient {R0 MY}
add_pdn_connect -grid macros -layers {M4 M5}
