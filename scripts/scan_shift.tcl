# Netlist and chain table of one level for the scan flush
#   SCAN_LEVEL=md_engine|carpo_md SCAN_ODB=db.odb SCAN_OUT=folder [SCAN_ENGINE_CHAINS=chains.txt] \
#   openroad -exit -no_init scripts/scan_shift.tcl
foreach name {SCAN_LEVEL SCAN_ODB SCAN_OUT} {
  if {![info exists ::env($name)]} { utl::error FLW 60 "$name is not set" }
}
set out $::env(SCAN_OUT)
if {![file exists $::env(SCAN_ODB)]} { utl::error FLW 61 "$::env(SCAN_ODB) not found" }
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(SCAN_LEVEL)} {
  utl::error FLW 62 "$::env(SCAN_ODB) holds [$block getName], not $::env(SCAN_LEVEL)"
}

# Netlist
# Taps, fill and decap have no function and no model.
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  } else {
    dict set masters [$master getName] [$master getType]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/netlist.v

set handle [open $out/masters.txt w]
dict for {name type} $masters { puts $handle "$name $type" }
close $handle

# Chains of the engine, when tracing the top
set engine_chains {}
if {[info exists ::env(SCAN_ENGINE_CHAINS)] && $::env(SCAN_ENGINE_CHAINS) ne ""} {
  set handle [open $::env(SCAN_ENGINE_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 5} {
      lassign $line chain - flops inverters end
      dict set engine_chains $chain [list $flops $inverters $end]
    }
  }
  close $handle
}

# Next chain element after a net
# The walk passes buffers and inverters and stops at an SI pin, at an
# engine's scan_in pin or at a scan_out port. Every other load is functional.
proc next_stops {net inverters seen} {
  upvar $seen visited
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend stops [list flop $inst $inverters]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend stops [list engine $iterm $inverters]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $visited $next]} continue
        dict set visited $next 1
        lappend stops {*}[next_stops $next [expr {$inverters + $step}] visited]
      }
    }
  }
  return $stops
}

# Trace
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { utl::error FLW 63 "no scan_in ports" }

set table [open $out/chains.txt w]
set expect [open $out/chains.hex w]
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops 0
  set inverters 0
  set end open
  set on_chain {}
  set via -
  while {$net ne "NULL"} {
    set visited [dict create $net 1]
    set stops [next_stops $net 0 visited]
    if {[llength $stops] != 1} {
      set end [expr {[llength $stops] ? "fanout" : "open"}]
      break
    }
    lassign [lindex $stops 0] kind object step
    incr inverters $step
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $on_chain $object]} {
      set end loop
      break
    }
    dict set on_chain $object 1
    if {$kind eq "engine"} {
      # Engine chain k runs from its scan_in[k] to its scan_out[k]
      set inst [$object getInst]
      set engine_chain [string trim [string range [[$object getMTerm] getName] 7 end] {[]}]
      if {![dict exists $engine_chains $engine_chain]} { set end "[$inst getName]/untraced"; break }
      lassign [dict get $engine_chains $engine_chain] engine_flops engine_inverters engine_end
      if {$engine_end ne "scan_out\[$engine_chain\]"} { set end "[$inst getName]/$engine_end"; break }
      set via "[$inst getName]/$engine_chain"
      incr flops $engine_flops
      incr inverters $engine_inverters
      set net [[$inst findITerm "scan_out\[$engine_chain\]"] getNet]
      continue
    }
    incr flops
    set net [[$object findITerm QN] getNet]
  }

  # SDFH has only QN, so every flop inverts.
  set parity [expr {($flops + $inverters) % 2}]
  # A chain that reaches no scan_out gets length 0, which the bench fails.
  set length [expr {[string match scan_out* $end] ? $flops : 0}]
  puts $table "$k scan_in\[$k\] $flops $inverters $end $via"
  puts $expect [format %08x [expr {($parity << 31) | $length}]]
}
close $table
close $expect
