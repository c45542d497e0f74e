# the scan twin of a plain flop, or nothing for other cells
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

# the glitch-free mux keeps its own plain flops
proc stays_plain {inst_name} {
  string match "u_clk_mux.*" $inst_name
}
