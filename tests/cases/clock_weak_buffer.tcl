# -----------------------------------------------------------------------------
# tests/cases/clock_weak_buffer.tcl   bad input: one clock buffer downsized
# -----------------------------------------------------------------------------

# The clock tree buffer that drives the most pins in VFV_CASE_SOURCE becomes
# a BUFx2, and the result is written to VFV_CHECK_DB. Its name goes to
# VFV_CHECK_DB.buffer, and scripts/clock_slew.tcl must list it as the driver
# of pins over the limit. The cell keeps its pins and nets, so the source's
# SPEF still applies.

read_db $::env(VFV_CASE_SOURCE)

set db    [ord::get_db]
set block [ord::get_db_block]

set weakest [$db findMaster BUFx2_ASAP7_75t_L]
set chosen  NULL
set most    0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $most} {
        set most   $loads
        set chosen $inst
    }
}
if {$chosen eq "NULL"} {
    puts "Error: no clock buffer found in $::env(VFV_CASE_SOURCE)"
    exit 1
}

puts "Downsized: [$chosen getName] ([[$chosen getMaster] getName], $most pins) to BUFx2_ASAP7_75t_L"
$chosen swapMaster $weakest

set file [open $::env(VFV_CHECK_DB).buffer w]
puts $file [$chosen getName]
close $file
write_db $::env(VFV_CHECK_DB)
