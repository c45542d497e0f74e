# usage: tclsh tb/gate/cell_models.tcl OUT_DIR
# Writes run-time copies of the kit's cell models for every threshold voltage
# that the netlists use, and lists them in OUT_DIR/cells.f.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: cell_models.tcl OUT_DIR"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set model_dir $platform/verilog/stdcell
set groups {AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101}
set thresholds {R L SL}
file mkdir $out_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set files {}

# cells of each threshold voltage
# the kit models only the regular cells, and the other two differ in timing alone;
# the user primitives repeat in every file behind include guards
foreach vt $thresholds {
  foreach group $groups {
    set path $model_dir/asap7sc7p5t_$group.v
    if {![file readable $path]} {
      puts stderr "cell models: $path is missing"
      exit 1
    }
    set body [read_file $path]
    if {$vt ne "R"} {
      regsub -all {_ASAP7_75t_R\M} $body "_ASAP7_75t_$vt" body
    }
    set path $out_dir/[string tolower [lindex [split $group _] 0]]_$vt.v
    write_file $path $body
    lappend files $path
  }
}

# physical cells: every master of the cell LEFs that has no signal pin
set text ""
set count 0
foreach vt $thresholds {
  set lef [glob -nocomplain $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  if {[llength $lef] != 1} {
    puts stderr "cell models: no single cell LEF for threshold $vt"
    exit 1
  }
  set macro ""
  set signals 0
  foreach line [split [read_file [lindex $lef 0]] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set signals 0
    } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      if {$pin ni {VDD VSS}} {
        set signals 1
      }
    } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
      if {!$signals} {
        append text "module $macro;\nendmodule\n"
        incr count
      }
      set macro ""
    }
  }
}
write_file $out_dir/physical.v $text
lappend files $out_dir/physical.v

set text ""
foreach path $files {
  append text "-v $path\n"
}
write_file $out_dir/cells.f $text
puts "cell models: [llength $files] files, $count physical cells, in $out_dir"
