# -----------------------------------------------------------------------------
# flow/scan_swap.tcl   plain flops swapped for mux-D scan flops
# -----------------------------------------------------------------------------

# ASAP7's scan flops have QN only, like the DFFHQN flops that synthesis
# maps to, so the swap keeps every functional connection. The chains invert
# at each stage. SI stays open until flow/scan_stitch.tcl orders the chains
# by placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "Port scan_en has no net to drive the scan enables."
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive flavor]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No scan twin for $name."
    }

    # swapMaster needs equal pin lists, so the flop is made anew under its name
    set inst_name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 912 "$inst_name: no scan flop made in place of $name."
    }
    dict for {pin net} $pins {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# every flop must now be a scan flop
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 913 "[$inst getName] ($name) has no scan twin."
    }
}
utl::info FLW 914 "Scan swap: $swapped flops now SDFH, enables on [$scan_enable getName]."
