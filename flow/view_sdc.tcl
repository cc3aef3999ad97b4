set mode $::env(MFC_VIEW_MODE)
set out $::env(MFC_VIEW_FOLDER)
# The scan-enable mode is the functional constraints with scan enable free.
set source_sdc constraints/mfc_[expr {$mode eq "scan_enable" ? "func" : $mode}].sdc
set handle [open $source_sdc]
set text [read $handle]
close $handle

# The top sets none of the flow's switches, so the view is the reading of
# constraints/ with every switch that the file tests left unset, apart from
# the scan-enable mode's own.
foreach {match name} [regexp -all -inline {::env\((\w+)\)} $text] {
  unset -nocomplain ::env($name)
}
if {$mode eq "scan_enable"} {
  set ::env(MFC_SCAN_ENABLE_FREE) 1
}

# LIBRARIES
# Both corners in one session, so that at_mean_arrival names the register
# nearest the mean arrival at SS and FF together.
source flow/libraries.tcl
source flow/icg_liberty.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN AND PARASITICS
read_db $::env(MFC_VIEW_DB)
set top [[ord::get_db_block] getName]
read_spef -corner ss $out/${top}_ss.spef
read_spef -corner ff $out/${top}_ff.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# REFERENCE PIN
set calls [regexp -all -inline {at_mean_arrival\s+(\w+)} $text]
if {[llength $calls] != 2} {
  puts "ERROR $source_sdc calls at_mean_arrival [expr {[llength $calls] / 2}] times, one expected"
  exit 1
}
set clock [lindex $calls 1]
set words [at_mean_arrival $clock]
set reference_index [expr {[lsearch -exact $words -reference_pin] + 1}]
if {$reference_index == 0} {
  puts "ERROR at_mean_arrival $clock returned '$words' without a reference pin"
  exit 1
}
set reference_pin [get_full_name [lindex $words $reference_index]]
set budget_words [lreplace $words $reference_index $reference_index {$reference}]
set means {}
foreach corner {ss ff} {
  lappend means $corner [format %.1f [mean_clock_arrival $clock $corner]]
}
puts "at_mean_arrival $clock: [lreplace $words $reference_index $reference_index $reference_pin]"
puts "mean_clock_arrival $clock: $means"

# VIEW SDC
# Commands are taken whole. The procedure file, the driving cell and the
# explanation above either of them are left out, a switch block is replaced
# by the branch that the mode takes, and the budgets name the pin.
proc commands_of {text} {
  set commands {}
  set buffer ""
  foreach line [split $text "\n"] {
    if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend commands $line
      continue
    }
    append buffer $line "\n"
    if {[info complete $buffer]} {
      lappend commands [string trimright $buffer "\n"]
      set buffer ""
    }
  }
  if {$buffer ne ""} {
    error "unterminated command: $buffer"
  }
  return $commands
}

proc dedent {body} {
  set lines [split [string trim $body "\n"] "\n"]
  set indent ""
  regexp {^(\s*)} [lindex $lines 0] -> indent
  set result {}
  foreach line $lines {
    if {[string first $indent $line] == 0} {
      set line [string range $line [string length $indent] end]
    }
    lappend result $line
  }
  return [join $result "\n"]
}

proc chosen_branch {command} {
  set words [lrange $command 1 end]
  while {[llength $words]} {
    set condition [lindex $words 0]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set body [lindex $words 0]
    set words [lrange $words 1 end]
    if {[uplevel #0 [list expr $condition]]} {
      return $body
    }
    switch -- [lindex $words 0] {
      elseif { set words [lrange $words 1 end] }
      else { return [lindex $words 1] }
      default { return "" }
    }
  }
  return ""
}

proc convert {text} {
  global budget_variable budget_words reference_pin means clock
  set result {}
  set pending {}
  foreach command [commands_of $text] {
    if {[regexp {^\s*(#.*)?$} $command]} {
      lappend pending $command
      continue
    }
    regexp {^\s*(\S+)} $command -> word
    set dropped 0
    set replacement {}
    if {$word eq "source" || $word eq "set_driving_cell"} {
      set dropped 1
    } elseif {$word eq "if" && [string match {*::env(*} $command]} {
      set dropped 1
      set replacement [convert [dedent [chosen_branch $command]]]
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $command -> budget_variable]} {
      set dropped 1
      set replacement [list \
        "# Port budgets count from the clock arrival at this register, the one nearest" \
        "# the mean arrival at the registers at both corners ([dict get $means ss] ps at SS," \
        "# [dict get $means ff] ps at FF)." \
        "set reference \[get_pins \{$reference_pin\}\]"]
    }
    if {$dropped} {
      # An explanation belongs to the command it stood above, a section label
      # to what follows.
      while {[llength $pending] && ![regexp {^\s*(#\s*[A-Z][A-Z0-9 ,]*)?$} [lindex $pending end]]} {
        set pending [lrange $pending 0 end-1]
      }
      lappend result {*}$pending {*}$replacement
      set pending {}
      continue
    }
    if {[info exists budget_variable]} {
      set command [string map [list "{*}\$$budget_variable" [join $budget_words]] $command]
    }
    lappend result {*}$pending $command
    set pending {}
    if {$word eq "create_clock" && [regexp -- {-name\s+(\S+)} $command -> name]} {
      lappend result "set_propagated_clock \[get_clocks $name\]"
    }
  }
  return [concat $result $pending]
}

set lines [list "# Written by flow/view_sdc.tcl from $source_sdc and the routed database." ""]
set previous ""
foreach line [convert $text] {
  if {[string trim $line] eq "" && [string trim $previous] eq ""} continue
  lappend lines $line
  set previous $line
}
set view_text [string trimright [join $lines "\n"] "\n"]

# The view must read in a session that has only the views.
foreach pattern {{\msource\M} {::env} {/opt/} {at_mean_arrival} {mean_clock_arrival} {set_driving_cell} {\{\*\}}} {
  if {[regexp -line "^\[^#\]*$pattern" $view_text line]} {
    puts "ERROR view SDC keeps '$line'"
    exit 1
  }
}

set handle [open $out/${top}_$mode.sdc w]
puts $handle $view_text
close $handle
puts "wrote $out/${top}_$mode.sdc"
exit
