source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set design pmu_top
set a0_build_dir $::env(BUILD)/pmu_top
set build_dir $::env(BUILD)/pmu_top$level_suffix
# C0 has a synthesis and functional constraints of its own, which D0 and D1
# read too.
set c0_suffix [expr {$revision in {c0 d0 d1} ? "_c0" : ""}]
set netlist $::env(BUILD)/synth_pmu_top$c0_suffix/pmu_top.v
set func_sdc constraints/pmu_top$c0_suffix.func.sdc
set partition_dir $::env(BUILD)/pmu_part$part_suffix
file mkdir $build_dir

set spare_file flow/pmu_top/spares.txt

# ROUTING LAYERS
set bottom_routing_layer M2
set top_routing_layer M7
set bottom_clock_layer M4

proc set_layers {} {
    set_routing_layers -signal $::bottom_routing_layer-$::top_routing_layer \
        -clock $::bottom_clock_layer-$::top_routing_layer
}

# M7 STRAPS
# Pairs of VDD and VSS straps over the whole die, from the core's west edge.
# Pins on M7 keep clear of them.
set strap_width 0.544
set strap_spacing 0.384
set strap_pitch 8.64
set strap_offset 2.16

# SLVT IN REPAIRS
# C0 and D0 keep SLVT for the cells that synthesis and the placement's
# repairs chose; the stages from the clock tree on add LVT buffers and
# inverters.
proc keep_repair_buffers_lvt {} {
    if {$::revision in {c0 d0 d1}} { set_dont_use [get_lib_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}] }
}

# LIBRARIES
# The partitions are read as their routed views, at each corner that a stage
# times.
set partition_views $partition_dir/routed
read_layout_views
read_lef $partition_views/pmu_part.lef

proc read_top_timing_views {corners} {
    read_timing_views $corners
    foreach corner $corners {
        set library $::partition_views/pmu_part_[string toupper $corner].lib
        if {[llength $corners] == 1} {
            read_liberty $library
        } else {
            read_liberty -corner $corner $library
        }
    }
}

# PORT REGISTERS
# The port budgets count from the mean arrival of each clock at the top's
# registers, so the registers behind the budgeted inputs and ahead of the
# budgeted outputs are held close to that mean at every corner. Each arrival
# is taken midway between early and late, as the budgets take it.
set port_groups {
    clk {inputs {slot_* event_* occ_*} outputs {irq*}}
    reg_clk {inputs {reg_req reg_we reg_addr* reg_wdata*} outputs {reg_ack reg_rdata*}}
}

proc clock_arrival {clock corner pin} {
    set head "([get_name [get_clocks $clock]] ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc register_arrivals {clock corner} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[[[$block findInst $inst] getMaster] isBlock]} continue
        dict set arrivals $inst [clock_arrival $clock $corner $pin]
    }
    return $arrivals
}

# The port registers of a clock at one corner against the mean arrival of
# all its registers: the mean, the register count, the port register count,
# the worst offset and its register, the earliest and the latest arrival.
proc port_arrivals {clock corner} {
    set ports [dict get $::port_groups $clock]
    set registers {}
    foreach cell [get_fanout -from [get_ports [dict get $ports inputs]] -endpoints_only -only_cells] {
        lappend registers [get_full_name $cell]
    }
    foreach cell [get_fanin -to [get_ports [dict get $ports outputs]] -startpoints_only -only_cells] {
        lappend registers [get_full_name $cell]
    }
    set arrivals [register_arrivals $clock $corner]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_register ""
    set count 0
    foreach register [lsort -unique $registers] {
        if {![dict exists $arrivals $register]} continue
        incr count
        set offset [expr {[dict get $arrivals $register] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_register $register
        }
    }
    dict create mean $mean registers [llength $times] ports $count worst $worst register $worst_register \
        earliest [tcl::mathfunc::min {*}$times] latest [tcl::mathfunc::max {*}$times]
}

proc check_port_arrivals {corners limit} {
    set faults {}
    foreach clock [dict keys $::port_groups] {
        foreach corner $corners {
            set figures [port_arrivals $clock $corner]
            dict with figures {
                puts [format "arrival of %s, %s: mean %.1f ps over %d registers (%.1f to %.1f), %d port registers within %+.1f ps (%s)" \
                    $clock $corner $mean $registers $earliest $latest $ports $worst $register]
                if {abs($worst) > $limit} {
                    lappend faults "$register of $clock is $worst ps off the mean at $corner"
                }
            }
        }
    }
    if {[llength $faults]} { error "port registers off the mean arrival:\n  [join $faults "\n  "]" }
}
