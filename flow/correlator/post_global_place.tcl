# ----------------------------------------------------------------------
# post_global_place.tcl    Top-level steps behind global placement
# ----------------------------------------------------------------------

source flow/scan_stitch.tcl

# The lockup latch ahead of each quarter scan input launches at the falling
# edge, and the quarter's budget leaves the top 1.40 ns (scan_in[8]) to
# 2.1 ns (scan_in[0] to [7]) from the mean clock arrival to the pin. The
# placer put u_quarter_0's ring chain latch 2.4 mm from the pin it feeds
# (run 060, budget record, section 9), while the path into the latch, open
# for half a cycle, has more than 40 ns to spare. Each such latch goes beside
# the pin it feeds, just north of the quarter's edge; detailed placement
# makes it legal.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Driver of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The latch behind a quarter pin, and the buffers that timing-driven
# placement put between them, nearest the pin first
proc latch_chain {net} {
    set chain {}
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            return {}
        }
        lappend chain $inst
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dll* $master]} {
            return $chain
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match u_quarter_* [$inst getName]]} continue
    set edge [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set chain [latch_chain $net]
        if {$chain eq ""} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach cell $chain {
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$edge + round(2.0 * $dbu)}]
            $cell setPlacementStatus PLACED
        }
        incr moved
        puts [format "Lockup latch %s beside %s/%s at x = %.1f um, with %d buffers" [[lindex $chain end] getName] \
            [$inst getName] [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {[llength $chain] - 1}]]
    }
}
puts "Lockup latches moved beside the quarter scan inputs they feed: $moved"
if {$moved != 27} {
    error "expected 27 lockup latches ahead of quarter scan inputs, found $moved"
}
