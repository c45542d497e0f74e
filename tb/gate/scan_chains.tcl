# usage: tclsh tb/gate/scan_chains.tcl CHAIN_FILE OUT_SVH
# Reads the chain file of the scan stitch and writes the chain lengths,
# polarities and per-element checks that cre_scan_tb.sv includes.
# Position 0 or 1 is next to scan_in[chain]; the last element drives scan_out[chain].

set ports 8
lassign $argv chain_file out_file
if {$out_file eq ""} {
  puts stderr "usage: scan_chains.tcl CHAIN_FILE OUT_SVH"
  exit 1
}
if {![file readable $chain_file]} {
  puts stderr "scan chains: $chain_file is missing"
  exit 1
}

set problems {}
set elements [dict create]
set channel [open $chain_file r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  regsub {#.*$} $line "" line
  set fields [regexp -all -inline {[^\s,]+} $line]
  if {![llength $fields]} {
    continue
  }
  # chain, position, instance, master, tree (eng or fab) and kind (flop or lockup);
  # a form with five fields puts lockup in place of the tree
  if {[llength $fields] == 6} {
    lassign $fields chain position instance master tree kind
  } elseif {[llength $fields] == 5} {
    lassign $fields chain position instance master tree
    set kind [expr {$tree eq "lockup" ? "lockup" : "flop"}]
  } else {
    lappend problems "line $number: [llength $fields] fields, expected chain, position, instance, master, tree, kind"
    continue
  }
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $ports} {
    lappend problems "line $number: chain '$chain' is not 0 to [expr {$ports - 1}]"
    continue
  }
  if {![string is integer -strict $position]} {
    lappend problems "line $number: position '$position' is not an integer"
    continue
  }
  if {$tree ni {eng fab lockup} || $kind ni {flop lockup}} {
    lappend problems "line $number: tree '$tree' or kind '$kind' unknown"
    continue
  }

  # every scan flop has only QN and inverts; a lockup latch passes its input unchanged
  if {[regexp {^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$} $master]} {
    set type flop
  } elseif {[regexp {^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$} $master]} {
    set type latch
  } else {
    lappend problems "line $number: master $master is neither a scan flop nor a latch"
    continue
  }
  if {($type eq "latch") != ($kind eq "lockup")} {
    lappend problems "line $number: $master is a $type, marked '$kind'"
    continue
  }
  if {[dict exists $elements $chain $position]} {
    lappend problems "line $number: chain $chain has position $position twice"
    continue
  }
  dict set elements $chain $position [list [string map {\\ ""} $instance] $type $master]
}
close $channel

# order and length of each chain
set lengths {}
set inverts {}
set checks {}
set total 0
for {set chain 0} {$chain < $ports} {incr chain} {
  if {![dict exists $elements $chain]} {
    lappend problems "chain $chain has no element"
    lappend lengths 0
    lappend inverts 0
    continue
  }
  set positions [lsort -integer [dict keys [dict get $elements $chain]]]
  set first [lindex $positions 0]
  if {$first ni {0 1} || [lindex $positions end] - $first + 1 != [llength $positions]} {
    lappend problems "chain $chain: positions $first to [lindex $positions end] are not contiguous from 0 or 1"
  }
  set flops 0
  foreach position $positions {
    lassign [dict get $elements $chain $position] instance type master
    if {$type eq "flop"} {
      incr flops
      lappend checks "    check_element($chain, $flops, \"$instance\", dut.\\$instance .QN);"
    }
  }
  if {!$flops} {
    lappend problems "chain $chain has no scan flop"
  }
  lappend lengths $flops
  lappend inverts [expr {$flops % 2}]
  incr total $flops
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts stderr "scan chains: $problem"
  }
  puts stderr "scan chains: [llength $problems] problems in $chain_file"
  exit 1
}

set longest [tcl::mathfunc::max {*}$lengths]
set channel [open $out_file w]
puts $channel "  // written by tb/gate/scan_chains.tcl from $chain_file"
puts $channel "  localparam int CHAINS = $ports;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $channel "  localparam int LONGEST = $longest;"
puts $channel "  localparam int ELEMENTS = $total;"
puts $channel ""
puts $channel "  function automatic void check_elements();"
puts $channel [join $checks "\n"]
puts $channel "  endfunction"
close $channel
puts "scan chains: $total flops in $ports chains, lengths [join $lengths { }]"
