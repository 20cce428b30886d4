# ============================================================================
# taps.tcl   Well taps in every row, channels beside macros included
# ============================================================================

source flow/stage.tcl
open_stage 2_2_pins

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $taps(master)]
if {$master eq "NULL"} { error "taps: no master $taps(master)" }

# The stock insertion leaves rows under 14 um beside a macro without taps,
# so every row segment gets a tap at each end and at most a pitch apart.
set tap_w [$master getWidth]
set pitch [expr {round($taps(pitch) * $dbu)}]
set count 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set x0     [$box xMin]
    set x1     [expr {[$box xMax] - $tap_w}]
    if {$x1 < $x0} { error "taps: row [$row getName] is narrower than a tap" }

    set spaces [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set step   [expr {double($x1 - $x0) / $spaces}]
    for {set index 0} {$index <= $spaces} {incr index} {
        set x [expr {$x0 + int(round($index * $step / $site_w)) * $site_w}]
        set x [expr {min($x, $x0 + (($x1 - $x0) / $site_w) * $site_w)}]
        set tap [odb::dbInst_create $block $master TAP_[incr count]]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "taps: $count taps in [llength [$block getRows]] rows"

save_stage 2_3_taps
