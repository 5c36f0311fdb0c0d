# -----------------------------------------------------------------------------
# tests/cases/slvt_swap.tcl   bad input: logic swapped to SLVT
# -----------------------------------------------------------------------------

# Swaps LVT cells of VFV_CASE_SOURCE for their SLVT twins, same footprint,
# until SLVT holds 40% of the logic cells, and writes VFV_CHECK_DB.
# scripts/slvt_share.tcl must then fail.

read_db $::env(VFV_CASE_SOURCE)

set db    [ord::get_db]
set insts [[ord::get_db_block] getInsts]

set logic 0
set slvt  0
foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr logic
        if {$flavor eq "SL"} { incr slvt }
    }
}

set wanted [expr {int(0.40 * $logic)}]
foreach inst $insts {
    if {$slvt >= $wanted} break
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
    set other [$db findMaster $twin]
    if {$other eq "NULL"} continue
    $inst swapMaster $other
    incr slvt
}
puts "Swapped to SLVT: $slvt of $logic logic cells"

write_db $::env(VFV_CHECK_DB)
