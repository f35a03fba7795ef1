# Top scan insertion

# Swap, stitch and save as the tile does
source flow/scan.tcl

# Scan phase of an instance's clock pin, or -1 unless exactly one phase reaches it
proc scan_phase {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 1 && [regexp {^scan_clk_(\d)$} $clocks -> phase]} {
    return $phase
  }
  return -1
}

# Find the scan enable of each phase
# The RTL takes the scan enable register of each phase to that phase's tiles and clock gates,
# so the net on the scan_en pin of tile 2p+1 is the enable of phase p.
set phase_enables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtb_tile"} {
    regexp {(\d+)} [$inst getName] -> index
    if {$index % 2} {
      dict set phase_enables [expr {$index / 2}] [[$inst findITerm scan_en] getNet]
    }
  }
}
if {[dict size $phase_enables] != 4} {
  error "scan enables of [dict size $phase_enables] phases found at the tiles, expected 4"
}

# Move each clock gate and scan flop from scan_en to the enable of its phase
# Every group then changes between shift and capture after the same shift.
set gates 0
set unphased {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set phase [scan_phase $inst]
    if {$phase < 0} {
      lappend unphased [$inst getName]
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne [dict get $phase_enables $phase]} {
      $pin connect [dict get $phase_enables $phase]
    }
    incr gates
  }
}
foreach flop $scan_flops {
  set phase [scan_phase $flop]
  if {$phase < 0} {
    lappend unphased [$flop getName]
    continue
  }
  [$flop findITerm SE] connect [dict get $phase_enables $phase]
}
if {[llength $unphased] > 0} {
  error "scan flops or clock gates without one scan phase: [lrange $unphased 0 9]"
}
puts "Clock gates on the phase scan enables: $gates, scan flops: [llength $scan_flops]"
global_connect
save_stage scan
