source [file join [file dirname [info script]] back_common.tcl]
file delete $back_dir/reports/cts_timing.txt $back_dir/reports/cts_cells.txt

# FLOW CONSTRAINTS
# The flow times the functional constraints with scan_en and test_mode free, so that their
# trees get buffered and the scan shift paths get hold repair. test_mode is held in every mode,
# so no path starts at it. scan_en is timed in mode shift, at the tester's 40 ns: the flow
# repairs its hold, which no clock period changes, and leaves its setup to that mode, whose
# 40 ns less the 4.2 ns budget is left for its buffer tree. A transition limit well under the
# Liberty's 2.5 ns makes repair_design buffer the reset tree, whose recovery paths repair_timing
# left at -8.4 ns with 2.8 ns transitions. The routing and ECO stages read the same file.
set sdc_dir [file dirname $flow_sdc]
file mkdir $sdc_dir
foreach file [glob $root_dir/constraints/*.sdc] { file copy -force $file $sdc_dir }
set stream [open $root_dir/constraints/func.sdc]
set text [read $stream]
close $stream
set freed [regsub -all -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(scan_en|test_mode)\]\s*$} $text {# \0} text]
if {$freed != 2} { error "cts: func.sdc holds scan_en and test_mode in $freed lines, not 2" }
set stream [open $flow_sdc w]
puts -nonewline $stream $text
puts $stream "set_false_path -from \[get_ports test_mode\]"
puts $stream "set_false_path -setup -from \[get_ports scan_en\]"
puts $stream "set_max_transition [setting BACK_MAX_TRANSITION 1.0] \[current_design\]"
# The register bus runs from the register port's bus registers to every unit across the die, and
# its fanout trees are long wires that extraction reads slower than the flow's estimates: release
# 1.3 missed setup there by 0.140 ns at sign-off after the closing ECO had met its 0.05 ns margin.
# The flow times these paths against the period less BACK_BUS_MARGIN, so that every repair leaves
# them that much more slack; sign-off times them against the period.
set bus_period [expr {8.333 - [setting BACK_BUS_MARGIN 0.4]}]
puts $stream "set_max_delay $bus_period -from \[get_cells {u_reg.bus_addr* u_reg.bus_wdata* u_reg.bus_re_reg u_reg.bus_we_reg}\] -to \[get_clocks clk\]"
close $stream

# Before the tree the port budgets count from the clock edge.
read_flow_views $back_dir/scan.odb 0
report_cell_counts $back_dir/reports/cts_cells.txt scan

# CLOCK NETS AS PLACED
# The tree builder takes a buffer that placement left on a clock net, gated ones included, for a
# sink, and balances the tree against it with delay buffers: remove them first.
proc placed_clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set output [$inst findITerm GCLK]
    } else {
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell eq "" || ![$cell is_buffer]} continue
      set output [$inst findITerm X]
      lappend found [$inst getName]
    }
    if {[$output getNet] ne "NULL"} { lappend found {*}[placed_clock_buffers [$output getNet]] }
  }
  return $found
}
set clock_buffers {}
foreach port {clk reg_clk} {
  lappend clock_buffers {*}[placed_clock_buffers [[$block findBTerm $port] getNet]]
}
puts "cts: [llength $clock_buffers] buffers on clock nets before the tree"
if {[llength $clock_buffers] > 0} {
  remove_buffers {*}$clock_buffers
}

# SRAM CLOCKS OFF THE TREE
# The macros join the tree after it is built, at a node early by the designed skew. The target is
# 1.0 ns before the earliest register that drives a macro's inputs: the macro's input hold needs
# about 0.8 ns at slow, and on placement estimates the taps' arrivals came within 0.2 ns of their
# targets (build/back/reports/cts_sram_taps.tsv).
set sram_advance [setting BACK_SRAM_ADVANCE 1.0]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  set sram_net($inst) [[$inst findITerm A_CLK] getNet]
  foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
}
puts "cts: [llength $srams] macros off the tree"

# TREE
# BACK_CLOCK_STRUCTURE=leaf (the default) builds clk as flow/clock_structure.tcl describes: a leaf
# cell at every small cluster of registers (a copy of their clock gate, or a leaf buffer), a
# branch driver for each region, the tool's tree below each branch driver with the leaf cells for
# sinks, then the trunk (runs/clock_leaf_structure.rst). BACK_CLOCK_STRUCTURE=trunk builds the
# structure of release 1.0: clock gates at their registers, the tool's tree below each branch
# driver and each clock gate (runs/closure_eco2.rst). BACK_CLOCK_STRUCTURE=tool builds one tree
# over every sink, as the runs before runs/closure_clock.rst did: its routed clk arrivals spread
# from 2.615 to 6.155 ns at slow, and a gate sat 400 um from its registers (runs/back_outline.rst).
source [file join $flow_dir clock_structure.tcl]
set start [clock seconds]
repair_clock_inverters
set clock_structure [setting BACK_CLOCK_STRUCTURE leaf]
set leaf_feed_loads [expr {$clock_structure eq "leaf" ? [setting BACK_LEAF_FEED_LOADS 7] : 8}]
set clk_port_net [[$block findBTerm clk] getNet]
set cts_args [list -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 -balance_levels \
  -distance_between_buffers [setting BACK_CTS_BUFFER_DISTANCE 500] -repair_clock_nets -apply_ndr none]
if {$clock_structure eq "trunk"} {
  # BACK_GATE_CLONE_REACH (um, 0 for none): a gate whose registers lie in clusters further apart
  # gets a copy for each further cluster (clone_clock_gates in flow/clock_structure.tcl).
  set clone_reach [setting BACK_GATE_CLONE_REACH 0]
  if {$clone_reach > 0} {
    puts "cts: [clone_clock_gates $clone_reach $back_dir/reports/cts_gate_copies.tsv] clock gate copies"
  }
  puts "cts: [place_clock_gates $back_dir/reports/cts_gates.tsv] clock gates placed at their registers"
  detailed_placement -max_displacement $legal_reach
  set clock_region_list [clock_regions]
  set branches [build_branches $clk_port_net $clock_region_list sg13g2_buf_16]
  # With BACK_GATE_ADVANCE=1 each branch's clock gates hang on roots of their own (build_gate_roots
  # in flow/clock_structure.tcl), which are fed ahead of the branch's registers once the tree is
  # balanced; with 0 they stay loads of the branch's tree.
  set gate_advance [setting BACK_GATE_ADVANCE 0]
  set gate_roots {}
  if {$gate_advance} {
    set gate_roots [build_gate_roots $branches sg13g2_buf_16 [setting BACK_GATE_CLASS_LOADS 48]]
  }
  # Each branch net, each gate root's net, reg_clk and every gated clock is a root of its own tree.
  set roots {}
  foreach branch [concat $branches $gate_roots] { lappend roots [[lindex $branch 2] getName] }
  lappend roots [[[$block findBTerm reg_clk] getNet] getName]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend roots [$gated getName] }
  }
  puts "cts: [llength $roots] tree roots"
  clock_tree_synthesis -clk_nets [join $roots " "] {*}$cts_args
} elseif {$clock_structure eq "leaf"} {
  # Leaf cells first (build_gate_leaves and build_register_leaves in flow/clock_structure.tcl),
  # then a branch driver for each region over the leaf cells, and the tool's tree below each
  # branch driver, with the leaf cells for its sinks. The copies' gated nets are leaf nets and get
  # no tree of their own.
  set clock_region_list [clock_regions]
  # Idle gates stay at the root of their registers (build_idle_gate_leaves). On the sign-off
  # workload of release 1.5 the gated clocks of these gates toggle on under 1% of the clk cycles
  # (line and frame events, BIST commands, output switches), while these 256 gates and their
  # 1,273 copies took 2.72 mW of the 68.03 mW clock network (runs/release_1_6.rst).
  set idle_patterns [setting BACK_IDLE_GATES {
    *.u_tracker.u_number_gate.u_cell* *.u_tracker.u_length_gate.u_cell* *.u_tracker.u_predict_gate.u_cell*
    *.u_packer.u_record_gate.u_cell* *.u_packer.u_start_gate.u_cell* *.u_packer.u_pending_gate.u_cell*
    *.u_bist_cmp.u_command_gate.u_cell* *.u_out.u_switch_gate.u_cell* *.u_out.u_active_gate.u_cell*
    *.u_out.u_shadow_gate.u_cell*}]
  set copies [build_gate_leaves $clk_port_net $clock_region_list [setting BACK_GATE_LEAF_LOADS 6] \
    [setting BACK_GATE_LEAF_FF 30] $back_dir/reports/cts_gate_leaves.tsv $idle_patterns]
  lassign [build_idle_gate_leaves $clk_port_net $clock_region_list $idle_patterns \
    [setting BACK_LEAF_MASTER sg13g2_buf_4] [setting BACK_LEAF_LOADS 8] [setting BACK_LEAF_FF 60] \
    [setting BACK_GATE_LEAF_LOADS 6] [setting BACK_GATE_LEAF_FF 30] $back_dir/reports/cts_idle_gates.tsv] \
    idle_gates idle_copies idle_leaves
  puts "cts: $idle_gates idle clock gates, $idle_copies copies of them, $idle_leaves leaf buffers below them"
  set idle_gate_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [is_idle_gate $inst $idle_patterns]} { lappend idle_gate_cells $inst }
  }
  set leaves [build_register_leaves $clk_port_net $clock_region_list [setting BACK_LEAF_MASTER sg13g2_buf_4] \
    [setting BACK_LEAF_LOADS 8] [setting BACK_LEAF_FF 60]]
  puts "cts: $copies clock gate copies, $leaves leaf buffers"
  # reg_clk takes the same leaf cells. Its tree built with the register port's clock gate for a
  # sink and -no_insertion_delay left the gated registers up to 0.59 ns after the ungated ones at
  # slow (0.353 to 0.943 ns after routing, runs/release_1_1_first_pass.rst), and reg_ack then
  # missed output hold at fast. With a leaf cell at every register, gated or not, both hang one
  # leaf cell below the tree.
  set reg_clk_port_net [[$block findBTerm reg_clk] getNet]
  set reg_copies [build_gate_leaves $reg_clk_port_net $clock_region_list [setting BACK_GATE_LEAF_LOADS 6] \
    [setting BACK_GATE_LEAF_FF 30] $back_dir/reports/cts_reg_gate_leaves.tsv]
  set reg_leaves [build_register_leaves $reg_clk_port_net $clock_region_list [setting BACK_LEAF_MASTER sg13g2_buf_4] \
    [setting BACK_LEAF_LOADS 8] [setting BACK_LEAF_FF 60] reg_clock_leaf]
  puts "cts: reg_clk: $reg_copies clock gate copies, $reg_leaves leaf buffers"
  detailed_placement -max_displacement $legal_reach
  set branches [build_branches $clk_port_net $clock_region_list sg13g2_buf_16]
  set gate_advance 0
  set gate_roots {}
  set roots {}
  foreach branch $branches { lappend roots [[lindex $branch 2] getName] }
  lappend roots [[[$block findBTerm reg_clk] getNet] getName]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set feed [[$inst findITerm CLK] getNet]
    if {$feed ne "NULL" && [string match clock_branch_* [$feed getName]]} continue
    if {$feed eq $reg_clk_port_net} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend roots [$gated getName] }
  }
  puts "cts: [llength $roots] tree roots"
  # Every sink is a leaf cell of about 4 to 5 fF at its clock input, so the tree needs neither dummy
  # loads (release 1.0's took 4.40 mW, runs/release_1_0_clock_power.rst) nor the sinks' own
  # insertion delays. Its sink buffers are sg13g2_buf_4: with sg13g2_buf_8 the clock network took
  # 69.28 mW at the clock tree stage, with sg13g2_buf_4 64.37 mW (runs/clock_leaf_structure.rst).
  # The tree's sink buffers drive at most 7 leaf cells (BACK_LEAF_FEED_LOADS), so that a gate copy
  # that the finish adds after routing hangs on the net of the copy that it splits, at the same
  # delay, within the Liberty's fanout limit of 8. In the first pass of release 1.1 these nets drove
  # 8, and two such copies hung from upper tree nets, which spread clk by 0.583 ns against 0.471 ns
  # without them (runs/release_1_1_first_pass.rst).
  set leaf_cts_args [list -root_buf [setting BACK_LEAF_ROOT_BUFFER sg13g2_buf_16] -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size $leaf_feed_loads -sink_clustering_max_diameter [setting BACK_LEAF_CTS_DIAMETER 150] \
    -sink_clustering_buffer [setting BACK_LEAF_SINK_BUFFER sg13g2_buf_4] -tree_buf sg13g2_buf_8 \
    -distance_between_buffers [setting BACK_CTS_BUFFER_DISTANCE 500] -repair_clock_nets -apply_ndr none]
  if {[setting BACK_LEAF_DUMMY_LOADS 0] == 0} { lappend leaf_cts_args -dont_use_dummy_load }
  if {[setting BACK_LEAF_INSERTION_DELAY 0] == 0} { lappend leaf_cts_args -no_insertion_delay }
  clock_tree_synthesis -clk_nets [join $roots " "] {*}$leaf_cts_args
} elseif {$clock_structure eq "tool"} {
  clock_tree_synthesis {*}$cts_args
} else {
  error "cts: BACK_CLOCK_STRUCTURE is $clock_structure, not leaf, trunk or tool"
}
set_propagated_clock [all_clocks]
# The trunk comes before the nets are cut, which would otherwise buffer the pin's net to the
# branch drivers.
if {$clock_structure in {trunk leaf}} {
  set trunk [build_trunk $clk_port_net $branches [setting BACK_TRUNK_STEP 600] sg13g2_buf_16]
  if {$clock_structure eq "leaf"} {
    puts "cts: [remove_dead_clock_buffers $clk_port_net] buffers without loads removed from clk"
  }
  # Each gate root hangs on its branch driver's output until the branches are balanced: on the
  # trunk's nets the roots had raised the fanout over 8, and the cut nets put a buffer into every
  # trunk step.
  foreach root $gate_roots {
    lassign $root label root_inst root_net name
    set input [$root_inst findITerm A]
    $input disconnect
    $input connect [$block findNet clock_branch_${name}_net]
  }
}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_cell_counts $back_dir/reports/cts_cells.txt tree

# CLOCK NETS OVER THE FANOUT LIMIT OR SPREAD WIDE
# The Liberty's fanout limit of 8 holds on clocks too, and sign-off allows 0.150 ns of transition
# at a clock pin at the typical corner. The tree builder left the root nets of the gated trees of
# 60 to 72 registers with 16 loads, and leaf nets whose registers lie up to 1,080 um from their
# driver, with up to 0.46 ns of transition there (placement parasitics, build/back/cts_tree.odb
# of the first run). Such a net's loads are cut by location into
# groups of at most 8 that span at most the reach, and each group gets its own buffer at its
# centre, so that every load of the net stays one stage deep. A net that still has more than 8
# loads (its group buffers) is cut the same way.
set clock_reach [setting BACK_CLOCK_REACH 250]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    if {[$master findMTerm GCLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { set output [$inst findITerm GCLK] }
    } else {
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq "OUTPUT" && [$other getSigType] eq "SIGNAL"} { set output $other }
        }
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} { lappend nets {*}[clock_tree_nets [$output getNet]] }
  }
  return $nets
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A leaf cell is a cell whose output drives a register's clock pin; a net that feeds one keeps
# leaf_feed_loads (7 with leaf cells) as its load limit, other clock nets the Liberty's 8.
proc drives_register_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} { return 1 }
  }
  return 0
}
proc feeds_leaf_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getIoType] ne "OUTPUT" || [$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
      if {[drives_register_clock [$other getNet]]} { return 1 }
    }
  }
  return 0
}
proc load_limit {net} {
  return [expr {[feeds_leaf_cells $net] ? $::leaf_feed_loads : 8}]
}
# Loads as {x y iterm}, halved along the longer side of their box until each part is small enough.
proc cut_loads {loads reach_dbu {limit 8}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $reach_dbu} { return [list $loads] }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [cut_loads [lrange $loads 0 [expr {$half - 1}]] $reach_dbu $limit] \
    [cut_loads [lrange $loads $half end] $reach_dbu $limit]]
}
proc split_clock_net {net check_reach} {
  global block dbu clock_reach split_master split_count
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads [list {*}[iterm_xy $iterm] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} { return 0 }
  lassign [iterm_xy $driver] dx dy
  set reach_dbu [expr {int($clock_reach * $dbu)}]
  # The reach binds only where the net reaches a clock pin: the trunk's own nets are long.
  set far 0
  foreach load $loads {
    if {[[[lindex $load 2] getMTerm] getName] ne "CLK"} continue
    if {abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy) > $reach_dbu} { set far 1 }
  }
  set limit [load_limit $net]
  if {[llength $loads] <= $limit && !($check_reach && $far)} { return 0 }
  # A net within reach is cut by fanout alone.
  set groups [cut_loads $loads [expr {$far && $check_reach ? $reach_dbu : 1 << 30}] $limit]
  foreach group $groups {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set name clock_split_$split_count
    incr split_count
    set buffer [odb::dbInst_create $block $split_master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $net
  }
  split_clock_net $net 0
  return [llength $groups]
}
set split_count 0
set split_nets 0
foreach port {clk reg_clk} {
  foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
    if {[split_clock_net $net 1] > 0} { incr split_nets }
  }
}
puts "cts: $split_nets clock nets cut, $split_count buffers added"
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_cell_counts $back_dir/reports/cts_cells.txt split

# IDLE GATES
if {$clock_structure eq "leaf" && [llength $idle_gate_cells] > 0} {
  set moved [feed_idle_gates $clk_port_net $idle_gate_cells [setting BACK_IDLE_CLIMB 3] [setting BACK_IDLE_REACH 400] 3 \
    $back_dir/reports/cts_idle_feeds.tsv]
  puts "cts: [llength $idle_gate_cells] idle gate cells fed up their tree, $moved moved in the last pass"
  lassign [feed_late_idle_gates $clk_port_net $idle_gate_cells [setting BACK_IDLE_LATE 0.10] \
    [setting BACK_IDLE_FEED_REACH 400] sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_2 0.15 $back_dir/reports/cts_idle_late.tsv] fed delays
  puts "cts: $fed late idle gate cells fed from their branch driver, $delays delay buffers below them"
  # a tree buffer whose loads were all idle gates that moved
  puts "cts: [remove_dead_clock_buffers $clk_port_net] buffers without loads removed from clk"
  detailed_placement -max_displacement $legal_reach
  report_cell_counts $back_dir/reports/cts_cells.txt idle_gates
}

# BALANCE
# With gate roots the branches are balanced on their ungated registers, and each gate root then
# moves along its branch's feed to the point that brings its registers to the branch's ungated
# mean (feed_gate_roots in flow/clock_structure.tcl); without them, on all registers.
if {$clock_structure in {trunk leaf}} {
  set balance_pins [expr {$gate_advance ? "ungated_register_pins" : "branch_register_pins"}]
  # With a gate root on its branch driver's output, the root's registers came 0.17 to 0.66 ns
  # after the branch's ungated mean (runs/clock_gate_roots.rst): every branch keeps a headroom
  # of delay ahead of its driver, up which its roots can move.
  set headroom [expr {$gate_advance ? [setting BACK_GATE_HEADROOM 0.45] : 0.0}]
  # The delay buffers then also drive gate roots and SRAM clock taps up to 660 um away: an
  # sg13g2_buf_2 with such a load took 0.19 to 0.36 ns instead of 0.11 ns (placement parasitics).
  set delay_master [expr {$gate_advance ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  balance_branches $branches $delay_master [setting BACK_BRANCH_TOLERANCE 0.04] 3 $back_dir/reports/cts_branches.tsv \
    $balance_pins $headroom
  puts [read [open $back_dir/reports/cts_branches.tsv]]
  report_cell_counts $back_dir/reports/cts_cells.txt trunk
  if {$gate_advance} {
    # The roots leave the branch drivers' nets, which speeds those branches up, and a root on a
    # delay buffer slows its branch by up to 0.2 ns: the branches are balanced again and the roots
    # fed again. This balance takes a tolerance of about half a delay buffer: with 0.04 ns every
    # branch took one more buffer of 0.133 ns, and the target rose with each pass, by 0.18 ns in
    # all (placement parasitics).
    feed_gate_roots $branches $gate_roots 3 $back_dir/reports/cts_gate_roots.tsv
    puts [read [open $back_dir/reports/cts_gate_roots.tsv]]
    balance_branches $branches $delay_master [setting BACK_BRANCH_TOLERANCE_AGAIN 0.07] 3 \
      $back_dir/reports/cts_branches_again.tsv $balance_pins
    puts [read [open $back_dir/reports/cts_branches_again.tsv]]
    feed_gate_roots $branches $gate_roots 3 $back_dir/reports/cts_gate_roots_again.tsv
    puts [read [open $back_dir/reports/cts_gate_roots_again.tsv]]
    report_cell_counts $back_dir/reports/cts_cells.txt gate_roots
  }
}
set time_tree [expr {[clock seconds] - $start}]

# SRAM CLOCK TAPS
# Each macro's clock pins hang on a buffer beside them, fed from the ungated clk tree node
# whose arrival at the slow corner is closest to the macro's registers' mean less the advance,
# among the nodes whose nets drive fewer than 8 loads.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc tree_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "" || ![$cell is_buffer]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    lappend nodes $output {*}[tree_nodes [$output getNet]]
  }
  return $nodes
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
set clk_port_net [[$block findBTerm clk] getNet]
set nodes [tree_nodes $clk_port_net]
puts "cts: [llength $nodes] ungated buffer outputs on clk"
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

proc node_records {nodes} {
  set records {}
  foreach node $nodes {
    lappend records [list $node [arrival $node] {*}[centre [[$node getInst] getBBox]]]
  }
  return $records
}
# The node whose arrival plus the estimated tap delay comes closest to the target.
# The predicted pin arrival is the node's arrival, plus the tap's own delay (base), plus
# 0.4 ns a millimetre of wire from the node to the tap; of two nodes alike, the nearer wins.
# With a feed buffer at the node the wire is driven harder: 0.25 ns a millimetre.
set tap_wire_ns_per_um [expr {$clock_structure eq "leaf" ? 0.00025 : 0.0004}]
proc distance_um {record x y} {
  global dbu
  lassign $record node time nx ny
  return [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
}
# A node takes a tap only while its net has room under its load limit (load_limit: the Liberty's
# fanout limit of 8, which holds on clocks too, or 7 on a net that feeds leaf cells). The node that
# feeds the tap now (current) keeps it.
proc loads_of_node {node} {
  set loads 0
  foreach iterm [[$node getNet] getITerms] { if {[$iterm getIoType] ne "OUTPUT"} { incr loads } }
  return $loads
}
# The advance is a floor (the macro's input hold), so a node that would land the pin after its
# target is taken only when no other is left.
proc pick_node {records target x y base {current ""}} {
  set best ""
  set best_score 1e9
  foreach record $records {
    if {[lindex $record 0] ne $current && [loads_of_node [lindex $record 0]] >= [load_limit [[lindex $record 0] getNet]]} continue
    set distance [distance_um $record $x $y]
    set predicted [expr {[lindex $record 1] + $base + $::tap_wire_ns_per_um * $distance}]
    set score [expr {abs($predicted - $target) + 0.0001 * $distance + ($predicted > $target ? 1.0 : 0.0)}]
    if {$score < $best_score} {
      set best_score $score
      set best $record
    }
  }
  return $best
}

set records [node_records $nodes]
foreach record $records { set record_of([lindex $record 0]) $record }
# With the designed structure a macro's tap hangs on a node of its own region's branch (the
# branch driver, the delay buffers and trunk buffers upstream of it, or a buffer of its tree),
# never on a net that drives registers; the target counts from the earliest register that drives
# the macro's inputs.
proc is_leaf {node} {
  foreach iterm [[$node getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} { return 1 }
  }
  return 0
}
# Only nodes within the reach of the macro's clock pin are candidates: a tap on a trunk node across
# the die drove 3 mm of wire and came 0.3 to 0.7 ns later than its target (build/back/cts.log of the
# first run of this structure).
# With leaf cells a feed buffer beside the node drives the wire, and the reach is longer.
set tap_reach [setting BACK_TAP_REACH [expr {$clock_structure eq "leaf" ? 1200 : 800}]]
proc near_records {records x y reach} {
  set near {}
  foreach record $records {
    if {[distance_um $record $x $y] <= $reach} { lappend near $record }
  }
  if {[llength $near] == 0} { error "cts: no clock tree node within $reach um of a macro's clock pin" }
  return $near
}
# Each branch's candidate nodes: its driver, the buffers upstream of it (its delay buffers, then
# the trunk to the root) and its tree's buffers, leaves aside.
proc collect_branch_records {} {
  global branches branch_records record_of
  foreach branch $branches {
    lassign $branch name inst net
    set own [list [$inst findITerm X]]
    set upstream [driver_of [[$inst findITerm A] getNet]]
    while {$upstream ne ""} {
      lappend own $upstream
      set input [[$upstream getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set upstream [driver_of [$input getNet]]
    }
    lappend own {*}[tree_nodes $net]
    set branch_records($name) {}
    foreach node $own {
      if {[is_leaf $node] || ![info exists record_of($node)]} continue
      lappend branch_records($name) $record_of($node)
    }
    puts "cts: branch $name offers [llength $branch_records($name)] tap nodes"
  }
}
if {$clock_structure in {trunk leaf}} { collect_branch_records }
# A feed on a trunk node drives up to 1,200 um of wire: an sg13g2_buf_16 there, an sg13g2_buf_8 on
# the branch's own nodes, whose delay buffers are sg13g2_buf_2.
proc feed_master {node} {
  global trunk
  set master sg13g2_buf_8
  if {[lsearch -exact $trunk [$node getInst]] >= 0} { set master sg13g2_buf_16 }
  return [[ord::get_db] findMaster $master]
}
# A macro's candidates: its branch's nodes and, with leaf cells, every trunk node too. The
# branch's first delay buffer came 0.25 ns too late for a macro whose input registers are early
# (bank 2, at slow on placement parasitics), while a trunk node 1,066 um away came in time.
proc tap_candidates {branch} {
  global branch_records record_of clock_structure trunk
  set candidates $branch_records($branch)
  if {$clock_structure eq "leaf"} {
    foreach buffer $trunk {
      set node [$buffer findITerm X]
      if {[info exists record_of($node)] && [lsearch -exact $candidates $record_of($node)] < 0} {
        lappend candidates $record_of($node)
      }
    }
  }
  return $candidates
}
foreach inst $srams {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set times {}
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $pin] == 0} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  set input_times {}
  set input_pins($inst) {}
  foreach register [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $pin] == 0} continue
    lappend input_times [get_property $pin arrival_max_rise]
    lappend input_pins($inst) $pin
  }
  set register_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [centre [[$inst findITerm A_CLK] getBBox]] x y
  if {$clock_structure in {trunk leaf}} {
    set target [expr {[tcl::mathfunc::min {*}$input_times] - $sram_advance}]
    set best ""
    set best_distance 1e18
    foreach region $clock_region_list {
      set distance [box_distance $x $y $region]
      if {$distance < $best_distance && [info exists branch_records([lindex $region 0])]} {
        set best_distance $distance
        set best [lindex $region 0]
      }
    }
    set candidates [near_records [tap_candidates $best] $x $y $tap_reach]
    set tap_branch($inst) $best
  } else {
    set target [expr {$register_time - $sram_advance}]
    set candidates $records
  }
  set record [pick_node $candidates $target $x $y [expr {$clock_structure eq "leaf" ? 0.25 : 0.15}]]
  set name [string map {u_macro u_macro_clock} [$inst getName]]
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm X] connect $tap_net
  foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $tap_net }
  if {$clock_structure eq "leaf"} {
    # With leaf cells the branch's delay buffers and the tree's upper nodes feed the taps. A tap's
    # wire of up to 800 um on such a node slowed its branch by up to 0.49 ns at slow (placement
    # parasitics, the first run of this structure): a feed buffer beside the node drives the wire.
    set feed [odb::dbInst_create $block [feed_master [lindex $record 0]] ${name}_feed]
    set feed_net [odb::dbNet_create $block ${name}_feed_net]
    $feed_net setSigType CLOCK
    lassign [centre [[[lindex $record 0] getInst] getBBox]] fx fy
    place_at $feed $fx $fy
    [$feed findITerm A] connect [[lindex $record 0] getNet]
    [$feed findITerm X] connect $feed_net
    [$tap findITerm A] connect $feed_net
    set tap_input($inst) [$feed findITerm A]
  } else {
    [$tap findITerm A] connect [[lindex $record 0] getNet]
    set tap_input($inst) [$tap findITerm A]
  }
  set tap_of($inst) [list $tap $target $register_time [llength $times] $x $y [tcl::mathfunc::min {*}$input_times]]
}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

if {$clock_structure eq "leaf"} {
  # The taps' feed buffers load their nodes: the branches are balanced again, with a tolerance of
  # half a delay buffer, so that the target does not rise with each pass. The nodes, the delay
  # buffers just added among them, are read again for the corrections below, and each macro's
  # target follows its input registers.
  balance_branches $branches sg13g2_buf_2 [setting BACK_BRANCH_TOLERANCE_AGAIN 0.06] 3 $back_dir/reports/cts_branches_taps.tsv
  puts [read [open $back_dir/reports/cts_branches_taps.tsv]]
  puts "cts: [delay_early_leaves $clk_port_net [setting BACK_EARLY_LEAF 0.12] sg13g2_buf_2 \
    $back_dir/reports/cts_early_leaves.txt] leaf cells delayed"
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
  set nodes [tree_nodes $clk_port_net]
  array unset record_of
  set records [node_records $nodes]
  foreach record $records { set record_of([lindex $record 0]) $record }
  collect_branch_records
}

# Corrections: the tap delay measured on each macro replaces the estimate.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $srams {
    lassign $tap_of($inst) tap target register_time count x y
    if {$clock_structure eq "leaf"} {
      set target [expr {[tcl::mathfunc::min {*}[lmap pin $input_pins($inst) {get_property $pin arrival_max_rise}]] - $sram_advance}]
      lset tap_of($inst) 1 $target
    }
    set input $tap_input($inst)
    set node [driver_of [$input getNet]]
    set record $record_of($node)
    set base [expr {[arrival [$inst findITerm A_CLK]] - [lindex $record 1] - $tap_wire_ns_per_um * [distance_um $record $x $y]}]
    set candidates [expr {$clock_structure in {trunk leaf} ? [near_records [tap_candidates $tap_branch($inst)] $x $y $tap_reach] : $records}]
    set record [pick_node $candidates $target $x $y $base $node]
    if {[lindex $record 0] ne $node} {
      $input disconnect
      $input connect [[lindex $record 0] getNet]
      if {$clock_structure eq "leaf"} {
        lassign [centre [[[lindex $record 0] getInst] getBBox]] fx fy
        [$input getInst] swapMaster [feed_master [lindex $record 0]]
        place_at [$input getInst] $fx $fy
      }
    }
  }
  if {$clock_structure eq "leaf"} { detailed_placement -max_displacement $legal_reach }
  estimate_parasitics -placement
}

set sram_report [open $back_dir/reports/cts_sram_taps.tsv w]
puts $sram_report "macro\tregisters\tregister_ns\tearliest_input_ns\ttarget_ns\tnode\tnode_ns\tpin_ns\tadvance_ns\tadvance_earliest_ns"
foreach inst $srams {
  lassign $tap_of($inst) tap target register_time count x y earliest
  # the earliest input register as it arrives now
  set earliest [tcl::mathfunc::min {*}[lmap pin $input_pins($inst) {get_property $pin arrival_max_rise}]]
  set node [driver_of [$tap_input($inst) getNet]]
  set pin_time [arrival [$inst findITerm A_CLK]]
  puts $sram_report [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $count \
    $register_time $earliest $target [pin_name $node] [arrival $node] $pin_time [expr {$register_time - $pin_time}] \
    [expr {$earliest - $pin_time}]]
}
close $sram_report
puts [read [open $back_dir/reports/cts_sram_taps.tsv]]

# CONSTRAINTS AGAINST THE TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc

write_db $back_dir/cts_tree.odb
# BACK_CTS_STOP=tree ends here, for judging a tree before its repair.
if {[setting BACK_CTS_STOP ""] eq "tree"} { exit }

# TIMING AND HOLD REPAIR
estimate_parasitics -placement
timing_summary $back_dir/reports/cts_timing.txt tree

set start [clock seconds]
repair_design
report_cell_counts $back_dir/reports/cts_cells.txt repair_design
timing_summary $back_dir/reports/cts_timing.txt repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_cell_counts $back_dir/reports/cts_cells.txt repair_setup
timing_summary $back_dir/reports/cts_timing.txt repair_setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_cell_counts $back_dir/reports/cts_cells.txt repair_hold
timing_summary $back_dir/reports/cts_timing.txt repair_hold
detailed_placement -max_displacement $legal_reach
check_placement -verbose
set time_repair [expr {[clock seconds] - $start}]

estimate_parasitics -placement
timing_summary $back_dir/reports/cts_timing.txt legalized
report_cell_counts $back_dir/reports/cts_cells.txt legalized
report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/cts_hold_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $back_dir/reports/cts_setup_path.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $back_dir/reports/cts_hold_path.txt
report_design_area

set report [open $back_dir/reports/cts.txt w]
puts $report "time_tree_s $time_tree"
puts $report "time_repair_s $time_repair"
close $report
write_db $back_dir/cts.odb
