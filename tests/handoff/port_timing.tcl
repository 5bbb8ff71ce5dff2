# Port figures of gsch_top, from its routed database or from its timing model

set side $::env(PORT_SIDE)
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "ports"}]
set corner $::env(FLOW_CORNER)
set work $::env(PORT_WORK)
set figures $::env(PORT_FIGURES)
file mkdir $work [file dirname $figures]
file delete $figures

# Constraints as the model was written from them: the functional SDC less its
# driving cells, so that every input sees an ideal edge
set channel [open $::env(FLOW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\M}]
close $channel

# The model drops every exception with a -through or -to point, so the
# block is also timed without them to show what that costs at each port.
set exceptions [expr {[info exists ::env(PORT_EXCEPTIONS)] ? $::env(PORT_EXCEPTIONS) : "keep"}]
if {$mode ni {ports context}} {
  error "port timing: PORT_MODE must be ports or context, not $mode"
}
if {$mode eq "context" && $exceptions ne "keep"} {
  error "port timing: the context mode keeps the SDC's exceptions"
}
if {$exceptions eq "drop"} {
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\M.*\s-(to|through)\M}]
}

if {$side eq "block"} {
  source $::env(FLOW_SCRIPTS)/lib/setup.tcl
  set_thread_count $::env(FLOW_THREADS)
  set ::clock_tree_built 1
  set copy $work/gsch_top.[string tolower $corner].$exceptions.sdc
  set channel [open $copy w]
  puts $channel [join $lines "\n"]
  close $channel
  read_physical
  read_timing
  read_db $::env(PORT_DATABASE)
  read_sdc $copy
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set source "$::env(PORT_DATABASE) with $copy"
} elseif {$side eq "model"} {
  set cell [expr {[info exists ::env(PORT_CELL)] ? $::env(PORT_CELL) : "gsch_top"}]
  read_liberty $::env(PORT_LIBERTY)
  set cells [get_lib_cells -quiet */$cell]
  if {[llength $cells] != 1} {
    error "port timing: no single $cell cell in $::env(PORT_LIBERTY)"
  }

  # Wrapper with the block's ports, whose only cell is the model
  set bits {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    set base $name
    set index {}
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict lappend bits $base {*}$index
    dict set directions $base [get_property $pin direction]
  }
  set wrapper $work/gsch_top_model.v
  set channel [open $wrapper w]
  puts $channel "module gsch_top_model ([join [dict keys $bits] {, }]);"
  dict for {base indices} $bits {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  puts $channel "  $cell u_model ([join [lmap base [dict keys $bits] {string cat . $base ( $base )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design gsch_top_model

  # The wrapper has no divider, so it takes only the core clock, the
  # uncertainty, the loads and the derates from the SDC. The model's delay
  # arcs are written without the derates and its checks with them, so the
  # derates apply as they would in the chip, to the arcs alone.
  set derates [expr {[info exists ::env(PORT_DERATES)] ? $::env(PORT_DERATES) : "on"}]
  set commands {create_clock set_load}
  if {$derates eq "on"} {
    lappend commands set_timing_derate
  }
  foreach line [lsearch -all -inline -regexp $lines "^\\s*([join $commands |])\\M"] {
    eval $line
  }
  set source $::env(PORT_LIBERTY)

  # The chip's view of the AXI4-Lite link: the context file on the model's
  # instance, then the uncertainty, which must reach the forwarded clock too
  if {$mode eq "context"} {
    source $::env(PORT_CONTEXT)
    set forwarded [gsch_top_model_context u_model clk]
    set source "$source with $::env(PORT_CONTEXT)"
  }
  foreach line [lsearch -all -inline -regexp $lines {^\s*set_clock_uncertainty\M}] {
    eval $line
  }
  set_propagated_clock [all_clocks]
} else {
  error "port timing: PORT_SIDE must be block or model, not $side"
}

set channel [open $figures.new w]
puts $channel "SESSION $side $corner [expr {$side eq "block" ? "exceptions $exceptions" : "derates $derates"}], $source"

if {$mode eq "context"} {
  # AXI4-Lite ports as the project's constraints select them, and on the
  # model's side their budgets against the forwarded clock
  set selections [lsearch -all -inline -regexp $lines {^\s*set axi_(inputs|outputs)\s}]
  set budgets [lsearch -all -inline -regexp $lines {^\s*set_(input|output)_delay\s+-clock\s+s_axil_aclk\s}]
  if {[llength $selections] != 2 || [llength $budgets] != 4} {
    error "port timing: expected the AXI4-Lite port selections and four budgets in $::env(FLOW_SDC)"
  }
  foreach line $selections {
    eval $line
  }
  if {$side eq "model"} {
    foreach line $budgets {
      eval [regsub {\-clock\s+s_axil_aclk} $line "-clock $forwarded"]
    }
    set arcs [llength [get_timing_edges -from [get_pins u_model/clk] -to [get_pins u_model/s_axil_aclk]]]
    puts $channel "FORWARDED $forwarded [expr {$arcs > 0 ? "arc" : "none"}]"
  } else {
    puts $channel "FORWARDED s_axil_aclk port"
  }

  # Worst path at a port: slack in ps, the launch and capture edges of its
  # clocks as the timer pairs them, and the register or pin at its far end
  proc context_figure {check selection} {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set best ""
    foreach end [find_timing_paths {*}$selection -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
        set best $end
      }
    }
    if {$best eq ""} {
      return "none - - -"
    }
    set far [expr {[lindex $selection 0] eq "-from" ? [get_property $best endpoint] : [get_property $best startpoint]}]
    if {[$best is_path_delay]} {
      set relation "path_delay -"
    } else {
      with_output_to_variable text { sta::report_path_end $best }
      set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
      if {[llength $edges] != 8} {
        error "port timing: no launch and capture edge in the path at [get_full_name $far]\n$text"
      }
      set relation [format "%.0f" [expr {[lindex $edges 5] - [lindex $edges 1]}]]
      set relation "$relation [lindex $edges 2]:[lindex $edges 6]"
    }
    return [format "%.2f %s %s" [get_property $best slack] $relation [get_full_name $far]]
  }

  set axi_input_names [lsort [lmap port $axi_inputs { get_full_name $port }]]
  set axi_output_names [lsort [lmap port $axi_outputs { get_full_name $port }]]
  foreach name $axi_input_names {
    puts $channel "PORT $name input"
  }
  foreach name $axi_output_names {
    puts $channel "PORT $name output"
  }
  foreach name $axi_input_names {
    foreach check {setup hold} {
      puts $channel "SLACK $name $check [context_figure $check [list -from [get_ports $name]]]"
    }
  }
  foreach name $axi_output_names {
    foreach check {setup hold} {
      puts $channel "SLACK $name $check [context_figure $check [list -to [get_ports $name]]]"
    }
  }

  # Two whole paths for the log
  foreach selection [list [list -from [get_ports s_axil_awvalid]] [list -to [get_ports s_axil_rvalid]]] {
    foreach path_delay {max min} {
      report_checks {*}$selection -path_delay $path_delay -format full_clock_expanded -digits 2
    }
  }
} else {
  # Port delays of 0 against the edge of clk at its pin, on both sides
  set period [get_property [get_clocks clk] period]
  set inputs [lsort [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]]
  set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
  }
  set_input_delay -clock clk 0 [get_ports $inputs]
  set_output_delay -clock clk 0 [get_ports $outputs]
  foreach name $inputs {
    with_output_to_variable text { report_arrival -digits 3 [get_ports $name] }
    set edges [regexp -all -inline -line {^\(\S+ [\^v]\).*$} $text]
    if {$edges ne [list "(clk ^) r 0.000:0.000 f 0.000:0.000"]} {
      error "port timing: $name keeps other input delays: $edges"
    }
  }

  # Figures in ps, from the path end of least slack at the port:
  #   setup = data path from the port - capture clock latency + library setup
  #   hold = capture clock latency + library hold - data path from the port
  #   max, min = arrival at the port after the launching edge of clk
  proc input_figure {check end} {
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    if {$check eq "setup"} {
      return [expr {$data - $latency + $margin}]
    }
    return [expr {$latency + $margin - $data}]
  }

  # A setup end captures one period after the launch, a hold end at the launch.
  proc output_figure {check end} {
    global period
    set arrival [expr {[get_property $end arrival] - [$end target_clk_time] * 1e12}]
    if {$check eq "max"} {
      set arrival [expr {$arrival + $period}]
    }
    if {$arrival < 0 || $arrival >= $period} {
      error "port timing: [get_full_name [get_property $end endpoint]] has an arrival of $arrival ps from an unexpected edge"
    }
    return $arrival
  }

  # A port without paths gets none.
  proc worst {kind check selection} {
    set path_delay [expr {$check in {setup max} ? "max" : "min"}]
    set best ""
    foreach end [find_timing_paths {*}$selection -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      if {$kind eq "input" && [$end is_output_delay]} {
        error "port timing: [get_full_name [get_property $end startpoint]] reaches [get_full_name [get_property $end endpoint]] through logic alone"
      }
      if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
        set best $end
      }
    }
    if {$best eq ""} {
      return "none -"
    }
    return [format "%.2f %s" [${kind}_figure $check $best] [get_full_name [get_property $best endpoint]]]
  }

  foreach name [lsort [concat clk $inputs]] {
    puts $channel "PORT $name input"
  }
  foreach name $outputs {
    puts $channel "PORT $name output"
  }

  # Both checks at every corner
  foreach name $inputs {
    foreach check {setup hold} {
      puts $channel "FIGURE $name $check [worst input $check [list -from [get_ports $name]]]"
    }
  }
  foreach name $outputs {
    foreach check {max min} {
      puts $channel "FIGURE $name $check [worst output $check [list -to [get_ports $name]]]"
    }
  }

  # Insertion from the clk pin over every register that it clocks, through
  # the divider too, with the partitions' or the model's own tree delays
  with_output_to_variable text { report_clock_latency -include_internal_latency -digits 3 }
  set earliest {}
  set latest {}
  set rising 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "rise -> rise"} {
      set rising 1
    } elseif {$rising && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      lappend earliest $early
      lappend latest $late
      set rising 0
    }
  }
  if {[llength $latest] == 0} {
    error "port timing: unreadable clock latency report\n$text"
  }
  puts $channel [format "FIGURE clk insertion_max %.2f -" [tcl::mathfunc::max {*}$latest]]
  puts $channel [format "FIGURE clk insertion_min %.2f -" [tcl::mathfunc::min {*}$earliest]]
}
puts $channel "END"
close $channel
file rename -force $figures.new $figures
