# =============================================================================
# notch_top.tcl  Delivered abstract beside a deparser in its notch
# =============================================================================

read_lef $::env(PTI_TECH_LEF)
read_lef $::env(PTI_ABSTRACT)
read_lef $::env(PTI_DEPARSER_LEF)

set faults {}
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]

proc missing {object} {
    return [expr {$object eq "" || $object eq "NULL"}]
}

proc microns {value} {
    global units
    return [format %.3f [expr {$value / double($units)}]]
}

set pti_master [$db findMaster pti_top]
set deparser_master [$db findMaster deparser]
if {[missing $pti_master] || [missing $deparser_master]} {
    puts "check-notch: FAIL, the LEF files hold no pti_top or no deparser"
    exit 1
}

# -----------------------------------------------------------------------------
# Deparser of the notch's size
# -----------------------------------------------------------------------------
# The notch is the northeast quarter of the abstract's SIZE, whatever its
# obstructions say
set width [$pti_master getWidth]
set height [$pti_master getHeight]
set notch_width [expr {$width / 2}]
set notch_height [expr {$height / 2}]
if {[$deparser_master getWidth] != $notch_width || [$deparser_master getHeight] != $notch_height} {
    lappend faults "deparser is [microns [$deparser_master getWidth]] x [microns [$deparser_master getHeight]] um,\
        the notch [microns $notch_width] x [microns $notch_height] um"
}

# -----------------------------------------------------------------------------
# Top die and placement
# -----------------------------------------------------------------------------
set site [lindex [[$deparser_master getLib] getSites] 0]
if {[missing $site]} {
    puts "check-notch: FAIL, $::env(PTI_DEPARSER_LEF) gives no site for the rows"
    exit 1
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {$site_width * int(ceil(20.0 * $units / $site_width))}]
set margin_y [expr {$row_height * int(ceil(20.0 * $units / $row_height))}]
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]

if {[catch {odb::dbChip_create $db [$db getTech]} chip]} {
    set chip [odb::dbChip_create $db]
}
set block [odb::dbBlock_create $chip notch_top]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [microns $die_x] [microns $die_y]] \
    -core_area [list 0 0 [microns $die_x] [microns $die_y]]

set pti [odb::dbInst_create $block $pti_master u_pti]
$pti setOrient R0
$pti setLocation $margin_x $margin_y
$pti setPlacementStatus FIRM

# The deparser abuts the two inner edges of the L
set deparser [odb::dbInst_create $block $deparser_master u_deparser]
$deparser setOrient R0
$deparser setLocation [expr {$margin_x + $notch_width}] [expr {$margin_y + $notch_height}]
$deparser setPlacementStatus FIRM

puts "check-notch: $::env(PTI_ABSTRACT) in a top of [microns $die_x] x [microns $die_y] um,\
    pti_top at ([microns $margin_x], [microns $margin_y]), deparser at\
    ([microns [expr {$margin_x + $notch_width}]], [microns [expr {$margin_y + $notch_height}]])"

# -----------------------------------------------------------------------------
# Shapes of the abstract against the deparser
# -----------------------------------------------------------------------------
set area [$deparser getBBox]
foreach kind {OVERLAP OBS PIN} {
    set checked($kind) 0
    set inside($kind) 0
}

proc check_shape {kind name box} {
    global area margin_x margin_y checked inside faults
    set x0 [expr {[$box xMin] + $margin_x}]
    set y0 [expr {[$box yMin] + $margin_y}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y1 [expr {[$box yMax] + $margin_y}]
    incr checked($kind)
    if {$x0 < [$area xMax] && [$area xMin] < $x1 && $y0 < [$area yMax] && [$area yMin] < $y1} {
        incr inside($kind)
        lappend faults "$kind $name ([microns $x0] [microns $y0] [microns $x1] [microns $y1]) intersects the deparser"
    }
}

foreach box [$pti_master getObstructions] {
    if {[$box isVia]} {
        set name [[$box getTechVia] getName]
    } else {
        set name [[$box getTechLayer] getName]
    }
    check_shape [expr {$name eq "OVERLAP" ? "OVERLAP" : "OBS"}] $name $box
}
foreach mterm [$pti_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            check_shape PIN "[$mterm getName] [[$box getTechLayer] getName]" $box
        }
    }
}
if {$checked(OVERLAP) == 0} {
    lappend faults "the abstract has no OVERLAP shape, so a placer takes its bounding box"
}

# -----------------------------------------------------------------------------
# Placement check
# -----------------------------------------------------------------------------
set placement pass
if {[catch {check_placement -verbose} message]} {
    set placement FAIL
    lappend faults "check_placement failed ($message)"
}

puts [format "  %-16s %8s %16s" shapes checked "in the deparser"]
foreach kind {OVERLAP OBS PIN} {
    puts [format "  %-16s %8d %16d" $kind $checked($kind) $inside($kind)]
}
puts [format "  %-16s %8s" check_placement $placement]
foreach fault [lrange $faults 0 9] {
    puts "      $fault"
}
if {[llength $faults] > 10} {
    puts "      and [expr {[llength $faults] - 10}] more"
}
if {[llength $faults] > 0} {
    puts "check-notch: FAIL"
    exit 1
}
puts "check-notch: PASS"
