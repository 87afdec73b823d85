# LAYER CAPACITY
# The first pass left most detailed routing violations on M2 (end-of-line keep-out, shorts and
# spacing among the cell pins), with M2 at 40% of its global-route capacity. M2 and M3 keep
# more of their tracks for pin access here, and the upper layers take the rest. On the clock
# tree's database this moved a quarter of the M2 demand up, with no overflow, and halved the
# setup TNS at global route.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
# On the third pass the global route kept an overflow of 114 after 30 extra iterations, 112 of
# it on M6 and M7 in ten places over the cache macros at x = 130 to 149 um, where the macros
# block M1 to M4 and M6 is the only free horizontal layer; M6 and M7 were at 29% and 7% of
# their capacity. The router asked for a smaller adjustment there, so M6 and M7 keep all
# their tracks.
set_global_routing_layer_adjustment M6-M7 0.0

# M3 KEEP-OUTS AT THE GRID'S VIA STACKS
# The supply grid's M2 to M5 stacks leave M3 pads of 28 and 34 nm in height beside the signal
# tracks. The kit wants a side of 36 nm or less 25 nm from a longer edge (M3.S.2), while the
# technology LEF lets the router come to 18 nm, which left 21 nm beside every pad that sits
# between two tracks. Each pad gets a blockage 7 nm wider on both sides, so wires keep 25 nm.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set widen [expr {round(0.007 * [$block getDbUnitsPerMicron])}]
set keep_outs 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m3} {
                    continue
                }
                odb::dbObstruction_create $block $m3 [expr {$x + [$box xMin] - $widen}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax] + $widen}] [expr {$y + [$box yMax]}]
                incr keep_outs
            }
        }
    }
}
utl::info FLW 907 "Placed $keep_outs M3 keep-outs beside the supply grid's via pads."

# CLOCK LAYERS
# Held to M4 to M7, the leaf nets of the read capture registers detoured around the macro pin
# channels, where M4 holds the macro pins and M5 the macro grid's straps: their slew at SS
# reached 277 to 318 ps on global routes, against about 60 ps on placement estimates. With M2
# to M7 open to every clock net, a global route of the same database gave those four nets 116
# to 234 ps, but took the trunk down to M3 and M4. The router has one layer range for all
# clock nets, so the trunk and the two upper H-tree levels of flow/clock_trunk.tcl stay typed as clock
# nets and are held to M6 and M7, and every other clock net is typed as a signal net and
# routed on M2 to M7. Timing finds the clock network from the clocks, not from these types.
set retyped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[regexp {^pix_clk_(trunk_[0-9]+|centre|branch_[12]_[0-9]+)$} [$net getName]]} {
        continue
    }
    $net setSigType SIGNAL
    incr retyped
}
utl::info FLW 941 "Routed $retyped clock nets on the signal layers; the trunk and upper branches stay on M6 and M7."
set_routing_layers -signal M2-M7 -clock M6-M7
