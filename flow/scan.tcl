# Scan chains stitched by location
# Each domain's flops are put in one snake order: up strip A from the south, then down the east side
# of column R from the north, four cell rows at a time with x reversed on every other level. So the
# order crosses column R once, at its north end, and the core_clk order is cut into 16 chains of equal
# length. Chain 16 holds the axi_clk flops and chain 17 the rd_clk flops.

set block [ord::get_db_block]
set scan_masters [dict values $scan_pairs]
set core_chains 16

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops behind each clock port, through clock gates and buffers
proc clock_domain {block port} {
    global scan_masters
    set flops {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] in $scan_masters} {
                if {$pin in {CLK CLK_N}} { lappend flops $inst }
                continue
            }
            if {[$master isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $flops
}

# Snake order: side of column R, then level of four cell rows (up the west side, down the east
# side), then x, reversed on odd levels
proc snake_order {flops split strip} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_location $inst] x y
        set side [expr {$x < $split ? 0 : 1}]
        set level [expr {$y / $strip}]
        lappend keyed [list $inst $side [expr {$side ? -$level : $level}] [expr {$level % 2 ? -$x : $x}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

proc output_net {block inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Domains
set domains [dict create core [clock_domain $block clk] axi [clock_domain $block axi_aclk] rd [clock_domain $block rd_clk]]
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr total }
}
set traced [expr {[llength [dict get $domains core]] + [llength [dict get $domains axi]] + [llength [dict get $domains rd]]}]
if {$traced != $total} {
    error "scan: traced $traced flops to the three clock ports, the design has $total"
}

# Chains
set column_x0 ""
set column_x1 ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
    set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
}
if {$column_x0 eq ""} { error "scan: no rotated macros to split the order at" }
set split [expr {($column_x0 + $column_x1) / 2}]
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_order [snake_order [dict get $domains core] $split $strip]
set groups {}
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend groups [lrange $core_order [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
}
lappend groups [snake_order [dict get $domains axi] $split $strip] [snake_order [dict get $domains rd] $split $strip]

# Stitching
# A chain may not end on a synchronizer's first stage, whose output must feed only the second stage,
# so such a flop at the tail trades places with the one before it.
set chain 0
foreach members $groups {
    # Each chain starts at the end nearer to its scan input.
    lassign [port_location $block "scan_in\[$chain\]"] x y
    lassign [flop_location [lindex $members 0]] x0 y0
    lassign [flop_location [lindex $members end]] x1 y1
    set ordered $members
    if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} { set ordered [lreverse $members] }
    if {[regexp {/stage1} [[lindex $ordered end] getName]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output's port buffer takes the last flop in place of the constant.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$driver getITerms]] == 0} { error "scan: no driver on scan_out\[$chain\]" }
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { set input $iterm }
    }
    if {$input eq ""} {
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
        odb::dbNet_destroy $port_net
    } else {
        $input connect $previous
    }
    puts "scan: chain $chain, [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    incr chain
}

# Tie cells left without loads
remove_idle_ties $block
