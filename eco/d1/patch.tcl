source flow/pmu_top/setup.tcl
source flow/common/eco.tcl
source flow/common/spares.tcl
source eco/b1/queries.tcl
source eco/d1/procs.tcl

set start_dir $::env(BUILD)/pmu_top_d0
foreach name {patch.def changed_nets.txt patch_cells.tsv taps.txt estimate.tsv} {
    file delete $build_dir/$name
}

# START DATABASE
# The routed D0 top with its fill, timed at SS with the extraction that its
# ECO stage wrote from the same wires.
read_db $start_dir/final.odb
read_top_timing_views ss
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]
set spare_table [read_spare_table $start_dir/spares.tsv]
set upper_nets [upper_layer_nets $start_dir/final.def]
set patch_cells {}
set tap_lines {}
set taps [dict create]
set start_spef $start_dir/eco.spef
restore_parasitics
set estimate_before [endpoint_slacks]

# NAMED PINS
proc access_register {name} { find_register $::block "u_access.$name" }
set enable_flops [lmap t {0 1 2 3 4 5 6 7} { access_register "thread_enable\\\[$t\\\]\$_SDFFE_PP0P_" }]
set read_flops [lmap t {0 1 2 3 4 5 6 7} { access_register "read_data\\\[$t\\\]\$_SDFFE_PP0P_" }]
set index2_flop [access_register "req_index\\\[2\\\]\$_SDFFE_PP0P_"]
set top_pending_flop [access_register "top_pending\$_SDFF_PP0_"]
set irq_flop [access_register "irq\\\[0\\\]\$_SDFF_PP0_"]

# ENABLE in true polarity, and its pin on the read data input of each bit,
# on whichever net of ENABLE's buffer tree that pin hangs.
set enable_nets {}
set read_pins {}
foreach flop $enable_flops read $read_flops {
    set pin [load_only_to [inverted_output $flop] "[$read getName]/D"]
    lappend read_pins $pin
    lappend enable_nets [$pin getNet]
}

# ENABLE's load enable: the AND gate behind every ENABLE register's D gate
# whose inputs come from index bits 0 and 1 and from the write of a pending
# top access. Its index-0 input gets index bit 2 = 0. The cones are followed
# deep enough to pass the buffers that the repairs put on these nets.
set load_gate ""
foreach iterm [[forming_gate [lindex $enable_flops 1]] getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [is_buffer [$driver getInst]]} { set driver [net_driver [[[$driver getInst] findITerm A] getNet]] }
    if {$driver eq ""} continue
    set sources [cone_sources [$driver getNet] 6]
    if {$sources eq [lsort [list "u_access.req_index\\\[0\\\]\$_SDFFE_PP0P_" "u_access.req_index\\\[1\\\]\$_SDFFE_PP0P_" \
            "u_access.req_write\$_SDFFE_PP0P_" "u_access.top_pending\$_SDFF_PP0_"]]} {
        set load_gate [$driver getInst]
    }
}
if {$load_gate eq ""} { error "no load enable gate of ENABLE found" }
set index0_pin ""
set write_pending ""
foreach iterm [$load_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set sources [cone_sources [$iterm getNet] 5]
    if {$sources eq [list "u_access.req_index\\\[0\\\]\$_SDFFE_PP0P_"]} { set index0_pin $iterm }
    if {$sources eq [lsort [list "u_access.req_write\$_SDFFE_PP0P_" "u_access.top_pending\$_SDFF_PP0_"]]} {
        set write_pending [$iterm getNet]
    }
}
if {$index0_pin eq "" || $write_pending eq ""} { error "[$load_gate getName] is not the expected load enable" }
puts "eco: ENABLE load enable [$load_gate getName], index 0 on [pin_name $index0_pin],\
    pending write [$write_pending getName]"

# The top hit: the input of the address compare in top_pending's D cone that
# index bit 2 of the request address drives, in true polarity through the
# inverter on its register's QN, or inverted from QN itself. The compare
# wants bit 2 at 0, so the 0xF4 term is bit 2 AND (bit 1 OR bit 0) on a true
# input and its NAND on an inverted one.
set address2_flop [find_register $block "u_regport.request_address\\\[2\\\]\$_DFFE_PP_"]
set address2 [inverted_output $address2_flop]
set hit_pins {}
set hit_inverted 0
foreach net [concat [list $address2] [buffer_tree [output_net $address2_flop QN]]] {
    foreach iterm [net_loads $net] {
        if {[is_buffer [$iterm getInst]] || [string match INVx* [[[$iterm getInst] getMaster] getName]]} continue
        if {"[$top_pending_flop getName]/D" in [endpoints_of $iterm]} {
            lappend hit_pins $iterm
            set hit_inverted [expr {$net ne $address2}]
        }
    }
}
if {[llength $hit_pins] != 1} { error "address bit 2 reaches the top hit through [llength $hit_pins] pins" }
set hit_pin [lindex $hit_pins 0]
set address_low_n [lmap b {0 1} { output_net [find_register $block "u_regport.request_address\\\[$b\\\]\$_DFFE_PP_"] QN }]
puts "eco: top hit address bit 2 at [pin_name $hit_pin]"

# The core reset, as the interrupt registers' D gates take it, and the root
# of its buffer tree.
set reset_net ""
foreach iterm [[forming_gate $irq_flop] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -glob [cone_sources [$iterm getNet] 20] {u_core_reset_clk.stage*}] >= 0} { set reset_net [$iterm getNet] }
}
if {$reset_net eq ""} { error "the interrupt register's D gate takes no core reset" }
set reset_root $reset_net
while {[is_buffer [[net_driver $reset_root] getInst]]} {
    set reset_root [[[[net_driver $reset_root] getInst] findITerm A] getNet]
}
puts "eco: core reset [$reset_net getName], tree root [$reset_root getName]"

# Each thread's interrupt from its partition, and index bit 2 in both
# polarities from its register.
set irq_roots [lmap t {0 1 2 3 4 5 6 7} { output_net [$block findInst u_part$t] irq }]
set index2 [inverted_output $index2_flop]
set wdata_nets [lmap t {0 1 2 3 4 5 6 7} { inverted_output [access_register "req_wdata\\\[$t\\\]\$_SDFFE_PP0P_"] }]

# FLOP GROUPS
# CAUSE takes both flops of four clk flop groups. Of the sets of four, the
# one that leaves the control regions' cells nearest to a complete group is
# taken, then the one nearest to the read data registers.
set spares [read_spares $spare_file]
set region_cells [dict create]
dict for {name region} [dict get $spares regions] {
    if {[dict get $region kind] ne "flop" || [dict get $region clock] ne "port:clk"} continue
    dict set region_cells $name [spare_rule_cells $block [dict get $region patterns]]
}
set clk_groups {}
dict for {cell row} $spare_table {
    if {[dict get $row kind] eq "flop" && [dict get $row clock] eq "port:clk"} { lappend clk_groups [dict get $row group] }
}
set clk_groups [lsort -unique $clk_groups]
set read_centre [centroid [lmap inst $read_flops { inst_center $inst }]]
set best ""
set count [llength $clk_groups]
for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        for {set c [expr {$b + 1}]} {$c < $count} {incr c} {
            for {set d [expr {$c + 1}]} {$d < $count} {incr d} {
                set chosen [lmap i [list $a $b $c $d] { lindex $clk_groups $i }]
                set left [lmap group $clk_groups { expr {$group in $chosen ? [continue] : [group_centre $group]} }]
                set worst 0
                dict for {name cells} $region_cells {
                    set worst [expr {max($worst, [lindex [spare_farthest $cells $left] 0])}]
                }
                set reach [tcl::mathop::+ {*}[lmap group $chosen { distance [group_centre $group] $read_centre }]]
                if {$best eq "" || $worst < $best_worst || ($worst == $best_worst && $reach < $best_reach)} {
                    set best $chosen
                    set best_worst $worst
                    set best_reach $reach
                }
            }
        }
    }
}
set cause_groups $best
puts "eco: CAUSE flop groups $cause_groups, control cells within [ord::dbu_to_microns $best_worst] um of a complete group"

# BITS TO FLOPS
# Each bit's home is between its read data register and its partition's
# interrupt as it enters the access block. The eight flops go to the homes
# that keep the sum of distances least.
set homes [lmap t {0 1 2 3 4 5 6 7} {
    set near [nearest_tree_net [lindex $irq_roots $t] $read_centre]
    centroid [list [inst_center [lindex $read_flops $t]] [inst_center [[net_driver $near] getInst]]]
}]
set flop_cells {}
foreach group $cause_groups {
    foreach cell [group_cells $group] {
        if {[dict get $spare_table $cell master] eq $scan_cell} { lappend flop_cells $cell }
    }
}
proc assign_bits {bits cells} {
    if {![llength $bits]} { return [list 0 {}] }
    set bit [lindex $bits 0]
    set best ""
    foreach cell $cells {
        set gap [distance [inst_center [$::block findInst $cell]] [lindex $::homes $bit]]
        set rest [lsearch -all -inline -not -exact $cells $cell]
        lassign [assign_bits [lrange $bits 1 end] $rest] cost tail
        set cost [expr {$cost + $gap}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set order [concat [list $cell] $tail]
        }
    }
    list $best $order
}
lassign [assign_bits {0 1 2 3 4 5 6 7} $flop_cells] - cause_cells

# SHARED GATES
# Some spares' pins could not all be reached on M2 past the held wires: the
# router ended with 3 to 14 violations at them in every pin order. Those of
# the gate groups on the row at y = 101.5 um beside the read block, and the
# AO22s of two flop groups and the INV of one, are left out of every choice.
set avoided_groups {spare_g40 spare_g41}
set avoided_cells {spare_f02_c5 spare_f04_c5 spare_f04_c2}
set index2_buffer [take_spare BUFx4_ASAP7_75t_L [inst_center [[net_driver $index2] getInst]] gate "index bit 2"]
# Index bit 2 inverted comes from the buffered copy, since a tap on the
# register's QN would slow the request bus behind its weak output.
set index2_inverter [take_spare INVx1_ASAP7_75t_L [inst_center $index2_buffer] gate "index bit 2, inverted"]
set index2_n_buffer [take_spare BUFx4_ASAP7_75t_L [inst_center $index2_buffer] gate "index bit 2, inverted, buffered"]
set reset_buffer [take_spare BUFx4_ASAP7_75t_L [centroid [lmap cell $cause_cells { inst_center [$block findInst $cell] }]] gate "core reset"]
set write_gate [take_spare AND2x2_ASAP7_75t_L [inst_center [[net_driver $write_pending] getInst]] gate "IRQ_CAUSE write"]
set enable_gate [take_spare AND2x2_ASAP7_75t_L [inst_center $load_gate] gate "ENABLE load, index bit 2 = 0"]
set low_gate [take_spare NAND2x1_ASAP7_75t_L [inst_center [$hit_pin getInst]] gate "address bit 1 or 0"]
set hit_master [expr {$hit_inverted ? "NAND2x1_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
set hit_gate [take_spare $hit_master [inst_center [$hit_pin getInst]] gate "top hit, address 0xF4"]

foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
}
set index2_local [output_to $index2_buffer Y d1_index2]
rewire $index2_inverter A $index2_local
set index2_inverted [output_to $index2_inverter Y d1_index2_inverted]
rewire $index2_n_buffer A $index2_inverted
set index2_n_local [output_to $index2_n_buffer Y d1_index2_n]
set reset_local [output_to $reset_buffer Y d1_reset]
set cause_write [output_to $write_gate Y d1_cause_write]
rewire $write_gate B $index2_local
set enable_index [output_to $enable_gate Y d1_enable_index]
rewire $enable_gate B $index2_n_local
set address_low [output_to $low_gate Y d1_address_low]
rewire $low_gate A [lindex $address_low_n 0]
rewire $low_gate B [lindex $address_low_n 1]
set hit_term [output_to $hit_gate Y d1_top_index]
rewire $hit_gate B $address_low

# CAUSE BITS
# next = reset & (irq | cause & ~clear) in one AO32, with the cause in true
# polarity from an inverter and the clear from a NAND2. The read data input
# of each bit takes CAUSE in place of ENABLE when index bit 2 is 1, in an
# AO33 with its paired inputs tied.
#
# The read select of each bit hangs on ENABLE's wire, which an RVT INVx1
# drives and which also reaches the input stage, so it is placed first: the
# nearest free AO33 of a gate group or AO22 of a CAUSE flop group, pair by
# pair, nearest first.

set select_cells [dict create]
set candidates {}
dict for {cell row} $spare_table {
    if {[dict get $row used] ne "" || [dict get $row group] in $avoided_groups || $cell in $avoided_cells} continue
    if {([dict get $row kind] eq "gate" && [dict get $row master] eq "AO33x2_ASAP7_75t_L")
        || ([dict get $row group] in $cause_groups && [dict get $row master] eq "AO22x1_ASAP7_75t_L")} {
        lappend candidates $cell
    }
}
set enable_points [lmap t {0 1 2 3 4 5 6 7} {
    centroid [list [inst_center [[net_driver [lindex $enable_nets $t]] getInst]] [inst_center [[lindex $read_pins $t] getInst]]]
}]
while {[dict size $select_cells] < 8} {
    set best ""
    foreach t {0 1 2 3 4 5 6 7} {
        if {[dict exists $select_cells $t]} continue
        foreach cell $candidates {
            set gap [distance [inst_center [$block findInst $cell]] [lindex $enable_points $t]]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set pick [list $t $cell]
            }
        }
    }
    lassign $pick t cell
    dict set select_cells $t [use_spare $cell "read data bit $t, ENABLE or CAUSE"]
    set candidates [lsearch -all -inline -not -exact $candidates $cell]
}

set bit_cells {}
foreach t {0 1 2 3 4 5 6 7} cell $cause_cells {
    set flop [use_spare $cell "CAUSE\[$t\]"]
    set read_gate [inst_center [[lindex $read_pins $t] getInst]]
    set home [centroid [list [inst_center $flop] $read_gate $read_gate [lindex $homes $t]]]
    set group ""
    set best ""
    foreach candidate [lsort -unique [lmap {c row} $spare_table { expr {[dict get $row kind] eq "gate" ? [dict get $row group] : [continue]} }]] {
        if {$candidate in $avoided_groups} continue
        if {[group_free $candidate INVx1_ASAP7_75t_L] eq "" || [group_free $candidate NAND2x1_ASAP7_75t_L] eq ""
            || [group_free $candidate AO32x1_ASAP7_75t_L] eq ""} continue
        set gap [distance [group_centre $candidate] $home]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set group $candidate
        }
    }
    if {$group eq ""} { error "no gate group left for CAUSE\[$t\]" }
    # The flop's QN also carries its scan chain, so the inverter that turns
    # it into CAUSE stands in the flop's own group where that has its INV
    # free. The group's second flop takes the gate group's INV: the NOR2 and
    # NAND2 beside it, with both inputs on QN, left 3 to 10 violations at
    # their pins in every order.
    set flop_group [dict get $spare_table $cell group]
    set own [group_free $flop_group INVx1_ASAP7_75t_L]
    if {$own eq "" || $own in $avoided_cells} { set own [group_free $group INVx1_ASAP7_75t_L] }
    if {$own eq ""} { error "no inverter left for CAUSE\[$t\]" }
    set inverter [use_spare $own "CAUSE\[$t\] true"]
    set clear [use_spare [group_free $group NAND2x1_ASAP7_75t_L] "CAUSE\[$t\] clear, inverted"]
    set next [use_spare [group_free $group AO32x1_ASAP7_75t_L] "CAUSE\[$t\] next state"]
    set read [dict get $select_cells $t]
    foreach inst [list $inverter $clear $next $read] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
    }
    [$flop findITerm D] disconnect

    foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [output_net $flop QN] }
    }
    set cause [output_to $inverter Y d1_cause_$t]
    set clear_n [output_to $clear Y d1_clear_n_$t]
    rewire $clear A $cause_write
    set cause_next [output_to $next Y d1_cause_next_$t]
    rewire $next A1 $reset_local
    rewire $next A2 $cause
    rewire $next A3 $clear_n
    rewire $next B1 $reset_local
    rewire $flop D $cause_next
    set enable_read [output_to $read Y d1_enable_read_$t]
    rewire $read A2 $index2_n_local
    rewire $read B1 $cause
    rewire $read B2 $index2_local
    if {[$read findITerm B3] ne "NULL"} { rewire $read B3 $cause }
    dict set bit_cells $t [dict create flop $flop clear $clear next $next read $read]
}

# TAPS
foreach t {0 1 2 3 4 5 6 7} {
    set cells [dict get $bit_cells $t]
    set next [dict get $cells next]
    choose_tap "irq $t" [tree_near [lindex $irq_roots $t] [inst_center $next] [ord::microns_to_dbu 60]] \
        [list [$next findITerm B2]]
    choose_tap "wdata $t" [buffer_tree [lindex $wdata_nets $t]] [list [[dict get $cells clear] findITerm B]]
    set read [dict get $cells read]
    set pins [list [$read findITerm A1]]
    if {[$read findITerm A3] ne "NULL"} { lappend pins [$read findITerm A3] }
    fixed_tap "ENABLE $t" [lindex $enable_nets $t] $pins
}
choose_tap "index bit 2" [buffer_tree $index2] [list [$index2_buffer findITerm A]]
choose_tap "core reset" [tree_near $reset_root [inst_center $reset_buffer] [ord::microns_to_dbu 30]] \
    [list [$reset_buffer findITerm A]]
fixed_tap "pending write" $write_pending [list [$write_gate findITerm A]]
fixed_tap "index bit 0" [$index0_pin getNet] [list [$enable_gate findITerm A]]
fixed_tap "address bit 2" $address2 [list [$hit_gate findITerm A]]

# MOVED PINS
# ENABLE's read pins take the AO33s, the load enable's index-0 input the
# masked term, and the address compare the 0xF4 term.
foreach t {0 1 2 3 4 5 6 7} {
    set pin [lindex $read_pins $t]
    $pin disconnect
    $pin connect [output_net [dict get $bit_cells $t read] Y]
}
$index0_pin disconnect
$index0_pin connect $enable_index
$hit_pin disconnect
$hit_pin connect $hit_term

# COMPUTED SHIFT
# Every endpoint's setup slack before the patch and after it, with the
# changed nets estimated, for the comparison with the routed result.
restore_parasitics
estimate_changed $snapshot
set estimate_after [endpoint_slacks]
set channel [open $build_dir/estimate.tsv w]
puts $channel [join {endpoint before_ps after_ps shift_ps} \t]
dict for {pin slack} $estimate_after {
    set old [expr {[dict exists $estimate_before $pin] ? [dict get $estimate_before $pin] : "-"}]
    set shift [expr {$old eq "-" ? "-" : [format %.2f [expr {$old - $slack}]]}]
    puts $channel [join [list $pin [expr {$old eq "-" ? "-" : [format %.2f $old]}] [format %.2f $slack] $shift] \t]
}
close $channel

# SPARES LEFT DONT_TOUCH
dict for {cell row} $spare_table {
    if {[dict get $row used] eq ""} { [$block findInst $cell] setDoNotTouch 1 }
    [$block findNet [dict get $row tie_net]] setDoNotTouch 1
}

# CHANGED NETS
# A net whose pins differ from the start, or that is new, loses its wires
# and is routed again. Every other net keeps its wiring.
set changes [eco_changed_cells $block $snapshot]
dict for {kind names} $changes {
    if {[llength $names]} { error "the patch changed cells ($kind: [lrange $names 0 4])" }
}
set before_nets [dict get $snapshot nets]
set changed {}
foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [eco_net_pins $net]} continue
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $build_dir/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

set channel [open $build_dir/patch_cells.tsv w]
puts $channel [join {cell group master x_um y_um function output load_distance_um} \t]
foreach inst $patch_cells {
    set row [dict get $spare_table [$inst getName]]
    set pin [expr {[[$inst getMaster] getName] eq $scan_cell ? "QN" : "Y"}]
    set net [[$inst findITerm $pin] getNet]
    set far 0
    foreach iterm [net_loads $net] {
        set far [expr {max($far, [distance [inst_center $inst] [inst_center [$iterm getInst]]])}]
    }
    puts $channel [join [list [$inst getName] [dict get $row group] [dict get $row master] [dict get $row x_um] \
        [dict get $row y_um] [dict get $row used] [$net getName] [format %.2f [ord::dbu_to_microns $far]]] \t]
}
close $channel

set channel [open $build_dir/taps.txt w]
puts $channel [join $tap_lines \n]
dict for {signal tap} $taps {
    puts $channel "loads $signal [dict get $tap net]: [join [dict get $tap others] { }]"
}
close $channel

puts "eco: [llength $patch_cells] spare cells used, [llength $changed] nets changed"
write_def $build_dir/patch.def
