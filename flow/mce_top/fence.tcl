# ============================================================
# fence.tcl  fence port registers and their west edge places
# ============================================================

# The fence interface leaves about 320 ps for wire and the first flop, so the registers on its ports stand
# within reach of the west pins, at their own port's height.

# {register port} pairs: the register that drives each fence output through buffers and inverters, and the
# registers that each fence input reaches within three gates
proc mce_fence_registers {block} {
    set pairs {}
    foreach bterm [$block getBTerms] {
        if {![string match fence_* [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set source [mce_source_inst [$bterm getNet]]
            if {$source ne "" && [[$source getMaster] isSequential]} {
                lappend pairs [list $source $bterm]
            }
        } else {
            foreach flop [mce_sink_flops [$bterm getNet]] {
                lappend pairs [list $flop $bterm]
            }
        }
    }
    return $pairs
}

# The buffers and inverters between a fence output and its register
proc mce_fence_buffers {net} {
    set found {}
    while {[set driver [mce_net_driver $net]] ne "" && [mce_is_buffer [[$driver getInst] getMaster]]} {
        lappend found [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

# Height (dbu) for a cell at the west edge near y: bank 0's outer SRAM stands against the west edge below the
# fence pins, and a cell that would land on it goes to the strip above it.
proc mce_fence_height {block reach y} {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box xMin] >= $reach || [$inst getHalo] eq "NULL"} {
            continue
        }
        set halo [[$inst getHalo] yMax]
        if {$y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set y [expr {[$box yMax] + $halo}]
        }
    }
    return $y
}

# x (dbu) of the registers' column
proc mce_fence_reach {block} {
    lassign [dict get [mce_top_geometry] core] x0
    return [expr {round(($x0 + $::env(MCE_FENCE_REACH) / 2.0) * [$block getDbUnitsPerMicron])}]
}
