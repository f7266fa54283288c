source flow/pmu_top/setup.tcl
source flow/common/eco.tcl
source eco/b1/queries.tcl
source eco/b1/sites.tcl

set start_dir $::env(BUILD)/pmu_top_b0
eco_clear_outputs $build_dir
file delete $build_dir/scan_chains.txt $build_dir/eco.cells.txt $build_dir/eco.clock.txt

# START DATABASE
# The routed B0 top ahead of its fill, timed on the B0 partition's views
# with the parasitics that its own ECO stage extracted.
read_db $start_dir/eco.odb
read_top_timing_views {ss ff}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $func_sdc
set_layers
foreach corner {ss ff} { read_spef -corner $corner $start_dir/eco.spef }
set block [ord::get_db_block]
set db [ord::get_db]
keep_revision_logic

set before [eco_report $build_dir eco.before]
set snapshot [eco_snapshot $block]
set new_cells {}

# Routes of the nets that the edits touch are updated at the end.
global_route -start_incremental

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "could not create $name ($master)" }
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    return $net
}

# A new cell on named nets, with its output on a new net named after the
# cell. Verilog keeps cells and nets in one name space, so the names differ.
proc new_gate {master name inputs} {
    set inst [new_cell $master $name]
    dict for {pin net} $inputs { [$inst findITerm $pin] connect $net }
    set output [new_net ${name}_y]
    [$inst findITerm Y] connect $output
    return $output
}

# NEAR-CRITICAL PATHS
# Sign-off extraction counts coupling as grounded capacitance, so a new wire
# on the next track beside a net slows it without touching it. A parallel
# run of 20 um at minimum spacing adds about 2 fF, some 10 ps behind the
# weakest drivers here at SS. Cells on paths within that of failing keep
# their rows free of new cells.
set near_critical_ps 10.0
set config_registers [lmap index {0 1 2 3 4 5 6 7} {
    find_register $block "u_access.enable\\\[$index\\\]\$_SDFFE_PP0P_"
}]
set config_centre [centroid [lmap inst $config_registers { inst_center $inst }]]
lassign $config_centre centre_x centre_y
set window [list [expr {$centre_x - 40000}] [expr {$centre_y - 14000}] \
    [expr {$centre_x + 40000}] [expr {$centre_y + 14000}]]

set avoided_rows {}
set near_cells 0
set near_nets {}
foreach inst [$block getInsts] {
    lassign [inst_center $inst] x y
    if {$x < [lindex $window 0] || $x > [lindex $window 2] || $y < [lindex $window 1] || $y > [lindex $window 3]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq "" || $worst >= $near_critical_ps} continue
    incr near_cells
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} { lappend near_nets [$iterm getNet] }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y > [$box yMin] && $y < [$box yMax] && $x > [$box xMin] && $x < [$box xMax]} {
            lappend avoided_rows [$row getName]
        }
    }
}
set avoided_rows [lsort -unique $avoided_rows]
set near_nets [lsort -unique $near_nets]
set channel [open $build_dir/eco.near_nets.txt w]
foreach net $near_nets { puts $channel [$net getName] }
close $channel
puts "eco: $near_cells cells within $near_critical_ps ps of failing at SS near the configuration block,\
    [llength $avoided_rows] rows kept free of new cells"

# CLOCK PARENTS
# The new flops get a leaf buffer of their own, so that no existing leaf
# carries more load. Its parent is one of the nets that drive leaf buffers
# near the block, in the tree of the core clock. Each flop under a candidate keeps its worst setup and hold
# slack, as launch and as capture, from the start timing.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set sinks [concat $sinks [clock_sinks [output_net $inst Y]]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

set clock_candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk [$net getName]]
            || [string match *_reg_clk [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [distance [inst_center [$driver getInst]] $config_centre] > 120000} continue
    set leaves 0
    foreach iterm [net_loads $net] {
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} { incr leaves }
    }
    if {$leaves == 0} continue
    # A parent of partitions would shift flops that the top cannot see.
    set sinks [clock_sinks $net]
    if {[llength [lmap sink $sinks { expr {[[$sink getMaster] isBlock] ? $sink : [continue]} }]]} continue
    foreach sink $sinks {
        set name [$sink getName]
        if {[info exists sink_slack($name)]} continue
        set setup {}
        set hold {}
        foreach pin {D QN} {
            set pin_object [get_pins -quiet "$name/$pin"]
            if {$pin_object eq ""} continue
            foreach {kind property} {setup slack_max hold slack_min} {
                set slack [get_property $pin_object $property]
                if {[string is double -strict $slack]} { lappend $kind $slack }
            }
        }
        # A flop with no timed path has nothing to lose.
        set sink_slack($name) [list [tcl::mathfunc::min 1e9 {*}$setup] [tcl::mathfunc::min 1e9 {*}$hold]]
    }
    lappend clock_candidates [list $net $sinks]
}
if {![llength $clock_candidates]} { error "no net drives leaf buffers within 120 um of the block" }
puts "eco: [llength $clock_candidates] candidate parents for the new leaf buffer"

# CONFIGURATION BLOCK NETS
# Register outputs are taken where the start netlist has them already:
# QN for inverted use, an existing inverter for true polarity.
proc qn_net {name} { output_net [find_register $::block $name] QN }
set pending_n [qn_net {u_access.top_pending$_SDFF_PP0_}]
set write_n [qn_net {u_access.req_write$_SDFFE_PP0P_}]
set index0_n [qn_net {u_access.req_index[0]$_SDFFE_PP0P_}]
set index1_n [qn_net {u_access.req_index[1]$_SDFFE_PP0P_}]
foreach bit [lsort -integer [concat {0 1 2 3 4 5 6 7} {8 9 10 11 12 13 14 15}]] {
    set write_data($bit) [true_net $block "u_access.req_wdata\\\[$bit\\\]\$_SDFFE_PP0P_"]
}

# The core reset as the configuration block sees it: the branch of the
# synchronizer's tree nearest the block.
set reset_root [output_net [$block findInst u_core_reset_clk.u_bypass_select] Y]
set reset [nearest_tree_net $reset_root $config_centre]

# Each thread's interrupt before IRQ_ROUTE is the partition's irq pin; the
# branch of its buffers nearest the block is taken.
foreach thread {0 1 2 3 4 5 6 7} {
    set irq_root [[[$block findInst u_part$thread] findITerm irq] getNet]
    set thread_irq($thread) [nearest_tree_net $irq_root $config_centre]
}

# DECODE
# 0xF3 becomes a top register. The start decode of top_hit excludes index 3
# with (~a0 | ~a1) & ~a8 & ~a9 in one gate; its first input moves to the
# ~a8 net, which turns the gate into ~a8 & ~a9.
set address_inverted {}
foreach bit {0 1 8} {
    dict set address_inverted $bit [qn_net "u_regport.request_address\\\[$bit\\\]\$_DFFE_PP_"]
}
set decode_gate ""
foreach iterm [net_loads [dict get $address_inverted 0]] {
    set gate [$iterm getInst]
    set inputs [lmap pin [$gate getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
    if {[string match OA211x* [[$gate getMaster] getName]] && [dict get $address_inverted 1] in $inputs
            && [dict get $address_inverted 8] in $inputs} {
        set decode_gate $gate
    }
}
if {$decode_gate eq ""} { error "no gate of the top_hit decode with ~a0, ~a1 and ~a8" }
foreach pin {A1 A2 B C} { set decode_net($pin) [[$decode_gate findITerm $pin] getNet] }
if {$decode_net(A1) ne [dict get $address_inverted 0] || $decode_net(A2) ne [dict get $address_inverted 1]
        || $decode_net(B) ne [dict get $address_inverted 8]} {
    error "[$decode_gate getName] is not (~a0 | ~a1) & ~a8 & C"
}
[$decode_gate findITerm A1] disconnect
[$decode_gate findITerm A1] connect $decode_net(B)
puts "eco: top_hit decode [$decode_gate getName] now ~a8 & ~a9"

# WRITE AND READ SELECTS
# Index 3 of a top access: written with req_write, read without it. Both
# are cleared by the core reset, as the read register and FREEZE are.
set index3 [new_gate NOR3xp33_ASAP7_75t_L eco_index3 [dict create A $pending_n B $index0_n C $index1_n]]
set write [new_gate INVx1_ASAP7_75t_L eco_write [dict create A $write_n]]
set freeze_write [new_gate AND3x4_ASAP7_75t_L eco_freeze_write [dict create A $index3 B $write C $reset]]
set freeze_keep_n [new_gate NAND2xp5_ASAP7_75t_L eco_freeze_keep_n [dict create A $index3 B $write]]
set freeze_keep [new_gate AND2x4_ASAP7_75t_L eco_freeze_keep [dict create A $freeze_keep_n B $reset]]
set freeze_read [new_gate AND3x4_ASAP7_75t_L eco_freeze_read [dict create A $index3 B $write_n C $reset]]

# FREEZE REGISTERS
# FRZ_ON_IRQ loads the write data or holds. FRZ loads the write data or
# holds, and is set while its thread's interrupt and the new FRZ_ON_IRQ are
# both 1. Names follow the synthesized netlist of the patched RTL.
set scan_master $scan_cell
foreach thread {0 1 2 3 4 5 6 7} {
    set freeze_reg($thread) [new_cell $scan_master "u_access.freeze\\\[$thread\\\]\$_SDFF_PP0_"]
    set armed_reg($thread) [new_cell $scan_master "u_access.freeze_on_irq\\\[$thread\\\]\$_SDFF_PP0_"]
    foreach reg [list $freeze_reg($thread) $armed_reg($thread)] {
        [$reg findITerm QN] connect [new_net "[$reg getName]_qn"]
    }
    set freeze_n($thread) [[$freeze_reg($thread) findITerm QN] getNet]
    set freeze($thread) [new_gate INVx1_ASAP7_75t_L eco_freeze_$thread [dict create A $freeze_n($thread)]]
    set armed($thread) [new_gate INVx1_ASAP7_75t_L eco_armed_$thread \
        [dict create A [[$armed_reg($thread) findITerm QN] getNet]]]

    set armed_next [new_gate AO22x1_ASAP7_75t_L eco_armed_next_$thread [dict create \
        A1 $freeze_write A2 $write_data([expr {$thread + 8}]) B1 $freeze_keep B2 $armed($thread)]]
    [$armed_reg($thread) findITerm D] connect $armed_next
    set freeze_next [new_gate AO222x2_ASAP7_75t_L eco_freeze_next_$thread [dict create \
        A1 $freeze_write A2 $write_data($thread) B1 $freeze_keep B2 $freeze($thread) \
        C1 $armed_next C2 $thread_irq($thread)]]
    [$freeze_reg($thread) findITerm D] connect $freeze_next
}

# ENABLE OUTPUT
# The input stage samples ENABLE & ~FRZ. Each thread's enable reaches its
# sample register through a chain of buffers from the configuration block;
# the AND goes in at the head of that chain, where it leaves the block's own
# hold and read-back logic, so ENABLE reads back as written.
foreach thread {0 1 2 3 4 5 6 7} {
    set sampled [find_register $block "u_input_stage.sampled_enable\\\[$thread\\\]\$_SDFF_PP0_"]
    lassign [path_branch $sampled] branch path_pin
    set masked [new_gate AND2x2_ASAP7_75t_L eco_enable_$thread [dict create A $branch B $freeze_n($thread)]]
    $path_pin disconnect
    $path_pin connect $masked
    set anchor(eco_enable_$thread) [inst_center [$path_pin getInst]]
}

# READ-BACK
# FREEZE enters each read_data bit on a term of the gate that forms the
# register's next value which carries the top registers, never on a term of
# the gathered partition answer. At index 3 the initialized bit, which
# index 2 keeps, leaves bit 0.
proc term_sources {gate term} {
    set sources {}
    foreach pin $term {
        set sources [concat $sources [cone_sources [[$gate findITerm $pin] getNet] 12]]
    }
    return $sources
}

# A term that carries the top registers may also lie in a gate behind a
# one-pin term, which ORs straight into the next value, so such terms are
# followed through buffers into the AND-OR or OR gate that drives them.
proc top_terms {gate} {
    set found {}
    foreach term [or_terms $gate] {
        set sources [term_sources $gate $term]
        set partition [expr {[lsearch -glob $sources u_part*/rsp_data*] >= 0}]
        set busy [expr {[lsearch -glob $sources u_part*/init_busy*] >= 0}]
        set top [expr {[lsearch -glob $sources u_access.enable*] >= 0 || [lsearch -glob $sources u_access.route*] >= 0}]
        if {!$partition && $busy} {
            lappend found initialized $gate $term
            continue
        }
        if {!$partition && $top} {
            lappend found register $gate $term
            continue
        }
        if {[llength $term] != 1 || !($busy || $top)} continue
        set driver [net_driver [[$gate findITerm [lindex $term 0]] getNet]]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq ""} continue
        set inner [$driver getInst]
        if {[regexp {^(OR[0-9]|AO[0-9]+)x} [[$inner getMaster] getName]]} {
            set found [concat $found [top_terms $inner]]
        }
    }
    return $found
}

foreach bit [lsort -integer [concat {0 1 2 3 4 5 6 7} {8 9 10 11 12 13 14 15}]] {
    set reg [find_register $block "u_access.read_data\\\[$bit\\\]\$_SDFFE_PP0P_"]
    set chosen ""
    set initialized ""
    foreach {kind term_gate term} [top_terms [forming_gate $reg]] {
        if {$kind eq "initialized"} {
            set initialized_gate $term_gate
            set initialized $term
        } else {
            set gate $term_gate
            set chosen $term
        }
    }
    if {$chosen eq ""} { error "read_data\[$bit\]: [[forming_gate $reg] getName] has no top-register term" }
    set value [expr {$bit < 8 ? $freeze($bit) : $armed([expr {$bit - 8}])}]
    set old [lmap pin $chosen { [$gate findITerm $pin] getNet }]
    switch [llength $chosen] {
        1 { set read [new_gate AO21x1_ASAP7_75t_L eco_read_$bit [dict create \
                A1 $freeze_read A2 $value B [lindex $old 0]]] }
        2 { set read [new_gate AO22x1_ASAP7_75t_L eco_read_$bit [dict create \
                A1 $freeze_read A2 $value B1 [lindex $old 0] B2 [lindex $old 1]]] }
        3 { set read [new_gate AO32x1_ASAP7_75t_L eco_read_$bit [dict create \
                A1 [lindex $old 0] A2 [lindex $old 1] A3 [lindex $old 2] B1 $freeze_read B2 $value]] }
        default { error "read_data\[$bit\]: term $chosen of [$gate getName] is wider than three" }
    }
    foreach pin $chosen {
        [$gate findITerm $pin] disconnect
        [$gate findITerm $pin] connect $read
    }
    set anchor(eco_read_$bit) [inst_center $gate]
    puts "eco: read_data\[$bit\] takes FREEZE on [$gate getName] ([[$gate getMaster] getName]) term $chosen"

    if {$bit == 0} {
        set busy_pins [lmap pin $initialized {
            set sources [cone_sources [[$initialized_gate findITerm $pin] getNet] 12]
            expr {[lsearch -glob $sources u_part*/init_busy*] >= 0 ? $pin : [continue]}
        }]
        if {[llength $busy_pins] != 1} { error "read_data\[0\]: no single initialized input" }
        set pin [$initialized_gate findITerm [lindex $busy_pins 0]]
        set masked [new_gate AND2x2_ASAP7_75t_L eco_initialized [dict create A [$pin getNet] B $index0_n]]
        $pin disconnect
        $pin connect $masked
        set anchor(eco_initialized) [inst_center $initialized_gate]
    }
}

# PLACEMENT
# New cells go into free sites beside the configuration block, the flops
# first, each cell with logic on start nets beside the gate it feeds.
set map [site_map $block $window]
set shared_gates {eco_index3 eco_write eco_freeze_write eco_freeze_keep_n eco_freeze_keep eco_freeze_read}
set select_centre [centroid [lmap name {u_access.top_pending$_SDFF_PP0_ u_access.req_write$_SDFFE_PP0P_
    u_access.req_index[0]$_SDFFE_PP0P_ u_access.req_index[1]$_SDFFE_PP0P_} { inst_center [find_register $block $name] }]]
foreach inst $new_cells {
    set name [$inst getName]
    if {[info exists anchor($name)]} {
        set target $anchor($name)
    } elseif {$name in $shared_gates} {
        set target $select_centre
    } else {
        set target $config_centre
    }
    dict set targets $name $target
}
set ordered [concat [lsearch -all -inline -glob [lmap inst $new_cells { $inst getName }] u_access.*] \
    [lsearch -all -inline -not -glob [lmap inst $new_cells { $inst getName }] u_access.*]]
foreach name $ordered {
    set inst [$block findInst $name]
    set row [place_in_free_sites map $inst [dict get $targets $name] $avoided_rows]
    set box [$inst getBBox]
    if {[$box yMin] != [[$row getBBox] yMin]} { error "$name is placed off its row [$row getName]" }
}
puts "eco: [llength $new_cells] new cells placed in free sites"

# CLOCK LEAF
# The shift that the new buffer's load gives every flop under a candidate
# parent is computed on placement estimates, with and without the buffer,
# and the parent whose worst shift leaves the most slack at its flops is
# taken. Every shift must stay below the flop's setup and hold slack.
set leaf [new_cell BUFx4_ASAP7_75t_L eco_clkbuf_leaf_freeze]
set leaf_net [new_net eco_clknet_leaf_freeze]
$leaf_net setSigType CLOCK
[$leaf findITerm Y] connect $leaf_net
foreach thread {0 1 2 3 4 5 6 7} {
    foreach reg [list $freeze_reg($thread) $armed_reg($thread)] { [$reg findITerm CLK] connect $leaf_net }
}
set flop_centre [centroid [lmap thread {0 1 2 3 4 5 6 7} { inst_center $freeze_reg($thread) }]]
place_in_free_sites map $leaf $flop_centre $avoided_rows

proc sink_arrivals {sinks corner} {
    set arrivals {}
    foreach sink $sinks {
        dict set arrivals [$sink getName] [clock_arrival clk $corner [get_pins "[$sink getName]/CLK"]]
    }
    return $arrivals
}

estimate_parasitics -placement
set channel [open $build_dir/eco.clock.txt w]
puts $channel [format "%-28s %6s %10s %10s %10s  %s" parent flops "shift ss" "shift ff" margin "worst flop"]
set best ""
foreach candidate $clock_candidates {
    lassign $candidate net sinks
    set base_ss [sink_arrivals $sinks ss]
    set base_ff [sink_arrivals $sinks ff]
    [$leaf findITerm A] connect $net
    estimate_parasitics -placement
    set shift_ss [sink_arrivals $sinks ss]
    set shift_ff [sink_arrivals $sinks ff]
    [$leaf findITerm A] disconnect
    set margin ""
    set worst_ss 0.0
    set worst_ff 0.0
    foreach sink $sinks {
        set name [$sink getName]
        set ss [expr {[dict get $shift_ss $name] - [dict get $base_ss $name]}]
        set ff [expr {[dict get $shift_ff $name] - [dict get $base_ff $name]}]
        set worst_ss [expr {max($worst_ss, abs($ss))}]
        set worst_ff [expr {max($worst_ff, abs($ff))}]
        lassign $sink_slack($name) setup hold
        set left [expr {min($setup - abs($ss), $hold - abs($ff))}]
        if {$margin eq "" || $left < $margin} {
            set margin $left
            set worst_name $name
        }
    }
    puts $channel [format "%-28s %6d %10.2f %10.2f %10.2f  %s" [$net getName] [llength $sinks] $worst_ss $worst_ff $margin $worst_name]
    if {$margin > 0 && ($best eq "" || $margin > $best_margin)} {
        set best $net
        set best_margin $margin
    }
}
close $channel
if {$best eq ""} { error "no parent leaves every flop under it its slack (see $build_dir/eco.clock.txt)" }
[$leaf findITerm A] connect $best
puts "eco: new leaf buffer on [$best getName], [format %.2f $best_margin] ps left at the tightest flop under it"

# SCAN
# The 16 flops go into a chain of the core clock between two flops that
# follow each other there, the pair nearest the new flops, in the order of a
# path from the first of the pair. The other chains stay as they were.
set channel [open $start_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $channel]] \n]
close $channel
set best_pair ""
set previous ""
set previous_chain ""
foreach line $chain_lines {
    if {[regexp {^chain (\d+) on (\S+): (\d+) flops$} $line -> chain clock count]} {
        set previous ""
        set previous_chain $chain
        set chain_clock($chain) $clock
        continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} { error "$start_dir/scan_chains.txt: unread line '$line'" }
    set inst [find_register $block $name]
    if {$previous ne "" && $chain_clock($previous_chain) eq "clk"} {
        set gap [expr {[distance [inst_center $previous] $flop_centre] + [distance [inst_center $inst] $flop_centre]}]
        if {$best_pair eq "" || $gap < $best_gap} {
            set best_pair [list $previous_chain $previous $inst]
            set best_gap $gap
        }
    }
    set previous $inst
}
lassign $best_pair scan_chain scan_after scan_before
set remaining [concat [lmap thread {0 1 2 3 4 5 6 7} { set freeze_reg($thread) }] \
    [lmap thread {0 1 2 3 4 5 6 7} { set armed_reg($thread) }]]
set order {}
set here [inst_center $scan_after]
while {[llength $remaining]} {
    set next [lindex [lsort -command [list apply {{here a b} {
        expr {[distance [inst_center $a] $here] - [distance [inst_center $b] $here]}
    }} $here] $remaining] 0]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set here [inst_center $next]
}
set scan_enable [[$scan_before findITerm SE] getNet]
set into_before [$scan_before findITerm SI]
# Each new hop gets a buffer ahead of its SI, since the new flops sit a few
# microns apart and their leaf is not the leaf of their neighbours.
set net [$into_before getNet]
set hop 0
foreach reg [concat $order [list $scan_before]] {
    set delayed [new_gate BUFx2_ASAP7_75t_L eco_scan_hold_$hop [dict create A $net]]
    place_in_free_sites map [$block findInst eco_scan_hold_$hop] [inst_center $reg] $avoided_rows
    [$reg findITerm SI] disconnect
    [$reg findITerm SI] connect $delayed
    if {$reg ne $scan_before} {
        [$reg findITerm SE] connect $scan_enable
        set net [[$reg findITerm QN] getNet]
    }
    incr hop
}
puts "eco: chain $scan_chain takes the new flops between [$scan_after getName] and [$scan_before getName]"

set channel [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) on (\S+): (\d+) flops$} $line -> chain clock count] && $chain == $scan_chain} {
        puts $channel "chain $chain on $clock: [expr {$count + [llength $order]}] flops"
        continue
    }
    puts $channel $line
    if {$line eq "  [$scan_after getName]"} {
        foreach reg $order { puts $channel "  [$reg getName]" }
    }
}
close $channel

# POWER
global_connect
check_placement -verbose

# ROUTING
# Every net whose pins changed loses its wires and is routed again, the new
# ones too.
set changes [eco_changed_cells $block $snapshot]
foreach kind {moved removed} {
    if {[llength [dict get $changes $kind]]} { error "start cells $kind: [dict get $changes $kind]" }
}
set touched [eco_destroy_touched_wires $block $snapshot $changes]

# The router weighs nets by slack and keeps new wires off the nets that
# have little, so it gets the start extraction again in place of the
# placement estimates of the clock choice. A rule of double spacing on the
# touched nets cost the global router tracks in the spine, and the nets that
# it moved to find them took 2.7 ps from the worst read path (runs/eco-b1.rst).
foreach corner {ss ff} { read_spef -corner $corner $start_dir/eco.spef }
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
eco_route_and_extract $build_dir $block

# REPORTS
set after [eco_report $build_dir eco.after]
eco_summary $build_dir 0 $before $after $changes [llength $touched] 1
set channel [open $build_dir/eco.cells.txt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $channel [format "%-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel
set channel [open $build_dir/eco.nets.txt w]
foreach net $touched { puts $channel [$net getName] }
close $channel
check_port_arrivals {ss ff} 30
