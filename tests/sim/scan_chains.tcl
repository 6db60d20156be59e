# ==============================================================================
# scan_chains.tcl : scan chains traced in the netlist, against the report
# ==============================================================================

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(MACROS) { read_lef $kit/$macro.lef }
read_verilog $::env(NETLIST)
link_design txseg

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }
proc plain {name} { return [string map {\\ {}} $name] }

# Buffers and inverters may sit on a scan path once timing repair has run
proc repeater_kind {master} {
  if {[regexp {^(BUF|HB\d)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  return ""
}

# Scan inputs and scan outputs reached from a net through repeaters, each with
# the number of inverters passed
proc scan_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName] $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [master_of $iterm]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop [$iterm getInst] $inversions]
      continue
    }
    set kind [repeater_kind $master]

    # The gate at each scan_out passes the chain while test_mode is high
    if {$kind eq "" && [string match AND2* $master]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
            && [driving_port [$other getNet]] eq "test_mode"} {
          set kind buffer
        }
      }
    }
    if {$kind eq ""} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set passed [expr {$inversions + ($kind eq "inverter")}]
        set sinks [concat $sinks [scan_sinks [$output getNet] $passed]]
      }
    }
  }
  return $sinks
}

# The port that drives a net through repeaters and clock gates
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[repeater_kind $master] ne ""} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report_file $::env(REPORT)
if {![file readable $report_file]} {
  fail "no chain report $report_file"
  set lines {}
} else {
  set handle [open $report_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index clock length first last]} {
    dict set reported $index [list $clock $length [plain $first] [plain $last]]
  } else {
    fail "unparsed report line: $line"
  }
}
if {![info exists reported]} {
  fail "no chains in $report_file"
  set reported {}
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chained 0
set plusargs {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
lappend plusargs "+chains=$chain_count"
if {!$chain_count} { fail "no scan_in ports" }

puts [format "%-5s %-9s %7s %7s %9s  %s" chain clock length report inversion result]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set visited {}
  set inversions 0
  set problem ""
  set clocks {}
  while {$problem eq ""} {
    set sinks [scan_sinks $net $inversions]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] > 1} {
      set problem "forks into [llength $flops] scan inputs after [llength $members] flops"
    } elseif {[llength $flops] == 1} {
      lassign [lindex $flops 0] kind flop inversions
      if {[dict exists $visited $flop]} {
        set problem "loops back to [$flop getName]"
        break
      }
      dict set visited $flop 1
      lappend members $flop
      dict set clocks [driving_port [[$flop findITerm CLK] getNet]] 1
      if {[driving_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
        set problem "SE of [$flop getName] is not driven by scan_en"
      }
      incr inversions
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} { set problem "QN of [$flop getName] is unconnected" }
    } elseif {[llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$index\]"} {
      set inversions [lindex $ports 0 2]
      break
    } elseif {[llength $ports]} {
      set problem "ends on [lindex $ports 0 1] after [llength $members] flops"
    } else {
      set problem "does not reach scan_out\[$index\], broken after [llength $members] flops"
    }
  }
  incr chained [llength $members]
  set length [llength $members]
  set clock [join [dict keys $clocks] ,]

  # Each stage's QN inverts, and so does every inverter on the path
  set parity [expr {$inversions % 2 ? "odd" : "even"}]

  if {[dict exists $reported $index]} {
    lassign [dict get $reported $index] report_clock report_length report_first report_last
  } else {
    lassign {- 0 - -} report_clock report_length report_first report_last
    set problem [string trim "$problem, not in the report" ", "]
  }
  if {$problem eq "" && $length == 0} {
    set problem "holds no flop"
  }
  if {$problem eq "" && $length != $report_length} {
    set problem "length $length, report $report_length"
  }
  if {$problem eq "" && $clock ne $report_clock} {
    set problem "clocked by '$clock', report $report_clock"
  }
  if {$problem eq "" && ([plain [[lindex $members 0] getName]] ne $report_first ||
                         [plain [[lindex $members end] getName]] ne $report_last)} {
    set problem "ends [plain [[lindex $members 0] getName]] ... [plain [[lindex $members end] getName]] differ from the report"
  }
  puts [format "%-5d %-9s %7d %7d %9s  %s" $index $clock $length $report_length $parity \
    [expr {$problem eq "" ? "PASS" : "FAIL $problem"}]]
  if {$problem ne ""} { incr failures }
  lappend plusargs "+length$index=$length" "+invert$index=[expr {$inversions % 2}]"
}

if {[dict size $reported] != $chain_count} {
  fail "report lists [dict size $reported] chains, netlist has $chain_count"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
puts "scan flops $scan_flops, on chains $chained"

# Lengths and inversions for the testbench
set handle [open $::env(CHAINS) w]
puts $handle [join $plusargs "\n"]
close $handle

if {$failures} {
  puts "SCAN TRACE FAIL ($failures)"
  exit 1
}
puts "SCAN TRACE PASS"
