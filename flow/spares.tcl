source flow/stage.tcl

stage_open swap
stage_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# group contents
# The library has no 2:1 mux, so a mux is an AO22 with one of the inverters on its select.
set group_cells {
    INVx1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2 SDFHx2_ASAP7_75t_R 1
    ICGx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster [lindex $tech_tie_low 0]]
set tie_pin [lindex $tech_tie_low 1]
set tie_fanout 12

# group sites, from the level's floorplan
source flow/$level/spare_sites.tcl
if {![llength $spare_sites]} { stage_fail "flow/$level/spare_sites.tcl gives no group sites" }

# occupied sites
# Everything placed so far (macros, taps) blocks its rows. Macros keep a gap of one halo, as
# in the floorplan.
set halo [ord::microns_to_dbu 0.54]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
proc take {y0 y1 x0 x1} {
    global taken
    lappend taken [list $y0 $y1 $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    take [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}] \
         [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
}

# free runs of a row, as x intervals
proc free_runs {row} {
    global taken
    set box [$row getBBox]
    set runs [list [list [$box xMin] [$box xMax]]]
    foreach area $taken {
        lassign $area y0 y1 x0 x1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        set next {}
        foreach run $runs {
            lassign $run left right
            if {$x1 <= $left || $x0 >= $right} { lappend next $run; continue }
            if {$x0 > $left} { lappend next [list $left $x0] }
            if {$x1 < $right} { lappend next [list $x1 $right] }
        }
        set runs $next
    }
    return $runs
}

# Each group fills short runs of about 4 um in the rows nearest its site, centred on it, so
# that it stays compact where the core is wide and stacks up in a narrow strip.
set span [ord::microns_to_dbu 4.1]
set rows [$block getRows]
proc place_group {cells x y} {
    global rows span site_width
    set order [lsort -integer -index 0 [lmap row $rows {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    foreach entry [lrange $order 0 39] {
        if {![llength $cells]} break
        set row [lindex $entry 1]
        set origin [[$row getBBox] xMin]
        foreach run [free_runs $row] {
            lassign $run left right
            set left [expr {max($left, $x - $span / 2)}]
            set right [expr {min($right, $x + $span / 2)}]
            set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
            set placed {}
            foreach inst $cells {
                set width [[$inst getMaster] getWidth]
                if {$left + $width > $right} break
                $inst setOrient [$row getOrient]
                $inst setLocation $left [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                take [[$row getBBox] yMin] [[$row getBBox] yMax] $left [expr {$left + $width}]
                set left [expr {$left + $width}]
                lappend placed $inst
            }
            set cells [lrange $cells [llength $placed] end]
        }
    }
    return [llength $cells]
}

# groups
# Every signal input is tied low, the clock pins of the flops and the gate too, so a spare
# never joins a scan chain or a clock tree. Outputs stay open. The spares and their tie nets
# are fixed and kept from repair.
set group 0
set spare_count 0
foreach site $spare_sites {
    lassign $site x y
    set prefix [format "spare_g%02d" $group]
    set cells {}
    set inputs {}
    foreach {name count} $group_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { stage_fail "no cell $name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_[lindex [split $name _] 0]_$index]
            lappend cells $inst
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend inputs $term }
            }
            incr spare_count
        }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        [$tie findITerm $tie_pin] connect $net
        foreach term [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    set left [place_group $cells [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    if {$left} { stage_fail "$prefix: $left cells find no free site near $x $y" }
    incr group
}
odb::dbIntProperty_create $block spare_cells $spare_count
puts "spares: $group groups, $spare_count cells"

global_connect
stage_constraints
check_macros
check_supplies
report_stage spares
stage_save spares
