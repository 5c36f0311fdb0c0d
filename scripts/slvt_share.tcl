# -----------------------------------------------------------------------------
# scripts/slvt_share.tcl   threshold flavors of the placed logic cells
# -----------------------------------------------------------------------------

# Counted are the standard cells that carry logic, tie cells and clock
# buffers included. Taps, fill and decap cells (LEF classes CORE WELLTAP,
# CORE SPACER and ENDCAP) and the SRAM macros are physical only or not row
# cells, so they are left out.

read_db $::env(VFV_CHECK_DB)

set limit $::env(VFV_SLVT_MAX_PCT)
set count [dict create L 0 SL 0 R 0]
set skipped 0
set unknown {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    dict incr count $flavor
}

set total [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
puts "Threshold flavors of the logic cells in $::env(VFV_CHECK_DB)"
puts [format "%-6s %8s %8s" flavor cells share]
foreach {flavor label} {L LVT SL SLVT R RVT} {
    set share [expr {$total ? 100.0 * [dict get $count $flavor] / $total : 0.0}]
    puts [format "%-6s %8d %7.2f%%" $label [dict get $count $flavor] $share]
}
puts [format "%-6s %8d" total $total]
puts "Left out: $skipped taps, fill, decap cells and macros"

# A master outside the three ASAP7 libraries can't be judged, so it fails.
if {[llength $unknown]} {
    puts "FAIL   [llength $unknown] cells of no known flavor: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total == 0} {
    puts "FAIL   no logic cells found"
    exit 1
}

set slvt [expr {100.0 * [dict get $count SL] / $total}]
if {$slvt > $limit} {
    puts [format "FAIL   SLVT share %.2f%%, limit %s%%" $slvt $limit]
    exit 1
}
puts [format "PASS   SLVT share %.2f%%, limit %s%%" $slvt $limit]
