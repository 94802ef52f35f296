# Flat timing across the hierarchy

# Usage: CORNER=SS|TT|FF MODE=func|shift TOP_NETLIST=... TOP_SPEF=... PLANE_NETLIST=... PLANE_SPEF=... PLANE_LIB=...
#        REPORT=... [PLANE_SDC=constraints/rlb_plane.MODE.sdc] [KIT_DIR=build/flat] sta -no_init -exit scripts/flat_timing.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set ::env(BUILD_DIR) [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/flat"}]
set ::env(LEVEL) amur_rlb
source flow/kit.tcl
read_settings amur_rlb
set top_sdc constraints/amur_rlb.$mode.sdc
set plane_sdc [expr {[info exists ::env(PLANE_SDC)] ? $::env(PLANE_SDC) : "constraints/rlb_plane.$mode.sdc"}]
set instances {u_plane0 u_plane1 u_plane2 u_plane3}
set work_dir [file dirname $::env(REPORT)]

# Limits of the specification, in ps
set core_insertion_limit 600.0
set core_skew_limit 100.0
set plane_insertion_limit 350.0
set plane_skew_limit 80.0

set report [open $::env(REPORT) w]
puts $report "amur_rlb flat, mode $mode, corner $corner"
set failures 0
set figures 0

proc note {text} {
  puts "flat_timing: INFO $text"
  puts $::report "INFO $text"
}

proc judge {ok text} {
  incr ::figures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts "flat_timing: $line"
  puts $::report $line
  if {!$ok} { incr ::failures }
}

# Stop the session when a step can't run, so that the check fails rather than judging part of the design
proc give_up {text} {
  global report corner mode
  puts $report "FAIL $text"
  puts $report "FAIL could not run"
  close $report
  puts "flat_timing: FAIL $corner $mode, could not run: $text"
  exit 1
}

proc step {name script} {
  puts "flat_timing: $name"
  if {[catch {uplevel 1 $script} message]} { give_up "$name: $message" }
}

foreach name {TOP_NETLIST TOP_SPEF PLANE_NETLIST PLANE_SPEF PLANE_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { give_up "$name is not given or missing" }
}
foreach file [list $top_sdc $plane_sdc] {
  if {![file exists $file]} { give_up "$file missing" }
}

# Read the Liberty of one corner
step "reading the $corner Liberty" {
  foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
  foreach name $macro_libs { read_liberty $platform/lib/NLDM/$name.lib }
}

# Resolve the partition's constraints on the partition alone
# write_sdc gives them with every object named, which the reader below takes apart.
set plane_resolved $work_dir/flat.$corner.$mode.rlb_plane.sdc
step "resolving $plane_sdc on rlb_plane" {
  read_verilog $::env(PLANE_NETLIST)
  link_design rlb_plane
  read_sdc $plane_sdc
  write_sdc -no_timestamp $plane_resolved
}

# Resolve the top's constraints on the top alone, as its own sign-off reads them
# The top's port budgets count from the mean arrival of its clocks at its own registers, with the partition as its
# timing view. In the flat design that mean would take in the partition's registers too.
set top_resolved $work_dir/flat.$corner.$mode.amur_rlb.sdc
step "resolving $top_sdc on amur_rlb with the partition's timing view" {
  read_liberty $::env(PLANE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design amur_rlb
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $top_sdc
  unset ::clock_tree_built
  write_sdc -no_timestamp $top_resolved
}

# Link the flat design and read the top's resolved constraints
# Linking again drops the constraints, so the reader is loaded afresh with both netlists. The partition's
# netlist takes the place of its timing view.
step "linking amur_rlb with four rlb_plane" {
  read_verilog $::env(PLANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design amur_rlb
  if {[llength [all_clocks]]} { error "constraints survived the link" }
  foreach instance $instances {
    if {![llength [get_cells -quiet $instance/*]]} { error "$instance is linked to the timing view, not the netlist" }
  }
}
step "reading $top_resolved" { read_sdc $top_resolved }

# Reader of written SDC
# Each command is recorded with its arguments in a safe interpreter, and each object query returns
# {kind name} pairs. A command that the list below lacks stops the reader.
set sdc_commands {
  current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
  set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
  set_input_delay set_output_delay set_driving_cell set_load set_input_transition
}

proc record_command {command args} {
  lappend ::recorded [list $command $args]
  return ""
}

proc query_objects {kind args} {
  if {[llength $args] != 1} { error "get_$kind with options [lrange $args 0 end-1]" }
  return [lmap name [lindex $args 0] { list $kind $name }]
}

proc read_written_sdc {file} {
  set ::recorded {}
  set reader [interp create -safe]
  foreach command $::sdc_commands { $reader alias $command record_command $command }
  foreach kind {ports pins cells nets clocks lib_cells} { $reader alias get_$kind query_objects $kind }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set failed [catch {$reader eval $text} message]
  interp delete $reader
  if {$failed} { error "$file: $message" }
  return $::recorded
}

# Flatten nested object lists into {kind name} pairs
proc object_pairs {value} {
  set kinds {port pin cell net clock lib_cell ports pins cells nets clocks lib_cells}
  if {[llength $value] == 2 && [lindex $value 0] in $kinds && [llength [lindex $value 1]] == 1} {
    return [list $value]
  }
  if {[llength $value] == 1 && $value eq [lindex $value 0]} {
    return [list [list clocks $value]]
  }
  set pairs {}
  foreach item $value { lappend pairs {*}[object_pairs $item] }
  return $pairs
}

# Value of an option in a recorded argument list
proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  if {$index < 0} { return "" }
  return [lindex $arguments [expr {$index + 1}]]
}

proc clock_name {value} {
  set pairs [object_pairs $value]
  if {[llength $pairs] != 1} { error "expected one clock in '$value'" }
  return [lindex $pairs 0 1]
}

step "reading the resolved constraints" {
  set plane_commands [read_written_sdc $plane_resolved]
  set top_commands [read_written_sdc $top_resolved]
}

# Settings of the top that a flat session holds once for all levels
set top_uncertainty {}
set top_derates {}
foreach entry $top_commands {
  lassign $entry command arguments
  switch -- $command {
    set_clock_uncertainty {
      set side [expr {"-hold" in $arguments ? "hold" : "setup"}]
      dict set top_uncertainty [clock_name [lindex $arguments end]] $side [lindex $arguments end-1]
    }
    set_timing_derate {
      if {[string is double -strict [lindex $arguments end]]} { lappend top_derates $arguments }
    }
  }
}

# Partition clocks and their ports
set plane_clocks {}
foreach entry $plane_commands {
  lassign $entry command arguments
  if {$command ne "create_clock"} continue
  set ports [object_pairs [lindex $arguments end]]
  if {[llength $ports] != 1 || [lindex $ports 0 0] ne "ports"} { give_up "partition clock '$arguments' is not on one port" }
  dict set plane_clocks [option_value $arguments -name] [list [lindex $ports 0 1] [option_value $arguments -period]]
}
if {![dict size $plane_clocks]} { give_up "$plane_sdc creates no clock" }

# Each partition clock is the flat clock that reaches its port inside the instance
set clock_map {}
step "finding the flat clocks of the partition's clocks" {
  foreach instance $instances {
    foreach {name clock} $plane_clocks {
      lassign $clock port period
      set found {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"] {
        foreach flat_clock [get_property $pin clocks] { lappend found [get_full_name $flat_clock] }
      }
      set found [lsort -unique $found]
      if {[llength $found] != 1} { error "$instance/$port is reached by [llength $found] clocks ($found), not one" }
      set flat_clock [lindex $found 0]
      dict set clock_map $instance $name $flat_clock
      note "$instance $name is $flat_clock"
      set flat_period [get_property [get_clocks $flat_clock] period]
      if {abs($flat_period - $period) > 0.01} {
        error "$instance $name has a period of $period ps in $plane_sdc and $flat_clock one of $flat_period ps"
      }
    }
  }
}

# A clock of the partition is its own when every instance maps it to a clock of its own
set own_clocks {}
foreach name [dict keys $plane_clocks] {
  set mapped [lmap instance $instances { dict get $clock_map $instance $name }]
  if {[llength [lsort -unique $mapped]] == [llength $instances]} { lappend own_clocks $name }
}

# Partition objects as flat objects of one instance
proc flat_objects {instance pairs} {
  global clock_map
  set objects {}
  foreach pair $pairs {
    lassign $pair kind name
    switch -- $kind {
      clocks { lappend objects {*}[get_clocks [dict get $clock_map $instance $name]] }
      pins { lappend objects {*}[get_pins $instance/$name] }
      cells { lappend objects {*}[get_cells $instance/$name] }
      nets { lappend objects {*}[get_nets $instance/$name] }
      ports { lappend objects {*}[get_pins $instance/$name] }
      default { error "no flat form for $kind $name" }
    }
  }
  return $objects
}

# An exception of the partition on one instance
# A port of the partition is a hierarchical pin of the instance, which the timer takes only as a -through point,
# so -from and -to a port become -through it.
proc flat_exception {instance arguments} {
  global own_clocks
  set flat {}
  set clock_only 1
  set own 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge point]} {
      lappend flat $argument
      continue
    }
    incr index
    set pairs [object_pairs [lindex $arguments $index]]
    set kinds [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]
    if {"ports" in $kinds} {
      if {[llength $kinds] > 1} { error "ports mixed with $kinds in '$arguments'" }
      set argument -${edge}through
    }
    if {$kinds ne "clocks"} { set clock_only 0 }
    foreach pair $pairs {
      if {[lindex $pair 0] eq "clocks" && [lindex $pair 1] in $own_clocks} { set own 1 }
    }
    lappend flat $argument [flat_objects $instance $pairs]
  }
  if {$clock_only && !$own} { error "'$arguments' names only clocks that the top shares, so it would reach beyond $instance" }
  return $flat
}

# Apply the partition's constraints to every instance
# Exceptions and case analysis are applied to each instance. Clock periods, uncertainty and derates must equal the
# top's, because a flat session holds them once. Port budgets, drivers and loads stand for the top around the
# partition, which the flat netlist and its parasitics now give, so they are left out.
set applied 0
set boundary 0
step "applying $plane_sdc to $instances" {
  foreach entry $plane_commands {
    lassign $entry command arguments
    switch -- $command {
      current_design - create_clock - set_propagated_clock {}
      set_input_delay - set_output_delay - set_driving_cell - set_load - set_input_transition { incr boundary }
      set_clock_uncertainty {
        set side [expr {"-hold" in $arguments ? "hold" : "setup"}]
        set name [clock_name [lindex $arguments end]]
        foreach instance $instances {
          set flat_clock [dict get $clock_map $instance $name]
          if {![dict exists $top_uncertainty $flat_clock $side]} { error "$flat_clock has no $side uncertainty in $top_sdc" }
          set top_value [dict get $top_uncertainty $flat_clock $side]
          if {abs($top_value - [lindex $arguments end-1]) > 0.01} {
            error "$name has a $side uncertainty of [lindex $arguments end-1] ps, and $flat_clock one of $top_value ps"
          }
        }
      }
      set_timing_derate {
        if {![string is double -strict [lindex $arguments end]]} { error "derate on objects: $arguments" }
        if {$arguments ni $top_derates} { error "derate '$arguments' differs from those of $top_sdc" }
      }
      set_case_analysis {
        lassign $arguments value objects
        foreach instance $instances {
          foreach pair [object_pairs $objects] {
            lassign $pair kind name
            if {$kind eq "ports"} {
              set pins [get_pins -of_objects [get_nets $instance/$name] -filter "direction == input"]
            } else {
              set pins [flat_objects $instance [list $pair]]
            }
            # The top may hold the pin already, but never at the other value
            foreach pin $pins {
              set held [sta::pin_sim_logic_value $pin]
              if {$held in {0 1} && $held != $value} { error "the top holds [get_full_name $pin] at $held, the partition at $value" }
            }
            set_case_analysis $value $pins
          }
        }
        incr applied
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_clock_groups - set_disable_timing {
        foreach instance $instances { $command {*}[flat_exception $instance $arguments] }
        incr applied
      }
      default { error "no flat form for $command" }
    }
  }
}
note "$plane_sdc: $applied exceptions and case settings applied to each of [llength $instances] instances, $boundary port budgets, drivers and loads left to the flat netlist"

set_propagated_clock [all_clocks]

# Open the clock gates in shift
# Scan shift holds scan_en at 1, and each gate then passes every edge of its clock. With its test enable constant
# at 1 the timer keeps only the gate's conditional falling arc and drops the unconditional one that carries the
# rising edge, so the registers behind it would get no clock. The test enable is set unknown to keep both arcs.
suppress_msg 1521
set gates 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    sta::set_logic_value_cmd $enable X
    incr gates
  }
}
if {$gates} { note "$gates clock gates with scan_en held at 1 pass both clock edges" }

# Read each level's parasitics
step "reading $::env(TOP_SPEF)" { read_spef $::env(TOP_SPEF) }
foreach instance $instances {
  step "reading $::env(PLANE_SPEF) for $instance" { read_spef -path $instance $::env(PLANE_SPEF) }
}

# Check that every driven net has its parasitics
# Clock-tree dummy loads and other cells whose output drives nothing have no net in the SPEF, and are let pass.
sta::with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set missing {}
foreach line [split [string trim $annotation_text] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { give_up "unannotated driver $name is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {[llength $net] && $net ne "NULL"} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    if {$section eq "partially unannotated" || [llength $loads]} { lappend missing $name }
  } else {
    give_up "unparsed line in the parasitic annotation report: '$line'"
  }
}
if {[dict size $counts] != 2} { give_up "parasitic annotation report without its two counts" }
note "[dict get $counts unannotated] drivers without parasitics, [llength $missing] of them with loads"
judge [expr {![llength $missing]}] [string trim "[llength $missing] driven nets without parasitics [lrange $missing 0 4]"]

# Worst setup and hold slack per capturing clock
set expected_clocks [list core_clk {*}[lsort -unique [concat {*}[lmap instance $instances { dict values [dict get $clock_map $instance] }]]]]
set expected_clocks [lsort -unique $expected_clocks]
set worst {}
foreach clock $expected_clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    judge 0 "$clock missing"
    continue
  }
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      judge 0 "$clock $kind: no path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    judge [expr {$slack >= 0}] [format "%s %s slack %.1f ps, %s to %s" $clock $kind $slack $from $to]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
  }
}
foreach kind {setup hold} {
  if {[dict exists $worst $kind]} { note [format "worst %s slack %.1f ps" $kind [dict get $worst $kind]] }
}

# Report the crossings between each plane clock and core_clk, which the partition bounds
foreach clock $expected_clocks {
  if {$clock eq "core_clk"} continue
  foreach {from to} [list $clock core_clk core_clk $clock] {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      note "no path from $from to $to"
      continue
    }
    set path [lindex $paths 0]
    note [format "%s to %s worst slack %.1f ps, %s to %s" $from $to [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Clock arrival at every register and macro clock pin
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { lappend sinks $pin }
  }
}
set arrivals {}
set unclocked {}
set ambiguous 0
set clockless 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    incr ambiguous
    continue
  }
  if {![llength $clocks]} {
    incr clockless
    continue
  }
  set clock [get_full_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    dict incr unclocked $clock
    continue
  }
  set level [expr {[regexp {^(u_plane[0-9]+)/} [get_full_name $pin] -> instance] ? $instance : "top"}]
  dict lappend arrivals $clock $arrival
  dict lappend arrivals "$clock $level" $arrival
}
judge [expr {$ambiguous == 0}] "$ambiguous clock pins reached by more than one clock"
judge [expr {$clockless == 0}] "$clockless clock pins reached by no clock"
foreach clock [lsort [dict keys $unclocked]] {
  judge 0 "[dict get $unclocked $clock] clock pins of $clock get no rising edge"
}
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  note [format "%s insertion %.1f to %.1f ps, spread %.1f ps, %d sinks" $key [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}

# Insertion and skew of each clock across the levels
proc judge_clock {clock insertion_limit skew_limit} {
  global arrivals
  if {![dict exists $arrivals $clock]} {
    judge 0 "$clock reaches no register"
    return
  }
  set values [lsort -real [dict get $arrivals $clock]]
  set low [lindex $values 0]
  set high [lindex $values end]
  judge [expr {$high <= $insertion_limit}] [format "%s insertion %.1f ps at most (limit %.0f)" $clock $high $insertion_limit]
  judge [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f ps across levels (limit %.0f)" $clock [expr {$high - $low}] $skew_limit]
}
judge_clock core_clk $core_insertion_limit $core_skew_limit
foreach clock $expected_clocks {
  if {$clock eq "core_clk"} continue
  judge_clock $clock $plane_insertion_limit $plane_skew_limit
  # The partition's exceptions on this clock hold only while it clocks nothing at the top
  judge [expr {![dict exists $arrivals "$clock top"]}] "$clock clocks no register of the top"
}

puts $report "[expr {$failures ? "FAIL" : "PASS"}] $failures of $figures failed"
close $report
puts "flat_timing: [expr {$failures ? "FAIL" : "PASS"}] $corner $mode, $failures of $figures failed, report in $::env(REPORT)"
if {$failures} { exit 1 }
