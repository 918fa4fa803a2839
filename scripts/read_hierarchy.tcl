# Hierarchy read for timing

# Stop on anything that could not be read, so that no figure is printed
# from a half-read design
proc refuse {message} {
  puts "ERROR: $message"
  exit 2
}

# Read the views
foreach lef $env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    refuse "LEF $lef: $message"
  }
}
foreach lib $env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    refuse "Liberty $lib: $message"
  }
}

# Read the netlists and link the top
# The partitions come first and the top last. Every instance must resolve
# to a Liberty cell, because a module that no netlist defines would
# otherwise stand in the design as an empty box and time as nothing.
foreach netlist $env(NETLISTS) {
  if {![file exists $netlist]} {
    refuse "netlist $netlist is missing"
  }
  if {[catch {read_verilog $netlist} message]} {
    refuse "netlist $netlist: $message"
  }
  puts "read netlist $netlist ([clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}])"
}
if {[catch {link_design -hier $env(TOP)} message]} {
  refuse "link of $env(TOP): $message"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  lappend instances([[$inst getMaster] getName]) [$inst getName]
}
set empty {}
foreach master [array names instances] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend empty {*}$instances($master)
  }
}
if {[llength $empty]} {
  refuse "[llength $empty] instances have no Liberty cell, among them [lrange $empty 0 4]"
}
puts "linked $env(TOP): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the extracted wires
# Each entry is an instance path and its level's parasitics file, with "."
# for the top itself.
set spef_reads {}
foreach {path spef} $env(SPEFS) {
  if {![file exists $spef]} {
    refuse "parasitics $spef for [expr {$path eq "." ? "the top" : $path}] are missing"
  }
  if {$path eq "."} {
    set command [list read_spef $spef]
  } else {
    set command [list read_spef -path $path $spef]
  }
  if {[catch $command message]} {
    refuse "parasitics $spef: $message"
  }
  lappend spef_reads $command
  puts "read parasitics $spef[expr {$path eq "." ? "" : " at $path"}]"
}

# Read the constraints, with the tree's latencies
set ::clock_tree_built 1
if {[catch {read_sdc $env(SDC)} message]} {
  refuse "constraints $env(SDC): $message"
}
set_propagated_clock [all_clocks]

# Derate the macros by 10%, as the partitions' constraints do, because the
# kit has typical views of them only
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_cells([$master getName]) 1
  }
}
foreach macro [array names macro_cells] {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
puts "macros derated by 10%: [lsort [array names macro_cells]]"

# Read the top's wires again, since set_load in the constraints is timed
# wrongly until the parasitics are read after it
foreach command $spef_reads {
  if {[lsearch -exact $command -path] < 0} {
    {*}$command
  }
}

# Count the drivers of loaded nets that lack wires
# Drivers of nets with no load (spare outputs of adders, say) are left out,
# since no timing rests on them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      # A pin that the database names otherwise, such as a partition's own
      # driver behind a port buffer, is counted through the timer
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
        lappend $section $name
      } elseif {![llength $pin]} {
        lappend $section $name
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend $section $name
    }
  }
}
set unannotated_limit [expr {[info exists env(UNANNOTATED_LIMIT)] ? $env(UNANNOTATED_LIMIT) : 10}]
puts "parasitics: [llength $missing] loaded nets without wires, [llength $partial] with loads not joined to their driver (limit $unannotated_limit together)"
foreach {what names} [list "without wires" $missing "not joined" $partial] {
  if {[llength $names]} {
    puts "parasitics: $what, among them [lrange $names 0 5]"
  }
}
if {[llength $missing] + [llength $partial] > $unannotated_limit} {
  refuse "nets without parasitics, among them [lrange [concat $missing $partial] 0 4]"
}
