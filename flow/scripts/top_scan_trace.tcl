# -----------------------------------------------------------------------------
# top_scan_trace.tcl: top chains traced from each scan_out back
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_procs.tcl

set first_chain 64
set hclk_chain  71

# Driver of a net as {port PORT}, {pin PIN} or {}
proc driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [list pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "INPUT" } {
      return [list port $port]
    }
  }
  return {}
}

# A repair buffer or inverter may stand on a chain or enable net: step
# through it to its input.
proc through_repeaters { net } {
  while { 1 } {
    set source [driver $net]
    if { [lindex $source 0] ne "pin" } {
      return $source
    }
    set inst [[lindex $source 1] getInst]
    set cell [[$inst getMaster] getName]
    if { ![string match BUF* $cell] && ![string match INV* $cell] } {
      return $source
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return {}
    }
  }
}

set errors {}
set host   {}
foreach inst [dict get [clock_sinks [mux_output hclk]] flops] {
  dict set host [$inst getName] 1
}
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
  }
}

# ==============================================================================
# Chains
# ==============================================================================

set lengths {}
for { set k $first_chain } { $k <= $hclk_chain } { incr k } {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if { $out_port eq "NULL" } {
    lappend errors "no scan_out\[$k\]"
    continue
  }
  set net    [$out_port getNet]
  set length 0
  set domain 0
  while { 1 } {
    lassign [through_repeaters $net] kind source
    if { $kind eq "" } {
      lappend errors "chain $k: an undriven net after $length flops"
      break
    }
    if { $kind eq "port" } {
      if { [$source getName] ne "scan_in\[$k\]" } {
        lappend errors "chain $k starts at [$source getName]"
      }
      break
    }
    set inst [$source getInst]
    set name [$inst getName]
    if { ![string match SDFH* [[$inst getMaster] getName]] || [[$source getMTerm] getName] ne "QN" } {
      lappend errors "chain $k passes through $name ([[$inst getMaster] getName])"
      break
    }
    if { [info exists chain_of($name)] } {
      lappend errors "chain $k meets $name, already on chain $chain_of($name)"
      break
    }
    set chain_of($name) $k
    if { $length == 0 && [string match *_sync.stage_1* $name] } {
      lappend errors "chain $k ends on the synchronizer stage $name"
    }
    if { [dict exists $host $name] != ($k == $hclk_chain) } {
      incr domain
    }
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  if { $domain > 0 } {
    lappend errors "chain $k holds $domain flops of the other clock"
  }
  if { $k != $hclk_chain } {
    lappend lengths $length
  }
  puts [format "chain %d  %4d flops" $k $length]
}

if { [array size chain_of] != $flops } {
  lappend errors "[expr { $flops - [array size chain_of] }] of $flops top scan flops on no chain"
}
if { [llength $lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    lappend errors "clk_dsp chains of $shortest to $longest flops"
  }
}

# ==============================================================================
# Enables
# ==============================================================================

set off_enable 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![string match SDFH* $cell] && ![string match ICG* $cell] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  lassign [expr { $net eq "NULL" ? {} : [through_repeaters $net] }] kind source
  if { $kind ne "port" || [$source getName] ne $::env(SCAN_ENABLE) } {
    incr off_enable
  }
}
if { $off_enable > 0 } {
  lappend errors "$off_enable scan flops or clock gates with SE off $::env(SCAN_ENABLE)"
}

# ==============================================================================
# Outcome
# ==============================================================================

foreach error $errors {
  puts "scan trace: $error"
}
if { [llength $errors] > 0 } {
  utl::error FLW 130 "[llength $errors] scan faults in $::env(STAGE_INPUT)"
}
utl::info FLW 131 "chains $first_chain to $hclk_chain hold all $flops top scan flops, chain $hclk_chain the [dict size $host] hclk flops"
