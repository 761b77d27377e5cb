# =============================================================================
# scan_swap.tcl  Flip-flops swapped for their scan twins
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

proc scan_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

set enable [scan_net scan_en]

# The twin has two more pins, so the instance is made anew under its own
# name and wired to the same nets.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "$name: the scan twin has no pin $pin"
        }
        $iterm connect $net
    }
    return $twin
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH has only QN, like DFFHQN, so its D to QN function is unchanged.
# Registers with a Q output (DFFHQx4) or a falling clock have no twin here
# and stop the stage.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+|SDF\w+|DHL\w+|DLL\w+)_ASAP7_75t_(\w+)$} $name -> kind flavor]} {
        continue
    }
    if {[string match SDF* $kind]} {
        continue
    }
    if {[dict exists $scan_twin $kind]} {
        set twin [$db findMaster [dict get $scan_twin $kind]_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            stop "no [dict get $scan_twin $kind] for [$inst getName]"
        }
        set inst [replace_master $inst $twin]
    } else {
        lappend refused [$inst getName]
        continue
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}
if {[llength $refused] > 0} {
    stop "[llength $refused] registers have no scan twin, for example [lindex $refused 0]"
}

global_connect
check_supplies
puts "scan: $swapped flip-flops swapped to scan flip-flops"

save_stage scan_swap
