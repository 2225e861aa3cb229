# Flat timing of the top with its engine instances, one corner a session

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set engine_master $::env(FLAT_ENGINE)
set started [clock seconds]
set report [open $::env(FLAT_REPORT) w]
set failed 0
set open 0

# Limits (ps): slack is a minimum, the rest are maxima
set skew_limit 80
set insertion_limits [dict create SS {clk_core 350 clk_half 420 clk_qtr 420}]
set slack_checks [dict create SS {setup hold} FF {hold}]
set sample 2000
set insertion {}
set slack {}
set spreads {}
set pair_skew {}
set largest_path {}
set worst_register {}

proc say {text} {
  puts $::report $text
  puts $text
}

# A miss listed in signoff/pending as flat_timing/NAME stands as OPEN.
set pending {}
if {[file readable $::env(FLAT_PENDING)]} {
  set handle [open $::env(FLAT_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^flat_timing/(\S+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
  }
  close $handle
}

proc finding {pass name figure limit} {
  if {!$pass && [dict exists $::pending $name]} {
    say "OPEN $name $figure $limit (listed in signoff/pending)"
    incr ::open
    return
  }
  if {!$pass} { incr ::failed }
  say "[expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit"
}

proc finish {} {
  set seconds [expr {[clock seconds] - $::started}]
  say "\nFLAT TIMING [expr {$::failed ? "FAIL" : "PASS"}] $::corner ($::failed failed, $::open open, $seconds s)"
  close $::report
  exit [expr {$::failed ? 1 : 0}]
}

# A check that can't be computed fails and ends the run.
proc stop {name reason} {
  say $reason
  finding 0 $name - -
  finish
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
  return $text
}

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

say "Flat timing of $top, corner $corner, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"

# Inputs
set inputs [list top_netlist $::env(TOP_NETLIST) engine_netlist $::env(ENGINE_NETLIST) \
              top_spef $::env(TOP_SPEF) engine_spef $::env(ENGINE_SPEF) sdc $::env(SDC)]
foreach library $::env(FLAT_LIBERTY) { lappend inputs liberty $library }
set missing 0
foreach {kind path} $inputs {
  if {[file readable $path]} {
    say [format "%-15s %s (%s)" $kind $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
  } else {
    say "$kind missing: $path"
    incr missing
  }
}
if {$missing} { stop inputs "$missing input files missing" }

# Libraries and netlists
suppress_msg 1212
if {[catch {
  foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
  read_verilog $::env(ENGINE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
} error]} { stop read "not read: $error" }
set linked 0
set link_log [captured { set linked [link_design -no_black_boxes $top] }]
if {!$linked} { stop link "$top does not link:\n$link_log" }

set engines [get_cells -quiet -filter "ref_name == $engine_master" *]
if {![llength $engines]} { stop engines "no $engine_master instance in the top netlist" }
foreach engine $engines {
  if {![get_property $engine is_hierarchical]} {
    stop engines "[get_full_name $engine] is not linked to the engine netlist"
  }
}
say "\n[llength $engines] engine instances, [llength [get_cells -hierarchical *]] instances in all"

# A short between two drivers in the clock network shows as a loop, and
# timing through it does not end.
set loops [captured { check_setup -verbose -loops }]
if {[string trim $loops] ne ""} { stop loops "combinational loops:\n$loops" }

# Parasitics
# The engine's SPEF goes onto each instance. A driver without parasitics is
# allowed only where nothing loads its net (dummy clock loads, unused inputs).
if {[catch {
  read_spef $::env(TOP_SPEF)
  foreach engine $engines { read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF) }
} error]} { stop spef "SPEF not read: $error" }

proc has_loads {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}

set annotation [captured { report_parasitic_annotation -report_unannotated }]
set listing [open [file join [file dirname $::env(FLAT_REPORT)] unannotated.txt] w]
puts $listing $annotation
close $listing
set section ""
set loaded {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partially unannotated"} { lappend partial $name; continue }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ ""} $name]] }
  if {$pin eq "NULL" || [has_loads $pin]} { lappend loaded $name }
}
foreach line [regexp -all -inline -line {^Found .*$} $annotation] { say $line }
finding [expr {![llength $loaded]}] unannotated_loaded_drivers [llength $loaded] 0
finding [expr {![llength $partial]}] partially_annotated_drivers [llength $partial] 0
if {[llength $loaded] || [llength $partial]} {
  foreach name [lrange [concat $loaded $partial] 0 19] { say "  not annotated: $name" }
  say "  (every driver is listed in unannotated.txt beside this report)"
  finish
}

# Constraints
# The SDC is read as sign-off reads it after the tree, so the port delays
# count from the mean clock arrival.
set ::clock_tree_built 1
if {[catch { source $::env(SDC) } error]} { stop sdc "SDC not read: $error" }

# Divided clocks at their divider flops
# The SDC declares them on the clock buffer after each flop. They are
# declared again on the flop's own output, divided from the clk_core port,
# with -invert where an odd number of inverters lies between the flop and
# that buffer, so that the buffer keeps the SDC's waveform.
proc inversions {from to {depth 0}} {
  if {[get_full_name $from] eq [get_full_name $to]} { return 0 }
  if {$depth > 8} { return -1 }
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $from] -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set count [inversions $output $to [expr {$depth + 1}]]
      if {$count >= 0} { return [expr {$count + [get_property $cell is_inverter]}] }
    }
  }
  return -1
}

set core_clock [get_clocks -quiet clk_core]
if {$core_clock eq ""} { stop clocks "the SDC declares no clk_core" }
set core_source [get_property $core_clock sources]
set core_period [get_property $core_clock period]
set dividers {}
set generated {}
foreach {name pattern} {clk_half u_clocks.div_half* clk_qtr u_clocks.div_qtr*} {
  set declared [get_clocks -quiet $name]
  if {$declared eq ""} { stop clocks "the SDC declares no $name" }
  set buffer_pin [get_property $declared sources]
  set flops [get_cells -quiet $pattern]
  if {[llength $flops] != 1} { stop clocks "expected one divider flop $pattern, found [llength $flops]" }
  set flop_pin ""
  foreach output [get_pins -of_objects $flops -filter "direction == output"] {
    set count [inversions $output $buffer_pin]
    if {$count >= 0} { set flop_pin $output; break }
  }
  if {$flop_pin eq ""} {
    stop clocks "no buffer or inverter chain from [get_full_name $flops] to [get_full_name $buffer_pin]"
  }
  set ratio [expr {round([get_property $declared period] / $core_period)}]
  set invert [expr {$count % 2 ? "-invert" : ""}]
  create_generated_clock -name $name -source $core_source -divide_by $ratio {*}$invert $flop_pin
  if {[get_full_name [get_property [get_clocks $name] sources]] ne [get_full_name $flop_pin]} {
    stop clocks "$name is not on [get_full_name $flop_pin]"
  }
  lappend dividers [get_full_name $flops]
  dict set generated $name [list [get_full_name $flop_pin] clk_core/[get_full_name $core_source] $ratio \
                              [expr {$count % 2 ? "yes" : "no"}] [get_full_name $buffer_pin]]
}
set_propagated_clock [all_clocks]

set genclk_log [captured { check_setup -generated_clocks }]
if {[string trim $genclk_log] ne ""} { stop clocks "generated clocks:\n$genclk_log" }

say "\nClocks"
say [format "%-12s %9s  %-34s %-22s %6s %7s" clock period "source pin" master divide invert]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set period [get_property $clock period]
  if {[dict exists $generated $name]} {
    lassign [dict get $generated $name] pin master ratio invert was
    say [format "%-12s %9.1f  %-34s %-22s %6d %7s  (the SDC has it on %s)" $name $period $pin $master $ratio $invert $was]
  } else {
    set kind [expr {[get_property $clock is_generated] ? "generated in the SDC" : "primary"}]
    say [format "%-12s %9.1f  %-34s %s" $name $period [get_full_name [get_property $clock sources]] $kind]
  }
}
say [captured { report_clock_properties }]
say "A divided clock declared with -invert falls at its flop pin where its registers, behind the inverter, see it rise."

# Clock arrival at every register, macro and clock-gate clock pin
# A pin's arrival is taken midway between its early and late arrival, as
# sign-off takes the mean clock arrival for the port budgets, so the 5%
# derates drop out. The divider flops source clocks and are no sinks.
sta::worst_slack_cmd max
set sinks [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set sinks [concat $sinks [get_pins -of_objects $gates -filter "name == CLK"]] }
set latency {}
set unclocked {}
foreach pin $sinks {
  set pin_name [get_full_name $pin]
  if {[string range $pin_name 0 [string last / $pin_name]-1] in $dividers} continue
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
      set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      dict lappend times $clock [ps [expr {[$path arrival] - $edge_time}]]
    }
    $paths finish
  }
  if {![dict size $times]} { lappend unclocked $pin_name; continue }
  dict for {clock values} $times {
    dict set latency $pin_name $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
}

set domains {}
dict for {pin clocks} $latency {
  dict for {clock time} $clocks { dict lappend domains $clock [list $time $pin] }
}

say "\nInsertion delay from the clk_core port (ps, midway between early and late arrival)"
say [format "%-12s %7s %8s %8s %8s %8s" clock sinks min mean max skew]
set clocks_with_sinks [lsort [dict keys $domains]]
foreach clock $clocks_with_sinks {
  set sorted [lsort -real -index 0 [dict get $domains $clock]]
  dict set domains $clock $sorted
  set times [lmap entry $sorted { lindex $entry 0 }]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
  dict set insertion $clock $high
}
foreach clock $clocks_with_sinks {
  set listing [open [file join [file dirname $::env(FLAT_REPORT)] sinks_$clock.txt] w]
  foreach entry [dict get $domains $clock] { puts $listing [format "%8.1f %s" {*}$entry] }
  close $listing
}
foreach clock $clocks_with_sinks {
  set sorted [dict get $domains $clock]
  say "$clock earliest and latest sinks"
  foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    say [format "  %8.1f %s" {*}$entry]
  }
}
# Spread within each domain
# Every sink counts: registers, SRAM clock pins, clock-gate clock pins and the
# engines' sinks. The kinds are listed apart, since a clock gate at the root
# of a gated tree leads its sinks by the tree below it.
proc sink_kind {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} { return "clock gates" }
  if {[string match fake* $master]} { return "SRAM clock pins" }
  return registers
}
say "\nSpread of sink arrival within each domain (ps)"
say [format "%-12s %-16s %7s %8s %8s %8s" clock kind sinks min max spread]
foreach clock $clocks_with_sinks {
  set kinds {}
  foreach entry [dict get $domains $clock] {
    dict lappend kinds [sink_kind [lindex $entry 1]] [lindex $entry 0]
  }
  foreach kind [lsort [dict keys $kinds]] {
    set times [dict get $kinds $kind]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "%-12s %-16s %7d %8.1f %8.1f %8.1f" $clock $kind [llength $times] $low $high [expr {$high - $low}]]
  }
  set sorted [dict get $domains $clock]
  set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
  say [format "%-12s %-16s %7d %8.1f %8.1f %8.1f" $clock "all sinks" [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] $spread]
  dict set spreads $clock $spread
}
foreach clock $clocks_with_sinks {
  finding [expr {[dict get $spreads $clock] <= $skew_limit}] spread_$clock [format %.1f [dict get $spreads $clock]] $skew_limit
}
finding [expr {![llength $unclocked]}] unclocked_sinks [llength $unclocked] 0
foreach name [lrange $unclocked 0 19] { say "  no clock at $name" }
foreach clock {clk_core clk_half clk_qtr} {
  if {![dict exists $domains $clock]} { finding 0 insertion_$clock - - ; continue }
  if {[dict exists $insertion_limits $corner $clock]} {
    set figure [dict get $insertion $clock]
    set limit [dict get $insertion_limits $corner $clock]
    finding [expr {$figure <= $limit}] insertion_$clock [format %.1f $figure] $limit
  }
}

# Slack
# Violating endpoints count once, under the clock pair of their worst path.
proc clock_name {end point} {
  if {[catch { get_property [get_property $end ${point}_clock] name } name] || $name eq ""} { return none }
  return $name
}

say "\nSlack (ps)"
say [format "%-6s %10s %12s %10s" check WNS TNS violating]
set by_pair {}
foreach {check side} {setup max hold min} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set violators [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach end $violators {
    set end_slack [get_property $end slack]
    if {$end_slack >= 0} continue
    incr count
    set pair "[clock_name $end startpoint]_to_[clock_name $end endpoint] $check"
    dict incr by_pair "$pair count"
    dict set by_pair "$pair tns" [expr {[dict exists $by_pair "$pair tns"] ? [dict get $by_pair "$pair tns"] + $end_slack : $end_slack}]
    if {![dict exists $by_pair "$pair wns"]} { dict set by_pair "$pair wns" $end_slack }
    dict set by_pair "$pair wns" [expr {min([dict get $by_pair "$pair wns"], $end_slack)}]
  }
  say [format "%-6s %10.1f %12.1f %10d" $check $wns $tns $count]
  dict set slack $check $wns
}
if {[dict size $by_pair]} {
  say "\nViolating endpoints by clock pair"
  say [format "%-22s %-6s %10s %12s %10s" pair check WNS TNS violating]
  foreach key [lsort [dict keys $by_pair "* count"]] {
    lassign $key pair check
    say [format "%-22s %-6s %10.1f %12.1f %10d" $pair $check [dict get $by_pair "$pair $check wns"] \
           [dict get $by_pair "$pair $check tns"] [dict get $by_pair $key]]
  }
}
foreach check [dict get $slack_checks $corner] {
  set figure [dict get $slack $check]
  finding [expr {$figure >= 0}] ${check}_wns [format %.1f $figure] 0
}

# Slack and skew by clock pair
# Each pair's worst paths are sampled, one per endpoint. On a path between
# registers the skew is the capture clock's arrival at its register minus
# the launch clock's at its own. Port paths count for slack only.
proc path_skew {end} {
  if {![$end is_check]} { return "" }
  set start [get_full_name [get_property $end startpoint]]
  set pins [[$end path] pins]
  set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  if {$index < 0 || $index + 1 >= [llength $pins]} { return "" }
  set launch_pin [get_full_name [lindex $pins [expr {$index + 1}]]]
  set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
  set launch_clock [get_property [get_property $end startpoint_clock] name]
  set capture_clock [get_property [get_property $end endpoint_clock] name]
  if {![dict exists $::latency $launch_pin $launch_clock] || ![dict exists $::latency $capture_pin $capture_clock]} {
    return ""
  }
  set skew [expr {[dict get $::latency $capture_pin $capture_clock] - [dict get $::latency $launch_pin $launch_clock]}]
  return [list $skew $launch_pin $capture_pin [get_full_name [get_property $end endpoint]]]
}

say "\nClock pairs ($sample worst paths a pair and check, one per endpoint; ps)"
say "WNS counts port paths too. The register columns give the worst path between registers with its skew,"
say "and the largest skew on any sampled path between registers."
say [format "%-22s %-6s %6s %9s %9s %9s %9s" pair check paths WNS "reg WNS" "reg skew" "max|skew|"]
set cross_paths 0
foreach launch $clocks_with_sinks {
  foreach capture $clocks_with_sinks {
    set pair ${launch}_to_$capture
    set largest ""
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                  -group_path_count $sample -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        say [format "%-22s %-6s %6d" $pair $check 0]
        continue
      }
      set register_paths 0
      set worst ""
      foreach end $ends {
        set found [path_skew $end]
        if {$found eq ""} continue
        set skew [lindex $found 0]
        incr register_paths
        if {$worst eq ""} {
          set worst [list [get_property $end slack] {*}$found]
          if {$launch ne $capture} { dict set worst_register "$pair $check" [list $side {*}$worst] }
        }
        if {$largest eq "" || abs($skew) > $largest} {
          set largest [expr {abs($skew)}]
          dict set largest_path $pair [list $check {*}$found]
        }
      }
      set wns [get_property [lindex $ends 0] slack]
      if {$worst eq ""} {
        say [format "%-22s %-6s %6d %9.1f %9s %9s %9s" $pair $check [llength $ends] $wns - - -]
      } else {
        say [format "%-22s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $pair $check [llength $ends] $wns \
               [lindex $worst 0] [lindex $worst 1] $largest]
      }
      if {$launch ne $capture} { incr cross_paths $register_paths }
    }
    if {$largest ne ""} { dict set pair_skew $pair $largest }
  }
}
say "\nLargest skew of each pair"
dict for {pair entry} $largest_path {
  lassign $entry check skew launch_pin capture_pin
  say [format "%-22s %-6s %7.1f  %s -> %s" $pair $check $skew $launch_pin $capture_pin]
}
say ""
if {!$cross_paths} { finding 0 crossings - - }
dict for {pair figure} $pair_skew {
  finding [expr {$figure <= $skew_limit}] skew_$pair [format %.1f $figure] $skew_limit
}

# Every register pair of each crossing
# All paths between registers of two different clocks, each launching and
# capturing register pair once, with setup and hold slack of that pair. The
# list goes to crossings.txt beside the report; bits of a bus that share a
# launching and a capturing register group are one line with their ranges.
proc register_group {pin} {
  set cell [string range $pin 0 [string last / $pin]-1]
  regsub -all {\[\d+\]} $cell {[*]} cell
  regsub {\$_[A-Z0-9_]+_$} $cell {} cell
  return $cell
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {abs($high - $low) < 0.05} { return [format %.1f $low] }
  return [format "%.1f..%.1f" $low $high]
}

set crossing_lines {}
set crossing_count 0
set crossing_worst {}
foreach launch $clocks_with_sinks {
  foreach capture $clocks_with_sinks {
    if {$launch eq $capture} continue
    set pair ${launch}_to_$capture
    set pairs {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      foreach end $ends {
        set found [path_skew $end]
        if {$found eq ""} continue
        lassign $found skew launch_pin capture_pin endpoint
        set key "$launch_pin $capture_pin"
        set slack [get_property $end slack]
        if {[dict exists $pairs $key $check] && [dict get $pairs $key $check] <= $slack} continue
        dict set pairs $key skew $skew
        dict set pairs $key $check $slack
      }
    }
    if {![dict size $pairs]} continue
    set groups {}
    dict for {key figures} $pairs {
      lassign $key launch_pin capture_pin
      set group "[register_group $launch_pin] [register_group $capture_pin]"
      dict lappend groups $group [list $launch_pin $capture_pin $figures]
      incr crossing_count
      set skew [dict get $figures skew]
      if {![dict exists $crossing_worst $pair] || abs($skew) > abs([lindex [dict get $crossing_worst $pair] 0])} {
        dict set crossing_worst $pair [list $skew $launch_pin $capture_pin]
      }
    }
    lappend crossing_lines "" "$pair: [dict size $pairs] register pairs in [dict size $groups] groups"
    lappend crossing_lines [format "%5s  %-16s %-16s %-16s %-18s %-18s %-4s %s" pairs "launch (ps)" "capture (ps)" \
                              "skew (ps)" "setup slack (ps)" "hold slack (ps)" skew "launch -> capture"]
    foreach group [lsort [dict keys $groups]] {
      set members [dict get $groups $group]
      set columns {}
      foreach name {launch capture skew setup hold} { dict set columns $name {} }
      foreach member $members {
        lassign $member launch_pin capture_pin figures
        dict lappend columns launch [dict get $latency $launch_pin $launch]
        dict lappend columns capture [dict get $latency $capture_pin $capture]
        dict lappend columns skew [dict get $figures skew]
        foreach check {setup hold} {
          if {[dict exists $figures $check]} { dict lappend columns $check [dict get $figures $check] }
        }
      }
      set largest [tcl::mathfunc::max {*}[lmap value [dict get $columns skew] { expr {abs($value)} }]]
      set cells {}
      foreach name {setup hold} {
        lappend cells [expr {[llength [dict get $columns $name]] ? [span [dict get $columns $name]] : "-"}]
      }
      if {[llength $members] == 1} {
        set names "[lindex $members 0 0] -> [lindex $members 0 1]"
      } else {
        set names [join $group " -> "]
      }
      lappend crossing_lines [format "%5d  %-16s %-16s %-16s %-18s %-18s %-4s %s" [llength $members] \
                                [span [dict get $columns launch]] [span [dict get $columns capture]] \
                                [span [dict get $columns skew]] {*}$cells \
                                [expr {$largest <= $skew_limit ? "ok" : "OVER"}] $names]
    }
  }
}
set listing [open [file join [file dirname $::env(FLAT_REPORT)] crossings.txt] w]
set relative [list $::env(FLAT_ROOT)/ ""]
if {$::env(FLAT_BUILD_LINK) ne ""} { lappend relative $::env(FLAT_BUILD_LINK)/ build/ }
puts $listing "Generated by $::env(FLAT_TARGET) (scripts/flat_timing.tcl) at $corner from [string map $relative $::env(TOP_NETLIST)],"
puts $listing "[string map $relative $::env(ENGINE_NETLIST)] and their sign-off SPEF, commit $::env(FLAT_COMMIT)."
puts $listing "Every register pair of each clock crossing, flat, clk_half and clk_qtr generated at their divider"
puts $listing "flops. Arrival is the clock's at the register's clock pin from the clk_core port (mean of early and"
puts $listing "late), skew is capture minus launch, the skew limit is $skew_limit ps. A bus is one line when its bits"
puts $listing "share a launching and a capturing register group; figures are then ranges."
puts $listing "$crossing_count register pairs in all."
puts $listing [join $crossing_lines "\n"]
close $listing

say "\nEvery register pair of each crossing ($crossing_count pairs, listed in crossings.txt)"
dict for {pair entry} $crossing_worst {
  lassign $entry skew launch_pin capture_pin
  say [format "%-22s %7.1f  %s -> %s" $pair $skew $launch_pin $capture_pin]
}
if {!$crossing_count} { finding 0 crossing_pairs - - }
dict for {pair entry} $crossing_worst {
  set figure [expr {abs([lindex $entry 0])}]
  finding [expr {$figure <= $skew_limit}] pairs_skew_$pair [format %.1f $figure] $skew_limit
}

# Worst paths
set path_format {-format full_clock_expanded -fields {slew cap} -digits 1}
say "\nWorst setup paths by path group"
say [captured { report_checks -path_delay max -group_path_count 3 {*}$path_format }]
say "\nWorst hold paths by path group"
say [captured { report_checks -path_delay min -group_path_count 3 {*}$path_format }]
say "\nWorst register path of each crossing"
dict for {title entry} $worst_register {
  lassign $entry side slack skew launch_pin capture_pin endpoint
  say [format "\n%s: slack %.1f, skew %.1f" $title $slack $skew]
  say [captured { report_checks -from [sta::find_pin $launch_pin] -to [sta::find_pin $endpoint] -path_delay $side {*}$path_format }]
}

finish
