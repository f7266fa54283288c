source flow/common/setup.tcl

# DESIGN AT ONE LEVEL
# part: the partition alone. top: the top with the partition's timing view.
# flat: the top with every copy of the partition as its netlist.
proc read_level {level corner} {
    read_layout_views
    foreach library [kit_libraries $corner] { read_liberty $library }
    switch -- $level {
        part {
            read_verilog $::env(PART_NETLIST)
            link_design pmu_part
            read_spef $::env(PART_SPEF)
        }
        top {
            read_lef $::env(PART_LEF)
            read_liberty $::env(PART_VIEW)
            read_verilog $::env(TOP_NETLIST)
            link_design pmu_top
            read_spef $::env(TOP_SPEF)
        }
        flat {
            read_verilog $::env(TOP_NETLIST)
            read_verilog $::env(PART_NETLIST)
            link_design -hier pmu_top
            read_spef $::env(TOP_SPEF)
            set partitions [partition_instances]
            if {![llength $partitions]} { error "no instance of pmu_part in $::env(TOP_NETLIST)" }
            foreach partition $partitions { read_spef -path $partition $::env(PART_SPEF) }
            puts "partitions: [join $partitions {, }]"
        }
        default { error "unknown level '$level'" }
    }
    check_timing_views
    check_annotation
}

# The link gives each copy of the partition a module of its own, named
# after the instance from the second copy on.
proc partition_instances {} {
    set names {}
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[$child is_leaf]} continue
        set name [get_full_name $child]
        if {[get_property $child ref_name] ni [list pmu_part pmu_part_$name]} {
            error "$name is a [get_property $child ref_name], not a copy of pmu_part"
        }
        lappend names $name
    }
    $children finish
    lsort -dictionary $names
}

# Every cell must have a timing view. A layout master without one would be
# linked as an empty box and its paths would go untimed without notice, so
# only taps and fillers may lack it.
proc check_timing_views {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] { dict incr counts [$inst getMaster] }
    set missing {}
    set physical 0
    dict for {master count} $counts {
        if {[llength [get_lib_cells -quiet [$master getName]]]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            incr physical $count
        } else {
            lappend missing "[$master getName] ($count)"
        }
    }
    if {[llength $missing]} { error "cells without a timing view: [join $missing {, }]" }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts "cells: $cells, every one timed but $physical taps and fillers"
}

# Every driver must be annotated in full. A driver whose net reaches no
# other pin has no wire, so it is counted and passed. OpenROAD's extraction
# writes no net for an input port without a wire, such as the status inputs
# that the top leaves unread, so such a port is passed in the same way.
# A port's net in the netlist bears the port's name.
proc port_reaches_no_pin {port} {
    set net [get_nets -quiet [get_full_name $port]]
    return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}]
}

proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts {}
    set names {unannotated {} partial {}}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
            dict set counts $section $count
        } elseif {[string trim $line] ne "" && $section ne ""} {
            dict lappend names $section [string trim $line]
        }
    }
    if {[dict size $counts] != 2} { error "report_parasitic_annotation gave no counts:\n$text" }
    dict for {section count} $counts {
        if {[llength [dict get $names $section]] != $count} {
            error "report_parasitic_annotation lists [llength [dict get $names $section]] $section drivers for $count"
        }
    }

    set unloaded_pins 0
    set unloaded_ports 0
    set open {}
    foreach name [dict get $names unannotated] {
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[llength $pin] && [get_property $pin direction] eq "output"
            && (![llength $net] || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1)} {
            incr unloaded_pins
        } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"
            && [port_reaches_no_pin $port]} {
            incr unloaded_ports
        } else {
            lappend open $name
        }
    }
    set partial [dict get $names partial]
    if {[llength $open] || [llength $partial]} {
        error "parasitics missing on [llength $open] drivers and in part on [llength $partial]:\n  [join [lrange [concat $open $partial] 0 19] "\n  "]"
    }
    puts "parasitics: every driver annotated but $unloaded_pins pins and $unloaded_ports input ports that drive no other pin"
}

# CONSTRAINTS
# C0 has constraints of its own, which D0 and D1 share, except the top's shift
# mode, which keeps the released file.
proc level_constraints {design mode} {
    if {$::revision in {c0 d0 d1} && "$design.$mode" ne "pmu_top.shift"} {
        return constraints/${design}_c0.$mode.sdc
    }
    return constraints/$design.$mode.sdc
}

# The SDC measures the clock arrival at the registers once the tree is
# built, so the parasitics must be read first.
proc read_mode {level mode} {
    set design [expr {$level eq "part" ? "pmu_part" : "pmu_top"}]
    set ::clock_tree_built 1
    read_constraints [level_constraints $design $mode]
    set_propagated_clock [all_clocks]

    # The top's constraints know no SRAM, so the partition's derate on its
    # typical-only view is set here once the partitions are flat.
    if {$level eq "flat"} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]
    }
}

# Every register must be clocked by one clock, and no loop or stray clock
# may cut paths away. Endpoints that go untimed are listed but pass. They
# are the status inputs that the top leaves unread, and the chain heads
# (func) and partition resets (shift) behind the scan_in and reset ports,
# which the top's constraints bound by set_max_delay alone. The same number
# shows at the top by itself, where the top's own constraint check judges
# them.
proc check_clocks {report} {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -clock_gating > $report
    if {[file size $report] > 0} {
        set channel [open $report]
        set lines [lrange [split [read $channel] \n] 0 19]
        close $channel
        error "clock gaps, see $report\n[join $lines \n]"
    }
    set untimed_report [file rootname $report].untimed.rpt
    check_setup -verbose -unconstrained_endpoints > $untimed_report
    set channel [open $untimed_report]
    set untimed [regexp -all -line {^\s+\S+$} [read $channel]]
    close $channel
    puts "clocks: every register clocked, $untimed endpoints untimed ($untimed_report)"
    return $untimed
}
