# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, so it is
# estimated as M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the eight cache macros a tree of their own, clocked well apart
# from their flops. Their clock pins and the clock pins of their gates leave the tree here and
# join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [$inst findITerm clk]
    set gated_net [$macro_pin getNet]
    foreach iterm [$gated_net getITerms] {
        set gate [$iterm getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            lappend ::macro_clock_gates [list [$inst getName] [$gate getName] [$gated_net getName]]
            [$gate findITerm CLK] disconnect
        }
    }
    $macro_pin disconnect
}
utl::info FLW 931 "Took [llength $::macro_clock_gates] cache macros and their clock gates off the tree."
